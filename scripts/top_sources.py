#!/usr/bin/env python3
# Top synthesis sources

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--top", default="kanyemba_cfu")
parser.add_argument("--black-box", default="cfu_tile")
parser.add_argument("--stub", required=True)
options = parser.parse_args()

rtl = pathlib.Path(options.rtl)
instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\s+(\w+)\s*\(", re.M | re.S)


def source(module):
    path = rtl / f"{module}.v"
    if not path.exists():
        sys.exit(f"sources: no file for module {module} in {rtl}")
    return path


# Walk the top's hierarchy, stopping at the black box
files = []
pending = [options.top]
seen = set()
while pending:
    module = pending.pop()
    if module in seen:
        continue
    seen.add(module)
    if module == options.black_box:
        continue
    path = source(module)
    files.append(path)
    text = re.sub(r"//.*", "", path.read_text())
    for name, _ in instance.findall(text):
        if name != "module" and (rtl / f"{name}.v").exists():
            pending.append(name)

# Keep only the black box's port list
text = source(options.black_box).read_text()
header = re.search(r"^\s*module\s+" + options.black_box + r"\b.*?\);", text, re.M | re.S)
if header is None:
    sys.exit(f"sources: no port list found for {options.black_box}")
stub = pathlib.Path(options.stub)
stub.parent.mkdir(parents=True, exist_ok=True)
new = f"// Port list of {options.black_box}\n\n{header.group(0).strip()}\n\nendmodule\n"
if not stub.exists() or stub.read_text() != new:
    stub.write_text(new)
print(" ".join(str(path) for path in sorted(files)) + f" {stub}")
print(f"sources: {len(files)} top files and the {options.black_box} port list", file=sys.stderr)
