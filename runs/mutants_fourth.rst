Mutants, fourth run
===================

The tile's own mutant check, which the landing checks do not run, caught 12 of 30 mutants and
8 of 20 in control logic in the sign-off run of the third back-end pass.
The sign-off command draws the tile's mutants in the tile module and judges them through the
top's bench, with the runs that ``designs/cfu_tile.json`` lists, and that list held only the
workload run.

Changes
-------

- ``designs/cfu_tile.json`` lists every run of the top's bench, as ``design.json`` does.
- A new bench run, ``test=lanes``, writes every register x1 to x31 from full groups, with a
  folding writer from two slots, a writer that cannot fold and a candidate whose result is not
  representable, and reads each in every slot at distances 1 to 6. The other seven lanes of each
  writer's group fold to values of their own, so that a value taken from the wrong lane shows.
  It ends with recoveries while full folding groups are in flight, after retirement writes that
  make every restored entry known.
- A check of each tile's outcome register in every cycle (a slot that is not valid shows no
  fold) caught the folded flag of an invalid slot, which the top masks with valid before
  ``dsp_*``. It read the tiles' outputs from inside the design, which the sign-off command's
  design check does not allow, and the top's mutant check could not build the bench with it, so
  it was taken out again.

Results
-------

``signoff run signoff/cfu_tile.toml --only bench,mutants -j 2`` (the same draw each time):

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (at least 85%)
     - Control logic (at least 70%)
   * - Workload run only (third back-end pass)
     - 12 of 30
     - 8 of 20
   * - Every run of the top's bench
     - 27 of 30, 1 proved equivalent
     - 17 of 20, 2 proved equivalent
   * - With ``test=lanes`` and the outcome check
     - 28 of 30
     - 18 of 20
   * - With ``test=lanes`` alone (f8780d6)
     - 28 of 30, 1 proved equivalent
     - 17 of 20, 2 proved equivalent

``test=lanes`` catches a capture-lane compare in the lookup (``rtl/cfu_lookup.v:192``, register
x13, lane 4, which every earlier sweep left at zero).
The outcome check also caught the folded flag of an invalid slot (``rtl/cfu_tile.v:444``),
which survives again without it.
The top's bench passes all 12 runs, in 18.0 s together, and the top's own mutant check of
f8780d6 catches 29 of 30 and 17 of 20, with coverage at 100% of lines and branches at both
levels.

Survivors
---------

Five survive. The folded flag of an invalid slot (``rtl/cfu_tile.v:444``) can be caught only
inside the design, since the top masks it before ``dsp_*``. For the other four no test of the
specified ports can catch them as far as was worked out:

- ``rtl/cfu_writer_map.v:101`` (x6, distance bound 4 instead of 5) and
  ``rtl/cfu_writer_map.v:126`` (x9, ``aged_flight`` stuck at 0) stop a read at distance 3 or 4
  from being excluded. No route carries a value at those distances, so the reader's operand is
  unknown either way, and only the value bits of an unknown lane differ, which the specification
  leaves undefined.
- ``rtl/cfu_writer_map.v:136`` (x9, ``held_level`` loaded on the inverted condition) changes a
  level that only the distances beyond the window depth of 2 read, where it is gated off.
- ``rtl/cfu_writer_map.v:136`` (x8, ``held_cand`` stuck) marks a writer that cannot fold as a
  candidate for distance 5 and 6. Such a writer's lane is always unknown, so the reader does
  not fold. The register has no reset and the check starts it at all ones, as in the third run
  for x27.

None of the five was proved equivalent by the tool, so they stay in the count.
