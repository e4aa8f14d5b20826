# ----------------------------------------------------------------------------
# check_gds.py  Hand-off GDS read back against the DEF and abstract
# ----------------------------------------------------------------------------

import re
import sys

import pya

# Variables given with -rd: design, gds, def_file, and for a level with
# hardened blocks block_gds, the blocks' own hand-off GDS. A level with a
# keep-out adds keepout (um), keepout_layers, signal_layers, tech_file (the
# kit's KLayout technology), tech_lef and lef, its abstract.
block_gds = globals().get("block_gds", "")
keepout = float(globals().get("keepout", "0"))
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


# ----------------------------------------------------------------------------
# Keep-out in the GDS and in the abstract
# ----------------------------------------------------------------------------
# The GDS holds nothing in the keep-out on the keep-out layers and the vias
# that land on them, labels and fill included. In the abstract as KLayout
# reads it, every layer below the first routing layer above them leaves the
# keep-out free, the routing layers from there to the top signal layer close
# it, and the footprint is the outline less the keep-out.
def level(name):
    return int(name[1:])


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# Shapes and labels of one layer of a cell and its children within a box,
# those that only touch its edge not counted
def inside(cell, index, box):
    shapes = pya.Region(cell.begin_shapes_rec_overlapping(index, box)) & pya.Region(box)
    texts = pya.Texts(cell.begin_shapes_rec_overlapping(index, box))
    labels = [text for text in texts.each()
              if box.left < text.position().x < box.right and box.bottom < text.position().y < box.top]
    return shapes.count() + len(labels)


if keepout:
    open_layers = keepout_layers.split()
    highest_open = max(level(name) for name in open_layers)
    highest_signal = int(re.fullmatch(r"M\d+-M(\d+)", signal_layers).group(1))
    crossing = [f"M{number}" for number in range(highest_open + 1, highest_signal + 1)]
    notch = pya.DBox(die.left, die.top - keepout, die.left + keepout, die.top)

    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map
    names = {name for metal in open_layers for name in (metal, f"V{level(metal) - 1}", f"V{level(metal)}")}
    names = sorted(names, key=lambda name: (level(name), name))
    numbers = {}
    for name in names:
        if not layer_map.is_mapped(pya.LayerInfo(name)):
            stop(f"check_gds: {tech_file} maps no layer {name}")
        numbers[layer_map.mapping(layer_map.logical(pya.LayerInfo(name))).layer] = name

    box = notch.to_itype(layout.dbu)
    found = 0
    present = set()
    census = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = inside(top, index, box)
        if info.layer in numbers:
            present.add(numbers[info.layer])
            if count:
                fail(f"{plural(count, 'shape')} of layer {info} ({numbers[info.layer]}) in the keep-out")
                found += count
        if count:
            census.append(f"{info} {count}")
    missing = [name for name in names if name not in present]
    if missing:
        fail(f"{gds} has no layer {', '.join(missing)}, so the keep-out check reads nothing there")
    print(f"gds {design}: keep-out {keepout:g} x {keepout:g} um at the northwest corner holds "
          f"{plural(found, 'shape')} on {', '.join(names)} (at most 0)")
    print(f"gds {design}: keep-out holds {', '.join(census) or 'nothing'}")

    config.lef_files = [tech_lef]
    config.read_lef_with_def = False
    config.produce_obstructions = True
    options.lefdef_config = config
    abstract = pya.Layout()
    abstract.read(lef, options)
    macro = abstract.cell(design)
    if macro is None:
        stop(f"check_gds: KLayout reads no macro {design} from {lef}")
    outline = pya.Region(pya.DBox(0, 0, die.width(), die.height()).to_itype(abstract.dbu))
    hole = pya.Region(pya.DBox(0, die.height() - keepout, keepout, die.height()).to_itype(abstract.dbu))
    layers = {}
    for index in abstract.layer_indexes():
        region = pya.Region(macro.begin_shapes_rec(index))
        if not region.is_empty():
            layers[abstract.get_info(index).name] = region
    footprint = layers.pop("OVERLAP.OBS", None)
    if footprint is None:
        fail(f"the abstract {lef} has no OVERLAP footprint")
    elif not (footprint ^ (outline - hole)).is_empty():
        fail(f"the footprint spans {footprint.bbox().to_dtype(abstract.dbu)} um, not the outline less the keep-out")
    opened = []
    closed = []
    for name, region in sorted(layers.items()):
        base = name.split(".")[0]
        if base == "DIEAREA":
            continue
        if re.fullmatch(r"[MV]\d+", base) and level(base) > highest_open:
            if base in crossing and name.endswith(".OBS"):
                if not (hole - region).is_empty():
                    fail(f"{name} leaves part of the keep-out open in the abstract")
                else:
                    closed.append(base)
            continue
        if not (region & hole).is_empty():
            fail(f"{name} of the abstract reaches into the keep-out")
        else:
            opened.append(name)
    for name in crossing:
        if name not in closed:
            fail(f"{name} does not close the keep-out in the abstract")
    shapes = footprint.count() if footprint is not None else 0
    print(f"gds {design}: abstract as KLayout reads it, footprint of {plural(shapes, 'polygon')}, "
          f"keep-out open on {len(opened)} layers ({', '.join(opened)}), closed on {', '.join(closed) or 'none'}")

if faults:
    stop(f"check_gds: {len(faults)} faults in {gds}")
print(f"check_gds: {gds} matches the DEF")
