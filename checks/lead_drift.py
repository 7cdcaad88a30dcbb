#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lead_drift.py   SRAM lead drift from the tree step to the final layout
# ------------------------------------------------------------------------------
"""Prints each SRAM clock pin's lead on the tree step's estimate (6_cts.log)
and on the final clock check (its 'info sram lead' lines), and the drift by
kind of macro, in reStructuredText."""

import re
import sys
from collections import defaultdict

KINDS = [("g_buffer", "latency buffer"), ("g_count", "counters"), ("g_flow", "flow cache"),
         ("g_meter", "meters"), ("g_tenant", "tenant table"), ("u_undo", "undo records")]
ESTIMATE = re.compile(r"^cts: SRAM gate \S+ on \S+ at [-\d.]+ ps, pin (\S+) at [-\d.]+ ps, ([-\d.]+) ps ahead")
FINAL = re.compile(r"^info sram lead (\S+)\s+\S+\s+([-\d.]+) ps$")


def read(path, pattern):
    leads = {}
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if match:
                leads[match.group(1).replace("\\", "")] = float(match.group(2))
    return leads


def kind_of(pin):
    for key, name in KINDS:
        if key in pin:
            return name
    sys.exit(f"lead_drift: pin {pin} is of no known kind")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lead_drift.py 6_cts.log clock_tree.log")
    estimates = read(sys.argv[1], ESTIMATE)
    finals = read(sys.argv[2], FINAL)
    if not estimates or not finals:
        sys.exit("lead_drift: no leads read from one of the logs")
    if set(estimates) != set(finals):
        sys.exit(f"lead_drift: the logs name different pins: {sorted(set(estimates) ^ set(finals))[:4]}")

    by_kind = defaultdict(list)
    for pin in sorted(finals):
        by_kind[kind_of(pin)].append((estimates[pin], finals[pin]))

    widths = (18, 6, 19, 11, 19, 19)
    rule = "  ".join("=" * width for width in widths)

    def row(*cells):
        return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()

    print(rule)
    print(row("kind", "pins", "drift, range", "drift, mean", "estimate, range", "final, range"))
    print(rule)
    for _, name in KINDS:
        pairs = by_kind.get(name)
        if not pairs:
            continue
        drifts = [final - estimate for estimate, final in pairs]
        print(row(name, str(len(pairs)), f"{min(drifts):+.1f} to {max(drifts):+.1f} ps",
                  f"{sum(drifts) / len(drifts):+.1f} ps",
                  f"{min(e for e, _ in pairs):.1f} to {max(e for e, _ in pairs):.1f} ps",
                  f"{min(f for _, f in pairs):.1f} to {max(f for _, f in pairs):.1f} ps"))
    print(rule)
    low = min(finals.values())
    high = max(finals.values())
    print(f"\nfinal leads {low:.1f} to {high:.1f} ps over {len(finals)} pins, "
          f"{low - 25:.1f} ps and {75 - high:.1f} ps inside the window of 25 to 75 ps")


if __name__ == "__main__":
    main()
