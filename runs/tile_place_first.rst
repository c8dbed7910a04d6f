Tile placement, first pass
==========================

The tile was floorplanned at 52% utilization, scan flops swapped in, two chains stitched
by location, placed and repaired (``make tile-place tile-timing``), then timed at SS with
an ideal clock, 5% derates and 30 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells placed
     - Vt mix
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Lookup (ps)
     - Level stages (ps)
   * - first tile RTL (39778fe), depth 2, mixed mapping
     - 46,185
     - 12,684 LVT, 33,501 RVT
     - -591.2
     - -583.5
     - -591.2
     - -446.5 to -531.3
   * - first tile RTL (39778fe), depth 2, LVT mapping
     - 45,630
     - 38,440 LVT, 7,190 RVT
     - -588.1
     - -240.0
     - -588.1
     - -386.3 to -478.1
   * - partial writer-map edit, depth 2, LVT only
     - 41,322
     - all LVT
     - -341.3
     - -255.0
     - -328.9
     - -287.4 to -314.2

The lookup was the worst stage.
Its path ran from ``grp_rs*`` through about 250 ps of buffering across the 171 um wide
tile into 55 five-bit comparators for every source, then the distance priority and the
level chain, about 1.5 ns in all with RVT cells.
The level stages lost most of their time in the operand pick, whose lane select was
decoded from the registered plan in the same cycle, and in 64-bit shifters on the
sign-extended operand.

The fix was in the RTL (commit 97363ab).
The search became a register-indexed map of the youngest writer of each register in the
last six groups, with the level bound, exclusion and pick plan of every entry held for its
current distance, so a source's lookup is one 32:1 read beside the in-group search.
The picks became one-hot selects registered a stage ahead, and the ALU uses 32-bit
shifters with separate representability logic.
Mapping moved to LVT.

Not checked in these runs: the clock tree, routing, the fast corner, and SLVT cells,
because a ``repair_timing`` with the SLVT library loaded stopped OpenROAD with signal 11.
