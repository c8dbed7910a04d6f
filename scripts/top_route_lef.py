#!/usr/bin/env python3
# Tile abstract for the top's global router

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: top_route_lef.py TILE.lef OUT.lef MACRO")
    source, target, name = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    if "MACRO cfu_tile\n" not in text or "END cfu_tile\n" not in text:
        sys.exit("top_route_lef: no MACRO cfu_tile in " + source)
    text = text.replace("MACRO cfu_tile\n", "MACRO %s\n" % name).replace("END cfu_tile\n", "END %s\n" % name)

    # Drop the M6 rectangles of the obstruction block and keep every other layer and every pin
    start = text.index("  OBS")
    end = text.index("  END", start)
    kept = []
    layer = None
    dropped = 0
    for line in text[start:end].split("\n"):
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            if layer == "M6":
                continue
        elif words and layer == "M6":
            dropped += 1
            continue
        kept.append(line)
    if dropped == 0:
        sys.exit("top_route_lef: no M6 obstruction found in " + source)
    with open(target, "w") as handle:
        handle.write(text[:start] + "\n".join(kept) + text[end:])
    print("top_route_lef: %s without its %d M6 obstruction shapes" % (name, dropped))


if __name__ == "__main__":
    main()
