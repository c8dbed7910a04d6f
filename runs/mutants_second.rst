Mutants, second run
===================

``signoff run signoff/kanyemba_cfu.toml --only design,bench,mutants -j 4`` on the retimed
RTL (commit 97363ab) with the bench of commit eb76f21.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - nine runs (commit ed5c517)
     - 22 of 30
     - 20 of 20
   * - eleven runs (commit eb76f21)
     - 27 of 30
     - 20 of 20

The new draw put most survivors in the youngest-writer map, whose entries are kept per
register, so that a fault in one register's entry shows only when that register is read
at the right distance and level.
The sweep run now has every slot read every register from the table and from writers at
levels 0 to 3 at distances 1 and 2, and the test-mode run drives the reset bypass.
Three survivors remain.
One is the slot comparison bit 2 stuck at 0 in tile 3, whose ``slot_id`` is tied to 3, so
no input can expose it, and the prover does not show it because it cuts out tie cells.
The other two, a level-bound comparison in tile 0's entry for x10 and a lane comparison in
tile 1's level-1 operand pick, were not explained.
The pick can only be exposed through a lane that tile 1 never reads at level 1 (N0 lanes 1
to 7, or N3 at depth 2), which suggests logic that no input reaches, but this was not
proved.
