Window depth study
==================

The forwarding depth ``WINDOW_DEPTH`` was chosen from trial synthesis of the tile at
depths 1, 2 and 3, with the depth set by Yosys ``chparam`` and the RTL untouched.
Each count is ORFS synthesis at the WC corner, LVT mapping, ABC at 600 ps and an empty
adder map, and each slack is the synthesized netlist at SS with an ideal clock and no
wires (``flow/cfu_tile/timing.tcl``).

First tile RTL (commit 5a06a54), 48-entry youngest-writer search:

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Area (um2)
     - Flops
     - Worst slack (ps)
     - Lookup
     - Level 0
     - Level 1
     - Level 2
     - Level 3
   * - 1
     - 39,315
     - 4,573
     - 2,495
     - -326.8
     - -326.8
     - -254.4
     - -282.9
     - -231.4
     - -236.1
   * - 2
     - 41,883
     - 4,807
     - 2,511
     - -452.8
     - -452.8
     - -348.1
     - -365.5
     - -324.0
     - -325.5
   * - 3
     - 43,207
     - 4,945
     - 2,527
     - -530.9
     - -530.9
     - -476.0
     - -475.9
     - -474.7
     - -471.2

A partial edit of the lookup towards the youngest-writer map, synthesized during the
retiming work and not committed as such, gave:

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Area (um2)
     - Flops
     - Worst slack (ps)
     - Lookup
     - Level 0
     - Level 1
     - Level 2
     - Level 3
   * - 1
     - 39,307
     - 4,445
     - 3,186
     - -279.0
     - -229.7
     - -227.7
     - -279.0
     - -220.1
     - -253.1
   * - 2
     - 39,043
     - 4,430
     - 3,186
     - -237.4
     - -214.4
     - -219.3
     - -214.4
     - -217.7
     - -237.4
   * - 3
     - 40,879
     - 4,667
     - 3,266
     - -266.7
     - -246.4
     - -246.5
     - -266.7
     - -222.6
     - -256.3

On the first RTL depth 1 was nearest the plan and fastest.
After the lookup became a youngest-writer map, depth 2 was nearest the planned 26,000
cells and had the best level-stage slack, so the tile keeps ``WINDOW_DEPTH`` at 2.
Every depth is about 50% over the plan's 26,000 cells and within the locked ceiling of
52,000.
The whole group is decoded in every tile, and the youngest-writer search, the operand
registers of four level stages and the 33-bit lanes of four networks take most of it.
The top level came out at 15,969 cells, so the block totals about 328,000 cells against
the plan's 224,000.
