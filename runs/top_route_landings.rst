Top detailed route on one-landing pin abstracts
===============================================

The second pass on straight trunk guides left 19,094 markers over the corridors, 13,748 of
them within 0.3 um of a tile M6 pin where a trunk lands (record Top detailed route on straight
trunk guides).
This run looked at where the router may land on those pins, changed the routing abstract so
that it has one landing a pin, and routed the same global route again.

Cause
-----

M6 and M7 take only rectangles (``RECTONLY``) and only wires on their tracks in the preferred
direction (``RIGHTWAYONGRIDONLY``).
A trunk pin is 0.128 um of M6, two M7 tracks long, and a VIA67 covers 27 nm of M6 either side
of its track, so only one track of each column lands wholly on the pin.
The old abstract kept most pins nearly whole, so pin access offered more than that.
Pin access was run alone on the rebuilt global route with the old abstract (``pin_access`` at 3
threads, a script outside the flow), and its access points on the tile's short M6 pins were
sorted against the M7 tracks of each column:

.. list-table::
   :header-rows: 1

   * - Access points on the short M6 pins
     - Count
   * - On an M7 track, via wholly on the pin
     - 8,736
   * - On an M7 track, via past the pin's end
     - 3,428
   * - Between tracks, via on the pin
     - 6,502
   * - Between tracks, via past the pin's end
     - 4,218

The sorting script could not place 1,309 further points in the frame of their pin, so they are
left out.
A landing between tracks needs an M6 jog to reach the trunk, and a via past the end widens the
pin, so both give non-rectangular M6 (most of the 1,820 ``Rect Only`` markers of the second pass
had their centres 8 to 53 nm off the M7 track grid) and crowd the neighbouring landings, which
stand one M7 track apart in the four pin rows.
The two tile columns see the M7 tracks 8 nm apart (the west tiles are mirrored), so one
abstract cannot give both columns a single landing.

Change
------

``scripts/top_drt_lef.py`` now writes one routing abstract for each tile column
(``cfu_tile_drt_0`` for the west tiles, ``cfu_tile_drt_1`` for the east), and
``detail_route.tcl`` swaps each tile to the abstract of its column.
Each M6 pin is cut to exactly the M6 of one VIA67 on an M7 track of that column, clear of
every gcell line (758 and 754 of 809 pins).
A pin with no such landing keeps the earlier rule, a stretch clear of the workers' edges with
a whole landing inside (51 and 44 pins), and 11 east pins stay whole as before.
The landing check runs the script on its small case and checks both abstracts' cut pins and
the map of tiles to abstracts.

Pin access with the new abstracts gave 6,350 access points on a track with the via wholly on
the pin, 106 past the pin's end and 3,464 between tracks, and 7,806 that the script could not
place (the router still adds points between tracks to reach its minimum count for each pin).

Runs
----

Both runs read the rebuilt global route of the last record (overflow 15,908, tile views from
the tile's global route).

.. list-table::
   :header-rows: 1

   * - Figure
     - Old abstract (6 threads)
     - One-landing abstracts (4 threads)
   * - Violations after pass 0
     - 63,208
     - 57,745
   * - Markers in the report (each type listed up to 10,000)
     - 47,394
     - 45,419
   * - Over the corridors
     - 18,629 (M6 9,072, V6 4,057, M7 3,955)
     - 15,393 (M6 7,332, M7 3,307, V6 3,138)
   * - South strip
     - 15,835
     - 16,904
   * - ``Rect Only`` markers
     - 1,820 after pass 1
     - 1,474

The pass took 55 minutes at 4 threads.
Over the corridors the markers fell by 17%.
The rest are M6 spacing (2,925), V6 cut spacing (2,484), M7 shorts (2,396), M6 shorts
(2,007), non-rectangular M6 (1,474) and M6 end-of-line keep-out (1,365), between the lane
nets and the split outputs themselves.

Second pass
-----------

``make top-route TOP_THREADS=8 ROUTE_ITERATIONS=1`` ran passes 0 and 1 on the new abstracts.
Pass 0 gave the same 57,745 at 8 threads as at 4, and the two passes took 74 minutes.

.. list-table::
   :header-rows: 1

   * - Region
     - Old abstract, after pass 1
     - One-landing abstracts, after pass 0
     - One-landing abstracts, after pass 1
   * - Corridors, over the tiles
     - 19,094
     - 15,393
     - 14,435 (M6 7,651, M7 3,781, V6 2,638)
   * - South strip
     - 7,392
     - 16,904
     - 8,481 (M2 5,147)
   * - Gaps and middle channel
     - 5,958
     - 10,162
     - 6,191
   * - Spine, strips and the rest of the tiles
     - 2,211
     - 2,960
     - 1,893
   * - All (router's count)
     - 36,577
     - 57,745
     - 31,000

Over the corridors the markers now fall from one pass to the next, where before they rose, and
the whole route ends the second pass 15% lower.
Counted inside the corridor boxes by a script outside the flow, 10,170 of 15,846 markers still
lie within 0.3 um of a tile M6 pin, against 13,909 of 20,688 before.
The main kinds there are M6 spacing (2,621), M7 shorts (2,166), M6 end-of-line keep-out
(2,014), M6 shorts (1,999), V6 cut spacing (1,903) and non-rectangular M6 (1,400).
The non-rectangular shapes are 64 by 32 nm and 32 by 56 nm pieces with centres 11 to 53 nm
off the M7 grid, so some landings still leave the track, through the access points between
tracks that pin access keeps adding; which rule makes the router take them was not found.

Fewer access points
-------------------

A copy of ``detail_route.tcl`` outside the flow added ``-min_access_points 1`` to the detailed
route, so that pin access stops at the first good point of a pin instead of adding points
between the tracks, and ran the same two passes at 8 threads.
It came out worse and was not kept: 58,890 violations after pass 0 and 32,548 after pass 1
(31,000 without it), 15,490 markers over the corridors (14,435) and 1,880 non-rectangular M6
(1,400).

Not run
-------

Passes after the second, the south strip's M2, and the stages after the detailed route.
