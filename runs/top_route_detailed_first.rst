Top back end to GDS, first pass
===============================

This run was to take the top from placement through a detailed route, the final stage and GDS,
so that the sign-off command could run on it once.
It stopped in the detailed route's first pass, so no final database, GDS or sign-off run of the
top exists yet.
The RTL is that of a5c77ee, the flow that of f1f0ff8.
The global route still overflows (record Top global route with the table's picks encoded), so
the detailed route was bounded at its first pass, and the result is a dirty layout that every
check can read, not a candidate for sign-off.

How it ran
----------

- Placement: ``make top-place top-timing TOP_THREADS=6`` with the tile views of the seventh
  tile pass's placement, which leave out the tile's clock tree.
- Clock tree, shift hold and global route: ``make top-global-route TOP_THREADS=8`` with the
  views of the seventh pass's final database after its first threshold ECO (setup -27.2 ps at
  SS in the view's own session).
  The placement was not run again for these views; their stamps in the build folder were set
  by hand, so the run is not what a clean ``make`` gives, which places with the final views.
- Detailed route: ``make top-route TOP_THREADS=10 ROUTE_ITERATIONS=0``, the first pass only.
  A run bounded at passes 0 to 3 was stopped in its first pass, because the first pass alone
  was taking about 50 minutes with 57,656 violations at 70%, and four such passes did not fit
  the time left.
- Final stage, GDS and sign-off: planned with the views of the tile's final database after the
  ECO of f1f0ff8 (record Tile sign-off, seventh pass); not reached.

Clock tree and global route
---------------------------

With the routed tile's views the tile clock pins are driven at 226.5 ps at SS and the tile's
Liberty gives 177.1 ps of insertion, midway between its early and late tree paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C, af00cbd, placement views
     - This run, a5c77ee, routed views
   * - Cells at placement
     - 22,588, 3,507.0 um2, 29.5% SLVT
     - 22,685, 3,502.6 um2, 28.0% SLVT
   * - Setup at placement, ideal clocks
     - -143.6 ps (restore paths)
     - +3.3 ps, hold -7.9 ps
   * - clk register arrivals at SS after the tree
     - 603.0 to 787.4 ps (184.5 ps)
     - 333.4 to 478.8 ps (145.4 ps)
   * - After the tree
     - setup -520.2 ps, hold -169.0 ps
     - setup -50.7 ps, hold -85.3 ps, 26,368 cells
   * - Shift-mode hold after its repair
     - -134.2 ps
     - -17.0 ps (RSZ-0060 again)
   * - Global-route overflow (router)
     - 17,233
     - 14,695
   * - Setup on the global routes
     - -623.2 ps, TNS -54.6 ns
     - -152.5 ps, TNS -6.40 ns
   * - Hold on the global routes
     - -141.2 ps
     - -55.0 ps

Both hold repairs stopped at their buffer limit (RSZ-0060).
The worst setup paths on the global routes are the scan inputs into the tiles in functional
mode (``scan_in[8]`` to ``u_tile_4``, -152.5 ps, 156.7 ps in one repeater's wire), the group
into the east copy of the input register (``map_write[0]``, -101.9 ps), the table's write
address into an entry's clock gate (-77.8 ps) and a group's row counter into tile 6's restore
pins (-71.2 ps).
No repair ran on the global routes (``ROUTE_REPAIR = 0``).
The worst hold paths are the table's read, from an entry register to ``retire_value``
(-55.0 ps at FF).

Overflow by channel, in tracks over capacity on the router's grid:

.. list-table::
   :header-rows: 1

   * - Channel
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - All
     - Run C
   * - West corridor
     - 118
     - 144
     - 305
     - 651
     - 2,685
     - 576
     - 4,479
     - 4,597
   * - East corridor
     - 104
     - 28
     - 211
     - 435
     - 2,590
     - 493
     - 3,861
     - 4,550
   * - Over the tiles, outside the corridors
     - 3
     - 0
     - 17
     - 0
     - 1,203
     - 2
     - 1,225
     - 2,417
   * - South strip
     - 176
     - 97
     - 115
     - 12
     - 98
     - 3
     - 501
     - 505
   * - Spine
     - 39
     - 721
     - 64
     - 544
     - 270
     - 401
     - 2,039
     - 2,303
   * - Gaps and middle channel
     - 800
     - 297
     - 686
     - 128
     - 454
     - 107
     - 2,472
     - 2,711

The fall from run C comes with the RTL of a5c77ee and the routed tile views, not from a change
aimed at the channels, and which of the two gave it was not separated.
M6 in the corridors, where trunks jog between M7 columns, is still over a third of the total.

Detailed route
--------------

The first pass stopped with an error 18.6 minutes in, at 70% of its work with 57,656 violations::

    Failed to find a path between pin u_tile_7/n3_in[34] and source aps:
    ( 172 559 6 ) (Idx) / ( 251536 251370 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net n3_lanes\[34\] in worker of routeBox ( 251370 247380 ) ( 255360 251370 ).

The run bounded at passes 0 to 3 gave the same counts at each tenth up to 70% and was stopped
there, so it would have met the same error.
The pin is one of the tile's M6 stubs in the east corridor of ``u_tile_7`` (0.128 by 0.032 um at
251.264, 251.240 um), between the top's M7 VSS strap at x = 250.352 um and VDD strap at
252.336 um, and under the M8 VSS strap at y = 251.970 to 253.570 um.
The router's access point for it is on M7 at 251.536, 251.370 um, on the upper edge of the
worker's box, and why the worker found no path from there was not found in this run.
The violation counts (14,944 at 20%, 36,488 at 40%) show the corridor and spine overflow of the
global route carried into the detailed route.

What was not run
----------------

The rest of the detailed route, the final stage, extraction, GDS, the top's sign-off run, its
drop, flat timing on final netlists and the drop of each instance.
