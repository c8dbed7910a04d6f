Tile back end, ninth pass: padding the many-pin cells, and resuming a route
==========================================================================

The eighth pass found that the route's violations follow the signal-pin count of each 5 um
square, and that the densest squares hold mostly two-level AND-OR and OR-AND cells (record
Tile back end, eighth pass).
This pass tried the change that record proposed, and tried two ways of continuing a saved
detailed route, since seven passes take about five hours and do not fit beside the rest of a
session.

Padding on the many-pin cells
-----------------------------

The global placer ignores padding set per cell master (``set_placement_padding -masters`` left
its area figures unchanged in a test on the floorplan database), so the change acted at each
legalization.
A script sourced after the design setup of the placement, tree, hold and global-route stages
set one site of padding on each side of every cell master with five or more signal pins (273
masters, scan flops among them), and the flow then ran from placement to the first
detailed-route pass in a separate build folder (``TILE_THREADS=8`` up to global route, then
``TILE_THREADS=6 TILE_ROUTE_ITERATIONS=1``).
The cells with five to seven pins numbered 15,944 of the 45,153 placed cells, so the padding
asked for about 464 um2 more room, 4.6 points of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass (no padding at legalization)
     - Padding on cells of five or more pins
   * - Total and average displacement at the placement's legalization
     - 9,204.8 um, 0.2 um
     - 9,851.2 um, 0.2 um
   * - Setup at SS after the tree
     - -42.3 ps
     - -45.4 ps
   * - Setup at SS on the global routes, after repair; hold at FF
     - -25.1 ps (TNS -1.11 ns); +7.7 ps
     - -25.9 ps (TNS -1.19 ns); +8.6 ps
   * - Global-route use of M2, M4 and M6
     - 74.42%, 61.67%, 63.39%
     - 74.09%, 61.30%, 64.68%
   * - Violations in pass 0 at 30%, 60% and 80%
     - 13,079, 24,501, 32,757
     - 13,235, 24,863, 33,750
   * - Violations after pass 0
     - 44,814 (9 threads)
     - 45,564 (6 threads)

The padding moved the cells by 647 um in all, against 9,205 um that legalization moves them
anyway, because the global placer already spreads every cell with one site of padding on
each side and legalization keeps most of those gaps.
Pass 0 then ended within 2% of the eighth pass, and the counts differ about as much between
thread counts, so the padding does not lower the violations.
The run was stopped after pass 0 and the change was not kept.
The crowding in the dense squares therefore comes from the cells that the logic there needs
(wide AND-OR selects), not from cells that abut, and lowering it needs fewer or smaller cells
or more area, not a placement setting.

Resuming a saved route
----------------------

``detailed_route`` on the saved ``5_route.odb`` runs its schedule from pass 0, which rips up
and reroutes every worker (eighth pass: 23,543 to 23,493 in one pass).
OpenROAD also has a single-step mode (``detailed_route -single_step_dr``, then
``drt::step_dr`` with the nine arguments of one pass of the schedule, then ``drt::step_end``),
which would let a later session start at pass 3 of the schedule, where only the areas around
markers are rerouted.
Three tries on the eighth pass's saved route, at 6 threads:

- Pass 3's arguments alone (size 7, offset 0, marker cost 32, rip-up around markers) ended at
  once with the route unchanged, because a saved route carries no markers, so no worker had
  anything to reroute.
- Pass 0's arguments first (rip-up of all, along the guides) routed afresh instead of from the
  saved wires: 83,249 violations at 30% of the pass, against 8,384 at that point of the
  resumed pass of the eighth pass, so it was stopped.

- A marker-driven step with no markers first (which only moves the pass count past the initial
  route), then a rip-up-all step with pass 2's offset on the saved wires, then pass 3's
  arguments: the rip-up-all step ran for more than 72 minutes, beside the top's route and the
  landing check, and at its end stopped the session::

      [ERROR DRT-1231] Pin u_map.g_entry\[26\].held_ge\[2\]$_SDFFE_PN0N_/SE does not have access point

  The step's own progress lines had shown 246 violations at 90%, a count that covers only the
  rerouted workers and cannot be set against the full count of a normal pass.

No resumed route reached a result, so a route still has to run its passes in one session.

Not run
-------

Passes after pass 0 with the padding, and any change to the tile's cell area.
