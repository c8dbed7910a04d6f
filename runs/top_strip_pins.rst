Top south strip: retirement pins by bit and M7 in the global route
==================================================================

The three-channel plan's global route (run record Top global route on the three-channel plan,
run B) overflowed by 167,802, most of it in the south strip, where 936 nets with every pin in
the strip cross its middle against about 744 horizontal tracks.
This record measures the changes made for that at df67b8e and the attempts that did not land.
Every run started from run B's placed database or its flow at f8562c7 with the tile views of
that run, at 4 threads; their builds are not kept, so the figures are those that their logs
and the project's scripts gave at the time.

Crossings of the strip
----------------------

``scripts/top_congestion.py`` counts, at each cut across the strip, the nets whose pins all lie
in the strip and that cross the cut.
On the global placement, at the cuts x = 57, 105.5, 158, 211, 264, 316.5 and 369 um:

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets across each cut
     - Most
   * - Run B (retirement pins in their port order)
     - 213, 584, 974, 944, 657, 400, 19
     - 974
   * - Retirement data pins by bit (df67b8e)
     - 295, 518, 629, 681, 418, 414, 66
     - 681

With the pins in their port order, bit b of every slot's retirement value enters at one place
for the slot and the table's write decode of each bit spans the strip.
``flow/kanyemba_cfu/pins.tcl`` now places bit b of all eight slots' ``rob_retire_value`` in
slice b of 33 along the south edge (the known bits last) and the other ``rob_*`` and ``csr_*``
pins on the south edge in its default order, so that each bit's logic gathers in one slice.
The most nets across a cut fell from 974 to 681, under the 744 tracks before derating.

M7 in the global route
----------------------

``flow/kanyemba_cfu/global_route.tcl`` now derates M2 to M6 by the route adjustment and leaves
M7 underated (0.0), since M7 is the only horizontal layer over the tiles that the top's own
wires can use.
On run B's placed database this took the overflow from 167,802 to 118,283, and M7's share from
17,950 to 4,017.
The global route of the bit-major placement with M7 underated was started but did not finish
before its build was lost, so no overflow of the committed flow's placement is known.
The heat map of run B showed most of the overflow at y below 50 um: the south strip and wires
lifted out of it over the tiles of row 0, and jogs in the corridors.

Attempts that did not land
--------------------------

- Fences by region alone (``dbRegion`` for each slice, without a group) had no effect: 800 of
  the 992 entry registers of the retirement table were placed outside their slice.
- Fences with a group for each slice made global placement diverge (GPL-0305); the slice
  regions were given 3,007 um2 of fixed area and a negative target density.
- A retirement table with its write decode in four copies, one for each quarter of the strip,
  passed the testbench, but global placement diverged twice (GPL-0305 after the timing repair
  at 63% overflow), with 21.7% more area in the strip. The RTL was not kept.

``flow/kanyemba_cfu/place.tcl`` now runs global placement again without timing when the
timing-driven run fails, so that such a divergence stops neither the flow nor the landing check.

What was not run
----------------

No global route of the committed flow's placement, no detailed route, and no timing of these
routes.
The strip still has 681 nets at its middle against about 744 tracks before derating, so the
change leaves little room, and the table needs another arrangement or a wider strip.
