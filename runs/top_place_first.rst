Top placement, first pass
=========================

The top was synthesized with the tile as a black box (15,969 cells, 2,104 um2), then
floorplanned around the first tile abstract (171.072 x 55.350 um): a die of 370.170 x
255.420 um, a 12 um spine, gaps of 10.036 um, strips of 8 um (west, east) and 12 um
(south).
Timing is at SS with ideal clocks and the tile timed by its Liberty view.

.. list-table::
   :header-rows: 1

   * - Path class
     - Setup WNS (ps)
     - Endpoints
   * - tile to tile (N0 to N3)
     - -1,642.6
     - 8,448
   * - strip to tile
     - -1,285.6
     - 2,080
   * - tile to strip
     - -692.7
     - 735
   * - strip to strip
     - -682.2
     - 1,584
   * - input ports to registers
     - +166.9
     - 810
   * - registers to output ports
     - +132.2
     - 761

Total setup TNS was -5,890.7 ns and hold WNS -12.2 ps.
The worst path was an N2 lane from ``u_tile_0/n2_out[0]`` to ``u_tile_7/n2_in[0]``: one
unbuffered net of 229 fF with 3.0 ns of slew at the driver and 3.8 ns at the far tile.
The first floorplan had rows only in the strips, so no repeater could be placed in the
spine or the gaps, and the tile's output driver was sized for a 4 fF load.

The global placer diverged (GPL-0305) on every start.
Cells pulled towards the tiles' inner and corridor pins ended in tile area without rows,
where the density field is flat, and inclusive regions for the strips acted as fences for
every other cell.
The cells were then placed by a script that pulls each cell to the mean of its neighbours,
clamps it into its strip, spreads and legalizes.

The next pass puts rows for repeaters in the spine and the gaps, fixes the tiles in place,
restores the global placer, loads the tile's network outputs with the top's net in the
tile constraints, and adds the top's scan chains.
