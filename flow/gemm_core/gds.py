# ----------------------------------------------------------------------------
# gds.py  Top GDS merged with the tile layout and the cell layouts
# ----------------------------------------------------------------------------

import fnmatch
import os
import sys

import pya


# klayout returns 0 on a SystemExit with a message, so a failure leaves
# through os._exit.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)

# Variables given with -rd: design, def_file, tech_file, lefs, cell_gds,
# block_gds, empty, out
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The LEF paths are given whole, since the technology file counts its own
# from the folder of the DEF, and vias are lost without them.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"gds: {def_file} has no cell {design}")

# ----------------------------------------------------------------------------
# Layouts in place of the LEF shapes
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

# A hardened block's GDS holds the block and the kit's cells again. It
# replaces the cells of the same name, so no shape is drawn twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
blocks = set()
for file in block_gds.split():
    block = pya.Layout()
    block.read(file)
    blocks.add(block.top_cell().name)
    layout.read(file, block_options)

# The DEF reader places a block that its LEF gives no shapes of by the
# origin alone, which puts a mirrored block one outline off. Each block
# instance is moved so that its outline's lower left corner stands where
# the DEF places it.
places = {}
unit = 1000
with open(def_file) as text:
    inside = False
    for line in text:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            unit = int(words[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and len(words) > 2 and words[2] in blocks and "(" in words:
            at = words.index("(")
            places[words[1]] = (int(words[at + 1]), int(words[at + 2]))

moved = 0
for instance in list(top.each_inst()):
    name = instance.property(1)
    if name not in places:
        continue
    x, y = (round(value / unit / layout.dbu) for value in places[name])
    box = instance.bbox()
    shift = pya.Vector(x - box.left, y - box.bottom)
    if shift.x or shift.y:
        instance.transform(pya.Trans(shift))
        moved += 1
print(f"gds: {moved} block instances moved to their DEF places")

# The names served the move alone, and the GDS keeps none.
for instance in top.each_inst():
    instance.prop_id = 0

# Cells without a layout of their own stay empty where their names match
# empty (the SRAM abstracts); any other empty cell stops the merge.
used = set(top.called_cells())
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() in used and cell.name not in vias
           and cell.is_empty() and not cell.is_proxy()
           and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty.split())]
if missing:
    fail(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# ----------------------------------------------------------------------------
# Top cell and what it uses
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out)
print(f"gds: {out}, {result.cells()} cells, top {design}")
