Top placement with a fold-enable register in each gap
=====================================================

The second landing check of the east-copy RTL (0f41fdf) placed the top at -57.8 ps, TNS
-0.21 ns, on four endpoints of ``fold_enable`` into tiles 5 and 7, while the first (48bba6f)
had the same path at +1.9 ps.
In the failing placement the register ``u_csr_registers.fold_enable_q`` stood in the south
strip at x 105 to 109 um, beside the register port whose write data it takes, and the upper
gap's branch (``gap_split_gap_high_191``, one BUFx16f) drove tiles 4 to 7 about 300 um away
with no repeater: 74.6 fF and a slew of 1.02 ns at ``u_tile_7/fold_enable[2]``.
Nothing flagged the slew, because the tile's timing view has no slew limit at its pins and
its setup at an input is one value whatever the slew (606.3 ps for ``fold_enable[2]``).

The same placement had 3,036 slew violations, 3,000 of them the scan inputs behind
``scan_enable`` at 31 ns: the functional SDC holds ``scan_enable`` at 0 by case analysis, and
``repair_design`` leaves a constant net alone.
The slot numbers of all eight tiles hung on the top's single TIEHI and TIELO cells, through
the gap split, with up to 567 ps at the tile pins.

Changes
-------

All in 48bb79b.

- ``FOLD_ENABLE`` is held twice (``rtl/cfu_csr_registers.v``): ``fold_enable_q`` for tiles 0
  to 3 and ``fold_enable_high_q`` for tiles 4 to 7, each in an always block with ``keep``, so
  that synthesis keeps both.
  Both take every write and reset alike; the read returns the first.
  The interface is unchanged.
- ``flow/kanyemba_cfu/place.tcl`` holds each copy before global placement at the inner end of
  the gap of the four tiles it drives, 3 um west of the spine, and stops unless each flop
  reaches exactly four tile pins in one gap.
  Holding a single register in the lower gap was tried first: it still missed by 10.3 ps at
  ``u_tile_7/fold_enable[1]``, since the 107 um between the gaps beside the spine have room
  only for the N-network repeaters.
- Both top SDCs set ``set_max_transition 320`` on the design, the cells' own limit, so that it
  also holds at the tile pins.
- ``place_repair.tcl`` releases ``scan_enable`` and ``test_mode`` from case analysis for the
  first ``repair_design`` and holds them again after it.
- ``place.tcl`` runs ``repair_tie_fanout`` for TIELO and TIEHI before global placement (15 and
  12 tie cells).
- ``place_repair.tcl`` repairs slew and then setup once more after the spine legalization,
  which had left slews up to 510 ps at the far ends of long strip nets.
  A slew repair alone there cost 29 ps of setup (tile to tile -27.8 ps in a scratch run).

Results
-------

Landing check of 48bb79b: a clean checkout under ``.ci/run``, 14 of 14 steps passing in
7,150 s of step time (tile placement 3,993 s, slowed by a tile route running beside it).
Before is the landing check of 0f41fdf.

.. list-table::
   :header-rows: 1

   * - Class
     - Before, WNS (ps)
     - Before, failing endpoints
     - After, WNS (ps)
     - After, failing endpoints
   * - tile to tile
     - +5.7
     - 0
     - +1.1
     - 0
   * - strip to tile
     - -57.8
     - 4
     - +24.5
     - 0
   * - tile to strip
     - +1.4
     - 0
     - +0.7
     - 0
   * - strip to strip
     - +17.6
     - 0
     - +50.7
     - 0
   * - input ports to registers
     - +110.7
     - 0
     - +95.3
     - 0
   * - registers to output ports
     - +63.3
     - 0
     - +81.1
     - 0

The top is placed at +0.7 ps, TNS 0, hold -7.8 ps with ideal clocks, with 23,105 cells
(20,701 before), 6.9% SLVT, and 24 slew violations.
The extra cells are mostly repeaters that the slew limit asks for on the level networks:
3,084 N-network repeaters against 1,563 before, about 1,100 of which the legalizer leaves
just outside the spine.
In a scratch checkout of the same files (``make top-place top-timing TOP_THREADS=4``, an
earlier copy of ``place_repair.tcl`` without the slew count), ``fold_enable`` reached
``u_tile_7`` at +206.9 ps and ``u_tile_0`` at +168.5 ps.
The tile in the same landing check was placed at -17.3 ps, TNS -0.59 ns, 47,031 cells,
8.0% SLVT, on the floorplan with the corrected corridor stubs (run Tile back end, third
pass).
The bench passes at both levels, coverage is 100% of lines and branches, and the mutant
check caught 29 of 30 and 17 of 20 (survivors 9, 95, 106 and 111, as in run Mutants, third
run).

Not run: the clock tree, routing and equivalence of this netlist.
The 24 slew violations left at placement were not read one by one; the clock-tree stage
repairs slew again.
The two ``FOLD_ENABLE`` registers always hold the same value, and no mutant of the copy alone
was drawn, so it is not known whether the bench catches a fault in one copy only.
