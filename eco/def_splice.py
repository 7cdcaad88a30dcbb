#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_splice.py   Routed nets into the ECO's DEF
# ------------------------------------------------------------------------------
# Usage: def_splice.py PLACED_DEF ROUTED_DEF LISTS OUT_DEF
# Each net named by a "route" line of LISTS takes its entry, with its wiring,
# from ROUTED_DEF (the scratch routing session); every other line of
# PLACED_DEF is kept as it is.

import sys


def entries(path, names):
    """The NETS entries of path for the given names, as lists of lines."""
    found = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not inside:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in names else None
                if current is not None:
                    found[current] = []
            if current is not None:
                found[current].append(line)
            if stripped.endswith(";"):
                current = None
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: def_splice.py PLACED_DEF ROUTED_DEF LISTS OUT_DEF")
    placed, routed, lists, out = sys.argv[1:]
    names = set()
    with open(lists) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "route":
                names.add(words[1])
    wiring = entries(routed, names)
    missing = sorted(names - set(wiring))
    if missing:
        sys.exit(f"def_splice: FAIL {len(missing)} nets missing from the routed DEF, first {missing[0]}")
    unrouted = [name for name, lines in wiring.items() if not any("ROUTED" in line for line in lines)]
    if unrouted:
        sys.exit(f"def_splice: FAIL {len(unrouted)} nets without wiring in the routed DEF, first {unrouted[0]}")

    spliced = 0
    inside = False
    skipping = False
    with open(placed) as source, open(out, "w") as target:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
            elif stripped.startswith("END NETS"):
                inside = False
            if inside and stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                if name in wiring:
                    target.writelines(wiring[name])
                    spliced += 1
                    skipping = not stripped.endswith(";")
                    continue
            if skipping:
                skipping = not stripped.endswith(";")
                continue
            target.write(line)
    if spliced != len(names):
        sys.exit(f"def_splice: FAIL {spliced} of {len(names)} nets spliced")
    print(f"def_splice: {spliced} nets spliced")


if __name__ == "__main__":
    main()
