Both levels rebuilt for the folded-branch flag
==============================================

A folded branch or jump now keeps its materialize flag (commit 7a6c2cb), because its
misprediction flushes any later overwrite of its register in the group.
The change is in the east strip, so the top was synthesized and laid out again.
The build folder was empty, so the tile was rebuilt as well, from the same RTL and flow as
before.
The sign-off command is version 1.6d.

How it ran
----------

- Tile: ``make tile-grt TILE_THREADS=8`` (36 minutes), views from the global route
  (``make tile-views TILE_VIEW_STAGE=5_1_grt``) for the top, then
  ``make tile-route TILE_THREADS=8 TILE_ROUTE_ITERATIONS=2`` (passes 0 to 2, 90 minutes) and
  ``make tile-final TILE_THREADS=8 TILE_ROUTE_ITERATIONS=2``, whose views replace those of the
  global route.
- Top: ``make top-global-route TOP_THREADS=6`` against the tile's global-route views, then
  ``make top-route TOP_THREADS=6 ROUTE_ITERATIONS=1``.

The event count
---------------

The first placement of the top on 7a6c2cb missed setup by 170.7 ps, on the path from a west
tile's R6 through the overwrite search and the count of clear events into R7::

    u_tile_0/out_rd[1] (cfu_tile)                144.12  144.12 v
    place8323/Y (BUFx10_ASAP7_75t_SL)             99.61  243.73 v
    place8320/Y (BUFx12f_ASAP7_75t_SL)           168.34  450.88 v
    ...
    u_dispatch_output.clear_events[1]$_DFF_P_/D         1112.39 ^
    slack (VIOLATED)                                    -170.66

The same flow on the previous RTL (5e8dd6f, in a clone of its own against the same tile views)
gave -36.3 ps at placement, on a corridor lane, with +10.3 ps on the same endpoint.
The path crosses the die from the west column to the east strip (396 ps of wire buffers)
and then takes 12 logic levels, of which the last five add up the eight clear events, so it
had no room for a change in the search.
R7 now holds each slot's fold and clear event bits, and the register block adds them up
before the counters (commit b243416).
The counters change on the same edges as before, and the bench passes 16 of 16.

.. list-table::
   :header-rows: 1

   * - Top placement, SS, ideal clocks
     - 5e8dd6f (before the flag change)
     - 7a6c2cb
     - b243416
   * - Setup WNS
     - -36.3 ps
     - -170.7 ps
     - -36.8 ps (TNS -0.29 ns)
   * - Worst path into ``clear_events``
     - +10.3 ps
     - -170.7 ps
     - +25.7 ps
   * - Worst path into ``dsp_materialize``
     - +32.9 ps
     - +1.6 ps
     - +1.6 ps
   * - Cells, SLVT share
     - 22,689, 28.1%
     - 22,552, 28.8%
     - 22,672, 28.2%

The tile
--------

The tile's RTL and flow are unchanged, so its figures repeat those of the earlier rebuilds
until the detailed route, which was bounded at its third pass to fit beside the top.

.. list-table::
   :header-rows: 1

   * - Tile stage
     - Result
   * - Global route
     - 47,340 cells, 12.3% SLVT, setup -28.1 ps (TNS -1.52 ns) at SS, hold +9.8 ps at FF, no
       overflow
   * - Detailed route, passes 0, 1 and 2
     - 45,132, 25,128 and 24,890 violations (about 30 minutes a pass at 8 threads)
   * - Threshold ECO on the extracted route
     - -109.6 ps to -31.1 ps (TNS -1.12 ns), 1,344 swaps, 15.2% SLVT
   * - Sign-off run (``signoff run signoff/cfu_tile.toml -j 6``, 25 minutes)
     - SIGNOFF OPEN, 22 checks pass; open are routing (24,360 router markers), DRC (1,930
       markers in 11 rules on the sampled windows), LVS (560 shorts), slack (output setup
       -31.5 ps and register setup -15.9 ps at SS, hold +6.2 ps at FF) and electrical (66
       slews over 320 ps at SS); drop 0.506% at 32.30 mW against the 0.6% share

Its sign-off configuration now holds the registered inputs to the 700 ps of the
specification's Slot tile budgets, and the timing and SDC checks pass with it (sdc 20 of 20,
constrained 19 of 19).
The second pass of the route hardly improved on the first (24,890 against 25,128), where the
seventh pass's route of seven passes ended at 1,896, so the tile's route here is a database
for the top's layout and sign-off, not a candidate.

The top
-------

The top was first placed, given its tree and routed against the tile's global-route views,
whose clock insertion (184.3 ps at SS from the Liberty's clock-tree arcs) came from placement
estimates.
When the tile's final views were written, their content changed the tile's abstract and
Liberty, so the top's flow placed the top again from them, as it should; the detailed route on
the global-route views (61,196 violations after pass 0 and 34,701 after pass 1, 47 minutes at 6
threads) was set aside.

.. list-table::
   :header-rows: 1

   * - Top, RTL of b243416
     - Tile views from the global route
     - Final tile views
   * - Placement, SS, ideal clocks
     - -36.8 ps (TNS -0.29 ns), 22,672 cells, 1,180 slews
     - -46.2 ps (TNS -0.36 ns), 22,692 cells, 1,174 slews
   * - Tile insertion taken from the Liberty; spread of clk register arrivals at SS
     - 184.3 ps; 179.0 ps
     - 179.1 ps; 102.2 ps
   * - Global route: overflow (tracks over, in gcell layers)
     - 18,505 in 15,217
     - 17,974 in 14,919
   * - Setup WNS over both modes on the global routes; in the clk group
     - -190.9 ps (scan inputs into the tiles); -140.6 ps
     - -127.9 ps (TNS -3.04 ns, ``scan_in[17]`` into ``u_retire_table.retire_value[243]``);
       -94.5 ps
   * - Hold WNS on the global routes
     - -127.2 ps
     - -104.1 ps

On the final views the overflow by region is 4,477 in the west corridor, 4,165 in the east
corridor, 3,516 elsewhere over the tiles, 2,188 in the spine, 2,314 in the outer gaps, 783 in
the middle channel and the middle of the gaps, and 531 in the south strip.
The worst path of the clk group runs from ``u_retire_table.retire_valid[4]`` into the enable
of an entry's clock gate, whose gated branch is clocked 230 ps before the launching register
(299.9 against 529.5 ps).

Detailed route and final stage
------------------------------

The detailed route on the final views (``make top-final top-gds TOP_THREADS=6
ROUTE_ITERATIONS=1``) ended its first pass with 60,860 violations and its second with 35,755,
34,553 after post-processing, against 57,745 and 31,000 on the earlier global route of record
Top detailed route on one-landing pin abstracts.
The final stage, GDS merge, views and picture then ran without error.
The final stage's own report, with both corners loaded in one session, read setup +24.7 ps over
both corners, while the view of the slow corner alone read -164.1 ps and the sign-off run
-196.3 ps, so that line of the final stage is not a figure to use.

.. list-table::
   :header-rows: 1

   * - Top view
     - Setup WNS
     - Hold WNS
   * - SS (``make top-views``, functional SDC without port drivers)
     - -164.1 ps
     - -41.2 ps
   * - TT
     - +40.1 ps
     - -53.4 ps
   * - FF
     - +148.6 ps
     - -70.8 ps

Sign-off run
------------

``make signoff-top SIGNOFF_THREADS=8`` was stopped by the kernel's out-of-memory killer 15
minutes in, with the sign-off process at 47 GB, the whole of the machine, after 19 checks had
passed and four were open.
The rest ran one group at a time, each into a folder of its own
(``signoff run signoff/kanyemba_cfu.toml --only GROUP --out build/signoff_top_GROUP``).

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, size, structure, crossings (8 of 8, with the read data now checked as qualified
       data), design, equiv, placement, grid, coverage, macros, bench, gatesim, parasitics,
       corners, rtl, power, constrained, exceptions, sdc
     - pass
   * - slack
     - setup -196.3 ps at SS (``scan_in[17]`` into ``u_retire_table.retire_value[243]``, 362
       of 16,525 endpoints), output setup -15.1 ps (``scan_out[9]``), hold -70.8 ps at FF
       (454 endpoints) and -83.0 ps in shift mode at SS
   * - clocks
     - port-register skew 61.3 ps at SS against 50 ps (88 of 1,681), clock slew 84.1 ps at TT
       against 60 ps on one pin
   * - electrical
     - 1,435 slews over 320 ps at SS, worst ``u_tile_6/n0_in[165]`` at 1,176 ps on a
       corridor lane, and two pins over their capacitance limit
   * - ir
     - 3,022% on VDD, no figure, since the route shorts VDD to VSS
   * - routing (run alone, 5 minutes)
     - 45,667 router markers in 42 rule items and 6,622 shorts, no open net
   * - lvs (run alone twice)
     - no result: the check grew to 37.5 GB beside flat timing and to 49 GB alone, and was
       stopped by the kernel both times
   * - mutants
     - not in this run; the mutant check of the same RTL passes, 29 of 30 and 18 of 20 in
       control logic
   * - drc (run alone, 33 minutes)
     - 40,524 markers in 26 failing rules on 233 of the die's 1,161 windows, 33,965 of them V6
       spacing (``V6.S.1-2-3``), then M4 spacing 1,799 and M6 bends 938; the V6 markers were
       not analysed
   * - levels, goals, faults, record
     - not run, since they need the whole run

Flat timing
-----------

``make flat-timing TARGETS_THREADS=4`` then ran for the first time on the final netlists and
parasitics of both levels' sign-off runs (13 minutes for both modes, 11 GB):

.. list-table::
   :header-rows: 1

   * - Paths, functional mode
     - Worst setup at SS
     - Worst hold at FF
   * - All
     - -168.8 ps (TNS -8.28 ns)
     - -70.8 ps (TNS -11.44 ns)
   * - From a tile to the other tiles, worst tile
     - +98.6 ps (``u_tile_6`` into ``u_tile_1``)
     - +30.5 ps
   * - Strips to tiles
     - -75.3 ps (a restore row into ``u_tile_6/in_restore_value[25]``)
     - +6.9 ps
   * - Tiles to strips
     - +52.2 ps (``u_tile_4/out_rd[1]`` into ``dsp_materialize[4]``)
     - -41.3 ps (``u_tile_7/out_write`` into ``dsp_write[7]``), the same in shift mode

The level networks between the tiles meet in both directions, so what fails flat is in the
strips and at their edges, as at the top alone.

Other checks on the final layouts
---------------------------------

- ``make check-vt-share``: SLVT 15.15% in the tile (7,173 of 47,340 cells) and 23.79% at the top
  (6,621 of 27,832), 15.74% over the whole block; passes.
- ``make scan-sim SCAN_THREADS=3``: the shift through all 19 chains of the final netlists
  (3,551 scan flops a tile, 2,926 at the top) passes.
- The drop of each instance was not run, since the top's drop has no figure while its routes
  short VDD to VSS.
