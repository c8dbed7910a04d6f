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
| Core clock, tile | 1.0 GHz, setup slack at least 0 | WNS -162.2 ps, TNS -120.6 ns, after placement | Tile placement, second pass, 6148131 |
| Core clock, top | 1.0 GHz, setup slack at least 0 | WNS -286.4 ps, TNS -201.8 ns, after placement | Top placement, second pass, ecd1399 |
| Hold | at least 0 at SS and FF | tile +30.0 ps, top -9.4 ps, at SS with ideal clocks; FF not run | same runs |
| Latency, west input register to east output register | at most 8 cycles | 7 cycles | bench run `test=workload`, eb76f21 |
| Throughput | one group a cycle | 1.000 group a cycle | bench run `test=workload`, eb76f21 |
| `map_*` input delay | 400 ps | met, +104.2 ps worst over all input ports | Top placement, second pass |
| `dsp_*` output delay | 450 ps | met, +90.2 ps worst over all output ports | Top placement, second pass |
| `rob_*` input delay | 550 ps | met, within the input ports above | Top placement, second pass |
| `csr_*` delays | 2.0 ns on `cfg_clk` | met, within the ports above | Top placement, second pass |
| SLVT share | at most 35% of cells | tile 12.3%, top 8.8% | same runs |
| Tile utilization | 52% | 52.0% at the floorplan | Tile placement, second pass |
| Top channels | at most 12 um | spine 11.976 um, gaps 10.004 um | Top placement, second pass |
| Outline | about 1.6 times as wide as tall | 394.362 x 246.780 um, 1.60 | Top placement, second pass |
| Static IR drop | at most 3% at 1.25 times peak power | not measured | none |
| Cells | about 26,000 a tile and 16,000 at the top, about 225,000 in all (ceilings 52,000 and 32,000) | tile 40,247 synthesized and 45,435 placed, top 15,969 synthesized and 29,007 placed, about 392,000 placed in all | same runs |


## Status

The specification, the interface, the reference model, the RTL of both levels and the
self-checking testbench are written.
The bench passes all its runs on the RTL through the sign-off tool, at the top and for the
tile where it stands.
The testbench's mutant score is below the sign-off bar (see `signoff/pending`).

Both levels are floorplanned and placed on the designed floorplan at 1.0 GHz, with scan
chains stitched, and neither meets the clock yet.
The tile misses by about 160 ps in the lookup, the level stages and the writer map after
placement of commit 97363ab.
The RTL of commit 6e610f1 shortens those paths by 40 to 115 ps at synthesis, and has not
been placed yet (run record Tile synthesis, long-path fixes).
The top misses by about 290 ps on the networks between tiles and the group broadcast.
The cells are about 55% over the plan's 26,000 a tile, within the locked ceilings.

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
