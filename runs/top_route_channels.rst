Top global route on the three-channel plan
==========================================

The committed plan had two 10 um gaps as the only channels across the spine, and its track
count found 1,384 nets on 587 tracks in the lower gap at the spine before any corridor net
crossed (run record Top back end, first pass).
This record moves the channel study's plan into the flow (run record Top global route channel
plan), derives the outline again for it, and measures the top's global route on it.
The runs used the RTL frozen at 48bb79b, the tile floorplan of the new outline as the abstract
(``cfu_tile_top.lef``), 4 to 6 threads, and a build of their own.

Plan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Two-gap plan
     - Three-channel plan
   * - Shared gaps
     - 10 um
     - 11.808 um
   * - Middle channel, rows 1 to 2
     - none
     - 11.832 um
   * - Channel rows over the corridors
     - placed
     - cut (88, 86, 88 and 12 rows)
   * - Tile
     - 190.080 x 55.350 um
     - 196.992 x 53.460 um
   * - Die
     - 408.186 x 255.420 um
     - 422.010 x 264.060 um, aspect 1.60
   * - Corridor nets
     - repeated by the flow
     - split once by a locked buffer in the spine part of a crossing channel

The track count on the placement of run A (``scripts/track_count.tcl``, corridor nets sent to
the channel with the most tracks left) fits every cut:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets on free tracks
   * - Lower gap at the spine, M2, M4 and M6
     - 390 on 692 (56%)
   * - Upper gap at the spine
     - 389 on 692 (56%)
   * - Middle channel at the spine
     - 390 on 693 (56%), all corridor nets
   * - Spine, worst cut, M3, M5 and M7
     - 529 on 760 (70%)
   * - Corridor M7, worst row
     - 512 on 564 (91%)

Runs
----

Run A placed the top with the corridor nets unbuffered and kept free of repeaters, as in the
channel study.
Its placement met no slew limit on the corridor nets: a lane's net carried eight tile pins over
both columns (124 fF), and at the far tiles its slew was 1.14 ns and its wire 380 ps.
So each corridor net is now split by a BUFx6f in the spine part of a crossing channel, locked,
which drives the far column's four pins.
Run Q split the nets of run A's placement in that way, to judge the routes before the placement
with the split had run.
It crossed three of every thirteen nets in each shared gap and the rest in the middle channel.
Run B is the committed flow (f8562c7), which crosses each net in the channel nearest its driver,
128 in each gap and 256 in the middle channel, placed again from the floorplan with the routed
tile's views.

Run B's global placement diverged twice on the way there (GPL-0305, an invalid step, once from
20.7% overflow), and run A's had reverted to its snapshot at 19.4%, each time just after the
placer's last timing reweight at 21%.
The placement now stops at 25% overflow and leaves the rest to the legalizer.
Run B placed 23,204 cells (3,469.2 um2, 7.2% SLVT) at -84.5 ps (TNS -2.1 ns) and hold -7.7 ps
at SS with ideal clocks, with 1,139 slew violations left, most of them on the split corridor
nets, which no repair may touch.

The tile clock pins came out 290.6 ps against a target of 187.5 ps in the last run of the
two-gap plan, with the tile's third-pass views.
With the routed tile's views (insertion 193.8 ps) the branch up the spine reaches the pins at
218.9 ps in run A, where one root buffer on the top's register tree met the target of 217.9 ps,
and at 226.3 ps in run B against 227.6 ps with six BUFx12f root buffers (the BUFx2 of run A
left a 163 ps slew at the root).
The top's registers then spread over 155.2 ps at SS in run B.

Router model over the tiles
---------------------------

The router halves M7 over a block that obstructs M6, for via access, and M6 is the tile's top
obstruction, so in a corridor gcell of 0.57 um it kept about 3 of the 8 M7 tracks.
Probes on run Q's database, each a global route with no congestion iterations, measured M7:

.. list-table::
   :header-rows: 1

   * - Setting
     - M7 resources
   * - As routed, range M2 to M8
     - 1,458,420
   * - Range M2 to M9, M8 and M9 at no capacity
     - 1,458,420
   * - M7 straps removed
     - 1,743,771
   * - Tiles on an abstract without M6 obstruction, M6 blocked over each tile by the top
     - 2,440,263

A region adjustment on M7 over the corridors did not give a usable setting: the derated M7
resources were 3,643,270 at an adjustment of 0, 3,538,197 at 0.5, 2,203,865 at 0.8 and 894,161
at both 0.9 and 0.95, against 1,027,124 with none.
The router's other engine (``global_route -use_cugr``) reported the corridor pins as hard to
access and a wire overflow of 698,586 in its own units.

``flow/kanyemba_cfu/global_route.tcl`` therefore routes with the tiles swapped to an abstract
without the M6 obstruction (``scripts/top_route_lef.py``) and an M6 obstruction of the top's own
over each tile, then swaps them back and saves the routes.
The timing of the routes is read in a second session, ``global_route_timing.tcl``, because
swapping a master that the timer knows stopped OpenROAD (signal 11).

Results
-------

.. list-table::
   :header-rows: 1

   * - Layer
     - Run A, tile abstract
     - Run Q, tile abstract
     - Run Q, routing abstract
     - Run B, routing abstract
   * - M2
     - 30,665
     - log not kept
     - 23,409
     - 18,799
   * - M3
     - 7,171
     - log not kept
     - 8,818
     - 6,640
   * - M4
     - 35,168
     - 33,286
     - 25,956
     - 22,384
   * - M5
     - 7,517
     - 34,201
     - 33,578
     - 26,460
   * - M6
     - 137,644
     - 83,834
     - 93,969
     - 75,569
   * - M7
     - 124,346
     - 160,727
     - 19,074
     - 17,950
   * - All
     - 342,511
     - 359,202
     - 204,804
     - 167,802
   * - Setup, over both corners
     - -138.1 ps
     - -368.5 ps
     - -300.1 ps
     - -254.4 ps (TNS -48.5 ns)
   * - Hold, over both corners
     - -168.4 ps
     - -108.4 ps
     - -91.1 ps
     - -128.2 ps

The two-gap plan overflowed by 538,377 (run record Top global route with M7 restored over the
tiles).
The sample of run B's report by region (``scripts/top_congestion.py``, first 20,000 gcells):

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal
     - Vertical
   * - West corridor
     - 10,207
     - 7,674
   * - East corridor
     - 9,504
     - 6,444
   * - Over the rest of the tiles
     - 7,121
     - 262
   * - South strip
     - 7,079
     - 28
   * - Spine
     - 281
     - 2,722
   * - Gaps, both
     - 393
     - 233
   * - Middle channel
     - 0
     - 0

Most of what remains is horizontal: the south strip and wires over the tiles and corridors
beside it, which no layer can carry.
The nets in those gcells are mostly repeater nets of the retirement-side table, the register
port and the restore data in the south strip (``u_retire_table``, ``csr_rdata``,
``rob_retire_value``), which the router lifts out of the 12 um strip over the tiles, where no
horizontal layer is free.

In run B the worst setup paths on the routes are scan inputs into tiles 4 to 7 (-187.2 ps),
whose wires from the south edge are timed in the functional mode too, and the shift-mode hold
after the scan hold repair is -57.0 ps (+10.1 ps in run A).

Timing after the tree was -191.6 ps in run A (the unbuffered lane from tile 1 to tile 6),
-304.0 ps in run Q and -153.2 ps in run B on placement parasitics, where the split halves are
estimated with the platform's average wire; hold was -50.6, -50.2 and -82.5 ps after hold
repair stopped at its buffer limit (RSZ-0060).
On run Q's routes with the routing abstract, setup is -300.1 ps (TNS -39.6 ns) and hold
-91.1 ps over both corners, worst on the lane from tile 7 to tile 6 through its split buffer.
The estimate found no route to 79 pins in the saved routes (EST-0026), so those nets are
timed without their wire.
A first timing session that read the guide file instead gave no parasitics at all (GRT-0008),
and its -50.2 ps is not a figure.

What was not run
----------------

No detailed route, since the routes still overflow.
The global route used three congestion iterations and no repair, and run B's timing found no
route to 82 pins in the saved routes, as run Q's did for 79.
The south strip's congestion was counted once on run B's database after the tree: the strip
holds 14,869 cells (taps included, 1,906.7 um2 of its 5,064 um2), and 936 nets with every pin
inside it cross its middle (x = 211 um), 391 and 466 at a quarter and three quarters, against
about 744 horizontal M2, M4 and M6 tracks in 12 um before derating.
The strip's own logic therefore cannot route along it, whatever the router does, and the
retirement-side table needs another arrangement or more room; the middle channel's rows outside
the corridors hold no logic yet.
No change for it was tried.
