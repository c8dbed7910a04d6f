Top rerun with spaced grid vias, static scan bounds and balanced clock leaves
=============================================================================

The sign-off run of record Both levels rebuilt for the folded-branch flag left three faults at
the top whose causes could be read from its reports, apart from the congestion.
This run fixed all three and took the top again from synthesis to its sign-off checks, on the
same RTL (b243416) and the same final tile views.

Causes
------

**V6 spacing.**
All 33,965 ``V6.S.1-2-3`` markers of the last DRC run lay in the strips and the gaps, on the
stacked vias that join the M1 and M2 rails to the M7 straps.
``pdngen`` had built each of them (11,134 in all) with a row of eight V6 cuts 34 nm apart::

    via6_7_544_36_1_8_66_66    cut 32x32 space 34x34 rc 1x8 layers M6-M7

The deck wants 45 nm.
The connection now has a cut pitch of 78 nm (commit 8fd0f0b), and the same stacks come out as
``via6_7_544_36_1_7_78_78``, seven cuts 46 nm apart, read from the new grid by a short script
outside the flow.

**Scan input bound.**
The worst setup path of the last run, -196.3 ps, ran from ``scan_in[17]`` through eight
shift-mode hold buffers into a retirement-table flop.
In functional mode the scan ports are static, and the SDC bounds their wires to one period.
They also carried the 400 ps and 450 ps port delays of the map and dispatch edges, counted from
the mean clock arrival, so the wire had about 185 ps.
The scan ports now have no share of the cycle in functional mode (commit 5c6d2df).

**Clock leaves.**
After the tree the top's clk registers spread over 102 ps, the latest being the retirement-table
inputs behind a long-wire buffer in the south strip.
Hold repair then needed more than its limit of a tenth of the cells and stopped at -78.7 ps
(``RSZ-0060``), and the port registers missed the 50 ps port-skew limit.
``cts.tcl`` now delays each early leaf buffer of clk with ``BUFx2`` cells in front of its input,
until its registers lie within one step of a target 30 ps under the latest leaf at both corners,
and hold repair may use a fifth of the cells (commit 8006be4).
Leaf nets that also clock other buffers or clock gates are left alone, since delay there would
reach later leaves.

Runs
----

- ``make top-global-route TOP_THREADS=6`` after the grid and SDC changes, then again after the
  clock change (15 minutes from synthesis to the global route).
- ``make top-final top-gds top-views TOP_THREADS=7 ROUTE_ITERATIONS=2``: the detailed route
  passes 0 to 2, the final stage, GDS merge and views.
- ``signoff run signoff/kanyemba_cfu.toml`` with every check but DRC, LVS and the project
  checks, at 4 threads (14 minutes), then DRC alone.

A stamp file of ``cts.tcl`` was rewritten by hand after a comment change to the cell count, and
its newer date made the next ``make`` start the top again from the clock tree while the final
stage was already written.
The rerun of the tree and the global route gave the same hold buffers and the same global-route
timing at 7 threads as at 6, and it was stopped in its detailed route.
The final database, GDS and views below are those of the first route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (record Both levels rebuilt for the folded-branch flag)
     - This run
   * - Placement, SS, ideal clocks
     - -46.2 ps, 22,692 cells
     - -46.2 ps, 22,692 cells (the same placement)
   * - clk register spread after the tree, SS and FF
     - 102.2 ps, 101.8 ps
     - 47.0 ps, 73.1 ps (557 delay buffers)
   * - Hold repair after the tree
     - 3,021 buffers, stopped at -78.7 ps
     - 5,138 buffers, +4.8 ps
   * - Shift-mode hold buffers
     - 1,445
     - 20
   * - Global route: overflow; setup; hold
     - 17,974; -127.9 ps (TNS -3.04 ns); -104.1 ps
     - 18,299; -126.5 ps (TNS -2.31 ns); -36.2 ps
   * - Detailed route, violations after passes 0, 1 and 2
     - 60,860, 35,755, not run
     - 62,451, 36,470, 36,467 (33,803 after post-processing)
   * - Cells besides the tiles, fill and taps
     - 26,387 after the tree
     - 29,080 final, against the limit of 32,000
   * - Sign-off setup, functional mode, SS
     - -196.3 ps (``scan_in[17]``)
     - -222.3 ps (367 endpoints, TNS -12.99 ns), ``u_tile_3/n0_out[8]`` to ``u_tile_6/n0_in[107]``
   * - Sign-off output setup, SS
     - -15.1 ps (``scan_out[9]``)
     - -4.2 ps (``dsp_value[71]``)
   * - Sign-off hold, functional mode, FF and SS
     - -70.8 ps (454 endpoints), not listed
     - -33.8 ps (184 endpoints), -20.0 ps (24)
   * - Sign-off hold, shift mode, SS
     - -83.0 ps
     - -77.2 ps (``scan_in[16]``, 25 endpoints)
   * - Port-register skew, SS, TT and FF
     - 61.3, 65.7, 68.0 ps
     - 59.9, 68.4, 73.9 ps
   * - Slews over 320 ps at SS; worst
     - 1,435; 1,176 ps
     - 1,460; 1,369 ps (``u_tile_6/n0_in[107]``)
   * - Router markers; shorts; open nets
     - 45,667; 6,622; 0
     - 46,861; 8,287; 0
   * - DRC markers on the sampled windows (233 of 1,161)
     - 40,524 in 26 rules, 33,965 of them ``V6.S.1-2-3``
     - 7,308 in 21 rules, 791 of them ``V6.S.1-2-3``

The grid's V6 markers are gone: the 791 left lie in the corridors and the spine (760) and over
the tiles, on the router's own vias, and the largest rules are now M4 horizontal spacing (1,731)
and M6 bends (1,069), at the route's violations.
The DRC check ran alone in 59 minutes, beside the tile's sign-off run.
The scan input path is gone from the setup report, and hold at FF is halved.
The worst setup path is now a corridor lane, where a split buffer drives 111.7 fF through
445 ps of wire, and its 1.34 ns slew at the tile pin costs the capturing tile 355 ps of setup::

    u_tile_3/n0_out[8] (cfu_tile)              0.3335    0.6102 v
    corridor_split_8/Y (BUFx6f_ASAP7_75t_L)    0.0481    0.6583 v
    u_tile_6/n0_in[107] (cfu_tile)             0.4456    1.1040 v
    library setup time                        -0.3549    0.8817

Read from the final DEF by a short script outside the flow, that lane's net
(``corridor_split_8_net``) is 390 um of wire, 262 um of it the M7 trunk over the west column
and 63 um of M3, with one ``BUFx6f`` split buffer driving it and the four west tile pins.
One stronger or repeated driver on each column trunk is the next change for these lanes; it was
not tried here.

The balance held at placement estimates but not on the routed clock: the retirement-table
inputs are again the latest port registers at TT and FF (``retire_value[241]`` 74 ps after the
mean at FF), so the port-skew check still fails.
The extra hold buffers sit in the south strip, whose overflow rose from 531 to 623 tracks.
Counted by location in the router's short markers (a script outside the flow), the south strip
holds 2,957 of 12,962 against 1,490 of 11,162 before, most of them on M3 and M2, and the corridor
and spine columns 8,098 against 7,424.

Other checks on the final layout
--------------------------------

- ``make check-vt-share``: 22.76% SLVT at the top (6,619 of 29,080 cells), 15.15% in the tile,
  15.69% over the whole block; passes.
- ``make scan-sim SCAN_THREADS=3``: the shift through all 19 chains of the final netlists passes.

Not run or not passed
---------------------

- LVS was not run, since it ran out of memory on the last route with fewer shorts.
- Drop has no figure (about 3,000% on both nets), because the route still shorts VDD to VSS.
- Levels, goals, faults, record and mutants were not run; the RTL did not change, and the
  landing check of 8006be4 ran the mutant check (it passed).
