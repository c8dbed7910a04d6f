#!/usr/bin/env python3
# Slot tile placeholder abstract

import argparse
import sys

M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
M6_PITCH = 0.064
M6_OFFSET = 0.016
M7_PITCH = 0.064
M7_OFFSET = 0.016


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def lane_bits(name):
    return [f"{name}[{index}]" for index in range(8 * 33)]


def rect(x0, y0, x1, y1):
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


parser = argparse.ArgumentParser()
parser.add_argument("--width", type=float, default=134.136)
parser.add_argument("--height", type=float, default=42.12)
parser.add_argument("--corridor", type=float, default=45.0)
parser.add_argument("--strap-pitch", type=float, default=10.8)
parser.add_argument("--output", required=True)
options = parser.parse_args()

width = options.width
height = options.height

# Group the ports by where they leave the tile
spine_pins = lane_bits("n0_in") + lane_bits("n1_in") + bits("n0_out", 33) + bits("n1_out", 33)
corridor_pins = lane_bits("n2_in") + lane_bits("n3_in")
facing_pins = (
    bits("n2_out", 33) + bits("n3_out", 33)
    + bits("flush", 1) + bits("restore_valid", 1) + bits("restore_row", 2)
    + bits("restore_known", 1) + bits("restore_value", 32) + bits("fold_enable", 4)
    + bits("rst_n", 1) + bits("slot_id", 3) + bits("scan_enable", 1) + bits("scan_in", 2) + bits("scan_out", 2)
    + bits("grp_valid", 8) + bits("grp_rd", 40) + bits("grp_rs1", 40) + bits("grp_rs2", 40)
    + bits("grp_use_rs1", 8) + bits("grp_use_rs2", 8) + bits("grp_write", 8) + bits("grp_class", 32)
    + bits("slot_imm", 32) + bits("slot_branch", 1) + bits("slot_trap", 1)
    + bits("out_valid", 1) + bits("out_folded", 1) + bits("out_value", 32) + bits("out_rd", 5)
    + bits("out_rs1", 5) + bits("out_rs2", 5) + bits("out_use_rs1", 1) + bits("out_use_rs2", 1)
    + bits("out_write", 1) + bits("out_class", 4) + bits("out_branch", 1) + bits("out_trap", 1) + bits("out_imm", 32)
)
outputs = ("n0_out", "n1_out", "n2_out", "n3_out", "out_", "scan_out")

# Lay the supply straps on M6
straps = []
y = options.strap_pitch / 8
net = "VDD"
while y + 0.144 < height:
    straps.append((net, y - 0.144, y + 0.144))
    net = "VSS" if net == "VDD" else "VDD"
    y += options.strap_pitch / 2
print(f"placeholder: {width:.3f} x {height:.3f} um, {len(straps)} M6 supply straps", flush=True)

shapes = {}

# Place the spine pins and the clock on the inner edge, M4
tracks = [M4_OFFSET + M4_PITCH * index for index in range(int((height - M4_OFFSET) / M4_PITCH))]
usable = [y for y in tracks if 0.3 < y < height - 0.3]
needed = len(spine_pins) + 1
if needed > len(usable):
    sys.exit(f"placeholder: {needed} inner-edge pins exceed {len(usable)} M4 tracks")
start = (len(usable) - needed) // 2
for name, y in zip(spine_pins[: len(spine_pins) // 2] + ["clk"] + spine_pins[len(spine_pins) // 2:], usable[start:]):
    shapes[name] = ("M4", rect(0.0, y - 0.012, 0.24, y + 0.012))
print(f"placeholder: {needed} pins on the inner edge of {len(usable)} M4 tracks", flush=True)

# Place the corridor pins as M6 bars under the M7 trunk positions
rows = [M6_OFFSET + M6_PITCH * index for index in range(int((height - M6_OFFSET) / M6_PITCH))]
rows = [y for y in rows if 0.5 < y < height - 0.5 and all(abs(y - (low + high) / 2) > 0.4 for _, low, high in straps)]
columns = [M7_OFFSET + M7_PITCH * index for index in range(int((options.corridor - M7_OFFSET) / M7_PITCH))]
columns = [x for x in columns if x > 1.0]
if len(corridor_pins) > len(columns):
    sys.exit(f"placeholder: {len(corridor_pins)} corridor pins exceed {len(columns)} M7 tracks")
for index, (name, x) in enumerate(zip(corridor_pins, columns)):
    y = rows[(index * 7) % len(rows)]
    shapes[name] = ("M6", rect(x - 0.06, y - 0.016, x + 0.06, y + 0.016))
print(f"placeholder: {len(corridor_pins)} M6 corridor pins on {len(columns)} M7 tracks", flush=True)

# Place the group, restore and output pins on the facing edge, M5
step = 4 * M5_PITCH
x = 0.96 + M5_OFFSET
for name in facing_pins:
    if x > width - 0.5:
        sys.exit("placeholder: facing edge is full")
    shapes[name] = ("M5", rect(x - 0.012, height - 0.24, x + 0.012, height))
    x += step
print(f"placeholder: {len(facing_pins)} pins on the facing edge, last at x {x - step:.3f}", flush=True)

# Write the abstract
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "MACRO cfu_tile",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {width:.3f} BY {height:.3f} ;",
    "  SYMMETRY X Y ;",
]
for name, (layer, shape) in shapes.items():
    direction = "OUTPUT" if name.startswith(outputs) else "INPUT"
    use = "CLOCK" if name == "clk" else "SIGNAL"
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
              "    PORT", f"      LAYER {layer} ;", f"        {shape}", "    END", f"  END {name}"]
for net in ("VDD", "VSS"):
    lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT", "      LAYER M6 ;"]
    lines += [f"        {rect(0.0, low, width, high)}" for strap, low, high in straps if strap == net]
    lines += ["    END", f"  END {net}"]
lines += ["  OBS"]
for layer in ("M1", "M2", "M3", "M4", "M5"):
    lines += [f"    LAYER {layer} ;", f"      {rect(0.4, 0.4, width - 0.4, height - 0.4)}"]
lines += ["    LAYER M6 ;", f"      {rect(options.corridor + 0.5, 0.4, width - 0.4, height - 0.4)}"]
lines += ["  END", "END cfu_tile", "END LIBRARY", ""]
with open(options.output, "w") as handle:
    handle.write("\n".join(lines))
print(f"placeholder: wrote {len(shapes) + 2} pins to {options.output}", flush=True)
