Tile back end, sixth pass
=========================

This pass builds the tile with the input register RI, which registers every input from the top
next to its pins (group fields, slot fields, recovery copy, flush, fold enables, reset and, from
df67b8e, the slot number), on the frozen outline of 196.992 x 53.460 um.
Before it, the group fields reached the lookup 700 ps into the cycle and missed by 252.8 ps in
the sign-off run of the fourth pass (run record Tile sign-off, fourth pass); with RI the lookup
starts at a register and has the whole cycle.
The pass ran from the committed flow at df67b8e (``make tile-grt``) to the global route, and
the build's input digests matched that commit.
Its build is not kept, so the figures below are those that its logs gave at the time.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass (c25b7a0)
     - Sixth pass (df67b8e)
   * - Floorplan utilization, rows
     - 52.0%, 190
     - 51.9%, 190
   * - Placement, SLVT share
     - 11.1%
     - 4.2%
   * - Clock tree, setup (TNS)
     - -57.9 ps (-13.2 ns)
     - -34.0 ps (-3.86 ns)
   * - Clock tree, hold at FF
     - +8.8 ps
     - +5.4 ps
   * - Global route, congested cells
     - 0
     - 0
   * - Global route before repair (TNS)
     - -147.9 ps
     - -201.1 ps (-24.1 ns)
   * - Global route after repair (TNS)
     - -191.1 ps (-33.7 ns)
     - -191.7 ps (-19.1 ns)
   * - Hold at FF after repair
     - +5.5 ps
     - -14.0 ps
   * - Cells, SLVT share
     - 48,513, 10.0%
     - 47,819, 4.0%

A first RI run, before the slot number was registered, had -48.2 ps after the tree on paths
from the slot number's tie cells, and register-to-register paths into R1 at +26.3 ps on
placement parasitics; registering the slot number removed those paths.

Worst path
----------

On the global routes the worst path runs from ``in_grp_rs2[26]`` (RI) to ``r1_select_b[12]``.
The launching register's clock arrives at 311 ps and the capturing one's at 268 ps, and about
1,090 ps of lookup logic lies between them, with high slews where x1 cells drive 15 to 27 fF.
So RI removed the port budget from the tile's worst paths, but the lookup itself still misses
on route parasitics: it loses about 165 ps from the clock tree stage (placement parasitics) to
the global routes, and the global-route stage repairs slew, capacitance and hold but not setup.
Placement had left 4.2% of cells in SLVT against the 35% limit, since its repair stops at zero
slack on placement estimates.

Placement repair to a margin
----------------------------

A trial run of the same commit with one change in ``flow/cfu_tile/place.tcl`` (the SLVT sizing
pass given ``-setup_margin 150`` instead of 0, to cover the loss to route parasitics), at 10
threads from a clean build, gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixth pass
     - Margin trial
   * - Placement, SLVT share
     - 4.2%
     - 7.4%
   * - Clock tree, setup (TNS)
     - -34.0 ps (-3.86 ns)
     - -33.0 ps (-2.74 ns)
   * - Global route before repair (TNS)
     - -201.1 ps (-24.1 ns)
     - -281.9 ps (-31.5 ns)
   * - Global route after repair (TNS)
     - -191.7 ps (-19.1 ns)
     - -229.8 ps (-17.9 ns)
   * - Hold at FF after repair
     - -14.0 ps
     - +9.0 ps
   * - Cells, SLVT share
     - 47,819, 4.0%
     - 47,675, 7.6%

The sizing pass reported that it could not repair all paths (RSZ-0062) and stopped at 7.4% SLVT,
so sizing and threshold swaps have little left to give on the lookup; the worst path on the
global routes was ``in_grp_rs2[22]`` to ``r1_operand_b[6]``.
The change did not improve the worst slack and was not kept.
The loss from the tree to the routes (-33.0 to -281.9 ps before repair) points at the wires of
the lookup, not at the cells: the next step is to read the routed parasitics of its nets against
their placement estimates, and to add setup repair with buffering at the global-route stage.

What was not run
----------------

No detailed route, GDS, timing views from routes or sign-off run of this pass; hold at FF
(-14.0 ps) was left after the global-route repair.
