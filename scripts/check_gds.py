# ----------------------------------------------------------------------------
# check_gds.py  Hand-off GDS read back against the DEF
# ----------------------------------------------------------------------------

import sys

import pya

# Variables given with -rd: design, gds, def_file, and for a level with
# hardened blocks block_gds, the blocks' own hand-off GDS
block_gds = globals().get("block_gds", "")
faults = []


def fail(text):
    print(f"FAIL {text}")
    faults.append(text)


# KLayout ends with status 0 on a SystemExit that carries a message, so a
# fault is printed and the status given as a number.
def stop(text):
    print(f"Error: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Outline and block places of the DEF
# ----------------------------------------------------------------------------
sources = {}
for file in block_gds.split():
    block_layout = pya.Layout()
    block_layout.read(file)
    sources[block_layout.top_cell().name] = (file, block_layout)

unit = 1000
die = None
blocks = {}
with open(def_file) as text:
    inside = False
    for line in text:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            unit = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = pya.DBox(numbers[0] / unit, numbers[1] / unit, numbers[2] / unit, numbers[3] / unit)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and len(words) > 2 and words[2] in sources and "(" in words:
            at = words.index("(")
            blocks.setdefault(words[2], {})[words[1]] = (int(words[at + 1]) / unit, int(words[at + 2]) / unit)
if die is None:
    stop(f"check_gds: {def_file} has no DIEAREA")

# ----------------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    stop(f"check_gds: {gds} has the top cells {tops}, not {design}")
top = layout.cell(design)
if top.dbbox() != die:
    fail(f"{design} spans {top.dbbox()} um, the DEF's die {die}")
print(f"gds {design}: top cell spans {top.dbbox()} um, DEF die {die}, {len(list(layout.each_cell()))} cells")


# ----------------------------------------------------------------------------
# Hardened blocks merged in place
# ----------------------------------------------------------------------------
# Each block cell must hold the block's own layout, shape for shape on
# every layer, and stand where the DEF places it.
def census(cell_layout, cell):
    counts = {"instances": cell.child_instances()}
    for index in cell_layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(cell_layout.get_info(index))] = size
    return counts


for name, (file, block_layout) in sources.items():
    source = block_layout.top_cell()
    merged = layout.cell(name)
    if merged is None:
        fail(f"{gds} has no cell {name}")
        continue
    if census(layout, merged) != census(block_layout, source):
        fail(f"cell {name} differs from {file}")
    places = blocks.get(name, {})
    found = 0
    for instance in top.each_inst():
        if instance.cell.name != name:
            continue
        found += 1
        box = instance.dbbox()
        corner = (round(box.left, 3), round(box.bottom, 3))
        if corner not in {(round(x, 3), round(y, 3)) for x, y in places.values()}:
            fail(f"a copy of {name} spans {box} um, at no place of the DEF")
        if abs(box.width() - source.dbbox().width()) > 1e-6 or abs(box.height() - source.dbbox().height()) > 1e-6:
            fail(f"a copy of {name} spans {box} um, not the block's outline")
    if found != len(places) or found == 0:
        fail(f"{found} copies of {name}, the DEF places {len(places)}")
    counts = census(block_layout, source)
    shapes = sum(counts.values()) - counts["instances"]
    print(f"gds {design}: {found} copies of {name} at their DEF places, each with the "
          f"{counts['instances']} instances and {shapes} shapes of {file}")

if faults:
    stop(f"check_gds: {len(faults)} faults in {gds}")
print(f"check_gds: {gds} matches the DEF")
