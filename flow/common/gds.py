# ----------------------------------------------------------------------------
# gds.py  GDS of a routed DEF merged with the cell layouts
# ----------------------------------------------------------------------------

import os
import sys

import pya


# klayout returns 0 on a SystemExit with a message, so a failure leaves
# through os._exit.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)

# Variables given with -rd: design, def_file, tech_file, lefs, cell_gds, out
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The LEF paths are given whole, since the technology file counts its own
# from the folder of the DEF, and vias are lost without them.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"gds: {def_file} has no cell {design}")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF shapes
# ----------------------------------------------------------------------------
vias = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA") or cell.name.startswith("via"):
        vias.add(cell.name)
        continue
    cell.clear()

for file in cell_gds.split():
    layout.read(file)

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.name not in vias
           and cell.is_empty() and not cell.is_proxy() and top.is_parent_of(cell.cell_index())]
if missing:
    fail(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# ----------------------------------------------------------------------------
# Top cell and what it uses
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Without time stamps the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)
print(f"gds: {out}, {result.cells()} cells, top {design}")
