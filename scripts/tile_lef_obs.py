#!/usr/bin/env python3
# Slot tile abstract obstructions

import re
import sys

HALO = 0.05
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5"]


def read_lef(path):
    with open(path) as handle:
        return handle.read().splitlines()


def pin_shapes(lines):
    shapes = {}
    layer = None
    in_pin = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin = True
        elif words[0] == "END" and in_pin and len(words) == 2:
            in_pin = False
        elif in_pin and words[0] == "LAYER":
            layer = words[1]
        elif in_pin and words[0] == "RECT":
            box = [float(value) for value in words[1:5]]
            shapes.setdefault(layer, []).append(box)
    return shapes


def subtract(die, holes):
    # Cut the die into horizontal slabs at every hole edge, then keep what no hole covers
    x0, y0, x1, y1 = die
    edges = sorted({y0, y1} | {max(y0, min(y1, value)) for hole in holes for value in (hole[1], hole[3])})
    pieces = []
    for low, high in zip(edges, edges[1:]):
        if high - low < 1e-6:
            continue
        covering = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low + 1e-6 and hole[3] >= high - 1e-6)
        cursor = x0
        for left, right in covering:
            if left > cursor + 1e-6:
                pieces.append((cursor, low, min(left, x1), high))
            cursor = max(cursor, right)
        if cursor < x1 - 1e-6:
            pieces.append((cursor, low, x1, high))
    return merge_vertical(pieces)


def merge_vertical(pieces):
    # Join pieces that continue straight up with the same x extent
    open_pieces = {}
    merged = []
    for piece in sorted(pieces, key=lambda item: (item[1], item[0])):
        key = (round(piece[0], 4), round(piece[2], 4))
        previous = open_pieces.get(key)
        if previous is not None and abs(previous[3] - piece[1]) < 1e-6:
            previous[3] = piece[3]
        else:
            entry = list(piece)
            open_pieces[key] = entry
            merged.append(entry)
    return merged


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tile_lef_obs.py IN.lef OUT.lef")
    lines = read_lef(sys.argv[1])
    size = next((line for line in lines if line.strip().startswith("SIZE ")), None)
    if size is None:
        sys.exit("tile_lef_obs: no SIZE in " + sys.argv[1])
    width, height = (float(value) for value in re.findall(r"[\d.]+", size)[:2])
    die = (0.0, 0.0, width, height)
    shapes = pin_shapes(lines)
    if not shapes:
        sys.exit("tile_lef_obs: no pin shapes in " + sys.argv[1])

    # Drop the writer's obstructions
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is not None:
        end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
        lines = lines[:start] + lines[end + 1:]

    # Obstruct every tile layer, leaving a halo around each pin shape on its own layer
    body = ["  OBS"]
    for layer in ROUTING_LAYERS:
        holes = [(box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO) for box in shapes.get(layer, [])]
        pieces = subtract(die, holes)
        body.append("    LAYER %s ;" % layer)
        body.extend("      RECT %.3f %.3f %.3f %.3f ;" % tuple(piece) for piece in pieces)
        print("tile_lef_obs: %s %d pin shapes, %d obstruction rectangles" % (layer, len(holes), len(pieces)))
    for layer in CUT_LAYERS:
        body.append("    LAYER %s ;" % layer)
        body.append("      RECT %.3f %.3f %.3f %.3f ;" % die)
    body.append("  END")

    close = max(index for index, line in enumerate(lines) if line.startswith("END ") and "LIBRARY" not in line)
    lines = lines[:close] + body + lines[close:]
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("tile_lef_obs: wrote " + sys.argv[2])


if __name__ == "__main__":
    main()
