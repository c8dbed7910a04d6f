Tile back end, fourth pass
==========================

This pass rebuilt the tile from its floorplan with three changes that the third pass called
for (38bccd0): lane-input stubs that the router can leave without meeting a neighbour, a grid
that can meet the tile's 0.6% share of the drop, and a buffer at each scan chain input.
The clock tree stage then took smaller sink clusters (ecf81ad).
The RTL is that of 5a5511a for the tile, frozen at 48bb79b.
Every figure is at SS for setup and FF for hold, with both corners loaded, the clock
propagated, 5% derates and the functional constraints.

Corridor stubs
--------------

In the third pass 890 of the 893 M6 markers left after four route passes were lane-input
stubs run into each other, for example::

    violation type: Short
        srcs: net:n0_in[171] net:n0_in[237]
        bbox = (5.8640, 45.5680) - (5.9870, 45.6000) on Layer M6

Lanes 5 and 7 of a column sat on the same M6 row, 0.128 um apart, as 0.08 um stubs, so the
gap between them was 0.048 um, and any extension of one stub along M6 to reach an M5 track
shorted it to the next.
The stubs now sit on four rows (lane mod 4), so stubs on one row are 0.256 um apart, and each
is 0.128 um long, enough to span two or three M5 tracks.
The band of a column takes nine M6 tracks instead of five, and the spare track after each
column gave way to a seven-track slot after every three columns, where the top puts an M7
supply strap.
The floorplan has no pair of M6 pin shapes in each other's end keep-out (``make check-pins``).

Grid
----

The sign-off run of the third pass measured 7.12% on VDD and 8.25% on VSS against the tile's
0.6%, worst at the inner edge, because the top had no M7 strap over the corridor and the
tile's first feed point stood 47.6 um from its inner edge.
Scratch drop runs on the routed tile of that pass (``openroad``'s ``analyze_power_grid`` with
the instance powers of that sign-off run, 31.6 mW, and a chosen set of M6 feed columns)
separated the grid's own share from the feed:

.. list-table::
   :header-rows: 1

   * - M5 pair pitch
     - Feeds on each net
     - Worst VDD drop
   * - 5.4 um
     - as in the third pass, every 10.8 um from 47.6 um
     - 7.12%
   * - 5.4 um
     - every 2.7 um over the whole tile
     - 0.97%
   * - 5.4 um
     - at every M5 strap (ideal)
     - 0.64%
   * - 2.7 um
     - at every M5 strap (ideal)
     - 0.30%
   * - 2.7 um
     - every 5.4 um over the whole tile
     - 0.57%
   * - 2.7 um
     - every 2.7 um outside the corridor, every 4.0 um inside, and one at 0.9 um
     - 0.50% (VSS 0.49%)
   * - 2.7 um
     - every 2.7 um over the whole tile
     - 0.48%

With M5 pairs every 5.4 um the rails and their stacked vias alone dropped 0.64% under the lane
buffers beside the corridor (``place5795`` at 14.8 um, 26.2 um), above the share whatever the
feed, so the tile's M5 pairs now stand every 2.7 um.
The top now puts a 0.288 um M7 strap in each corridor slot, a pair at the inner edge and one
strap past the last column, and M7 pairs every 5.4 um over the rest of the tile from 1 um
beside the corridor.
The worst instance's longest unfed M6 run fell from 52.9 um to 8.6 um, and the new feed
points are in ``signoff/cfu_tile_power.toml``.
The committed top grid feeds the outer part of the tile every 5.4 um on each net rather than
the 2.7 um of the 0.50% row; outside the corridor that run's worst was 0.39% with feeds every
5.4 um, so the corridor's lane buffers stay the worst place.

Clock tree
----------

Scratch runs of the clock-tree stage on this pass's placed database at 4 threads:

.. list-table::
   :header-rows: 1

   * - Options added
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Spread of register clock arrivals (ps)
   * - none (committed stage before ecf81ad)
     - -59.7
     - -13.3
     - 76.0
   * - ``-balance_levels``
     - -59.7
     - -13.3
     - 76.0
   * - ``-balance_levels``, clusters of at most 20 sinks within 30 um
     - -53.8
     - -11.6
     - 61.7

The last is now the committed stage.
The clock-gate pins of the table entries still arrive about 120 ps before the latest
registers, because their subtrees are shallow, and the latency balancing of the tool inserted
no delay buffer.

Flow and figures
----------------

``make tile-place TILE_THREADS=8``, ``make tile-cts TILE_THREADS=4``, ``make tile-grt
TILE_THREADS=6`` and ``make tile-route TILE_THREADS=12 TILE_ROUTE_ITERATIONS=6`` (passes 0 to
6), in the dev build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Cells
     - Note
   * - Placement
     - -26.0
     - -2.04
     - +22.6 (SS, ideal clock)
     - 46,934
     - third pass -14.3 ps; 10.8% SLVT
   * - Clock tree and hold repair
     - -48.9
     - -10.4
     - +8.4
     - 48,302
     - mean latency 278.5 ps at SS
   * - Global route, before repair
     - -161.3
     - -25.5
     - -19.2
     - 48,302
     - no overflow
   * - Global route, after repair
     - -209.0
     - -30.7
     - +5.6
     - 48,556
     - no overflow; 11.1% SLVT

Where the global route misses
-----------------------------

The endpoints with negative setup slack on the repaired global routes, by the kind of path
(``find_timing_paths`` at SS on ``5_1_grt.odb``, one path an endpoint):

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Worst (ps)
   * - ``grp_rs2`` to registers
     - 60
     - -209.0
   * - ``grp_rs1`` to registers
     - 76
     - -155.9
   * - ``n0_in`` to ``n3_in`` to registers
     - 132
     - -83.9
   * - ``flush`` to registers
     - 83
     - -69.5
   * - ``grp_rd`` to registers
     - 193
     - -49.9
   * - registers to ``n0_out`` to ``n3_out``
     - 131
     - -42.9
   * - registers to ``out_valid`` and ``out_value``
     - 2
     - -8.5
   * - register to register
     - 18
     - -26.9

Nearly every miss is a port path.
On the worst, ``grp_rs2[20]`` into ``r1_select_b[3]``, the external launch counts from the mean
register clock arrival (319.5 ps on these routes) while the capture register is clocked at
273.5 ps, which costs 46 ps, and the lookup's source compare spreads along the facing edge: an
AND2x4 at x = 141.9 um drives four loads up to x = 172.4 um with 36.8 fF, and the next stage
takes 167.2 ps with its wire.
The register-to-register paths are within 27 ps.
So the next changes are in the lookup's input side: keeping the source compare of
``grp_rs1`` and ``grp_rs2`` together at the facing edge, or clocking its capture registers no
earlier than the mean, before another route.

A scratch drop run on the global-routed database of this pass, fed at the committed points of
``signoff/cfu_tile_power.toml`` and given the instance powers of the third pass's sign-off run
by instance name (30.2 mW of the 31.6 mW, since the repeaters of this placement have other
names), gave 0.53% on VDD and 0.54% on VSS, worst beside the corridor (x below 20 um).
That is an estimate: the sign-off command's drop check has not run on this pass.

The scan shift simulation (``make scan-sim`` with ``TILE_NETLIST=build/cfu_tile/4_cts.v`` and
the top's placed netlist of this session) passes through all 19 chains, with the new input
buffers (3,288 scan flops a tile, 2,912 at the top).

Detailed route
--------------

``make tile-route TILE_THREADS=12 TILE_ROUTE_ITERATIONS=6`` ran passes 0 to 6, about 4 hours
at 12 threads on a shared machine.
The route ended with 614 violations, against 2,545 when the third pass stopped after four
passes, and none on M6: M2 257, M3 138, M4 128, M5 42 and 49 on the vias, mostly end-of-line
keep-out (295), shorts (127), end-of-line spacing (70) and metal spacing (65); 28 of them
involve VDD or VSS.
The antenna check found nothing.
The final stage (``make build/cfu_tile/6_final.odb TILE_THREADS=14``) extracted the route: setup
-252.8 ps (TNS -44.2 ns) at SS and hold +3.9 ps at FF, mean clock latency 273.4 ps, on the worst
path the same ``grp_rs2[20]`` into ``r1_operand_b[6]``; the third pass had -167.4 ps.
The routed picture, ``doc/images/cfu_tile_route.png``, showed this pass until the seventh pass replaced it
(``make tile-route-image``).
The GDS, timing views and sign-off run of this route were not run in this session.
The router's counts after each pass, against the third pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations, fourth pass
     - M6 markers, fourth pass
     - Violations, third pass
   * - 0
     - 41,641
     - 209
     - 35,432
   * - 1
     - 17,859
     - 142
     - 14,587
   * - 2
     - 16,863
     - 106
     - 13,674
   * - 3
     - 3,064
     - not counted
     - 2,545, where the third pass stopped
   * - 4
     - 1,503
     - not counted
     - not run
   * - 5
     - 876
     - not counted
     - not run
   * - 6, final
     - 614
     - 0
     - not run

The stubs no longer dominate M6: 106 markers there after pass 2 and none at the end, where the
third pass still had 893 after pass 3.
But passes 0 to 3 ran about 20% above the third pass, with M2 to M4 holding nearly all of
it (6,814, 4,258 and 3,891 after pass 2, mostly end-of-line keep-out, spacing and shorts).
The likely cause is the doubled M5 grid: every M5 strap meets the rails of its net through a
stacked via from M2 to M5 every 1.08 um, so the tile now has twice as many such stacks, each
taking M2 to M4 tracks around it.
The drop estimate above leaves little room to thin the grid again, so the next step is to find
a grid that stays under the share with fewer stacks through M2 to M4, measuring both the drop
and the router's first pass on each candidate before another full route.
