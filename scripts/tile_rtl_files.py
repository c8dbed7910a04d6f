#!/usr/bin/env python3
# Slot tile source list

import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s*(?:#\s*\(|[A-Za-z_][A-Za-z0-9_]*\s*\()", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "if", "else", "for",
            "case", "begin", "end", "generate", "localparam", "parameter", "integer", "genvar", "function"}


def main():
    top = sys.argv[1] if len(sys.argv) > 1 else "cfu_tile"
    folder = sys.argv[2] if len(sys.argv) > 2 else "rtl"

    # Follow instantiations from the top through files named after their modules
    found = []
    pending = [top]
    while pending:
        module = pending.pop()
        path = os.path.join(folder, module + ".v")
        if path in found:
            continue
        if not os.path.isfile(path):
            sys.exit("tile_rtl_files: no file for module " + module)
        found.append(path)
        with open(path) as handle:
            text = re.sub(r"//.*", "", handle.read())
        for name in INSTANCE.findall(text):
            if name in KEYWORDS or name == module:
                continue
            if os.path.isfile(os.path.join(folder, name + ".v")):
                pending.append(name)
    print(" ".join(sorted(found)))


if __name__ == "__main__":
    main()
