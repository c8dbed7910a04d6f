Both levels on the long-path RTL
================================

A landing check (``make test`` in a clean checkout of commit 6e610f1, with an empty
build folder) placed both levels on the RTL of the run record Tile synthesis, long-path
fixes, with the flows of commits 6148131 and ecd1399.
Timing is at SS with ideal clocks, 5% derates and 30 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second passes (97363ab)
     - This run (6e610f1)
   * - Tile setup WNS (ps)
     - -162.2
     - -115.3
   * - Tile setup TNS (ns)
     - -120.6
     - -61.4
   * - Tile hold WNS, ideal clock (ps)
     - 30.0
     - 28.0
   * - Tile placed cells, SLVT share
     - 45,435, 12.3%
     - 44,703, 14.9%
   * - Top setup WNS (ps)
     - -286.4
     - -200.3
   * - Top setup TNS (ns)
     - -201.8
     - -95.8
   * - Top hold WNS, ideal clocks (ps)
     - -9.4
     - -10.5
   * - Top placed cells, SLVT share
     - 29,007, 8.8%
     - 26,870, 9.8%
   * - Die (um)
     - 394.362 x 246.780
     - 397.818 x 248.940

The tile's report (``build/cfu_tile/reports/3_place_SS.txt``)::

    timing: cells 44703, LVT 38048, RVT 0, SLVT 6655 (14.9%)
    timing: setup WNS -115.3 ps, setup TNS -61426.6 ps, hold WNS 28.0 ps
    timing: R1_lookup       176 D pins, worst   -106.6 ps at r1_operand_a[19]$_DFF_P_/D
    timing: R3_level1       225 D pins, worst   -107.8 ps at g_level[1].result_r[32]$_DFF_P_/D
    timing: writer_map      651 D pins, worst   -110.7 ps at u_map.g_entry[24].excluded$_DFF_P_/D
    timing: table          1023 D pins, worst    163.8 ps at u_table.g_entry[12].stored[32]$_DFF_P_/D

The top's path classes (``build/kanyemba_cfu/reports/timing_classes.txt``)::

    class           setup_wns_ps   setup_tns_ps  endpoints    failing
    tile_to_tile          -148.8       -27779.0       8448        711
    strip_to_tile         -200.3       -67823.3       2080        761
    tile_to_strip          -58.7         -152.3        735          3
    strip_to_strip          17.5            0.0       4305          0
    ports_in               103.3            0.0        832          0
    ports_out               78.6            0.0        780          0

The table now has slack to spare, and every tile stage still misses by about 105 ps, with
the lane pick and the group search unchanged.
At the top the group broadcast is now the worst class.
The tile grew slightly wider with the new cell area, so the die moved to 397.818 x 248.940
um, still 1.60 wide to tall.
The same check failed the floorplan rule for scan flops, because timing repair had resized
a swapped flop to SDFHx4 and the rule took only the drives that the swap writes.
The rule now accepts every drive of the scan family, and both levels pass it.
