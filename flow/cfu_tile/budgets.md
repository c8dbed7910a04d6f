# Slot tile port budgets

## Basis

The slot tile runs on `clk` at 1000 ps, with 30 ps of setup and 8 ps of hold uncertainty and
derates of 5% early and late on cells and nets.
Every port delay counts from the mean clock arrival at the tile's own registers, so a budget
stays valid once the clock tree is built.
Each path that crosses a tile edge is split between the launching side, the top's wiring and
the capturing side, and the three shares add up to the period.
The uncertainty is charged at both ends, which leaves 30 ps of margin on every crossing.

Delays are for the slow corner (SS, 0.63 V, 100 C).
The wiring estimates assume repeated M5 to M7 routes at about 45 ps per 100 um, a
clock-to-output of about 60 ps and a setup of about 20 ps.

## Budgets in functional mode

| Ports | Direction | Launched or captured by | Max delay (ps) | Left inside the tile (ps) |
|---|---|---|---|---|
| `grp_*`, `slot_imm`, `slot_branch`, `slot_trap` | in | R0, west strip, into RI | 700 | 270 |
| `restore_*` | in | retirement-side table read, south strip, into RI | 700 | 270 |
| `flush`, `fold_enable` | in | south strip registers, into RI | 700 | 270 |
| `rst_n` | in | the tile's reset distribution register, into RI | 700 | 270 |
| `n0_in` to `n3_in` | in | R2 to R5 of another tile | 350 | 620 |
| `slot_id` | in | tie cells | 100 | 870 |
| `scan_enable`, `scan_in` | in | top scan ports | 300 | 670 |
| `n0_out` to `n3_out` | out | next level stage in every tile | 850 | 120 |
| `out_*` | out | R7, east strip | 850 | 120 |
| `scan_out` | out | top scan ports | 850 | 120 |

Every input has a minimum delay of 0 ps and every output a minimum delay of 0 ps.
A register at the top launches no earlier than its own clock-to-output, so these hold bounds
are safe for both sides.

## Derivation

### Inputs into RI

Every input from the top's registers lands in RI, the tile's input register, and the lookup
then has the whole next cycle.
With 620 ps from the pin, the fourth back-end pass took 786 ps for the youngest-writer search,
the level bounds and the table read into R1.
RI needs an input buffer, a few hold buffers and its setup, for which 270 ps is ample, so the
top gets 700 ps at the pin.
R0 sits in the west strip, and the same `grp_*` nets reach all eight tiles, up to about 330 um
away: R0's clock-to-output (60 ps), about 150 ps of repeated wire, 40 ps for the branches and
100 ps for the detour through the gaps come to 350 ps, well inside 700 ps.
The `slot_*` fields reach a single tile but share the budget, since the farthest tile is as far
away.

### Level networks

A tile's R2 to R5 drive its lane of N0 to N3 straight from the register, and every tile reads
every lane in its next level stage.
The launching tile gets 120 ps from its clock to its pin, which covers the clock-to-output and
one output buffer.
The top gets 230 ps for a route of up to about 250 um along the spine or a corridor trunk, with
nine pins on the net.
The capturing tile gets 620 ps for the source selection and one rename ALU.
So `n*_out` has an output delay of 850 ps (1000 - 120 - 30) and `n*_in` an input delay of
350 ps (120 + 230).

The top net of a lane is one trunk of up to about 250 um with eight tile pins, about 60 fF in
all.
The constraints load every `n*_out` with 60 fF instead of the 4 fF of the other ports, so that
the tile sizes a strong driver at each pin and the 120 ps holds with the real net.
The flow fixes the registers that drive output ports next to their pins before placement, so
that the wire from the register to the pin stays short.

### Slot outcome

R6 drives `out_*` straight from the register, and the east strip captures them in R7 after the
materialize logic and the event counters.
With 120 ps in the tile, the top has 820 ps after its own uncertainty for up to 300 um of wire
through the shared gaps (about 170 ps) and the materialize logic across all eight slots.

### Recovery copy, flush, fold enables and reset

In cycle *T + 2 + r* the south strip selects row *r* of the retirement-side table and drives one
entry to each tile.
The row counter's clock-to-output (60 ps), a four-way select across 36 bits (about 150 ps) and up
to 330 um of wire (about 150 ps) come to about 360 ps.
`flush` leaves the register that samples `rob_recover`, `fold_enable` the `FOLD_ENABLE`
register, and `rst_n` the tile's own distribution register, and each reaches RI well inside
700 ps.
RI then fans them out over the whole next cycle.

### Tie and scan ports

`slot_id` is tied at the top and never switches, so 100 ps only covers the tie cell and its wire.
In functional mode `scan_enable` is held low by the top, but it is constrained like a
registered input so that the flow repairs hold on the chains.
The chain outputs get the same 850 ps as the other register outputs.

## Budgets in shift mode

In shift every clock runs at 10 ns and `scan_enable` is held high by case analysis.
The top's tester budget is 4.0 ns at its ports.
`scan_in` and `scan_out` get 4500 ps, which adds 500 ps for the top's wiring between its scan
ports and the tile.
All other ports get 4000 ps, the top's shift budget, which is far beyond what their short paths
need at this period.
