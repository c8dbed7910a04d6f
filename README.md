# Kanyemba-CFU

Kanyemba-CFU is the constant-folding unit in the rename stage of one core of a 64-core
server processor.
Every cycle it takes a rename group of eight decoded RV64 integer micro-ops from the map
stage, folds those whose sources are known from its known-value tables, from earlier slots
of the group up to three dependence levels deep, or from a forwarding window of recent
groups, and passes the whole group to dispatch with no stall.
It is built in ASAP7 at 1.0 GHz as eight identical hardened slot tiles (`cfu_tile`) under a
top level (`kanyemba_cfu`) fed from a fixed bump array.

![Placed top level](doc/images/kanyemba_cfu_place.png)

The design is **not signed off**.
Both levels are placed, and neither meets the 1.0 GHz clock yet.
No clock tree, routing, GDS or full sign-off run exists.

## Targets and results

Measured figures are from the runs named, each recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, with ideal
clocks before the clock tree.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz, setup slack at least 0 | WNS -115.3 ps, TNS -61.4 ns, after placement | Both levels on the long-path RTL, 6e610f1 |
| Core clock, top | 1.0 GHz, setup slack at least 0 | WNS -200.3 ps, TNS -95.8 ns, after placement | same run |
| Hold | at least 0 at SS and FF | tile +28.0 ps, top -10.5 ps, at SS with ideal clocks; FF not run | same run |
| Latency, west input register to east output register | at most 8 cycles | 7 cycles | bench run `test=workload`, eb76f21 |
| Throughput | one group a cycle | 1.000 group a cycle | bench run `test=workload`, eb76f21 |
| `map_*` input delay | 400 ps | met, +103.3 ps worst over all input ports | Both levels on the long-path RTL, 6e610f1 |
| `dsp_*` output delay | 450 ps | met, +78.6 ps worst over all output ports | same run |
| `rob_*` input delay | 550 ps | met, within the input ports above | same run |
| `csr_*` delays | 2.0 ns on `cfg_clk` | met, within the ports above | same run |
| SLVT share | at most 35% of cells | tile 14.9%, top 9.8% | same run |
| Tile utilization | 52% | 51.8% at the floorplan | same run |
| Top channels | at most 12 um | spine 11.976 um, gaps 10.012 um | same run |
| Outline | about 1.6 times as wide as tall | 397.818 x 248.940 um, 1.60 | same run |
| Static IR drop | at most 3% at 1.25 times peak power | not measured | none |
| Cells | about 26,000 a tile and 16,000 at the top, about 225,000 in all (ceilings 52,000 and 32,000) | tile 39,158 synthesized and 44,703 placed, top 15,969 synthesized and 26,870 placed, about 384,000 placed in all | same run |

## Status

The specification, the interface, the reference model, the RTL of both levels and the
self-checking testbench are written.
The bench passes all its runs on the RTL through the sign-off tool, at the top and for the
tile where it stands.
The mutant check passes (28 of 30 over all modules, 18 of 20 in control logic).

Both levels are floorplanned and placed on the designed floorplan at 1.0 GHz, with scan
chains stitched, and neither meets the clock yet.
The tile misses by about 110 ps in the lookup, the level stages and the writer map, where
the lane pick and the group search are still long.
The top misses by about 200 ps on the group broadcast and 150 ps on the networks between
tiles.
The cells are about 70% over the plan's 26,000 a tile, within the locked ceilings.

Not done yet: the clock trees, routing, antenna repair, fill, GDS, the IR-drop analysis,
the power figure, flat timing, the scan shift and four-state simulations, coverage, and a
whole sign-off run at either level.
The RTL is not frozen.


## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks, which CI runs through `.ci/run` (the test command) |
| `make bench` | The testbench on the RTL, through the sign-off tool |
| `make mutants` | The mutant check of the testbench |
| `make model-test` | The reference model at window depths 1, 2 and 3 |
| `make tile-place tile-timing tile-abstract` | The tile from synthesis to placed timing, its abstract and timing views |
| `make top-place top-timing top-tracks` | The top from synthesis to placed timing, and the track count |
| `make check-floorplan` | The floorplan and scan rule check on the placed levels |

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform, and the installed `signoff` command, which is the
project's sign-off.
`build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: the block specification, with the pipeline, the tile budgets and the
  floorplan
- `doc/interface.rst`: ports, registers and the outcome of every conflict
- `doc/integration.rst`: what the core must guarantee
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the run table and the records of the runs that decided something
