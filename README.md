# Kanyemba-CFU

Kanyemba-CFU is the constant-folding unit in the rename stage of one core of a 64-core
server processor.
Every cycle it takes a rename group of eight decoded RV64 integer micro-ops from the map
stage, folds those whose sources are known from its known-value tables, from earlier slots
of the group up to three dependence levels deep, or from a forwarding window of recent
groups, and passes the whole group to dispatch with no stall.
It is built in ASAP7 at 1.0 GHz as eight identical hardened slot tiles (`cfu_tile`) under a
top level (`kanyemba_cfu`) fed from a fixed bump array.

![Routed top level, eight tile abstracts with the level-network trunks on M7 over the spine and the corridors (record Both levels rebuilt, top routed to pass 3)](doc/images/kanyemba_cfu_route.png)

The design is **not signed off**.
The tile has been through every stage to GDS and a sign-off run four times.
Its best route is the seventh pass's, with a threshold ECO on the routed database: drop (0.485%
on VDD against its 0.6% share), clocks, equivalence, crossings, bench, coverage, mutants and
gate-level simulation pass (record Tile sign-off, seventh pass), and it stays open on setup
(-29.2 ps on the level-network outputs, -1.4 ps on registers), hold at FF (-3.8 ps), 66 slews
over 320 ps, and the detailed route's own violations (1,853 router markers, 162 LVS shorts, 43
DRC markers in the sampled windows).
The current RTL's tile, rebuilt on this machine and routed to its fifth pass, gives SIGNOFF
OPEN with 22 checks passing and hold met, and stays open on output setup (-30.1 ps), 58 slews
and its route's 6,365 markers, 221 LVS shorts and 344 DRC markers (record Both levels rebuilt,
top routed to pass 3).
The top was rebuilt with it, and its detailed route ran passes 0 to 3.
Its global route overflows by 18,962, and its sign-off checks, run in groups to stay within
memory, pass 20 and stay open on setup (-258.1 ps on a corridor lane), hold (-40.3 ps at FF and
-72.1 ps in shift mode), port-register skew, slews on the corridor lanes, the route's 36,816
markers and 6,687 shorts, 3,323 DRC markers in the sampled windows, and drop, which reads no
figure while the route shorts VDD to VSS.
LVS, run alone, finished within 15 GB and finds 283 shorts, VDD to VSS among them.
The RTL is frozen (see RTL freeze below).

## Targets and results

Measured figures are from the runs named, each recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty.
Placement figures have ideal clocks, and later ones propagated clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz, setup slack at least 0 | WNS -26.0 ps, TNS -2.04 ns, after placement; -17.3 ps in the landing check of 48bb79b, before the grid and stub changes | Tile back end, fourth pass, 38bccd0 |
| Core clock, tile, later stages | 1.0 GHz | seventh pass: -52.6 ps after the clock tree, -40.4 ps on global routes, -121.5 ps extracted after the detailed route; with the threshold ECO, in the sign-off run, -1.4 ps on registers and -29.2 ps (TNS -0.85 ns) on the level-network outputs at SS | Tile back end, seventh pass, 9457ba2; Tile sign-off, seventh pass, f1f0ff8 |
| Core clock, top | 1.0 GHz, setup slack at least 0 | WNS +0.7 ps, TNS 0, after placement, every timing class met; -57.8 ps on `fold_enable` into tile 7 in the landing check of 0f41fdf, before a fold-enable register stood in each gap | landing check of 48bb79b; Top placement with a fold-enable register in each gap |
| Core clock, top, later stages | 1.0 GHz | RTL of b243416 with the tile's global-route views: -132.5 ps (TNS -1.81 ns) on global routes that overflow by 18,962; -258.1 ps at SS extracted in the sign-off checks on the route to pass 3, on a corridor lane, with the final tile views; flat across both levels on the final netlists -231.1 ps (TNS -18.28 ns) on a restore path; its tile-to-tile figures are optimistic, since it drops the resistance of top nets that end at tile pins | Both levels rebuilt, top routed to pass 3, 57005e4 |
| Hold | at least 0 at SS and FF | tile +6.9 ps at FF on the route to pass 4 (-3.8 ps on the seventh pass); top -40.3 ps at FF extracted and -72.1 ps in shift mode at SS; flat -114.1 ps at FF, tiles to the east strip | Both levels rebuilt, top routed to pass 3 |
| Latency, west input register to east output register | at most 8 cycles | 8 cycles (the tile's input register RI takes the plan's spare cycle) | bench run `test=workload`, landing check of df67b8e |
| Throughput | one group a cycle | 1.000 group a cycle | same run |
| `map_*` input delay | 400 ps | met, +95.3 ps worst over all input ports, after placement | landing check of 48bb79b |
| `dsp_*` output delay | 450 ps | met, +81.1 ps worst over all output ports, after placement | same run |
| `rob_*` input delay | 550 ps | met, within the input ports above | same run |
| `csr_*` delays | 2.0 ns on `cfg_clk` | met, within the ports above | same run |
| SLVT share | at most 35% of cells | tile 16.25% after the threshold ECO, top 21.95% in the final layout, 16.67% over the whole block (`make check-vt-share`) | Both levels rebuilt, top routed to pass 3 |
| Tile utilization | 52% | 52.0% at the floorplan, RTL of df67b8e | Tile back end, seventh pass, ffe7221 |
| Top channels | at most 12 um | spine 11.976 um, shared gaps 11.808 um, middle channel 11.832 um | Top global route on the three-channel plan, run A |
| Outline | about 1.6 times as wide as tall | 422.010 x 264.060 um, 1.60 | same run |
| Static IR drop | at most 3% at 1.25 times peak power (0.6% in the tile and 1.8% in the top grid at peak power) | tile 0.485% on VDD and 0.445% on VSS at peak power (32.24 mW) on the seventh pass, 0.527% at 32.59 mW on this machine's rebuild, fed at the M7 strap landings of the worst instance; top not measured, since its routes short VDD to VSS | Tile sign-off, seventh pass, f1f0ff8; Both levels rebuilt, top routed to pass 3 |
| Cells | about 26,000 a tile and 16,000 at the top, about 225,000 in all (ceilings 52,000 and 32,000) | tile 47,261 placed and routed; top 29,793 in the final layout besides fill and taps; 407,881 in all | Both levels rebuilt, top routed to pass 3 |
| Coverage | 90% of lines and branches | 100% and 100% at the top and in the tile | landing check of 48bb79b |
| Mutants | 85% of 30, 70% of 20 in control logic | top 29 of 30, and 18 of 20 in control logic, on the draw of the RTL of b243416 (survivors 11, 94 and 109, each in `signoff/pending`); tile 28 of 30 and 17 of 20 | mutant check of b243416 and the tile's sign-off run, Both levels rebuilt for the folded-branch flag |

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
capacity, M7 over the tiles came back (run Top global route with M7 restored over the tiles).
The track count then showed that the two gaps could never carry the corridor crossings, so the
top now has a 12 um middle channel between rows 1 and 2, 12 um gaps and no channel rows over the
corridors, and every cut fits its tracks (run Top global route on the three-channel plan).
Each corridor net is split by a locked buffer in the spine part of the channel nearest its
driver, because unbuffered its slew reached 1.1 ns.
The router still halves M7 over a block that obstructs M6, so the top routes globally against
a tile abstract without the M6 obstruction and blocks M6 over each tile itself, which took M7's
resources from 1,458,420 to 2,440,263 and the overflow on one placement from 359,202 to
204,804, and the committed flow's run overflows by 167,802.
What overflows now is mostly the south strip, where 936 nets of the strip's own logic cross its
middle against about 744 horizontal tracks, so the router lifts them out over the tiles.
With the routed tile's views the tile clock pins meet their target once the top's register
tree gets one root buffer.

The bench now has a full-group window sweep (`test=lanes`), and the tile's mutant check runs
every test of the bench, which took its score from 12 to 28 of 30 (run Mutants, fourth run).

The tile's fourth pass, routed with 614 violations left, went through a sign-off run: drop and
clocks now pass, and it stays open on setup, its route's violations and 29 scan-enable slews
(run Tile sign-off, fourth pass).
Its fifth pass on the new outline reached the global route with no overflow and the same port
paths at -191.1 ps (run Tile back end, fifth pass).

The tile's sixth pass registered every input from the top in RI, and its seventh pass routes
the worst tenth of the nets first on the less resistive upper layers and repairs setup on the
global routes with SLVT allowed (-40.4 ps), and a new ECO stage swaps thresholds on the routed
database, which keeps every wire (record Tile back end, seventh pass).
The top's global route now reads its overflow from the router's own grid, since the congestion
report keeps only a random sample.
The bench has tests of every network lane and of table writes in the flush cycle; four mutants
survive, each listed with the reason no test observes it.

The tile's threshold ECO now chooses its swaps in one session and applies them to the routed
database in another, keeps the threshold of cells with under 15 ps of hold slack, and times the
ports from the extracted tree; it took the routed tile from -121.5 to -30.6 ps (record Tile
sign-off, seventh pass).

The top's detailed route runs against a routing abstract in which each tile M6 pin is cut back
clear of the router's worker edges, because over a tile the top has no layer on which to jog
between M7 tracks, and one branch's guide is moved onto its pin's column; its first pass now
runs to its end (record Top back end to GDS and sign-off, first run).

On a rebuild of both levels the top's detailed route stopped again at a pin cut by a worker
edge, so the flow now puts each of the 1,024 corridor nets on one straight M7 trunk guide over
its pins, and the route now runs through its passes: 63,208 violations after the first and
36,577 after the second, where the markers over the corridors (19,094) did not fall and lie
mostly at the trunks' landings on the tile pins (record Top detailed route on straight trunk
guides).
The tile's route violations follow the cell pin density of 5 um squares (115 to 141 markers in
squares of 500 to 539 pins, under 20 below 360) and not the M5 straps, and the tile's placer
replaces its 0.62 target density by 0.74 because of the cell padding (record Tile back end,
eighth pass).

Most of the markers over the corridors sat at the trunks' landings on the tile pins.
A trunk pin is two M7 tracks long and only one track of each tile column lands a whole via on
it, while pin access also offered points between the tracks and past the pin's ends, where the
via leaves M6 that is not a rectangle.
Each tile column now has its own routing abstract, with every M6 pin cut to one landing on that
column's track, and the top's route ends its second pass with 31,000 violations (36,577 before),
the markers over the corridors now falling from pass to pass (14,435 after the second, 19,094
before) (record Top detailed route on one-landing pin abstracts).
Padding the tile's many-pin cells at each legalization moved them little and left the first
pass's violations where they were (45,564 against 44,814), so the crowding in the tile comes from
the cells that its logic needs (record Tile back end, ninth pass).

A folded branch or jump now keeps its materialize flag, and the fold and clear events are
added up after R7, because the flag change left the path from a west tile's R6 through the
overwrite search and the event count at -170.7 ps on the top's placement (record Both levels
rebuilt for the folded-branch flag).
Flat timing has now run on the final netlists and parasitics of both levels: every path between
tiles meets, and the misses are in the strips (-168.8 ps of setup, -70.8 ps of hold).
`make` builds both levels and gathers their hand-off views in `build/handoff`.

The top's grid now spaces the V6 cuts of its stacked rail vias at 78 nm, which removed the
33,965 V6 spacing markers of its DRC run, the scan ports no longer take the map and dispatch
budgets in functional mode, and the early leaves of the clock tree get delay buffers, so that
hold repair finishes after the tree (record Top rerun with spaced grid vias, static scan bounds
and balanced clock leaves).
On the routed top, hold at FF is halved to -33.8 ps, but the corridor lanes now set the worst
setup (-222.3 ps) and the port-register skew is back above its limit.

On a new machine both levels were rebuilt, and the top's route ran to pass 3, which took its
violations from 36,864 to 26,132 where passes 1 and 2 had stalled, and its DRC markers in the
sampled windows from 7,308 to 3,323 (record Both levels rebuilt, top routed to pass 3).
The top's final stage now times from the SPEF that it writes, because straight after its
extraction it had read +45.7 ps of setup where the same SPEF gives -253.9 ps.
Two tries were not kept: one split buffer for each row pair on the corridor lanes, which made the
lanes no faster and took the global route's overflow from 18,962 to 69,331 (record Top corridor
lanes split for each row pair), and the tile's output registers moved one level up its clock
tree, which clocked them later (record Tile output registers moved up the clock tree).
The flat timing's report that every path between tiles meets does not hold: through a tile pin
it keeps a top net's capacitance but not its resistance, and times the worst corridor lane with
a 14.5 ps slew where the top's own run gives 1.30 ns.

The tile's global-route stage lets the legalizer place the held registers that its repair
resizes and checks the placement, and it judges overflow after the repair by the router's own
warning, with a full route in a second session where the router warns (record Tile global
route: held registers and the congestion listing).
The tile's global placement does not repeat from run to run, so each `make signoff` lays out
another tile.

Not done yet: a clean detailed route of the tile and an early clock on its level-network output
registers, the top's global route without overflow (M6 and M7 in the corridors, the spine and
the gaps), a top detailed route past its fourth pass, repair on the routed top, a port-register
skew that holds after routing, the top's LVS shorts and drop, flat timing that keeps the
resistance of top nets at tile pins, the drop of each instance, and one `make signoff`
run from a clean checkout at both levels.

## RTL freeze

The RTL was frozen at commit 48bb79b.
Six changes followed, each with the report line or failing case that asked for it:

| Commit | Change | Reason |
|---|---|---|
| fd0ebfe | the tile registers every input from the top next to its pins (RI), in the plan's spare latency cycle | the lookup missed by 252.8 ps at SS in the tile's fourth sign-off run, with 620 ps left after the port budget |
| df67b8e | the slot number is registered in RI too | -48.2 ps after the clock tree on paths from the slot number's tie cells |
| add3b9a | the retirement-side table sends each entry's write pick along the south strip as six wires (the slot within a half, and the half) and each bit decodes it, with each of four bit groups gating its own entry clocks | in the top's global route of ffe7221 up to 655 strip nets crossed a cut at x = 170 to 220 um against about 490 tracks, 279 of them the table's eight selects and gated clock for each entry |
| a5c77ee | each bit group of the retirement-side table counts the recovery copy's rows itself | one row register drove the 264 row selects through a chain of eight buffers, and restore paths missed by 143.6 ps at the top's placement |
| 7a6c2cb | a folded branch or jump keeps its materialize flag | a jump-and-link that folds and is overwritten later in its group left with the flag cleared, so on a misprediction, which flushes the overwrite, its result was never written (bench case in the `counters` run) |
| b243416 | R7 holds each slot's fold and clear event bits, and the counters add them up after it | with the change above, the path from a west tile's R6 through the overwrite search and the event count into R7 read -170.7 ps at the top's placement (+10.3 ps before it) |

The RTL of b243416 is the current frozen RTL. The first two changes kept the outline below, and the last four touch only the top.
The tile netlist of 48bb79b had 5,205.0 um2 of cells with scan flops, and at the specification's
52% tile utilization and 1.6 aspect it gave the outline below (derivation in
`flow/cfu_tile/outline.md`).
The netlist of df67b8e has 5,208.4 um2 with scan flops, 52.0% of the same tile (floorplan of
the run Tile back end, seventh pass).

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
| `make` or `make views` | Both levels to their final databases, then their hand-off views (GDS, DEF of the top, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) gathered in `build/handoff` |
| `make handoff` | Gathers the hand-off views alone, and fails on any that is missing |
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
