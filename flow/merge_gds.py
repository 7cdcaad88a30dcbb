# ------------------------------------------------------------------------------
# merge_gds.py   Final DEF streamed to GDS with the cell layouts
# ------------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

# LEF paths are given in full, since the technology file counts them from
# the DEF's folder and vias are lost without a warning otherwise.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, name)
    for name in sorted(os.listdir(lef_dir))
    if re.match(r"asap7sc7p5t_28_(L|R|SL)_1x_220121a\.lef$", name)
    or re.match(r"fake(ram|regfile)_.*\.lef$", name)
]

# ------------------------------------------------------------------------------
# Design and cells
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# The cells of the DEF hold only their LEF outlines: clear them and take
# their layouts from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

gds_dir = os.path.join(platform, "gds")
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The fake SRAMs ship no layout and stay empty boxes.
allowed_empty = re.compile(r"fake(ram|regfile)_.*")
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not allowed_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

out = db.Layout()
out.dbu = layout.dbu
out.create_cell(top.name).copy_tree(top)
out.write(gds_path)
print(f"merge_gds: {top.name} written with {len(list(out.each_cell()))} cells to {gds_path}")
