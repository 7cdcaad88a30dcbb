# ------------------------------------------------------------------------------
# buffer_table.py   Slew and load buffers by kind of net, across stages
# ------------------------------------------------------------------------------

import csv
import sys
from collections import Counter, defaultdict

# Arguments: output file, then stage name and table of buffer_nets.tcl for
# each stage in flow order; the last stage is the one tabulated.
output = sys.argv[1]
stages = list(zip(sys.argv[2::2], sys.argv[3::2]))
if not stages:
    sys.exit("buffer_table: no stages given")

tables = {}
for stage, path in stages:
    try:
        with open(path) as handle:
            tables[stage] = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"buffer_table: {stage}: {error}")
    if not tables[stage] or "names" not in tables[stage][0]:
        sys.exit(f"buffer_table: {stage}: no rows in {path}")

# The step that added a buffer is the first stage that holds its name.
first_seen = {}
for stage, _ in stages:
    for row in tables[stage]:
        for name in row["names"].split():
            first_seen.setdefault(name, stage)

final_stage = stages[-1][0]
rows = tables[final_stage]
kinds = ["scan_en", "test_enable", "gate_enable", "register_enable", "select", "reset", "macro", "port", "data"]
by_kind = defaultdict(Counter)
by_step = defaultdict(Counter)
for row in rows:
    kind = row["kind"]
    ends = int(row["ends"])
    buffers = int(row["buffers"])
    count = by_kind[kind]
    count["nets"] += 1
    count["ends"] += ends
    count["buffers"] += buffers
    count["planned"] += int(row["planned"])
    count["setup"] += int(row["setup_cells"])
    if ends >= 64:
        count["wide nets"] += 1
        count["wide buffers"] += buffers
    for name in row["names"].split():
        by_step[kind][first_seen.get(name, final_stage)] += 1


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in lines]
    return "\n".join(text + [rule])


step_names = [stage for stage, _ in stages]
lines = []
total = Counter()
for kind in kinds + sorted(set(by_kind) - set(kinds)):
    if kind not in by_kind:
        continue
    count = by_kind[kind]
    total.update(count)
    lines.append([kind, count["nets"], count["ends"], count["buffers"], count["planned"], count["setup"],
                  count["wide nets"], count["wide buffers"]]
                 + [by_step[kind][step] for step in step_names])
lines.append(["all", total["nets"], total["ends"], total["buffers"], total["planned"], total["setup"],
              total["wide nets"], total["wide buffers"]]
             + [sum(by_step[kind][step] for kind in by_step) for step in step_names])
header = ["kind", "nets", "ends", "buffers", "planned", "setup cells", "nets >= 64", "buffers there"] \
    + [f"from {step}" for step in step_names]

largest = sorted(rows, key=lambda row: -(int(row["buffers"]) + int(row["setup_cells"])))[:15]
detail = [[row["net"], row["driver_cell"].replace("_ASAP7_75t_", "_"), row["unit"], row["kind"], row["ends"],
           row["buffers"], row["setup_cells"], row["stage_loads"]] for row in largest]

with open(output, "w") as handle:
    handle.write(f"Slew and load buffers of {final_stage} by kind of net\n\n")
    handle.write(table(header, lines) + "\n\n")
    handle.write("Nets with the most buffers\n\n")
    handle.write(table(["net", "driver", "unit", "kind", "ends", "buffers", "setup cells", "loads by stage"],
                       detail) + "\n")
print(f"buffer_table: {total['buffers']} buffers on {total['nets']} nets, {total['setup']} setup repair cells "
      f"on the same trees, written to {output}")
