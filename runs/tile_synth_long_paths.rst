Tile synthesis, long-path fixes
===============================

The RTL of commit 6e610f1 changes the paths that the second tile placement named.
The writer map finds the youngest writer of each register one-hot from ``grp_rd``,
``grp_write`` and ``grp_valid`` alone, so only one AND-OR picks the level, candidate bit and
bounds after the level chain.
Each source register is decoded one-hot once for both the map reads and the operand plan,
and the rung chain is three AND-OR levels deep instead of four.
The ALU's adder is 32 bits, with the overflow of ADD and SUB taken from the carry into bit
31, and the level stage merges its result with the incoming one in a single AND-OR.
``flush`` gates only the 31 entry clock gates of the known-value table instead of 1,023
data bits.

Yosys proved the new ``cfu_lookup`` (depth 2), ``cfu_level_stage`` with its ALU and adder
(level 2 at depth 2, level 0 at depth 1, level 3 at depth 3) and ``cfu_writer_map`` (depth
2, by induction) equal to the previous RTL.
The table was not proved equal: in a cycle where the core reset and ``flush`` are both
active an entry may now keep a writer's value bits, while its known bit is still cleared.
The bench passes, and the mutant check passes with 28 of 30 caught over all modules and 18
of 20 in control logic (``signoff run signoff/kanyemba_cfu.toml --only
design,bench,mutants -j 4``).

Slack at synthesis, SS, no wires, per stage as ``flow/cfu_tile/timing.tcl`` reports it:

.. list-table::
   :header-rows: 1

   * - Stage
     - 97363ab (ps)
     - 6e610f1 (ps)
   * - R1 lookup
     - -223.8
     - -181.1
   * - R2 level 0
     - -191.6
     - -130.4
   * - R3 level 1
     - -212.8
     - -153.0
   * - R4 level 2
     - -251.2
     - -198.0
   * - R5 level 3
     - -201.4
     - -164.7
   * - Writer map
     - -232.5
     - -195.0
   * - Table
     - +49.9
     - +425.6
   * - Cells
     - 40,247
     - 39,158

Synthesis treats every input as arriving at the clock edge, and two runs that differed
only in a no-op read of x0's entry moved R4 and R5 by 56 and 82 ps, so these gains carry
that much noise.
No placement was run on this RTL in this record: the placed figures in the run table are
for commit 97363ab.
The 16 to 24 lane pick (about 200 ps) and the group search that feeds the rung chain are
unchanged.
