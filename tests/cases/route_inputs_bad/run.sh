#!/bin/bash
# The top's detailed-route inputs: the guide moves, the straight trunk guides and the tile abstract with cut-back M6 pins.
# Each script runs once on a good input and must fail on each bad one.

set -u
cd "$(dirname "$0")/../../.."
work=build/tests/route_inputs_bad
rm -rf "$work"
mkdir -p "$work"
failures=0

expect() {
    local want=$1 label=$2
    shift 2
    if "$@" >"$work/$label.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "route_inputs_bad: $label gave $got as expected"
    else
        echo "route_inputs_bad: $label gave $got, expected $want"
        sed 's/^/    /' "$work/$label.log"
        failures=$((failures + 1))
    fi
}

# A guide file with one net and two boxes
printf 'net_a\n(\n100 200 300 400 M7\n100 200 500 400 M6\n)\n' > "$work/in.guide"
printf 'net_a\tM7\t100 200 300 400\t0 200 100 400\n' > "$work/good.tsv"
printf 'net_a\tM7\t100 200 300 999\t0 200 100 400\n' > "$work/absent.tsv"
printf 'net_a\tM7\t100 200 300\t0 200 100 400\n' > "$work/short.tsv"
expect pass guide_good python3 scripts/top_guide_edits.py "$work/in.guide" "$work/good.tsv" "$work/good.guide"
expect pass guide_moved grep -qx "0 200 100 400 M7" "$work/good.guide"
expect fail guide_absent python3 scripts/top_guide_edits.py "$work/in.guide" "$work/absent.tsv" "$work/absent.guide"
expect fail guide_short python3 scripts/top_guide_edits.py "$work/in.guide" "$work/short.tsv" "$work/short.guide"

# A 10 um tile with one M6 pin 0.128 um long, placed once plain and once mirrored, gcell lines every 570 nm
cat > "$work/tile.lef" <<'LEF'
VERSION 5.8 ;
MACRO cfu_tile
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  1.696 5.000 1.824 5.032 ;
    END
  END a
  OBS
    LAYER M5 ;
      RECT 0 0 10 10 ;
  END
END cfu_tile
END LIBRARY
LEF
{
    for i in 0 1 2 3; do echo "inst t$i R0 0 $((i * 20000)) 10000 $((i * 20000 + 10000))"; done
    for i in 4 5 6 7; do echo "inst t$i MY 20000 $((i * 20000)) 30000 $((i * 20000 + 10000))"; done
    echo "gcell_x $(seq -s ' ' 0 570 30000)"
    echo "m7_tracks 16 64"
} > "$work/placements.txt"
expect pass lef_good python3 scripts/top_drt_lef.py "$work/tile.lef" "$work/placements.txt" "$work/good.lef" cfu_tile_drt
# Each column gets its own abstract, with the pin cut to the M6 of one VIA67 on that column's track: the plain
# placements' track at 1744 nm (clear of the gcell line at 1710 nm) and the mirrored ones' at 1760 nm
expect pass lef_renamed grep -q "^MACRO cfu_tile_drt_1" "$work/good.lef"
expect pass lef_cut_plain grep -q "RECT  1.717 5.000 1.771 5.032 ;" "$work/good.lef"
expect pass lef_cut_mirrored grep -q "RECT  1.733 5.000 1.787 5.032 ;" "$work/good.lef"
expect pass lef_map grep -qx "t7 cfu_tile_drt_1" "$work/good.lef.map"
{ cat "$work/placements.txt"; echo "stray line"; } > "$work/stray.txt"
expect fail lef_unparsed python3 scripts/top_drt_lef.py "$work/tile.lef" "$work/stray.txt" "$work/stray.lef" cfu_tile_drt
grep -v "^inst t7" "$work/placements.txt" > "$work/seven.txt"
expect fail lef_seven_tiles python3 scripts/top_drt_lef.py "$work/tile.lef" "$work/seven.txt" "$work/seven.lef" cfu_tile_drt
sed 's/LAYER M6/LAYER M5/' "$work/tile.lef" > "$work/no_m6.lef"
expect fail lef_no_m6_pin python3 scripts/top_drt_lef.py "$work/no_m6.lef" "$work/placements.txt" "$work/no_m6_out.lef" cfu_tile_drt

# Straight trunk guides: a 20 um die, 1 um gcells, eight tiles, and one corridor net whose global route jogs on M6
# over the lower west tile between its two pins at x = 7.104 um, with its cell pin in the spine at row 5
{
    printf 'item\tx0_um\ty0_um\tx1_um\ty1_um\n'
    printf 'die\t0\t0\t20\t20\nspine\t9.6\t0\t10.4\t20\n'
    printf 'corridor_west\t6\t0\t9.6\t20\ncorridor_east\t10.4\t0\t14\t20\n'
} > "$work/floorplan.tsv"
{
    echo "gcell_x $(seq -s ' ' 0 1000 19000)"
    echo "gcell_y $(seq -s ' ' 0 1000 19000)"
    for row in 0 1 2 3; do
        echo "tile w$row 1000 $((row * 5000 + 1000)) 9600 $((row * 5000 + 4000))"
        echo "tile e$row 10400 $((row * 5000 + 1000)) 19000 $((row * 5000 + 4000))"
    done
    echo "pin lane_a M6 7040 2000 7168 2032"
    echo "pin lane_a M6 7040 7000 7168 7032"
} > "$work/pins.txt"
printf 'lane_a\n(\n10000 5000 11000 6000 M1\n10000 5000 11000 6000 M2\n10000 5000 11000 6000 M3\n10000 5000 11000 6000 M4\n10000 5000 11000 6000 M5\n6000 5000 11000 6000 M6\n6000 2000 7000 8000 M7\n6000 2000 8000 3000 M6\n6000 7000 8000 8000 M6\n)\n' > "$work/trunk.guide"
expect pass trunk_good python3 scripts/top_trunk_guides.py "$work/trunk.guide" "$work/pins.txt" "$work/floorplan.tsv" "$work/trunk_out.guide"
expect pass trunk_straight grep -qx "7000 2000 8000 8000 M7" "$work/trunk_out.guide"
expect fail trunk_no_jog grep -q "6000 2000 8000 3000 M6" "$work/trunk_out.guide"
sed 's/7040 7000 7168 7032/8040 7000 8168 7032/' "$work/pins.txt" > "$work/two_columns.txt"
expect fail trunk_two_columns python3 scripts/top_trunk_guides.py "$work/trunk.guide" "$work/two_columns.txt" "$work/floorplan.tsv" "$work/two_columns.guide"
sed 's/^10000 5000 11000 6000 M\([1-5]\)/10000 2000 11000 3000 M\1/; s/^6000 5000 11000 6000 M6/6000 2000 6000 2000 M6/' "$work/trunk.guide" > "$work/cut.guide"
expect fail trunk_cut_off python3 scripts/top_trunk_guides.py "$work/cut.guide" "$work/pins.txt" "$work/floorplan.tsv" "$work/cut_out.guide"
{ cat "$work/pins.txt"; echo "stray line"; } > "$work/stray_pins.txt"
expect fail trunk_unparsed python3 scripts/top_trunk_guides.py "$work/trunk.guide" "$work/stray_pins.txt" "$work/floorplan.tsv" "$work/stray.guide"

if [ $failures -ne 0 ]; then
    echo "route_inputs_bad: $failures cases went the wrong way"
    exit 1
fi
echo "route_inputs_bad: all cases as expected"
