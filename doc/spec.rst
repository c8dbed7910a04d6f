Kanyemba-CFU block specification
=================================

Kanyemba-CFU is the constant-folding unit in the rename stage of one core of a 64-core
server processor.
Every cycle it takes a rename group of eight decoded RV64 integer micro-ops from the map
stage, folds those whose sources are known, and passes the whole group to dispatch with
no stall.
A folded micro-op leaves eliminated, with its value and a materialize flag.
The block is built in ASAP7 at 1.0 GHz as eight identical slot tiles (``cfu_tile``,
instances ``u_tile_0`` to ``u_tile_7``), hardened once and placed eight times, under a
top level (``kanyemba_cfu``).
The known-value tracking, the three-level depth limit and the table recovery follow the
paper "Continuous Optimization" (Sections 3.1, 6.1 and 6.4), without its memory
optimizations.

The ports, registers and the outcome of every conflict are given in the Kanyemba-CFU
interface document.
The cycle numbering used here (cycle *n*, edge *n + 1*, a group presented in cycle *n*)
is defined there.

Function
--------

Values
~~~~~~

A value is a known bit and a 32-bit value that is sign-extended to 64 bits.
Register x0 is always known as zero and is never written.
The result of each class, and when it is representable, is in the interface document.
A micro-op that does not fold makes its destination unknown.

Youngest writer
~~~~~~~~~~~~~~~

A slot is a writer of register *r* when it is valid, has ``write`` set and has
``rd`` equal to *r*, with *r* not x0.
For each source *r* of slot *i* of group *G* (the group presented in cycle *g*), the
youngest writer is searched in this order, and the first one found is used:

1. The highest slot *j < i* of *G* that writes *r* (an in-group source).
2. For *d* from 1 to 6, the highest slot of the group presented in cycle *g - d* that
   writes *r* (a window source at distance *d*).
3. Otherwise the source is a table source.

A squashed group, and a group cleared by a reset, contains no writer.
A source x0 is known as zero and has no writer.

Levels and fold candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each source gets a level bound, and the level of a micro-op is the largest bound over its
sources, or 0 without sources.

.. list-table:: Source bounds
   :header-rows: 1

   * - Source
     - Level bound
     - Excluded when
   * - x0
     - 0
     - never
   * - In-group, writer at level *p*
     - *p + 1*
     - chaining is disabled, or the writer is not a fold candidate
   * - Window, distance *d* from 1 to *D*, writer at level *p*
     - max(0, *p - d + 1*)
     - the writer is not a fold candidate
   * - Window, distance *d* from *D + 1* to 4
     - 0
     - always (the value is in flight outside the window)
   * - Window, distance 5 or 6
     - 0
     - the writer is not a fold candidate
   * - Table
     - 0
     - the table is being restored (the six groups after a recovery)

*D* is the forwarding depth, ``WINDOW_DEPTH`` of ``cfu_tile``.

A micro-op is a fold candidate when it is valid, its class is foldable and enabled in
the ``FOLD_ENABLE`` value sampled at its lookup, no source is excluded, and its level is
at most 3.
A fold candidate folds when every source is known and its result is representable.
An in-group or window source is known when its writer folded, with the writer's value.
A table source is known when the table entry is known, with its value.

A chain that starts in an earlier group shares the four levels with the in-group chain.
A writer at level 3 in group *G - 1* gives a bound of 3 to its reader in *G*, so an
in-group reader of that reader has level 4 and does not fold.
One rename ALU level fits in a cycle at 1.0 GHz, so no design of this pipeline can do
better.

Tables
~~~~~~

Each tile holds its own known-value table of 32 entries.
Every group writes every tile's table eight cycles after it is presented, so the table
read by the group presented in cycle *g* holds the writes of every group presented in
cycle *g - 7* or earlier.
Each writer writes its register with its result, known if it folded and unknown if not.
When two slots of a group write one register, the higher slot's write is kept.

The top holds the retirement-side table, of the same format, written by up to eight
retiring micro-ops a cycle.
After a recovery the top copies it into every tile's table (see Recovery in the interface
document).

Materialize flag
~~~~~~~~~~~~~~~~

A folded slot *i* that writes register *r* leaves with ``dsp_materialize`` set.
The flag is cleared when, and only when, slot *i* is not a branch, a later slot *j* of
the same group writes *r*, and no slot *k* with *i < k <= j* is a branch, may trap, or
reads *r* without being folded.
Only valid slots count as *j* or *k*.
``dsp_materialize`` is zero for a slot that did not fold or that writes no register.

Pipeline
--------

Group *G*, presented in cycle *g*, is held by R0 during cycle *g + 1*, by the tile input
register RI during cycle *g + 2*, and by register stage R*k*, *k* from 1 to 7, during cycle
*g + 2 + k*.
The latency from the west input register (R0) to the east output register (R7) is eight
cycles, the limit.
The eighth cycle was first held in reserve for the lookup.
The lookup took 786 ps from the tile's pin to R1 in the fourth back-end pass, against the
620 ps that a group wired from R0 left it (run record Tile sign-off, fourth pass), so every
tile now registers its inputs from the top next to its pins, and the lookup has the whole
cycle.

.. list-table:: Register stages
   :header-rows: 1

   * - Stage
     - Where
     - Work in the cycle before it
   * - R0
     - top, west strip
     - group sampled from ``map_*``
   * - RI
     - tile
     - every input from the top registered beside its pin: the group, ``FOLD_ENABLE``,
       ``flush``, the recovery copy, the reset and the slot number
   * - R1
     - tile
     - lookup: youngest-writer search, levels, candidates, table read, operands captured
   * - R2, R3, R4, R5
     - tile
     - level 0, 1, 2 and 3 execute, one rename ALU for each level
   * - R6
     - tile
     - slot output register
   * - R7
     - top, east strip
     - materialize flags, event counting

R0 has a copy for the east column, which holds the odd slots.
The copy samples the same ``map_*`` inputs in the same cycle, holds the group-wide fields and
the odd slots' own fields, and is placed beside the east tiles' group pins, about 330 um from
the west strip.
R0 itself holds the group-wide fields and the even slots' own fields.

Stage R*(k + 2)* drives network N*k* (N0 to N3).
Each tile drives its own lane (33 bits, known and value) of N0 to N3, and every tile
receives all eight lanes of each.
Lane *s* of N*k* holds slot *s*'s result once its level is at most *k*, and is unknown
before.
The lane of an invalid or squashed slot, and the value bits of an unknown lane, are free.

During level *L* of group *G*, group *G - d* is in stage R*(L + d + 1)* and drives
N*(L + d - 1)*.

.. list-table:: Where a source value comes from
   :header-rows: 1

   * - Youngest writer
     - Read from
   * - Earlier slot *j* of *G*
     - lane *j* of N*(L - 1)* during level *L*
   * - *G - d*, *d* from 1 to *D*
     - lane of N*(L + d - 1)* during level *L*, or of N3 during level *4 - d* and held when *L + d - 1 > 3*
   * - *G - 5*
     - lane of N3 during the lookup
   * - *G - 6*
     - capture register during the lookup
   * - *G - 7* and older
     - table, during the lookup

Each tile captures all eight N3 lanes at the end of the N3 cycle and writes its table
from that capture register in the next cycle.

Slot tile
---------

``cfu_tile`` has one parameter, ``WINDOW_DEPTH`` (*D*), set by its default value, 2,
because a hardened block is instantiated without parameter overrides.
It learns its slot number from tie pins.
Every tile decodes the whole group, so that identical tiles need no slot-specific logic.

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's distribution register
   * - ``slot_id``
     - in
     - 3
     - Slot number, tied at the top
   * - ``scan_enable``
     - in
     - 1
     - Scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains; ``scan_out`` is low in the RTL
   * - ``fold_enable``
     - in
     - 4
     - ``FOLD_ENABLE[3:0]``, sampled with the group at its lookup
   * - ``grp_valid``, ``grp_rd``, ``grp_rs1``, ``grp_rs2``, ``grp_use_rs1``, ``grp_use_rs2``, ``grp_write``, ``grp_class``
     - in
     - as ``map_*``
     - The whole group from R0, the same nets at every tile
   * - ``slot_imm``, ``slot_branch``, ``slot_trap``
     - in
     - 32, 1, 1
     - This slot's fields from R0
   * - ``flush``
     - in
     - 1
     - High in cycle *T + 1* after a recovery pulse in cycle *T*
   * - ``restore_valid``, ``restore_row``, ``restore_known``, ``restore_value``
     - in
     - 1, 2, 1, 32
     - Entry 8 x ``restore_row`` + ``slot_id`` of the retirement-side table, loaded into R5
   * - ``n0_out`` to ``n3_out``
     - out
     - 33 each
     - This slot's lane of N0 to N3, ``{known, value}``
   * - ``n0_in`` to ``n3_in``
     - in
     - 8 x 33 each
     - All eight lanes of N0 to N3, lane *j* in bits ``[33j + 32 : 33j]``
   * - ``out_valid``, ``out_folded``, ``out_value``
     - out
     - 1, 1, 32
     - R6: this slot's outcome
   * - ``out_rd``, ``out_rs1``, ``out_rs2``, ``out_use_rs1``, ``out_use_rs2``, ``out_write``, ``out_class``, ``out_branch``, ``out_trap``, ``out_imm``
     - out
     - as ``map_*``
     - R6: this slot's micro-op fields

Recovery inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers ``rob_recover`` once, and drives ``flush`` from that register in cycle
*T + 1*.
Each tile registers it in RI, and at edge *T + 3* clears the valid bits of R1 to R6 and its
history, while RI's group (presented in *T*) does not enter R1.
The east strip delays ``flush`` by one register as well, so that it squashes the group
leaving R6 in cycle *T + 2*.
Table sources are excluded for the lookups in cycles *T + 3* to *T + 8*.

The retirement-side table takes the retirement writes presented in cycle *c* at edge
*c + 2*.
In cycles *T + 2 + r*, *r* from 0 to 3, the top reads row *r* of the retirement-side
table and drives ``restore_*`` to every tile, entry 8r + s to tile *s*.
Each tile registers the entry in RI, loads it into R5, as its N3 lane, at edge
*T + 4 + r*, captures it with the other lanes, and writes row *r* of its table at edge
*T + 6 + r*.
The last row is in the table for the lookup in cycle *T + 9*, of the group presented in
*T + 7*.
A second pulse in cycle *T2*, from *T + 1* to *T + 4*, clears R5 at edge *T2 + 3*, the
edge at which an entry of the first copy is loaded into R5.
That entry's N3 lane is then free, because the second copy rewrites the row before any
lookup reads the table.

Resets inside the block
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer (``cfu_reset_sync``) and one distribution
register for each destination (each tile and each strip).
The strips leave reset on one edge, and the tiles and the east output register one edge
later, in step with the group.
``cfg_rst_n`` passes a two-flop synchronizer in the ``cfg_clk`` domain for the
register-port side, and a second one in the ``clk`` domain for the core side of the
handshake, which the core reset does not clear.
In test mode (``test_mode`` high) the synchronizers are bypassed.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``clk``
     - 1.0 ns
     - core clock, a quarter of the 4.0 GHz DDR5-8000 clock that the SoC ratios to
     - every tile, the west and east strips, most of the south strip
   * - ``cfg_clk``
     - 5.0 ns
     - register-port clock, asynchronous to ``clk``
     - the register-port side of the handshake in the south strip

The block has two modes.
In the functional mode ``func`` both clocks run at their own periods.
In the scan-shift mode ``shift`` both clocks run at 10.0 ns with ``scan_enable`` high.
Scan is full.
Each tile has two chains, and the top has two on ``clk`` and one on ``cfg_clk``, so no
chain mixes clock domains.
Every clock gate is a ``cfu_clock_gate`` whose test enable is ``scan_enable``.

The only crossing between the clocks is the register-port handshake.
The request and the acknowledge each pass a two-flop synchronizer, and the address,
write data and read data cross as held data that the synchronized request or
acknowledge qualifies.

Timing targets
--------------

Every target holds at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and
hold also at the fast corner (FF).

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk`` period
     - 1.0 ns, setup uncertainty 30 ps, hold uncertainty 8 ps
   * - Latency, west input register to east output register
     - at most 8 cycles (8 by design)
   * - ``map_*`` input delay
     - 400 ps
   * - ``dsp_*`` output delay
     - 450 ps
   * - ``rob_*`` input delay
     - 550 ps
   * - ``csr_*`` input and output delay
     - 2.0 ns on ``cfg_clk``
   * - Port drivers and loads
     - ``BUFx2_ASAP7_75t_R`` and 4 fF on every port
   * - Threshold voltage mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - Tile utilization
     - 52%
   * - Top channels
     - at most 12 um wide
   * - Static IR drop
     - at most 3% of supply per rail at 1.25 times peak power, in every tile instance and at the top

Peak power is the power of the testbench's sustained workload, with full groups every
cycle and every slot foldable.
The 3% drop limit is shared between the levels because their drops add.
Each tile may drop 0.75% and the top grid 2.25%.
The sign-off tool measures drop at the workload's power, so the limits it applies are
these shares divided by 1.25, 0.6% in the tile and 1.8% at the top.

Slot tile budgets
-----------------

Every path that crosses a tile edge is split between the launching side, the top's
wiring and the capturing side, and the three shares add up to the 1,000 ps period.
Port delays count from the mean clock arrival at the tile's own registers, so a budget
stays valid once the clock tree is built.
The estimates assume repeated M5 to M7 wires at about 45 ps per 100 um, a clock-to-output
of about 60 ps and a setup of about 20 ps at SS.

.. list-table:: Tile port budgets in the functional mode
   :header-rows: 1

   * - Ports
     - Launched or captured by
     - Delay at the tile pin
     - Left inside the tile
   * - ``grp_*``, ``slot_imm``, ``slot_branch``, ``slot_trap``, ``restore_*``, ``flush``, ``fold_enable``, ``rst_n``
     - R0 in the west strip, the south-strip registers and the tile's reset distribution register, into RI
     - 700 ps input
     - 270 ps
   * - ``n0_in`` to ``n3_in``
     - R2 to R5 of another tile
     - 350 ps input
     - 620 ps
   * - ``scan_enable``, ``scan_in``
     - scan ports
     - 300 ps input
     - 670 ps
   * - ``slot_id``
     - tie cells
     - 100 ps input
     - 870 ps
   * - ``n0_out`` to ``n3_out``, ``out_*``, ``scan_out``
     - next level stage in every tile, or R7 in the east strip
     - 850 ps output
     - 120 ps

A group reaches all eight tiles from R0 in the west strip, up to about 330 um away, and
lands in RI beside the tile's pins.
RI needs 270 ps at most for an input buffer, hold buffers and its setup, so the top gets
640 ps after R0's clock-to-output (60 ps) for about 150 ps of repeated wire, 40 ps for the
branches and the detour through the gaps, with room to spare.
The recovery copy, ``flush``, the fold enables and the reset have the same budget.
A tile drives its lane of N0 to N3 straight from R2 to R5 with 120 ps to its pin, and the
top has 230 ps for a trunk of up to about 250 um with nine pins, so the capturing tile gets
a 350 ps input delay.
R6 drives ``out_*`` with 120 ps to the pin, which leaves the top 820 ps for the shared gaps
and the materialize logic.
The copy reads row *r* through a four-way select (about 150 ps) and up to 330 um of wire
(about 150 ps) after its counter's clock-to-output, about 360 ps in all.
In the shift mode every clock runs at 10 ns, ``scan_in`` and ``scan_out`` get 4.5 ns and the
other ports 4.0 ns.

Floorplan
---------

The eight tiles stand in two columns of four around a vertical spine channel.
The west column is mirrored about the vertical axis, so every tile faces the spine with
its inner edge.
Rows are paired, and the upper row of each pair is mirrored about the horizontal axis, so
that the two rows of a pair face each other across one shared gap.
The orientations are N and FS in the east column and FN and S in the west.
Slots 2k and 2k + 1 share row k, the even slot in the west column.
Ordered by rows, each slot's own fields come from the row of ``map_*`` ports beside it, and
the odd slots, all in the east column, can take the group from the east copy of R0.
``FOLD_ENABLE`` is held twice, in the same cycle, once for tiles 0 to 3 and once for tiles 4 to
7, and each register stands in its row pair's gap beside the spine, since the 107 um between the
gaps beside the spine leave no place for a repeater on any net but the level networks'.
Both take every write and reset alike, and the read returns the first.

.. list-table:: Regions of the top level
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - West strip
     - 8 um
     - ``map_*`` pins and R0
   * - Spine
     - 12 um
     - trunks of N0 to N3 and their repeaters
   * - Shared gaps, two
     - 12 um
     - the group's fields to the tiles' facing edges, the tiles' outcomes to the east strip, the
       east copy of R0, the two ``FOLD_ENABLE`` registers, and corridor nets crossing the spine
   * - Middle channel, between rows 1 and 2
     - 12 um
     - corridor nets crossing the spine; rows 1 and 2 turn their south edges to it, so it has no tile pins
   * - East strip
     - 8 um
     - materialize logic, event counting, R7, ``dsp_*`` pins
   * - South strip
     - 12 um
     - retirement-side table, recovery copy, register port, ``rob_*``, ``csr_*``, clock, reset and scan pins
   * - North margin
     - 2 um
     - outline only

Every corridor net has a trunk over each column and must cross the spine once in a channel.
With only the two shared gaps, the lower gap needed 1,384 nets on 587 tracks at the spine
before any corridor net (run record Top back end, first pass), so the middle channel was added
and the gaps widened to 12 um, and no row of a channel lies over a corridor (run record Top
global route channel plan).
No channel row over a corridor takes a cell, and the 512 corridor nets get no repeaters.

With a tile of width *W* and height *H*, the die is 2 *W* + 28 um wide and 4 *H* + 50 um
tall, so a die 1.6 times as wide as tall needs *W* = 3.2 *H* + 26 um.
The scan netlist of the tile has about 5,205 um2 of cells on the frozen RTL, which at 52%
utilization needs a core of about 10,010 um2.
Both conditions give a tile of 196.992 x 53.460 um (190 rows) and a die of 422.010 x 264.060
um.
The two-gap plan gave a tile of 190.080 x 55.350 um and a die of 408.186 x 255.420 um on the
same RTL.
The plan's outline of 320 x 200 um assumed 26,000 cells a tile, and the tile came out at
about 40,000 (see the run record Window depth study).

Each tile routes M1 to M6.
The top routes signals up to M7, and M7 is its only signal layer over a tile.
M7 runs vertically, which is why the spine is vertical and the tiles are wide.
Horizontal top-level wires use only the gaps and the strips.

The south strip holds the retirement-side table by bit.
Bit *b* of the eight retirement slots enters at the *b*-th of 33 equal slices of the south
edge, the known flags in the last, and the 31 entries of that bit stand in the same slice.
Each entry's write pick runs the strip's length as six wires, the slot within a half of the
group and the half, and each bit decodes it, because eight one-hot selects and a gated clock
for each entry took about 280 of the strip's roughly 490 horizontal tracks.
Each quarter of the bits gates its own entry clocks and counts the recovery copy's rows itself,
so that no gated clock or row select runs the whole strip.
The register port's pins sit at the east end of the south edge, next to the registers in the
east strip.

.. list-table:: Tile pins
   :header-rows: 1

   * - Place
     - Layers
     - Ports
   * - Inner edge
     - M4 and M6
     - bits 32 to 16 of every lane of ``n0_in`` to ``n3_in`` and ``n0_out`` to ``n3_out``, ``clk``
   * - Corridor, the inner 45 um of the tile
     - M6 shapes under the top's M7 trunks
     - bits 15 to 0 of every lane of the same networks
   * - Facing edge
     - M5
     - scan ports, ``rst_n``, ``slot_id``, ``flush``, ``fold_enable``, ``restore_*``, ``out_*``, ``grp_*``, ``slot_*``
   * - M6 straps
     - M6
     - ``VDD`` and ``VSS``

An M7 trunk over a tile cannot turn down to the inner edge, because M6 and below belong to
the tile and M8 carries power.
The network bits served from the corridor therefore have their pins right under the trunk
positions, so that a trunk drops a via straight onto its pin.
Each network bit has a column of eight M7 tracks, one a lane.
The tile's own lane leaves on an M6 bar across all eight tracks, because the lane that a
tile drives depends on the slot it is placed in, and the top drops a via onto it from the
trunk of lane *s* in tile *s* only.
The corridor trunks of the two columns carry the same nets, so the top joins each pair
once across the spine in a gap or a strip.

The spine carries 544 trunks (bits 32 to 16 of 32 lanes) on M3, M5 and M7, about 768 free
tracks in 12 um, and each corridor carries 512 trunks on about 622 free M7 tracks (first
top placement, ``scripts/track_count.tcl``).

Power grid
----------

Each tile has M1 and M2 rails, M5 strap pairs every 2.7 um and M6 strap pairs every 5.4 um,
with its supply pins on the M6 straps.
The top carries M7 straps down to the tile pins, and an M8 and M9 mesh that carries only
power.
Over the outer part of each tile the M7 pairs stand every 5.4 um.
Over the corridor a single 0.288 um strap stands in each seven-track slot that the tile leaves
after every three trunk columns, VDD and VSS in turn, with one more pair next to the inner edge
and one strap past the last column, so that the corridor is fed about every 4 um on each net.
The spine has no M7 strap.
Supply enters only at the package's bump array, which is fixed at a 50 um pitch with
centres at (25 + 50 *i*, 25 + 50 *j*) um from the die's lower-left corner, VDD where
*i* + *j* is even and VSS where it is odd.
Because the array is fixed, the eight tile instances land differently on it.
Each bump is assumed to land on a 16 um square pad on M9, which feeds every M9 strap of its
net within the pad at the pad's centre and 6 um either side.
This pad footprint is an assumption of this specification, not a figure from the package
team.

The tile's own drop is measured with feeds only at the M6 points where the top's M7
straps land, taken from the worst instance, so that the tile's M6 drop under the
strap-light corridor is counted in the tile.
The worst instance is the one with the longest M6 run that no M7 strap feeds.
With the corridor straps every instance has its longest run, 8.6 um, at its outer end, and the
first of them, ``u_tile_0``, is taken.
The share of 0.6% is tight for this grid.
Fed ideally at every M5 strap, the rails and their stacked vias alone dropped 0.64% under the
lane buffers beside the corridor with M5 pairs every 5.4 um, which is why the tile's M5 pitch
is 2.7 um (about 12% of the M5 tracks).
``make signoff-sources`` writes the feed points of both levels into the sign-off
configuration (``signoff/cfu_tile_power.toml`` and ``signoff/kanyemba_cfu_power.toml``)
from the top's grid database.
The drop in each instance is the top grid's drop at its pins plus the tile's own drop
scaled to that instance's power.

Verification
------------

The reference model (``model/cfu_model.sv``) follows this specification and the interface
document at the ports, with ``WINDOW_DEPTH`` as a parameter.
The self-checking testbench (``tb/kanyemba_cfu_tb.sv``) compares every defined output with
the model in every cycle.
Its sustained run is the peak-power workload: full groups every cycle, every slot foldable,
distinct destinations, operands alternating between complementary bit patterns, and
sources from the table, the capture register, N3 at the lookup, every forwarded distance
and in-group chains.
The other runs cover every source distance at its boundaries, levels 3 and 4, chains that
start in an earlier group, representability, the materialize rule, enable changes in
mid-traffic, recovery in mid-traffic and back to back, each reset alone in mid-traffic,
resets in test mode, a sweep of the tables, and an access in the first cycle after each
reset.
