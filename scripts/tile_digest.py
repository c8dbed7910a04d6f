#!/usr/bin/env python3
# Stage input digest

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: tile_digest.py DIGEST INPUT...")
    target = sys.argv[1]
    digest = hashlib.sha256()
    for path in sys.argv[2:]:
        if not os.path.isfile(path):
            sys.exit("tile_digest: missing input " + path)
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    text = digest.hexdigest() + "\n"

    # Rewrite the digest only when it changes, so that make sees content and not timestamps
    old = None
    if os.path.exists(target):
        with open(target) as handle:
            old = handle.read()
    if old == text:
        print("tile_digest: %s unchanged" % target)
        return
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(target + ".tmp", target)
    print("tile_digest: %s updated" % target)


if __name__ == "__main__":
    main()
