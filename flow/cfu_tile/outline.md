# Slot tile outline

## Top arrangement

The top places the eight tiles in two columns of four.
Across the die there are the west strip, a tile, the spine, a tile and the east strip.
Up the die there are the south strip, the lower row pair with its shared gap, the upper row pair
with its shared gap, and the north margin.
Rows 1 and 2 abut, so only the two shared gaps separate tiles vertically.

| Element | Size (um) |
|---|---|
| West strip | 8 |
| Spine | 12 |
| East strip | 8 |
| South strip | 12 |
| Shared gaps | 2 x 10 |
| North margin | 2 |

With a tile of width *W* and height *H*, the die is 2*W* + 28 um wide and 4*H* + 34 um tall.

## Derivation

A die 1.6 times as wide as tall needs 2*W* + 28 = 1.6 (4*H* + 34), which gives
*W* = 3.2*H* + 13.2 um.

The floorplan adds a margin of 0.864 um on each side and 1.08 um at the top and bottom of the
core.
The synthesized netlist of the frozen RTL has 5,205.0 um2 of cells once its flops are swapped
for scan flops, so at 52% utilization the core needs about 10,010 um2.
Solving (*W* - 1.728) (*H* - 2.16) = 10,010 with the relation above gives a tile of about
190.1 x 55.3 um.
Rounded to whole rows of 0.27 um and to the 1.728 um width grid, that gives the outline below.

| Figure | Value |
|---|---|
| Tile | 190.080 x 55.350 um, 197 rows |
| Core | 188.352 x 53.190 um, 10,018.4 um2 |
| Utilization at the floorplan | 52.0% |
| Die of the top | 408.186 x 255.420 um, 104,258.9 um2 |
| Die aspect, wide to tall | 1.60 |

The die is 26 nm wider and 20 nm taller than 2*W* + 28 and 4*H* + 34, because the top shifts
each tile by less than one track period so that its pins land on the top's tracks.
One row more or less moves the die aspect by about 0.7%, and one grid step of width by about
0.9%, so 1.60 is as close as the grid allows.

## Effect on the pins

The inner edge of 55.35 um offers 929 places on M4 and M6 for the 613 edge pins.
The corridor stays at the inner 45 um, and the facing edge of 190 um offers 3,165 places for its 358
pins.
