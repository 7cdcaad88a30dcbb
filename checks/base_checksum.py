#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# base_checksum.py   Rebuilt release 1.1 layout against its checksums
# ------------------------------------------------------------------------------
# Usage: base_checksum.py NOTES FILE...
# NOTES is the integration notes, whose section "Release 1.1 base" gives the
# SHA-256 checksum of each file by its name.

import hashlib
import os
import re
import sys


def expected(notes):
    sums = {}
    inside = False
    with open(notes) as handle:
        for line in handle:
            if re.match(r"^\d+ Release 1\.1 base\s*$", line):
                inside = True
                continue
            if inside and re.match(r"^\d+ \S", line):
                break
            match = re.match(r"^(\S+)\s+([0-9a-f]{64})\s*$", line)
            if inside and match:
                sums[match.group(1)] = match.group(2)
    return sums


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: base_checksum.py NOTES FILE...")
    sums = expected(sys.argv[1])
    failed = 0
    for path in sys.argv[2:]:
        name = os.path.basename(path)
        if name not in sums:
            print(f"FAIL base_checksum: {name}: no checksum in the notes")
            failed += 1
            continue
        if not os.path.isfile(path):
            print(f"FAIL base_checksum: {name}: not built")
            failed += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != sums[name]:
            print(f"FAIL base_checksum: {name}: {digest.hexdigest()[:16]} against {sums[name][:16]}")
            failed += 1
        else:
            print(f"PASS base_checksum: {name}: {sums[name][:16]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
