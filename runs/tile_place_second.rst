Tile placement, second pass
===========================

The second pass placed the retimed RTL (commit 97363ab) with the flow of commit 6148131:
``make tile-place tile-timing TILE_THREADS=7``, about 22 minutes from synthesis to placed
timing.
Timing is at SS with an ideal clock, scan flops in, 5% derates and 30 ps uncertainty.

The first pass could not use SLVT cells, because ``repair_timing`` with the SLVT library
stopped OpenROAD with signal 11.
The SLVT cell definitions had been read before ``read_db``, which replaced them with the
database's own set, so the SLVT timing cells had no layout cell behind them.
The flow now loads them before the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (partial writer-map edit)
     - Second pass (97363ab)
   * - Synthesized cells
     - 39,043
     - 40,247
   * - Placed cells
     - 41,322
     - 45,435
   * - SLVT share
     - 0%
     - 12.3%
   * - Setup WNS (ps)
     - -341.3
     - -162.2
   * - Setup TNS (ns)
     - -255.0
     - -120.6
   * - Hold WNS, ideal clock (ps)
     - 8.8
     - 30.0
   * - Outline (um)
     - 171.072 x 55.350
     - 183.168 x 53.190

The timing report of the second pass (``build/cfu_tile/reports/3_place_SS.txt``)::

    timing: cells 45435, LVT 39845, RVT 0, SLVT 5590 (12.3%)
    timing: setup WNS -162.2 ps, setup TNS -120571.5 ps, hold WNS 30.0 ps
    timing: R1_lookup       176 D pins, worst   -154.0 ps at r1_operand_a[30]$_DFF_P_/D
    timing: R3_level1       225 D pins, worst   -162.2 ps at g_level[1].result_r[32]$_DFF_P_/D
    timing: writer_map      651 D pins, worst   -157.7 ps at u_map.g_entry[5].ge[0]$_SDFF_PN0_/D
    timing: table          1023 D pins, worst    -74.6 ps at u_table.g_entry[6].stored[23]$_DFF_P_/D

Every stage that misses starts at a port with 350 ps of input delay and runs through 20 to
27 cells, mostly SLVT already, for about 700 ps against the 620 ps that the budget leaves.
The level stage spends 160 ps on the lane pick, about 390 ps on the 33-bit adder and its
overflow test, and 80 ps on the fold.
The writer map's update waits for the level chain and then selects by an encoded slot.
The table's write enable takes ``flush`` (300 ps input delay) to 1,023 flops.
These need RTL changes: the overflow from the adder's carries in parallel with the sum, a
one-hot youngest writer built from the group fields alone, and ``flush`` gating the 31
entry clock gates instead of the data.

The outputs ``n*_out`` miss by 87 to 128 ps, because repair leaves the register, inverter
and port buffer as small LVT cells and puts the BUFx24 for the 60 fF load about 29 ps of
wire from the pin.
Swapping those 501 cells to SLVT in a scratch session took the worst output from -128 to
-23 ps, and the flow does not do it yet.
The 30% SLVT ceiling of the flow was never reached, so its step that returns cells to LVT
has not run.
Hold was not checked at FF.
