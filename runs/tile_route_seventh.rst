Tile back end, seventh pass
===========================

This pass rebuilt the tile from a clean build of ffe7221's flow (the RTL is that of df67b8e)
at 10 threads through the clock tree and 5 threads for the global route, on the frozen outline
of 196.992 x 53.460 um.
It changes only the global-route stage and adds a timing ECO after the detailed route.

Route loss of the lookup
------------------------

In the sixth pass the lookup lost about 165 ps from the clock tree stage, where wires are
estimated from the placement, to the global routes.
This pass ran the global-route stage as committed at ffe7221 (``make tile-grt``) as the baseline, and beside it a copy with two changes:

- ``global_route -critical_nets_percentage 10 -resistance_aware``, after a placement estimate,
  so that the worst tenth of the nets by slack is routed first and assigned to the upper,
  less resistive layers (M4 to M6 have 0.012 to 0.020 ohm/nm against 0.046 on M2);
- a setup repair on the routes after the slew rounds, by sizing and threshold swaps with SLVT
  allowed, on the worst endpoint only (``repair_timing -setup -repair_tns 0``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Critical nets and setup repair (9457ba2)
   * - Setup after the tree (placement estimates)
     - -52.6 ps (TNS -5.11 ns)
     - -52.6 ps (TNS -5.11 ns)
   * - Setup on the first global routes
     - -142.9 ps (TNS -15.7 ns)
     - -61.1 ps (TNS -6.79 ns)
   * - Hold at FF on the first global routes
     - -24.7 ps
     - +3.8 ps
   * - Setup after the slew rounds
     - -190.3 ps (TNS -19.1 ns)
     - -75.6 ps (TNS -8.97 ns)
   * - Setup after the setup repair
     - not run
     - -40.4 ps (TNS -1.09 ns)
   * - Hold at FF, end of stage
     - +7.6 ps
     - +9.8 ps
   * - Cells, SLVT share
     - 47,409, 3.8%
     - 47,112, 12.4%
   * - Congested routing cells
     - 0
     - 0

The first routes now lose 8.5 ps against the placement estimates, instead of 90.3 ps.
The setup repair resized 4,229 instances, 4,086 of them by threshold, in about 7 minutes.
The two changes were committed together as 9457ba2, and that run's database went on to the
detailed route.

On the routes the worst paths are no longer in the lookup.
They run from the level-network inputs (``n0_in``, ``n1_in``, ``n2_in``, 350 ps input budget)
to the level registers ``g_level[*].result_r``::

    Startpoint: n0_in[222] (input port clocked by clk)
    Endpoint: g_level[1].result_r[32]$_DFF_P_
                                 -40.4   slack (VIOLATED)

On the path before the repair (``n1_in[35]`` to ``g_level[1].result_r[29]``, -61.1 ps) the
input delay counts from a mean clock arrival of 315.8 ps and the capturing register's clock
arrives at 266.5 ps, so the spread of the tree takes 49.3 ps of the receiving tile's 650 ps.
One buffer drives 54 loads (45.9 fF) and the NAND2 after it takes 80.0 ps.

Timing ECO on the routes
------------------------

``flow/cfu_tile/eco.tcl`` (330f9d7) swaps thresholds on the failing paths of the routed
database, and undoes any change of size, since an LVT cell and its SLVT twin have the same
outline and pins in the kit's LEF and the routed wires stay valid.
A copy of the stage that read the global-route database with global-route parasitics in place
of extraction gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS
     - -40.4 ps (TNS -1,091.7 ps)
     - -11.5 ps (TNS -30.2 ps)
   * - Hold at FF
     - +9.8 ps
     - +9.8 ps
   * - SLVT share
     - 12.4%
     - 14.0%

The repair swapped 755 cells and changed no size (``eco: undid 0 size changes``).
A first try without ``-skip_last_gasp`` sized three cells up, which led to the check that undoes
size changes.
The stage's SLVT check was seen to stop a copy whose limit was set to 10%
(``eco: 6612 SLVT cells of 47112 is over the ... limit``).

Detailed route
--------------

The detailed route of 9457ba2's global route ran at 11 threads (``make tile-route``, 30 passes
allowed) and was stopped after pass 4, about 3 hours 50 minutes in, so that the session could
end; no routed database was written.
Its counts ran above the fourth pass's at every pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations, seventh pass
     - Time, seventh pass
     - Violations, fourth pass
   * - 0
     - 43,899
     - 34 min
     - 41,641
   * - 1
     - 22,199
     - 47 min
     - 17,859
   * - 2
     - 22,042
     - 41 min
     - 16,863
   * - 3
     - 6,195
     - 63 min
     - 3,064
   * - 4
     - 3,572
     - 45 min
     - 1,503

After pass 4, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    140      0     86      0     24      0
    EOL                  0    183      0    103      0     86      0     34      0      5
    Metal Spacing        7     99      0    224      0     58      0     40      0     19
    Short                0    405     23    184      2    131      2     37      0      2
    eolKeepOut           0    717      0    342      0    434      0    159      0     15

M2 holds 1,408 of them and M4 709, mostly end-of-line keep-out and shorts, as in the fourth
pass, and the route has 462,459 um of wire (M4 114,864 um, M6 91,549 um) and 798,495 vias.
Passes 3 and 4 ran slower than usual because the landing check and a top run shared the machine
from pass 3 on.
The pass keeps the fourth pass's grid, so the cause named there (a stacked via from M2 to M5
every 1.08 um on each M5 strap) still stands; what the critical-net layer assignment adds to
M4 and M6 was not separated from it.

Detailed route to the end
-------------------------

The detailed route of the same global route ran again from its start at 12 threads with the
pass count bounded (``make tile-route TILE_THREADS=12 TILE_ROUTE_ITERATIONS=6``, passes 0 to 6),
on a machine shared with a top run at 3 threads and, from pass 5 on, the landing check.
It took 5 hours and wrote ``5_route.odb`` with 1,896 violations.
Passes 0 to 4 gave the same counts as the stopped run, so the route repeats exactly at a fixed
thread count.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
     - Fourth pass
   * - 0
     - 43,899
     - 32.5 min
     - 41,641
   * - 1
     - 22,199
     - 48.8 min
     - 17,859
   * - 2
     - 22,042
     - 43.4 min
     - 16,863
   * - 3
     - 6,195
     - 57.4 min
     - 3,064
   * - 4
     - 3,572
     - 45.1 min
     - 1,503
   * - 5
     - 2,592
     - 40.6 min
     - 876
   * - 6, final
     - 1,896
     - 31.3 min
     - 614

The final count by layer is M2 817, M3 469, M4 306, M5 116, M6 37 and 148 on the vias, and by
kind end-of-line keep-out 877, shorts 433, metal spacing 215, end-of-line spacing 211, cut
spacing 124 and cut shorts 24 (12 rechecks); 78 of the markers involve VDD or VSS.
The antenna check found nothing.
The fourth pass ended at 614 with the same grid.
How much of the difference comes from the upper-layer assignment of the critical nets, and how
much from the input registers and other changes since the fourth pass, was not separated.
The count was still falling by about a quarter a pass when the bound stopped it.

Threshold ECO and final stage
-----------------------------

The ECO stage (``make tile-final TILE_THREADS=6``) extracted the route, timed it at -121.5 ps
(TNS -9.00 ns) at SS and +5.4 ps hold at FF, and then crashed with a segmentation fault in the
first threshold swap: ``odb::dbInst::swapMaster`` called the global router's callback
``GRouteDbCbk::instItermsDirty``, which has no global-route data on a database read after the
detailed route.
The trial of the same stage on the global-route database, where the router's data is loaded,
had run through.
A likely fix is to load the router's state (``global_route -start_incremental``) before the
swaps; it has not been tried.

To measure the route, the final stage ran once by hand on a copy of ``5_route.odb`` in place of
the ECO's database (``flow/cfu_tile/final.tcl`` at 8 threads, not through make):

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, 9457ba2
     - Final, extracted, no ECO
   * - Setup at SS
     - -40.4 ps, TNS -1.09 ns
     - -121.5 ps, TNS -9.02 ns
   * - Hold at FF
     - +9.8 ps
     - -3.5 ps (TNS -29.6 ps)
   * - Hold at SS
     - not reported
     - +19.9 ps
   * - Mean clock latency, SS and FF
     - 286.5 ps at the tree
     - 272.3 ps and 162.4 ps

The worst path runs from the input register ``in_grp_rs2[39]`` into the lookup's
``r1_select_b[9]``, -121.5 ps with 148.3 ps of setup skew, and the next ones from
``in_slot_id[2]`` into ``r1_operand_b``; the lookup leads again once the wires are extracted,
and the level-network inputs that led at global route no longer do.
The routed picture in ``doc/images/cfu_tile_route.png`` is this database
(``flow/cfu_tile/image.tcl`` with ``TILE_STAGE=6_final``).

What was not run
----------------

The threshold ECO (crashed), the GDS, the timing views and a sign-off run of this pass.
The databases ``5_route.odb`` and the hand-run ``6_final.odb`` stay in the build folder.
