Top corridor lanes split for each row pair
==========================================

The worst setup path of record Top rerun with spaced grid vias, static scan bounds and balanced
clock leaves was a corridor lane.
Its split buffer in the spine drove all four tile pins of the far column on one M7 trunk the
height of the column, behind a horizontal piece in the crossing channel.
This run tried one split buffer for each row pair of the far column instead, in the spine part
of the gap that the pair faces, so that each far branch joins two pins across its gap.
It was judged at the global route and not kept.

How it ran
----------

Both runs took the top from synthesis to the global route with ``make top-global-route
TOP_THREADS=6`` on the RTL of b243416 and 9a45b36's flow, against the tile views of this
session's tile at its global route (``TILE_LIB`` and ``TILE_FAST_LIB`` named a copy of them,
so that the later final tile views would not restart the top).
The changed run used a worktree with ``place.tcl`` edited to place two buffers a lane.
Timing by path class comes from ``scripts/top_timing_groups.tcl`` on each global route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - One buffer a lane (flow of 9a45b36)
     - One buffer for each row pair
   * - Split buffers by channel
     - 128 lower gap, 256 middle, 128 upper gap
     - 512 lower gap, 512 upper gap
   * - Cells after the tree
     - 29,772
     - 30,286
   * - Global-route overflow
     - 18,962 (M6 10,093)
     - 69,331 (M6 38,021)
   * - Overflow over the tile rows in the two corridors
     - 8,598
     - 51,767
   * - Tile-to-tile setup on the global routes
     - -66.1 ps, 26 endpoints, TNS -0.58 ns
     - -80.7 ps, 18 endpoints, TNS -0.44 ns
   * - Worst setup on the global routes
     - -132.5 ps, ``restore_value[25]`` at ``u_tile_6``
     - -91.8 ps, a retirement-table clock gate
   * - Hold on the global routes, FF
     - -50.5 ps
     - -50.7 ps

The worst lane of the first run, read from its report at SS::

    u_tile_5/n2_out[0] (cfu_tile)              324.54   590.31 v
    corridor_split_294/Y (BUFx6f_ASAP7_75t_L)   62.09   652.40 v   104.46 fF
    u_tile_6/n2_in[165] (cfu_tile)             295.20   947.60 v   slew 883.64
    library setup time                         -346.27

and of the second::

    u_tile_7/n3_out[8] (cfu_tile)              322.04   598.17 v
    corridor_split_926/Y (BUFx6f_ASAP7_75t_L)  201.24   799.41 v    55.01 fF
    u_tile_2/n3_in[239] (cfu_tile)             139.91   939.32 v   slew 423.21
    library setup time                         -357.67

The short far branch halved its load and its slew, but the tile's setup time at the pin hardly
moved (346 to 358 ps), since it is mostly the tile's own path from the pin.
The near net now ran from the driving tile in row 3 to a buffer in the lower gap, and took the
time that the far branch gave back.
The corridors over the tile rows carried six times the overflow, nearly all on M6, where the
global router joins the extra branches to their tracks.

Result
------

Not kept: the lanes got no faster and the route got far worse.
The flow keeps one split buffer a lane in the channel nearest the driving tile.
A lane still spends about 300 ps on the wire of its far branch, and this change does not
shorten it.
