Mutants, first run
==================

``signoff run signoff/kanyemba_cfu.toml --only mutants -j 4`` on the first RTL (commit
5a06a54) with the nine-run bench took 1,218 s on a busy machine.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Result
   * - all modules
     - 24 of 30 (one more proved equivalent)
     - 26 of 30
     - fail
   * - control logic
     - at least 14 of 20
     - 14 of 20
     - pass

The survivors showed where the bench was blind.
It never drove ``test_mode`` high, so the reset synchronizer's bypass went untested.
It read table sources only in slot 0 of the workload and sparsely in random traffic, so
one value bit of one lane in one tile's table, and one tile's entry for x31, never
mattered.
It never reset the core in the middle of a recovery copy.
A survivor in the register port's request start changes behaviour only when a request is
raised while the previous acknowledge is still seen, which the handshake rules forbid.
The bench gained a reset run in test mode, a table sweep over every slot, register and bit,
and a core reset during the copy.
