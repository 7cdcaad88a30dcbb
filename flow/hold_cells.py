#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_cells.py   Delay per area of the kit's hold buffers against BUFx2
# ------------------------------------------------------------------------------
#
# Reads the INVBUF Liberty of the kit at one corner and threshold and prints,
# for BUFx2 and HB1xp67 to HB4xp67, the area, the mean of the rise and fall
# cell delay at one input slew and load (bilinear in the NLDM tables), and
# the delay per area. Usage:
#
#     python3 flow/hold_cells.py [CORNER [VT [SLEW_PS [LOAD_FF]]]]
#
# with CORNER FF, TT or SS (default FF), VT R, L or SL (default R), a slew of
# 20 ps and a load of 1.5 fF. It exits 1 if a cell or table is not found.

import bisect
import gzip
import os
import re
import sys

corner = sys.argv[1] if len(sys.argv) > 1 else "FF"
vt = sys.argv[2] if len(sys.argv) > 2 else "R"
slew = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
load = float(sys.argv[4]) if len(sys.argv) > 4 else 1.5
tag = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]
path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM",
                    f"asap7sc7p5t_INVBUF_{tag}_{corner}_nldm_220122.lib.gz")
text = gzip.open(path, "rt").read()


def table(body, kind):
    match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);', body)
    if not match:
        sys.exit(f"hold_cells: no {kind} table")
    index1 = [float(x) for x in match.group(1).split(",")]
    index2 = [float(x) for x in match.group(2).split(",")]
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return index1, index2, rows


def lookup(tab, x, y):
    index1, index2, rows = tab

    def span(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper
    a0, a1 = span(index1, x)
    b0, b1 = span(index2, y)
    fa = (x - index1[a0]) / (index1[a1] - index1[a0])
    fb = (y - index2[b0]) / (index2[b1] - index2[b0])
    return (rows[a0][b0] * (1 - fa) * (1 - fb) + rows[a1][b0] * fa * (1 - fb)
            + rows[a0][b1] * (1 - fa) * fb + rows[a1][b1] * fa * fb)


print(f"hold_cells: {os.path.basename(path)}, input slew {slew} ps, load {load} fF")
print(f"{'cell':24} {'area um2':>9} {'delay ps':>9} {'ps/um2':>7}")
for name in ["BUFx2"] + [f"HB{k}xp67" for k in (1, 2, 3, 4)]:
    cell = f"{name}_ASAP7_75t_{vt}"
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"hold_cells: no cell {cell}")
    end = text.find("\n  cell (", start + 10)
    body = text[start:end if end > 0 else len(text)]
    area = float(re.search(r"area : ([\d.]+)", body).group(1))
    delay = (lookup(table(body, "cell_rise"), slew, load) + lookup(table(body, "cell_fall"), slew, load)) / 2
    print(f"{cell:24} {area:9.4f} {delay:9.1f} {delay / area:7.0f}")
