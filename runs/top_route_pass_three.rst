Both levels rebuilt, top routed to pass 3
=========================================

The build cache was empty on a new machine, so both levels were laid out again from synthesis,
on the RTL of b243416 and the flow of 9a45b36.
The top's detailed route ran one pass further than before, to pass 3.
The sign-off command is version 1.6d.

How it ran
----------

- Tile: ``make tile-place TILE_THREADS=6``, then ``make tile-grt``, ``make tile-views
  TILE_VIEW_STAGE=5_1_grt``, ``make tile-route TILE_ROUTE_ITERATIONS=4`` and ``make tile-final
  TILE_ROUTE_ITERATIONS=4``, all at 8 threads (about 3 hours from synthesis to views).
  A copy of the global-route views was kept for the top.
- Top: ``make top-global-route TOP_THREADS=6`` and ``make top-route TOP_THREADS=7
  ROUTE_ITERATIONS=3``, then ``make top-final top-gds top-views TOP_THREADS=8``, with
  ``TILE_LIB`` and ``TILE_FAST_LIB`` naming the copy of the tile's global-route views, so that
  the final tile views, written while the top routed, did not restart it.
  The top's views and both sign-off runs read the final tile views.
- ``signoff run signoff/cfu_tile.toml -j 6`` (23 minutes).
- ``signoff run signoff/kanyemba_cfu.toml`` with every check but mutants, DRC, LVS, levels,
  faults and record, at 4 threads (13 minutes), then DRC alone at 4 threads (about 50
  minutes).
  LVS then ran alone at 2 threads (7 minutes) under a watch that would have stopped it below
  4 GB of free memory, since it ran out of memory on earlier top routes.
- ``make flat-timing`` on the netlists and parasitics of both sign-off runs, ``make
  check-vt-share`` and ``make scan-sim``.

Detailed route of the top
-------------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations, this run
     - Time at 7 threads
     - Record Top rerun with spaced grid vias, static scan bounds and balanced clock leaves
   * - 0
     - 65,495
     - 19 min
     - 62,451
   * - 1
     - 38,167
     - 18 min
     - 36,470
   * - 2
     - 36,864
     - 12 min
     - 36,467
   * - 3
     - 26,132
     - 17 min
     - not run

After pass 3, by layer, the largest counts are on M6 and M7::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0    258      0    182      0     68      0   2407      0
    Metal Spacing      195      0    315      0     95      0    126      0   3213      0    381
    Short              927     46   1419      4    394      8    183     14   3191    917   2956
    eolKeepOut        1029      0    575      0    778      0    400      0   2041      0   1476

Pass 3 took a quarter of the violations away where passes 1 and 2 had stalled, so a route with
more passes is the next step.
The global route overflowed by 18,962 (18,299 before), 10,093 of it on M6.

Final-stage timing
------------------

The top's final stage read +45.7 ps of setup and -98.5 ps of hold straight after its extraction,
while the sign-off run read -258.1 ps and -40.3 ps on the same database.
The SPEF that the stage writes holds the same resistance and capacitance as the sign-off run's
own extraction (for ``corridor_split_8_net``, 96.2 fF and 6,809 ohm over 58 resistors in both),
and read back for each corner in a separate session it gave -253.9 ps on the corridor lane of
the sign-off report.
The final stage and the final path classes now read the written SPEF for each corner (commit
57005e4), and a rerun of the final stage on a copy of the routed database then reported -253.9 ps
and -36.6 ps.

Tile
----

.. list-table::
   :header-rows: 1

   * - Check
     - Record Tile back end, tenth pass
     - This run
   * - Verdict
     - SIGNOFF OPEN, 22 checks pass
     - SIGNOFF OPEN, 22 checks pass, record passes 18 of 18
   * - Detailed route, violations after passes 0 to 4
     - 45,132, 25,128, 24,890, 8,059, 5,090
     - 46,772, 26,258, 26,528, 9,627, 6,492
   * - routing
     - 4,946 router markers
     - 6,365 router markers
   * - lvs
     - 217 shorts
     - 221 shorts, VDD and VSS among them
   * - drc, sampled windows
     - 233 markers
     - 344 markers
   * - slack
     - output setup -31.5 ps, register setup -16.5 ps, hold +6.0 ps at FF
     - output setup -30.1 ps (107 of 224 endpoints), register setup -6.9 ps (11 endpoints), hold +6.9 ps at FF
   * - electrical
     - 73 slews over 320 ps at SS
     - 58 at SS, 46 at TT, 56 at FF, worst 355.8 ps at FF
   * - ir
     - 0.506% at 32.34 mW
     - 0.527% at 32.59 mW
   * - Threshold ECO
     - 1,422 swaps, 15.3% SLVT
     - 1,374 swaps, 16.3% SLVT

The same settings gave a different tile: placement ran at 6 threads here, and the earlier
rebuild's placement thread count is not on record.

Top
---

.. list-table::
   :header-rows: 1

   * - Check
     - Record Top rerun with spaced grid vias, static scan bounds and balanced clock leaves
     - This run
   * - Setup, functional mode, SS
     - -222.3 ps, 367 endpoints, TNS -12.99 ns
     - -258.1 ps, 528 endpoints, TNS -20.79 ns, the same lane (``u_tile_3/n0_out[8]`` to ``u_tile_6/n0_in[107]``)
   * - Setup, TT
     - -12.4 ps
     - -50.2 ps, 3 endpoints
   * - Output setup, SS
     - -4.2 ps
     - -16.5 ps (``dsp_value[155]``, 3 endpoints)
   * - Hold, FF; SS; shift mode at SS
     - -33.8 ps; -20.0 ps; -77.2 ps
     - -40.3 ps (181 endpoints); -32.8 ps (68); -72.1 ps (``scan_in[16]``, 69)
   * - Port-register skew, SS, TT and FF
     - 59.9, 68.4, 73.9 ps
     - 57.9, 66.4, 71.1 ps, the retirement-table inputs latest
   * - Slews over 320 ps, SS, TT and FF
     - 1,460, 973, 799
     - 1,496, 970, 803, worst 1.30 ns at ``u_tile_6/n0_in[107]``
   * - Router markers; shorts
     - 46,861; 8,287
     - 36,816; 6,687, the largest rules ``Rect_Only`` on M6 (8,588) and shorts on M6 (4,121) and M7 (3,662)
   * - DRC markers on the sampled windows
     - 7,308 in 21 rules
     - 3,323 in 18 rules, led by M6 bends 1,044, V6 spacing 695 and M6 vertical spacing 421
   * - Drop
     - about 3,000%, VDD shorted to VSS
     - 3,057% on VDD and 3,071% on VSS, VDD still shorted to VSS
   * - Power at the workload
     - not listed
     - 296.75 mW
   * - Cells besides the tiles, fill and taps
     - 29,080
     - 29,793
   * - Checks passed in the groups
     - 19
     - 20

Flat timing across both levels reads -231.1 ps of setup at SS on a restore path
(``u_retire_table.g_group[2]`` copy row into ``u_tile_4``) and -114.1 ps of hold at FF from
``u_tile_3/out_imm[30]`` into the east strip.
Every tile-to-tile path meets in the flat timing (+102.1 ps setup and +24.0 ps hold at worst),
but those figures are not to be trusted.
Timed flat through ``u_tile_6/n0_in[107]`` (a short ``sta`` script outside the flow, at SS
alone), the lane of the sign-off report arrives with a 14.5 ps slew and meets by 348.7 ps::

    corridor_split_8/Y (BUFx6f_ASAP7_75t_L)   96.2 fF  slew 35.9   32.4   527.5 v
    u_tile_6/input198/Y (BUFx2_ASAP7_75t_L)             slew 14.5   32.1   559.5 v

The top's SPEF gives that net 96.2 fF and 6,809 ohm, and the top's own run times its far pin at a
1.30 ns slew.
In the flat design the net's loads sit behind the tile's hierarchical pins, and these figures
show the timer keeping the net's capacitance but not its resistance.
Flat timing through the tiles' pins is therefore optimistic by the wire delay of every top net
that ends at a tile pin, and its tile-to-tile figures stand only as a lower bound of the delay.

``make check-vt-share`` passes: 16.25% SLVT in the tile, 21.95% at the top, 16.67% over the
whole block.
``make scan-sim SCAN_THREADS=3`` passes through all 19 chains of the final netlists.

Not run or not passed
---------------------

- LVS at the top ran after the other checks, alone at 2 threads, and finished this time in 394 s
  with a peak of 14.5 GB used on the machine: 6 of 7 items pass, and it finds 283 shorts, VDD to
  VSS among them.
- Mutants at the top, since the RTL did not change and the landing check of 9a45b36 ran them.
- Levels, faults and record at the top, which need a whole run.
- The drop per instance, since the top's drop has no figure while its route shorts VDD to VSS.
