Top global route with M7 restored over the tiles
================================================

The channel study (run record Top global route channel plan) found the router's vertical
capacity at 0 over the corridors, where the tile's abstract has no M7 obstruction.
This record finds the cause, removes it, and measures the committed channel plan again with
the tile pins and grid of 38bccd0.

Cause
-----

The router (``global_route``) reads a block's obstructions layer by layer, and copies the
obstruction of the layer just below the end of its routing range onto the end layer, as if no
via could reach that layer from above.
With the range M2 to M7, the tiles' M6 obstruction was copied onto M7 over every tile, the
corridors included.
Probes on the placed top of the landing check of 48bb79b, a global route with no congestion
iterations at 4 threads, measured M7's resources in three settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - M7 resources
     - Overflow, all layers
   * - Range M2 to M7, as committed
     - 651,468
     - 666,096
   * - Range M2 to M8, M8 at no capacity
     - 1,482,580
     - 477,199
   * - Tiles removed from the database
     - 2,472,540
     - not routed

Removing every obstruction from the tile's abstract in the database changed nothing, so the
loss comes from the range's end layer and not from the obstruction shapes themselves.

Fix
---

``flow/kanyemba_cfu/global_route.tcl`` now routes on M2 to M8 with M8 at no capacity, so that
M7 is no longer the end layer.
No guide uses M8, and the detailed router keeps M2 to M7.

Result on the committed plan
----------------------------

The top was placed, clocked and globally routed again (``make top-global-route TOP_THREADS=4``,
three congestion iterations, dev build) on the tile abstract of the new tile floorplan, with
the new corridor slots and the denser M7 grid of 38bccd0, and the placed tile views of the
third back-end pass.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resources
     - Overflow
   * - M2
     - 533,326
     - 63,546
   * - M3
     - 599,380
     - 45,542
   * - M4
     - 520,940
     - 79,969
   * - M5
     - 452,698
     - 39,340
   * - M6
     - 361,093
     - 161,639
   * - M7
     - 913,514
     - 148,341
   * - All
     - 3,380,951
     - 538,377

The first route of this plan overflowed by 667,169 (run record Top back end, first pass).
M7 resources are lower than in the probe because the new grid puts an M7 pair every 5.4 um
over the outer part of each tile and a strap in each corridor slot.
Setup on the overflowing routes was -199.7 ps and hold -191.4 ps over both corners.
After the clock tree the tile clock pins arrived at 290.6 ps against a target of 187.5 ps, and
the top's registers spread over 160.8 ps.
A scratch run of the clock-tree stage with SLVT buffers in the tile branch
(``TILE_CLOCK_BUFFER=BUFx12f_ASAP7_75t_SL``, ``TILE_CLOCK_LEAF_BUFFER=BUFx24_ASAP7_75t_SL``)
brought the pins to 265.6 ps, still 78 ps late, so the branch's 120 um trunk up the spine
needs repeaters or the top's register tree a later target; neither was tried.

The sample of the congestion report by region (``scripts/top_congestion.py``, first 20,000
overflowing gcells) still puts most of it over the corridors:

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal
     - Vertical
   * - West corridor
     - 7,662
     - 12,111
   * - East corridor
     - 8,259
     - 12,261
   * - Over the rest of the tiles
     - 6,212
     - 3,216
   * - Spine
     - 121
     - 5,637
   * - Gaps, both
     - 3,263
     - 822
   * - South strip
     - 1,885
     - 12

What the corridors still lack
-----------------------------

Of the vertical entries over the corridors, 3,468 report a capacity of 3 tracks per gcell and
1,621 report 0, against about 8 M7 tracks in a 0.57 um gcell.
The router halves a layer's capacity over gcells in which a block obstructs the layer below,
when the layer's via is wide against its pitch, which leaves M7 about half its tracks over
every tile, and the straps take some of the rest.
The corridor's 512 trunks need about 6.5 tracks a gcell, so the router sees an overflow that
straight trunks on their own tracks would not have.
A second run with a region adjustment of 0 on M7 over both corridors (scratch copy, 3 threads)
left the corridor entries unchanged (3,479 at 3 tracks, 1,626 at 0, against 3,468 and 1,621),
so that change was not kept.
Nets other than the N networks also cross the corridors on M7, as the only vertical layer over
a tile.

The next step is to route the corridor trunks as fixed wires before the global route, each on
the M7 track above its tile pins with its vias onto the stubs, so that the router takes them as
done and routes only the crossings in the channels.

What was not run
----------------

No detailed route of the top.
The top was not placed again after this fix with repair of the corridor nets changed, and the
placement still fences the corridor nets' repeaters beside the spine.
