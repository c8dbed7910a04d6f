# Slot tile outline

## Top arrangement

The top places the eight tiles in two columns of four.
Across the die there are the west strip, a tile, the spine, a tile and the east strip.
Up the die there are the south strip, the lower row pair with its shared gap, the middle channel,
the upper row pair with its shared gap, and the north margin.
The middle channel carries no tile pins, because rows 1 and 2 turn their south edges to it.
It is there for the corridor nets, each of which must cross the spine once in a channel to join its
trunk over the west corridor to its trunk over the east corridor.
With only the two shared gaps, the track count of the first top route found 1,384 nets for 587
tracks at the spine in the lower gap and 961 for 586 in the upper one, before the corridor nets
had any (run records Top back end, first pass, and Top global route channel plan).

| Element | Size (um) |
|---|---|
| West strip | 8 |
| Spine | 12 |
| East strip | 8 |
| South strip | 12 |
| Shared gaps | 2 x 12 |
| Middle channel | 12 |
| North margin | 2 |

With a tile of width *W* and height *H*, the die is 2*W* + 28 um wide and 4*H* + 50 um tall.

## Derivation

A die 1.6 times as wide as tall needs 2*W* + 28 = 1.6 (4*H* + 50), which gives
*W* = 3.2*H* + 26 um.

The floorplan adds a margin of 0.864 um on each side and 1.08 um at the top and bottom of the
core.
The synthesized netlist of the frozen RTL has 5,205.0 um2 of cells once its flops are swapped
for scan flops, so at 52% utilization the core needs about 10,010 um2.
Solving (*W* - 1.728) (*H* - 2.16) = 10,010 with the relation above gives a tile of about
197.1 x 53.4 um, a core aspect of about 51.3 to 195.3.
Rounded to whole rows of 0.27 um and to the 1.728 um width grid, that gives the outline below.

| Figure | Value |
|---|---|
| Tile | 196.992 x 53.460 um, 190 rows |
| Core | 195.264 x 51.300 um, 10,017.0 um2 |
| Utilization at the floorplan | 52.0% |
| Die of the top | 422.010 x 264.060 um, 111,436.0 um2 |
| Die aspect, wide to tall | 1.60 |

The die is rounded up to whole sites and rows, and each row after a channel starts 192 nm short of
the channel's width, so that the shift that puts its pins on the top's tracks keeps every channel
within 12 um.
The channels come out at 11.808 um (shared gaps) and 11.832 um (middle channel), and the north
margin at 2.676 um.
One row more or less moves the die aspect by about 0.6%, and one grid step of width by about
0.8%, so 1.60 is as close as the grid allows.

## Effect on the pins

The inner edge of 53.46 um offers 894 places on M4 and M6 for the 613 edge pins.
The corridor stays at the inner 45 um, and the facing edge of 197 um offers 3,277 places for its 358
pins.
