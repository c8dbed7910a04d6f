# Slot tile pin plan

## Edges

The edges are named in the tile's own N orientation.
The west edge is the inner edge, which faces the spine once the tile is placed, and the north
edge is the facing edge, which faces the shared gap.
The east column uses N and FS, and the west column FN and S, so the inner edge always faces the
spine and the facing edge always faces the gap of its row pair.

| Place | Layers | Ports |
|---|---|---|
| Inner edge | M4 and M6, alternating | `n0_in` to `n3_in` bits 32 to 16 of every lane, `n0_out` to `n3_out` bits 32 to 16, `clk` in the middle |
| Corridor, inside the tile | M6 shapes | `n0_in` to `n3_in` bits 15 to 0 of every lane, `n0_out` to `n3_out` bits 15 to 0 |
| Facing edge | M5 | scan ports, `rst_n`, `slot_id`, `flush`, `fold_enable`, `restore_*`, `out_*`, `grp_*`, `slot_*`, in that order from the inner end |
| M6 straps | M6 | `VDD` and `VSS`, full width of the tile |

Bit *b* of lane *j* of a network is bit 33*j* + *b* of `n*_in`, and bit 32 is the known bit.

## Corridor pins

An M7 trunk over a tile cannot turn down to the inner edge, because M6 and below belong to the
tile and M8 carries power.
The value bits 15 to 0 of every lane are therefore served by M7 trunks over the corridor, the
inner 45 um of the tile, and their pins are M6 shapes right under the trunk positions.

Each network and bit gets a column of eight M7 tracks, one for each lane.
After every three columns seven tracks stay free, and the top puts an M7 supply strap there,
VDD and VSS in turn, so that the corridor's M6 straps are fed from above every 2 um.
The 64 columns start 2 um from the inner edge and end at 44.1 um, and the top adds a supply pair
between the inner edge and the first column and one strap past the last column.
In its column, the input of lane *j* is an M6 stub 0.128 um long under track *j*, on the first,
third, fifth or seventh M6 track of its band for *j* mod 4 = 0, 1, 2 or 3.
Stubs on one row are then four tracks (0.256 um) apart, so that each spans two or three M5 tracks
and the router can drop to M5 or extend the stub along M6 without meeting its neighbour.
With stubs 0.08 um long on two rows, the router ran them into each other: 890 of the 893 M6
markers left by the third detailed route were such stubs.
The tile's own lane leaves on an M6 bar that spans all eight tracks on the ninth M6 track, because
the lane that a tile drives depends on the slot it is placed in.
The even tracks stay free: on adjacent tracks, 32 nm apart, each stub's line end lies in its
neighbour's end keep-out (M6 EOLKEEPOUT reaches 32.25 nm to the side), which no route can mend.
The floorplan stops on any such pair of pin shapes.
The top drops a via from the trunk of lane *s* onto that bar in tile *s*, and the other seven
trunks pass over it.
The columns sit in eight bands spread over the tile's height, clear of the M6 straps, and
neighbouring columns are in different bands.

All tiles of a column share the trunk positions, since N and FS keep the x coordinates.
The west column mirrors them about its own axis, so the top places each tile so that its
corridor pins land on the top's M7 tracks.

## Track use

| Resource | Supply | Demand | Use |
|---|---|---|---|
| Inner edge places on a 53 um edge, M4 and M6 every other free track | 894 | 613 pins | 69% |
| Facing edge places on a 197 um edge, M5 every free track | 3,277 | 358 pins | 11% |
| M7 tracks in one corridor, 45 um at 0.064 um | 703 | 512 trunks, 659 tracks with the strap slots | 73% of the tracks for trunks |
| M6 tracks under the corridor columns | 9 per band, 8 bands | 576 shapes | clear of the straps |

The spine carries the 544 trunks of bits 32 to 16 (17 bits of 32 lanes), plus `clk` and the
south-strip signals that reach the inner edge.
The corridor trunks of the east and the west column carry the same 512 nets, so the top joins
each pair once, across the spine in a gap or a strip.
