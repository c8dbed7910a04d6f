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
Both levels are placed within 50 ps of the period at SS on the frozen RTL (tile -26.0 ps in the
fourth back-end pass, top +0.7 ps in the landing check of 48bb79b).
The tile has been taken through every stage to GDS twice; its fourth pass has new corridor
stubs, a grid sized for its 0.6% drop share and a buffered scan input (records Tile back end,
third and fourth pass).
Its timing misses are port paths: on global routes setup is -209.0 ps, from the group's source
register fields into the lookup, while register-to-register paths are within 27 ps.
The top's global route overflows by 538,377, most of it over the corridors, where the router
keeps about half the M7 tracks over a tile (run Top global route with M7 restored over the
tiles).
The RTL is frozen (see RTL freeze below).

## Targets and results

Measured figures are from the runs named, each recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty.
Placement figures have ideal clocks, and later ones propagated clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz, setup slack at least 0 | WNS -26.0 ps, TNS -2.04 ns, after placement; -17.3 ps in the landing check of 48bb79b, before the grid and stub changes | Tile back end, fourth pass, 38bccd0 |
| Core clock, tile, later stages | 1.0 GHz | fourth pass: WNS -48.9 ps after the clock tree, -209.0 ps (TNS -30.7 ns) on global routes, -252.8 ps at SS (776 of 9,926 endpoints) and -43.2 ps at TT in its sign-off run, nearly all on port paths; fifth pass on the new outline: -57.9 ps after the clock tree and -191.1 ps (TNS -33.7 ns) on global routes | Tile sign-off, fourth pass, 2f6c9f6; Tile back end, fifth pass, c25b7a0 |
| Core clock, top | 1.0 GHz, setup slack at least 0 | WNS +0.7 ps, TNS 0, after placement, every timing class met; -57.8 ps on `fold_enable` into tile 7 in the landing check of 0f41fdf, before a fold-enable register stood in each gap | landing check of 48bb79b; Top placement with a fold-enable register in each gap |
| Core clock, top, later stages | 1.0 GHz | WNS -110.6 ps after the clock tree, with the tile clock pins 103 ps after their target, and -199.7 ps (TNS -32.5 ns) on global routes that overflow by 538,377 | Top global route with M7 restored over the tiles, 38bccd0 |
| Hold | at least 0 at SS and FF | tile +3.9 ps at FF on the extracted parasitics of the fourth pass; top -7.8 ps at SS at placement with ideal clocks, -191.4 ps over both corners on overflowing global routes | Tile back end, fourth and third pass; landing check of 48bb79b; Top global route with M7 restored over the tiles |
| Latency, west input register to east output register | at most 8 cycles | 7 cycles | bench run `test=workload`, landing check of 48bb79b |
| Throughput | one group a cycle | 1.000 group a cycle | same run |
| `map_*` input delay | 400 ps | met, +95.3 ps worst over all input ports, after placement | landing check of 48bb79b |
| `dsp_*` output delay | 450 ps | met, +81.1 ps worst over all output ports, after placement | same run |
| `rob_*` input delay | 550 ps | met, within the input ports above | same run |
| `csr_*` delays | 2.0 ns on `cfg_clk` | met, within the ports above | same run |
| SLVT share | at most 35% of cells | tile 10.8% after placement and 11.1% on global routes, top 6.9% after placement | Tile back end, fourth pass; landing check of 48bb79b |
| Tile utilization | 52% | 52.0% at the floorplan of the new outline | Tile back end, fifth pass, c25b7a0 |
| Top channels | at most 12 um | spine 11.976 um, shared gaps 11.808 um, middle channel 11.832 um | Top global route on the three-channel plan, run A |
| Outline | about 1.6 times as wide as tall | 422.010 x 264.060 um, 1.60 | same run |
| Static IR drop | at most 3% at 1.25 times peak power (0.6% in the tile and 1.8% in the top grid at peak power) | tile 0.518% on VDD and 0.496% on VSS at peak power (31.1 mW), fed at the M7 strap landings of the worst instance; top not measured | Tile sign-off, fourth pass, 2f6c9f6 |
| Cells | about 26,000 a tile and 16,000 at the top, about 225,000 in all (ceilings 52,000 and 32,000) | tile 46,934 placed and 48,556 on global routes; top 23,105 placed; 399,353 placed in all in the landing check of 48bb79b | Tile back end, fourth pass; landing check of 48bb79b |
| Coverage | 90% of lines and branches | 100% and 100% at the top and in the tile | landing check of 48bb79b |
| Mutants | 85% of 30, 70% of 20 in control logic | top 29 of 30 and 17 of 20, tile 28 of 30 and 17 of 20 | Mutants, fourth run, f8780d6 |

## Status

The specification, the interface, the reference model, the RTL of both levels and the
self-checking testbench are written.
The bench passes all its runs on the RTL through the sign-off tool, at the top and for the
tile where it stands, and the landing checks include coverage and the mutant check.
The scan shift simulation passes through all 19 chains of the placed netlists, and the
four-state simulation shows no unknown control output after both resets.

The tile's RTL keeps its adder rows and lookup rungs through mapping, and its placed setup
is within 50 ps of the period.
The east column takes the group from its own copy of the west input register, placed beside
the east tiles, and each row pair takes `FOLD_ENABLE` from a register of its own in its gap.
With them every timing class of the top meets at placement.
The top's SDCs now hold the cells' 320 ps slew limit at the tile pins too, and the scan
enable and the tie cells are buffered and split, which left 24 slew violations at placement
(3,036 before).

The tile's third back-end pass ran every stage to GDS and into a sign-off run, which failed on
the route's shorts and spacing (LVS and DRC), on 7.12% of static drop against the tile's 0.6%
share, on an unbuffered scan input and on setup (run Tile back end, third pass).
The fourth pass answers three of those in the floorplan (run Tile back end, fourth pass).
The lane-input stubs now sit on four M6 rows, 0.128 um long and four tracks apart, because the
router had run the 0.08 um stubs into each other.
The tile's M5 pairs stand every 2.7 um, because with 5.4 um the rails and their vias alone
dropped 0.64% under the corridor's lane buffers, and the top now puts an M7 strap in a slot
after every three trunk columns, so that the corridor is fed from above every 4 um.
Each scan chain takes its input through a buffer.
The clock tree uses smaller sink clusters, which narrowed the spread of register clock
arrivals from 76.0 to 61.7 ps.
On its global routes the tile has no overflow, and its misses are port paths: the group's
source register fields into the lookup at -209.0 ps, the level networks in at -84 ps and out
at -43 ps, while register-to-register paths are within 27 ps.

The top's global route first lost every M7 track over the tiles, because the router copies a
block's top obstruction onto the end layer of its range; with M8 closing the range at no
capacity, M7 over the tiles is back, and the committed plan overflows by 538,377 instead of
667,169 (run Top global route with M7 restored over the tiles).
Most of what remains is over the corridors, where the router keeps about half the M7 tracks
over a block, fewer than the 512 trunks need, so the trunks are to be routed as fixed wires on
their tracks before the global route.
The top's clock tree brings the tile clock pins 103 ps after their target.

The bench now has a full-group window sweep (`test=lanes`), and the tile's mutant check runs
every test of the bench, which took its score from 12 to 28 of 30 (run Mutants, fourth run).

The tile's fourth detailed route ended after seven passes with 614 violations, none on M6,
against 2,545 in the third pass (about 4 hours at 12 threads), and on its extracted parasitics
setup is -252.8 ps at SS, on the same group input path, and hold +3.9 ps at FF.

Not done yet: a clean detailed route of either level, a sign-off run of the tile's fourth
route and new grid, any detailed route of the top,
the top's GDS, extraction and views, the power figure, the drop of each instance, flat timing
on final netlists, and a whole sign-off run at both levels (`make signoff`).

## RTL freeze

The RTL is frozen at the RTL of commit 48bb79b (unchanged in `rtl/` since then).
Its tile netlist has 5,205.0 um2 of cells with scan flops, and at the specification's 52% tile
utilization and 1.6 aspect it gives the outline below (derivation in `flow/cfu_tile/outline.md`).

| Outline | Value |
|---|---|
| Die, width x height | 422.010 x 264.060 um |
| Die area | 111,436.0 um2 |
| Tile, width x height | 196.992 x 53.460 um, 190 rows |
| Tile utilization at the floorplan | 52.0% |

The outline first declared with the freeze, 408.186 x 255.420 um with a tile of 190.080 x
55.350 um, had two 10 um gaps as the only channels across the spine.
The track count of the top's first route found 1,384 nets for 587 tracks in the lower gap at
the spine, so the plan now has a 12 um middle channel between rows 1 and 2 and 12 um gaps, and
the outline was derived again for it (run record Top global route on the three-channel plan).

A later RTL change needs a reason from a report, a review or a failing test, named in its
commit.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks, which CI runs through `.ci/run` (the test command) |
| `make bench` | The testbench on the RTL, through the sign-off tool |
| `make mutants` | The mutant check of the testbench |
| `make model-test` | The reference model at window depths 1, 2 and 3 |
| `make tile-place tile-timing tile-abstract TILE_VIEW_STAGE=3_place` | The tile from synthesis to placed timing, and its abstract and timing views from the placement (by default the views come from the final stage) |
| `make top-place top-timing top-tracks` | The top from synthesis to placed timing, and the track count |
| `make check-floorplan` | The floorplan and scan rule check on the placed levels |
| `make tile-cts tile-grt tile-route tile-final` | The tile's clock tree, global and detailed route, final database, GDS and timing views |
| `make top-cts top-global-route top-route top-final top-gds` | The same stages at the top |
| `make check-vt-share flat-timing instance-drop` | The SLVT share, flat timing across the tiles, and the drop in each instance |
| `make scan-sim four-state` | The scan shift through every chain, and the four-state simulation |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each level, and the project's own checks |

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
