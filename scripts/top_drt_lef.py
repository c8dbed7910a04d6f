#!/usr/bin/env python3
# Tile abstracts for the top's detailed router, one for each tile column, with each M6 pin cut back to one via landing
#
# The detailed router splits the die into workers of seven gcells and gives a pin to every worker that its
# shape overlaps. Where a worker's edge cuts a pin so that the worker holds no M7 track of it, the worker
# places an off-track access point at the middle of its sliver, at the worker's edge, and can find no path
# to it: the first detailed route stopped so (DRT-0255 on u_tile_7/n3_in[34], whose pin reached 22 nm into
# the worker east of it). A pin longer than one landing also offers access points between the M7 tracks and
# at its ends, where the via's M6 overhangs the pin, and M6 and M7 take only rectangles on their tracks, so
# the second route left a non-rectangular landing or a cut-spacing fault at most trunk pins. Each M6 pin is
# therefore cut back to exactly the M6 of one VIA67 on an M7 track of its column, clear of every gcell line.
# The two columns see the tracks 8 nm apart, so each column gets its own abstract. A pin with no such landing
# falls back to a stretch that holds a landing of both columns, and else stays whole. The cut shape is part of
# the tile's own pin, so a route that lands on it lands on the pin.

import re
import sys

VIA_M6_HALF = 27   # VIA67 reaches 27 nm either side of its track on M6
WORKER_GCELLS = 7  # gcells along each side of a detailed-routing worker


def read_placements(path):
    """Read the tile instances and the top's grids written by detail_route.tcl."""
    placements = []
    gcell_lines = None
    tracks = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "inst":
                name, orient = words[1], words[2]
                x_min, x_max = int(words[3]), int(words[5])
                mirrored = orient in ("MY", "R180")
                placements.append((name, x_min, x_max, mirrored))
            elif words[0] == "gcell_x":
                gcell_lines = [int(value) for value in words[1:]]
            elif words[0] == "m7_tracks":
                tracks = (int(words[1]), int(words[2]))
            else:
                sys.exit("top_drt_lef: unparsed line in %s: %s" % (path, line.strip()))
    if len(placements) != 8 or gcell_lines is None or tracks is None:
        sys.exit("top_drt_lef: %s needs 8 tiles, the gcell lines and the M7 tracks" % path)
    return placements, gcell_lines, tracks


def to_local(global_x, x_min, x_max, mirrored):
    return x_max - global_x if mirrored else global_x - x_min


def pick_stretch(low, high, mappings, gcell_lines, tracks, phases, margin):
    """Longest stretch of [low, high] between forbidden lines that holds a track of every mapping."""
    origin, step = tracks
    forbidden = set()
    track_sets = []
    for x_min, x_max, mirrored in mappings:
        for index, line in enumerate(gcell_lines):
            if phases is not None and index % WORKER_GCELLS not in phases:
                continue
            local = to_local(line, x_min, x_max, mirrored)
            if low - 1 <= local <= high + 1:
                forbidden.add(local)
        local_tracks = []
        for global_x in range(origin + ((min(x_min, x_max) - origin) // step) * step, max(x_min, x_max) + step, step):
            local = to_local(global_x, x_min, x_max, mirrored)
            if low <= local <= high:
                local_tracks.append(local)
        track_sets.append(local_tracks)
    edges = sorted(forbidden)
    bounds = [low - 1] + [edge for edge in edges if low - 1 <= edge <= high + 1] + [high + 1]
    best = None
    for left, right in zip(bounds, bounds[1:]):
        start, end = max(low, left + 1), min(high, right - 1)
        if end - start <= 0:
            continue
        if all(any(start <= t - margin and t + margin <= end for t in local_tracks) for local_tracks in track_sets):
            if best is None or end - start > best[1] - best[0]:
                best = (start, end)
    return best


def pick_landing(low, high, mapping, gcell_lines, tracks):
    """One via landing on an M7 track of the mapping, inside [low, high] and clear of every gcell line."""
    x_min, x_max, mirrored = mapping
    origin, step = tracks
    lines = [to_local(line, x_min, x_max, mirrored) for line in gcell_lines]
    candidates = []
    for global_x in range(origin + ((min(x_min, x_max) - origin) // step) * step, max(x_min, x_max) + step, step):
        local = to_local(global_x, x_min, x_max, mirrored)
        start, end = local - VIA_M6_HALF, local + VIA_M6_HALF
        if start < low or end > high:
            continue
        if any(start - 1 <= line <= end + 1 for line in lines):
            continue
        candidates.append((abs(2 * local - low - high), start, end))
    return min(candidates)[1:] if candidates else None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: top_drt_lef.py TILE.lef PLACEMENTS.txt OUT.lef MACRO")
    source, placement_path, target, name = sys.argv[1:]
    placements, gcell_lines, tracks = read_placements(placement_path)
    mappings = sorted({(x_min, x_max, mirrored) for _, x_min, x_max, mirrored in placements})
    with open(source) as handle:
        text = handle.read()
    if "MACRO cfu_tile\n" not in text or "END cfu_tile\n" not in text:
        sys.exit("top_drt_lef: no MACRO cfu_tile in " + source)
    start = text.index("MACRO cfu_tile\n")
    end = text.index("END cfu_tile\n") + len("END cfu_tile\n")
    header, macro, footer = text[:start], text[start:end], text[end:]

    # Fall back to a stretch clear of every gcell line, else of the lines of the worker offsets 0, -2 and -5 that
    # the first three passes use, else of those of offset 0, always with a via's whole M6 landing inside the
    # stretch. Stretches that held only the via's cut or its track (65 to 87 nm long)
    # stopped the second detailed route on DRT-0255 at ten such pins in the west corridor, so a pin without a
    # full landing stays whole.
    attempts = [("all gcell lines", None, VIA_M6_HALF), ("worker offsets 0, -2, -5", {0, 2, 5}, VIA_M6_HALF),
                ("worker offset 0", {0}, VIA_M6_HALF)]
    pattern = re.compile(r"(  PIN (\S+)\n(?:(?!  END ).*\n)*?      LAYER M6 ;\n        RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;)")
    macros = []
    map_lines = []
    for index, mapping in enumerate(mappings):
        macro_name = "%s_%d" % (name, index)
        counts = {}
        kept_whole = []

        def clip(match):
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.group(3, 4, 5, 6))
            landing = pick_landing(x0, x1, mapping, gcell_lines, tracks)
            if landing is not None:
                counts["one landing"] = counts.get("one landing", 0) + 1
                return "%s%.3f %.3f %.3f %.3f%s" % (match.group(1), landing[0] / 1000, y0 / 1000,
                                                    landing[1] / 1000, y1 / 1000, match.group(7))
            for label, phases, margin in attempts:
                stretch = pick_stretch(x0, x1, [mapping], gcell_lines, tracks, phases, margin)
                if stretch is not None:
                    key = "a stretch clear of %s" % label
                    counts[key] = counts.get(key, 0) + 1
                    return "%s%.3f %.3f %.3f %.3f%s" % (match.group(1), stretch[0] / 1000, y0 / 1000,
                                                        stretch[1] / 1000, y1 / 1000, match.group(7))
            kept_whole.append(match.group(2))
            return match.group(0)

        cut, pins = pattern.subn(clip, macro)
        if pins == 0:
            sys.exit("top_drt_lef: no M6 pins found in " + source)
        cut = cut.replace("MACRO cfu_tile\n", "MACRO %s\n" % macro_name).replace("END cfu_tile\n", "END %s\n" % macro_name)
        macros.append(cut)
        for inst, x_min, x_max, mirrored in placements:
            if (x_min, x_max, mirrored) == mapping:
                map_lines.append("%s %s\n" % (inst, macro_name))
        for key in sorted(counts):
            print("top_drt_lef: %s: %d M6 pins cut to %s" % (macro_name, counts[key], key))
        print("top_drt_lef: %s: %d of %d M6 pins kept whole, no stretch found%s" % (
            macro_name, len(kept_whole), pins, (": " + " ".join(kept_whole[:10])) if kept_whole else ""))

    with open(target, "w") as handle:
        handle.write(header + "".join(macros) + footer)
    with open(target + ".map", "w") as handle:
        handle.writelines(map_lines)


if __name__ == "__main__":
    main()
