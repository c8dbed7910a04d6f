Kanyemba-CFU interface
======================

Kanyemba-CFU sits between the map stage and dispatch in the rename stage of one core.
This document gives what is seen at its ports and registers, fully enough to verify the
block from.
The function behind the ports (folding, levels, the window and the tables) is given in
the specification (Kanyemba-CFU block specification, sections Function and Pipeline).

Cycles and edges
----------------

Cycle *n* is the ``clk`` period between rising edges *n* and *n + 1*.
A group is presented in cycle *n* when it is on ``map_*`` in that cycle, and it is
sampled by the west input register at edge *n + 1*.
A group presented in cycle *n* is on ``dsp_*`` in cycle *n + 9*.
The block never stalls, so every cycle presents one group, and a cycle in which no
``map_valid`` bit is set presents an empty group.
Distances between groups are counted in cycles, empty groups included.

Ports
-----

All ``map_*``, ``dsp_*`` and ``rob_*`` ports are in the ``clk`` domain.
All ``csr_*`` ports are in the ``cfg_clk`` domain.
A bus that carries one field for each of the eight slots holds slot *s* in bits
``[W*s + W-1 : W*s]``, where *W* is the field width.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``cfg_clk``
     - in
     - 1
     - Register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - Register-port reset, active low, asynchronous to ``cfg_clk``
   * - ``scan_enable``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers, so that the resets are controlled from the pins in test
   * - ``scan_in``
     - in
     - 19
     - Scan chain inputs: bits 2s and 2s+1 feed the two chains of tile s, bits 16 and 17 the top's ``clk`` chains, bit 18 the top's ``cfg_clk`` chain
   * - ``scan_out``
     - out
     - 19
     - Scan chain outputs, numbered as ``scan_in``. They follow the chains in every mode and are ignored in functional mode

.. list-table:: Map stage, west edge (one group a cycle)
   :header-rows: 1

   * - Port
     - Width
     - Field of each slot
   * - ``map_valid``
     - 8
     - Slot holds a micro-op
   * - ``map_rd``
     - 8 x 5
     - Destination register
   * - ``map_rs1``
     - 8 x 5
     - First source register
   * - ``map_rs2``
     - 8 x 5
     - Second source register
   * - ``map_use_rs1``
     - 8
     - ``rs1`` is read; otherwise operand A is zero
   * - ``map_use_rs2``
     - 8
     - ``rs2`` is read; otherwise operand B is the immediate
   * - ``map_write``
     - 8
     - The micro-op writes ``rd``
   * - ``map_class``
     - 8 x 4
     - Operation class (table below)
   * - ``map_branch``
     - 8
     - The micro-op is a branch or jump
   * - ``map_trap``
     - 8
     - The micro-op may trap
   * - ``map_imm``
     - 8 x 32
     - Immediate, sign-extended to 64 bits by its use

.. list-table:: Dispatch, east edge (one group a cycle)
   :header-rows: 1

   * - Port
     - Width
     - Field of each slot
   * - ``dsp_valid``
     - 8
     - Slot holds a micro-op
   * - ``dsp_rd``, ``dsp_rs1``, ``dsp_rs2``, ``dsp_use_rs1``, ``dsp_use_rs2``, ``dsp_write``, ``dsp_class``, ``dsp_branch``, ``dsp_trap``, ``dsp_imm``
     - as ``map_*``
     - The micro-op's fields as they were presented
   * - ``dsp_folded``
     - 8
     - The micro-op folded and is eliminated
   * - ``dsp_value``
     - 8 x 32
     - Folded result, sign-extended to 64 bits by dispatch; zero when not folded
   * - ``dsp_materialize``
     - 8
     - Dispatch must write ``dsp_value`` to ``rd``

``dsp_folded``, ``dsp_materialize`` and ``dsp_value`` are zero in a slot whose
``dsp_valid`` is zero.
The other fields of such a slot are unspecified and must be ignored.

.. list-table:: Reorder buffer, south edge
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``rob_retire_valid``
     - 8
     - A retiring micro-op writes the retirement-side table in this slot
   * - ``rob_retire_rd``
     - 8 x 5
     - Its destination register
   * - ``rob_retire_known``
     - 8
     - Its result is known and representable as a sign-extended 32-bit value
   * - ``rob_retire_value``
     - 8 x 32
     - Its result
   * - ``rob_recover``
     - 1
     - Pipeline flush, a one-cycle pulse

.. list-table:: Register port, south edge, ``cfg_clk`` domain
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``csr_req``
     - in
     - 1
     - Request, held until ``csr_ack`` is high
   * - ``csr_write``
     - in
     - 1
     - Write when high, read when low
   * - ``csr_addr``
     - in
     - 4
     - Register address
   * - ``csr_wdata``
     - in
     - 32
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - Acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - Read data, valid while ``csr_ack`` is high

Micro-op format
---------------

.. list-table:: Operation classes
   :header-rows: 1

   * - Code
     - Class
     - Result (A and B sign-extended to 64 bits)
     - Enable bit
   * - 0
     - other
     - never folds
     - none
   * - 1
     - ADD
     - A + B
     - 0
   * - 2
     - SUB
     - A - B
     - 0
   * - 3
     - SLL
     - A << B[5:0]
     - 1
   * - 4
     - SRL
     - A >> B[5:0], logical
     - 1
   * - 5
     - SRA
     - A >> B[5:0], arithmetic
     - 1
   * - 6
     - AND
     - A & B
     - 2
   * - 7
     - OR
     - A | B
     - 2
   * - 8
     - XOR
     - A ^ B
     - 2
   * - 9
     - ADDW
     - sext(A[31:0] + B[31:0])
     - 0
   * - 10
     - SUBW
     - sext(A[31:0] - B[31:0])
     - 0
   * - 11
     - SLLW
     - sext(A[31:0] << B[4:0])
     - 1
   * - 12
     - SRLW
     - sext(A[31:0] >> B[4:0]), logical
     - 1
   * - 13
     - SRAW
     - sext(A[31:0] >> B[4:0]), arithmetic
     - 1
   * - 14, 15
     - other
     - never folds
     - none

Operand A is the value of ``rs1`` when ``use_rs1`` is set, and zero otherwise.
Operand B is the value of ``rs2`` when ``use_rs2`` is set, and the immediate otherwise.
A source is a register that a micro-op reads, so ``rs1`` is a source only with
``use_rs1`` and ``rs2`` only with ``use_rs2``.
A 64-bit result is representable when its bits 63 to 31 are all equal, and its value is
then bits 31 to 0.
The word forms are always representable.
The ``branch`` and ``trap`` flags do not affect folding.
They only keep the materialize flag of an earlier slot, and ``branch`` also keeps the
slot's own (Kanyemba-CFU block specification, Materialize flag).

Registers
---------

The registers are in the ``clk`` domain and are reached through the register port.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``FOLD_ENABLE``
     - read/write
     - 0x0000000F
     - Bit 0 add and subtract (ADD, SUB, ADDW, SUBW), bit 1 shifts, bit 2 logic, bit 3 in-group chaining; bits 31 to 4 read as zero
   * - 1
     - ``FOLD_COUNT``
     - read/write
     - 0
     - Number of folded micro-ops that have left on ``dsp_*``, modulo 2^32
   * - 2
     - ``CLEAR_COUNT``
     - read/write
     - 0
     - Number of folded micro-ops that left with their materialize flag cleared, modulo 2^32
   * - 3 to 15
     - reserved
     - read as zero
     - none
     - Writes are ignored

A read returns the value that the register holds before the ``clk`` edge at which the
core performs the access, so a counter read leaves out that edge's increment.
A write returns zero on ``csr_rdata``.

Each counter adds, at every ``clk`` edge, the count of slots that leave on ``dsp_*`` in
the cycle before that edge with ``dsp_valid`` and ``dsp_folded`` set (``FOLD_COUNT``), or
with ``dsp_valid`` and ``dsp_folded`` set and ``dsp_materialize`` clear while the slot
writes a register other than x0 (``CLEAR_COUNT``).
A write to a counter at the same edge as an increment wins, and that increment is lost.

Register-port handshake
-----------------------

The port uses a four-phase handshake.
The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
stable, holds them until ``csr_ack`` is high, then lowers ``csr_req``.
The block lowers ``csr_ack`` after ``csr_req`` is low, and a new request may be raised
once ``csr_ack`` is low.
``csr_rdata`` is valid and stable from the ``cfg_clk`` edge that raises ``csr_ack``
until the edge that lowers it.

The core performs the access at the third or fourth ``clk`` edge after the ``cfg_clk``
edge that samples ``csr_req`` high, depending on how the request synchronizer resolves.
``csr_ack`` rises at the third or fourth ``cfg_clk`` edge after that ``clk`` edge.
``csr_ack`` falls at the third or fourth ``cfg_clk`` edge after the core sees the
request low, which is itself two to three ``clk`` edges after the ``cfg_clk`` edge that
samples ``csr_req`` low.

A write to ``FOLD_ENABLE`` performed at ``clk`` edge *X* applies to every group presented
in cycle *X - 1* or later.
Every earlier group keeps the enables that it sampled.
At the ports, each group therefore uses either the old or the new setting, and the groups
using the new one are exactly those presented from some cycle on.
That cycle lies after the ``cfg_clk`` edge that samples ``csr_req`` high and before the
``cfg_clk`` edge that raises ``csr_ack``.

Recovery
--------

``rob_recover`` is a one-cycle pulse that flushes the core's pipeline.
When it is high in consecutive cycles, each cycle is a pulse, and the later one restarts
the sequence.
It is asserted for every flush: a mispredicted branch, a trap, an exception or an
interrupt.
In the cycle of the pulse, every retirement write of a micro-op older than the flush
point has been presented in that cycle or earlier, and no micro-op that the flush
removes presents a retirement write.
The core takes interrupts and debug halts only at rename-group boundaries (see
Integration rules).

Let the pulse be in cycle *T*.

.. list-table:: Recovery timing
   :header-rows: 1

   * - Groups presented in cycle
     - Outcome
   * - *T - 7* and earlier
     - Leave on ``dsp_*`` as usual (the one presented in *T - 7* leaves in cycle *T + 2*)
   * - *T - 6* to *T*
     - Squashed: never valid on ``dsp_*``, and never a source for any later group
   * - *T + 1* to *T + 6*
     - Taken; every source whose youngest writer is not one of these groups is unknown
   * - *T + 7* and later
     - Taken; sources older than *T + 1* read the restored table

The restored table holds every retirement write presented in cycle *T* or earlier, and
those presented during the copy as follows.
A retirement write presented in cycle *T + k*, with *k* from 1 to 3, to a register in row
*r* (row *r* holds registers 8r to 8r + 7) reaches the restored table only if *k* is at
most *r*.
Every later retirement write, and every earlier one that the copy missed, reaches only the
retirement-side table, and a later recovery copies it.

A second pulse in cycle *T2* before the copy has finished restarts the whole sequence
from *T2*, so the table above holds for *T2*.
A core reset cancels a copy in progress, and every table is then empty as after any core
reset.

Two retirement writes to one register in one cycle: the higher slot wins.
A retirement write to x0 is ignored.

Resets
------

Each reset is synchronized once at the top and reaches every register it clears through
the same number of stages.
Cycle numbers below count ``clk`` (or ``cfg_clk``) cycles, where the reset input changes
in cycle *n* and is sampled by the synchronizer at edge *n + 1*.
Every timing has a one-edge uncertainty, because the synchronizer may resolve one edge
late, in which case every edge below moves one later.

.. list-table:: Core reset (``rst_n``)
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` falls in cycle *n*
     - The tiles' registers and the east output register are cleared at edge *n + 5*, the other registers at edge *n + 4*. Groups presented in cycle *n - 5* and earlier leave on ``dsp_*`` as usual; later groups never leave valid. ``dsp_valid``, ``dsp_folded`` and ``dsp_materialize`` are zero from cycle *n + 5*
   * - while in reset
     - No ``map_*`` group and no ``rob_*`` write or pulse is taken. From the edge that clears the registers until the release, no register access is performed
   * - ``rst_n`` rises in cycle *n*
     - The first group and the first ``rob_*`` inputs taken are those presented in cycle *n + 3*
   * - after reset
     - Every tile table, the retirement-side table, every history and capture register are empty (every register except x0 unknown), ``FOLD_ENABLE`` is 0xF and both counters are zero

A group presented in the uncertain cycle, *n + 3* or *n + 4* after release, is taken whole
or dropped whole, in every slot and every tile alike.

A core reset alone does not touch the register-port handshake.
A request that the core has not performed waits, and is performed at the first edge at
which the core is out of reset, so it sees the reset values.
An access that the core performed before the reset completes normally, and a read returns
the value it read.
A write performed before the reset is then overwritten by the reset values.

.. list-table:: Register-port reset (``cfg_rst_n``)
   :header-rows: 1

   * - Event
     - Outcome
   * - ``cfg_rst_n`` low
     - ``csr_ack`` falls and stays low, and ``csr_req`` is ignored, from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls until the third after it rises
   * - after reset
     - The handshake is idle on both sides. The core registers keep their values

An access whose ``csr_ack`` rises before the register-port reset acts has completed.
Only an access without ``csr_ack`` by then is cut, and it is performed wholly or not at
all.
It is performed if the core performs it at or before the ``clk`` edge at which the reset
reaches the core side of the handshake, the second or third after ``cfg_rst_n`` falls,
and is otherwise dropped.
No ``csr_ack`` is given for it, so software must read the register to learn the outcome.

Both resets must be asserted together at power-up.

With ``test_mode`` high the synchronizers are bypassed, so that a tester controls the
resets from the pins.
``rst_n`` then reaches the distribution registers directly.
When it falls in cycle *n*, the tiles' registers and the east output register are cleared
at edge *n + 3* and the others at edge *n + 2*, so ``dsp_*`` is zero from cycle *n + 3*.
When it rises in cycle *n*, the first group and the first ``rob_*`` inputs taken are those
presented in cycle *n + 1*.
``cfg_rst_n`` likewise acts at the first ``cfg_clk`` edge after it changes on the
register-port side, and at the first ``clk`` edge on the core side of the handshake.
In test mode the tester drives the resets in step with the clocks, so these edges have no
uncertainty.
``test_mode`` may change only while both resets are high and have been for at least four
cycles of each clock.

Conflicts
---------

.. list-table:: Requests that meet on one register or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Two slots of one group write one register
     - The higher slot is the youngest writer for later groups and for the tile tables
   * - Two retirement writes to one register in one cycle
     - The higher slot wins
   * - Retirement writes in the recovery cycle
     - Taken, and copied to the tiles
   * - Retirement writes during the copy
     - See Recovery: taken into the copy only while their row is not yet copied
   * - A second recovery during the copy
     - Restarts the copy and the squash
   * - ``rob_recover`` with a group on ``map_*``
     - That group is squashed
   * - Counter write and increment at one edge
     - The write wins
   * - ``FOLD_ENABLE`` write with groups in flight
     - Groups past their lookup keep the old enables (see Register-port handshake)
   * - Register access and core reset
     - See Resets
   * - Register access and register-port reset
     - See Resets

Integration rules
-----------------

* The core takes interrupts and debug halts only at a rename-group boundary.
  A folded micro-op whose materialize flag is cleared is never written to the register
  file, so an interrupt between it and the micro-op that overwrites its register would
  expose a stale value.
* The group fields of an invalid slot are ignored, so the map stage may leave them at any
  value.
* Micro-ops that retire write ``rob_retire_*`` in program order, with slot 7 the youngest.
