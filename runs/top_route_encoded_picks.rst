Top global route with the table's picks encoded
================================================

The top's previous global route (record Top global route with retirement pins by bit) overflowed
by 40,380, three quarters of it on nets of the south strip's own logic.
Up to 655 of them crossed a cut of the strip between x = 170 and 220 um, against about 490
horizontal tracks after the route's derating.
Of the strip nets that crossed x = 200 um at placement, about 280 were the retirement-side
table's write selects: eight one-hot selects and one gated clock for each of the 31 entries,
each running the strip's whole length to the 33 bit slices, mostly through buffer trees that
crossed a cut more than once.
The register port's logic sat in the middle of the strip under its pins, and 40 to 60 of its
nets crossed every cut from there to the registers in the east strip.

Changes
-------

- RTL (add3b9a): each entry's pick now runs the strip as six wires, the slot within a half of
  the group and the half, and both half wires low when the entry is not written.
  Each bit of the table is a kept module (``cfu_retire_bit``) that decodes the pick from these
  wires, and each of four bit groups (``cfu_retire_group``) gates its own 31 entry clocks, so
  the gated clocks stay within a group.
  The table has 124 clock gates instead of 31.
- Pins (add3b9a): the register port's pins sit at the east end of the south edge.
- Placement (af00cbd): the table's 1,023 entry registers are held during global placement in 33
  slices of 12.30 um under the pins of their bit, eleven rows of three, and released for
  legalization.

The first placement of add3b9a, without the held registers, put 5,361 of the table's 9,017
cells into the lower gap beside the tiles' restore pins (41.3% of the strip's named cells in
the strip, against 96.9% before).
A fence of the strip as a placement region did not serve.
The global placer counts the spine's blockage into the region's fixed area (3,007 um2 of 5,064),
which stopped it at 101.5% utilization (GPL-0301), and with the blockage cut to the spine's lower
end and crossings the timing-driven placement diverged (GPL-0305) with overflow held near 62%
for 2,400 iterations.
Neither attempt was kept.

Results
-------

Run C is ``make top-global-route TOP_THREADS=3`` on af00cbd, with the tile views of the seventh
tile pass's placement, as in the previous record.
Its timing against those views is not a measure of the top's paths, since they leave out the
tile's clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ffe7221
     - Run C, af00cbd
   * - Cells at placement
     - 22,679, 3,378.5 um2, 23.8% SLVT
     - 22,588, 3,507.0 um2, 29.5% SLVT
   * - Table cells in the south strip
     - 96.9% of named cells
     - 8,859 of 8,863 (100.0%)
   * - Strip nets across the worst cut at placement
     - 605 (x = 220 um)
     - 399 (x = 220 um)
   * - Setup at placement
     - +7.5 ps
     - -143.6 ps, restore paths
   * - Overflow, router
     - 40,380
     - 17,233
   * - Overflow, gcell grid
     - 40,102
     - 17,085
   * - Wire length
     - 1,214,102 um
     - 1,165,171 um

.. list-table:: Tracks over by region and layer, run C, from the gcell grid
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - All
     - ffe7221
   * - West corridor
     - 150
     - 126
     - 341
     - 632
     - 2,816
     - 532
     - 4,597
     - 15,319
   * - East corridor
     - 177
     - 50
     - 236
     - 621
     - 3,007
     - 459
     - 4,550
     - 11,155
   * - Over the tiles, outside the corridors
     - 0
     - 0
     - 17
     - 0
     - 2,400
     - 0
     - 2,417
     - 4,932
   * - South strip
     - 168
     - 152
     - 90
     - 8
     - 86
     - 1
     - 505
     - 6,210
   * - Spine
     - 42
     - 812
     - 68
     - 594
     - 296
     - 491
     - 2,303
     - 1,809
   * - Gaps and middle channel
     - 823
     - 272
     - 833
     - 156
     - 540
     - 87
     - 2,711
     - not counted

The east strip has the other 2 tracks.
The strip's own overflow fell from 6,210 to 505 tracks, and the wires that the strip used to
push over the row-0 tiles and into the corridors went with it.
What is left is mostly M6 in the corridors (5,823), where the trunks jog between columns, M6
over the tiles (2,400), and the spine (2,303), where M3 and M5 are full.

The worst setup path at placement runs from ``u_recovery.copy_row[0]`` through a chain of eight
BUFx24 along the strip to the row selects of bit 1, and from there to ``restore_value[1]`` of
``u_tile_6``, at 1,073.8 ps against 930.3 ps.
The fix (a5c77ee) counts the copy's rows in each bit group as well, so that the row selects
start from four registers inside the groups.
Its placement, from the top placement of the landing check of c2c6800 (``make top-place
top-timing TOP_THREADS=8`` with the tile views of that check's own tile placement), met setup
at +3.9 ps with hold -7.9 ps at ideal clocks, 22,675 cells, 3,504.5 um2 and 28.0% SLVT.
Its global route has not been run.

Not run
-------

The global route of a5c77ee, 15 congestion iterations on run C, a detailed route, and timing
against the routed tile's views.
