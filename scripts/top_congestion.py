#!/usr/bin/env python3
# Global-route overflow of the top by channel

import re
import sys

BOX = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)")
OVERFLOW = re.compile(r"overflow:\s*(\d+)")


def read_channels(path):
    boxes = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    for row in rows[1:]:
        boxes[row[0]] = tuple(float(value) for value in row[1:5])
    for needed in ("spine", "gap_low", "gap_high", "corridor_west", "corridor_east", "south_strip", "north", "west_strip", "east_strip"):
        if needed not in boxes:
            sys.exit("top_congestion: no %s in %s" % (needed, path))
    return boxes


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def channel_of(boxes, x, y):
    # The middle of each channel, between the outer corridor edges, carries every crossing of the spine
    middle = (boxes["corridor_west"][0], boxes["corridor_east"][2])
    for gap in ("gap_low", "middle", "gap_high"):
        if gap in boxes and inside(boxes[gap], x, y):
            return gap + ("_middle" if middle[0] <= x <= middle[1] else "_outer")
    for name in ("spine", "south_strip", "north", "west_strip", "east_strip", "corridor_west", "corridor_east"):
        if inside(boxes[name], x, y):
            return name
    return "over_tiles"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: top_congestion.py CONGESTION.rpt FLOORPLAN.tsv")
    boxes = read_channels(sys.argv[2])
    with open(sys.argv[1]) as handle:
        text = handle.read()

    # Pair each box with the overflow stated in its own entry
    entries = re.split(r"(?m)^violation type:\s*", text)
    counts = {}
    parsed = 0
    for entry in entries[1:]:
        direction = entry.split()[0].lower()
        match = BOX.search(entry)
        if match is None:
            sys.exit("top_congestion: an entry without a box in %s" % sys.argv[1])
        x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
        overflow = OVERFLOW.search(entry)
        if overflow is None:
            sys.exit("top_congestion: an entry without an overflow in %s" % sys.argv[1])
        key = (channel_of(boxes, (x0 + x1) / 2, (y0 + y1) / 2), direction + " " + match.group(5))
        amount = int(overflow.group(1))
        cells, total = counts.get(key, (0, 0))
        counts[key] = (cells + 1, total + amount)
        parsed += 1
    if parsed == 0 and text.strip():
        sys.exit("top_congestion: nothing parsed from %s" % sys.argv[1])

    print("%-18s %-14s %10s %10s" % ("channel", "direction", "gcells", "overflow"))
    for (channel, layer), (cells, total) in sorted(counts.items()):
        print("%-18s %-14s %10d %10d" % (channel, layer, cells, total))
    print("top_congestion: %d overflowing gcells, %d tracks over" % (parsed, sum(total for _, total in counts.values())))


if __name__ == "__main__":
    main()
