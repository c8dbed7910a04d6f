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
The synthesized netlist of the retimed RTL has 4,577.3 um2 of cells with 3,234 flops, and the
swap to scan flops brings it to about 4,813 um2.
At 52% utilization the core needs about 9,256 um2.
Solving (*W* - 1.728) (*H* - 2.16) = 9,256 with the relation above gives a tile of about
183.3 x 53.1 um, whose core is 181.5 x 51.0 um, a height over width of 0.281.

The floorplan therefore sizes the core for a height over width of 50.5 / 180 (0.2806).
Rounded to whole rows of 0.27 um and to the 1.728 um width grid, that gives the outline below.

| Figure | Value |
|---|---|
| Tile | 183.168 x 53.190 um, 189 rows |
| Core | 181.440 x 51.030 um |
| Utilization at the floorplan | 52.0% |
| Die of the top | 394.3 x 246.8 um |
| Die aspect, wide to tall | 1.60 |

One row more or less moves the die aspect by about 0.7%, and one grid step of width by about
0.9%, so 1.60 is as close as the grid allows.

## Effect on the pins

The inner edge shrinks from 55.4 to 53.2 um, which still offers more places on M4 and M6 than
the 613 edge pins need.
The corridor stays at the inner 45 um, and the facing edge grows to 183 um for its 358 pins.
