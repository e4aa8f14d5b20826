#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_tables.py  Group, unit and sign-off tables of the core's power
# ----------------------------------------------------------------------------
import argparse
import json
import re
import tomllib
from collections import defaultdict
from pathlib import Path

TILES = [f"u_tile{index}" for index in range(8)]
GROUPS = ["clock", "register", "combinational", "sram"]
GROUP_NAMES = {"clock": "clock network", "register": "registers",
               "combinational": "combinational", "sram": "SRAMs (Liberty)"}

TILE_UNITS = ["PE product registers", "sum registers", "active-weight registers",
              "shadow-weight registers", "multipliers and shifters", "column adders",
              "pair decoders", "tile clock tree", "rest"]
TOP_UNITS = ["drain accumulator", "result read path", "activation write path", "weight loader",
             "skew feeder", "sequencer", "control", "top clock tree", "activation SRAMs",
             "weight SRAMs", "accumulator SRAMs", "rest"]

# Registers and hierarchies named in the RTL. The north input register
# counts with the sum registers, but the logic in front of it is no adder.
# The power-recovery build's product_zero flags mark a row's products as
# zero, so they count with the product registers that they stand in for.
# Its clock gates (SRAM wrappers, product rows, result path, weight loader)
# lie on the traced clock network and count with the clock trees.
NORTH = "north input"
TILE_REGISTERS = [
    (r"u_pe\.product\[", "PE product registers"),
    (r"^product_zero\[", "PE product registers"),
    (r"u_pe\.sum\[", "sum registers"),
    (r"^north_sum\[", NORTH),
    (r"u_pe\.weight_(mantissa|shift)\[", "active-weight registers"),
    (r"u_pe\.shadow\[", "shadow-weight registers"),
]
TILE_HIERARCHY = [(r"^g_pair\[\d+\]\.u_decoder\.", "pair decoders"), (r"^spare_", "rest")]
TOP_HIERARCHY = [
    (r"^u_drain\.", "drain accumulator"),
    (r"^u_result\.", "result read path"),
    (r"^u_act_write\.", "activation write path"),
    (r"^u_weight_loader\.", "weight loader"),
    (r"^u_feeder\.", "skew feeder"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^u_control\.", "control"),
    (r"^u_act_buf\d+\.", "activation SRAMs"),
    (r"^u_wgt_buf\d+\.", "weight SRAMs"),
    (r"^u_acc_[ab]\d+\.", "accumulator SRAMs"),
    (r"^spare_", "rest"),
]
# Logic in front of a tile register's D pin counts with the datapath it
# forms, not with the register.
TILE_CONE = {"PE product registers": "multipliers and shifters",
             "sum registers": "column adders",
             "active-weight registers": "active-weight registers",
             "shadow-weight registers": "shadow-weight registers",
             "pair decoders": "pair decoders"}


def read_instances(path):
    instances = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, group, internal, switching, leakage = line.rstrip("\n").split("\t")
            instances[name] = (cell, group, float(internal), float(switching), float(leakage))
    return instances


def block_of(name):
    match = re.match(r"(u_tile\d)/(.*)$", name)
    return (match.group(1), match.group(2)) if match else ("top", name)


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def clock_network(report, groups):
    """Cells of the top and u_tile0 that a clock source reaches through
    logic, up to the register and SRAM pins it ends at."""
    loads = defaultdict(list)
    outputs = defaultdict(list)
    with open(report / "pins.tsv") as table:
        next(table)
        for line in table:
            name, pin, direction, net = line.rstrip("\n").split("\t")
            if direction == "input":
                loads[net].append(name)
            elif direction == "output":
                outputs[name].append(net)
    entries = []
    into_tile = {}
    with open(report / "ports.tsv") as table:
        next(table)
        for line in table:
            port, direction, net = line.rstrip("\n").split("\t")
            if direction == "clock":
                entries.append(net)
            elif direction == "input":
                into_tile[net] = port
    if not entries:
        raise SystemExit("power_tables: no clock source")
    cells = set()
    seen = set(entries)
    queue = list(entries)
    while queue:
        net = queue.pop()
        following = list(outputs[name] for name in loads[net]
                         if groups[name] == "logic" and name not in cells)
        for name in loads[net]:
            if groups[name] == "logic":
                cells.add(name)
        if net in into_tile:
            following.append([into_tile[net]])
        for nets in following:
            for after in nets:
                if after not in seen:
                    seen.add(after)
                    queue.append(after)
    return cells


# ----------------------------------------------------------------------------
# Units by name and structure
# ----------------------------------------------------------------------------
def read_block_graph(path, block):
    """Drivers and loads of every net of one block, by leaf pin."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    with open(path) as table:
        next(table)
        for line in table:
            name, pin, direction, net = line.rstrip("\n").split("\t")
            owner, relative = block_of(name)
            if owner != block:
                continue
            if direction == "output":
                drivers[net].append(relative)
                outputs[relative].append(net)
            elif direction == "input":
                loads[net].append((relative, pin))
                inputs[relative].append((pin, net))
    return drivers, loads, inputs, outputs


def named_unit(relative, group, level):
    if group == "clock":
        return "tile clock tree" if level == "tile" else "top clock tree"
    if level == "tile":
        if group == "register":
            for pattern, unit in TILE_REGISTERS:
                if re.search(pattern, relative):
                    return unit
        for pattern, unit in TILE_HIERARCHY:
            if re.search(pattern, relative):
                return unit
        return None
    for pattern, unit in TOP_HIERARCHY:
        if re.search(pattern, relative):
            return unit
    return None


def assign_units(kinds, graph, level):
    """Unit of every instance of one block, and how it was found."""
    drivers, loads, inputs, outputs = graph
    units = {}
    how = {}
    for relative, group in kinds.items():
        unit = named_unit(relative, group, level)
        if unit is not None and not (level == "tile" and group == "combinational"
                                     and re.search(r"u_pe\.", relative)):
            units[relative] = unit
            how[relative] = "name"

    def is_logic(relative):
        return kinds.get(relative) == "combinational"

    def register_unit(relative):
        unit = units.get(relative)
        return "sum registers" if unit == NORTH else unit

    # Forward: the register D pins that a logic cell reaches through logic
    forward = {}

    def reach(relative, stack):
        if relative in forward:
            return forward[relative]
        if relative in stack:
            return frozenset()
        stack.add(relative)
        found = set()
        for net in outputs[relative]:
            for load, pin in loads[net]:
                kind = kinds.get(load)
                if kind == "register" and pin == "D":
                    unit = register_unit(load)
                    if level == "tile" and units.get(load) != NORTH:
                        unit = TILE_CONE.get(unit, unit)
                    if unit:
                        found.add(unit)
                elif is_logic(load):
                    found |= reach(load, stack)
        stack.discard(relative)
        forward[relative] = frozenset(found)
        return forward[relative]

    # Backward: the registers and SRAMs whose outputs reach a logic cell
    backward = {}

    def source(relative, stack):
        if relative in backward:
            return backward[relative]
        if relative in stack:
            return frozenset()
        stack.add(relative)
        found = set()
        for pin, net in inputs[relative]:
            for driver in drivers.get(net, []):
                kind = kinds.get(driver)
                if kind in ("register", "sram"):
                    unit = register_unit(driver)
                    if unit and unit != "rest":
                        found.add(unit)
                elif is_logic(driver):
                    found |= source(driver, stack)
        stack.discard(relative)
        backward[relative] = frozenset(found)
        return backward[relative]

    for relative, group in kinds.items():
        if relative in units:
            continue
        if group != "combinational":
            units[relative] = "rest"
            how[relative] = "unnamed register"
            continue
        ahead = reach(relative, set())
        if len(ahead) == 1:
            units[relative] = next(iter(ahead))
            how[relative] = "forward"
            continue
        behind = source(relative, set())
        if len(behind) == 1:
            units[relative] = next(iter(behind))
            how[relative] = "backward"
            continue
        units[relative] = "rest"
        how[relative] = "shared" if ahead or behind else "unreached"

    for relative, unit in units.items():
        if unit == NORTH:
            units[relative] = "sum registers"
    return units, how


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def mw(value):
    return f"{1e3 * value:9.3f}"


def group_table(instances, allowance, header):
    rows = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (cell, group, internal, switching, leakage) in instances.items():
        block, _ = block_of(name)
        for key in (block, "tiles" if block != "top" else None, "core"):
            if key is None:
                continue
            row = rows[(key, group)]
            row[0] += internal
            row[1] += switching
            row[2] += leakage
    lines = [header, ""]
    lines.append("Power by group in mW at TT (internal, switching, leakage, total).")
    lines.append("")
    title = f"{'block':<8} {'group':<18} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"
    lines.append(title)
    lines.append("-" * len(title))
    for block in ["top"] + TILES + ["tiles", "core"]:
        sums = [0.0, 0.0, 0.0]
        for group in GROUPS:
            if (block, group) not in rows and group == "sram":
                continue
            row = rows[(block, group)]
            sums = [a + b for a, b in zip(sums, row)]
            lines.append(f"{block:<8} {GROUP_NAMES[group]:<18} {mw(row[0])} {mw(row[1])} {mw(row[2])} {mw(sum(row))}")
        lines.append(f"{block:<8} {'all':<18} {mw(sums[0])} {mw(sums[1])} {mw(sums[2])} {mw(sum(sums))}")
        lines.append("")
    core = sum(sum(rows[("core", group)]) for group in GROUPS)
    lines.append(f"{'core':<8} {'SRAM allowance':<18} {'':>9} {'':>9} {'':>9} {mw(allowance)}")
    lines.append(f"{'core':<8} {'with allowance':<18} {'':>9} {'':>9} {'':>9} {mw(core + allowance)}")
    return "\n".join(lines) + "\n", rows


def unit_table(instances, tile_units, tile_how, top_units, top_how, allowance, header):
    tile_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    top_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, group, internal, switching, leakage) in instances.items():
        block, relative = block_of(name)
        if block == "top":
            row = top_rows[top_units[relative]]
            row[0] += 1
        else:
            if relative not in tile_units:
                raise SystemExit(f"power_tables: {name} is not in u_tile0")
            row = tile_rows[tile_units[relative]]
            if block == "u_tile0":
                row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
    total = 0.0
    lines = [header, ""]
    for title, order, rows, cells in (
            ("Tile units, the eight tiles together (cells of one tile).", TILE_UNITS, tile_rows, "cells/tile"),
            ("Top units.", TOP_UNITS, top_rows, "cells")):
        lines.append(title)
        lines.append("")
        head = f"{'unit':<26} {cells:>10} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"
        lines.append(head)
        lines.append("-" * len(head))
        sums = [0, 0.0, 0.0, 0.0]
        for unit in order:
            row = rows[unit]
            sums = [a + b for a, b in zip(sums, row)]
            lines.append(f"{unit:<26} {row[0]:>10} {mw(row[1])} {mw(row[2])} {mw(row[3])} {mw(sum(row[1:]))}")
        lines.append(f"{'all':<26} {sums[0]:>10} {mw(sums[1])} {mw(sums[2])} {mw(sums[3])} {mw(sum(sums[1:]))}")
        lines.append("")
        total += sum(sums[1:])
    lines.append(f"{'core, all units':<26} {'':>10} {'':>9} {'':>9} {'':>9} {mw(total)}")
    lines.append(f"{'SRAM allowance':<26} {'':>10} {'':>9} {'':>9} {'':>9} {mw(allowance)}")
    lines.append("")
    lines.append("Cells matched by each rule (tile, top).")
    lines.append("")
    for rule in ("name", "forward", "backward", "shared", "unreached", "unnamed register"):
        tile_count = sum(1 for value in tile_how.values() if value == rule)
        top_count = sum(1 for value in top_how.values() if value == rule)
        lines.append(f"{rule:<26} {tile_count:>10} {top_count:>10}")
    return "\n".join(lines) + "\n", total


def read_signoff(path):
    totals = defaultdict(float)
    per_instance = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if cell.startswith("fakeram"):
                totals["sram"] += float(total)
            elif cell != "gemm_tile":
                totals["cells"] += float(total)
            per_instance[name] = float(total)
    return totals, per_instance


def block_totals(instances):
    totals = defaultdict(float)
    for name, (cell, group, internal, switching, leakage) in instances.items():
        block, _ = block_of(name)
        if block == "top":
            block = "sram" if cell.startswith("fakeram") else "top"
        totals[block] += internal + switching + leakage
    return totals


def compare_table(instances, reference, allowance, args, header):
    core_report = json.loads(Path(args.core_report).read_text())["figures"]
    tile_report = json.loads(Path(args.tile_report).read_text())["figures"]
    signoff_totals, signoff_top = read_signoff(args.core_instances)
    _, signoff_tile = read_signoff(args.tile_instances)
    tile_own = tile_report["power_mw"] * 1e-3
    flat = block_totals(instances)
    fixed = block_totals(reference)

    lines = [header, ""]
    lines.append("Flat power against sign-off's figure, term by term, in mW at TT. The")
    lines.append("reference run is the same flat analysis with sign-off's activity scripts,")
    lines.append(f"the top's on the top and the tile's ({args.tile_activity}) on every tile.")
    lines.append("")
    head = f"{'term':<26} {'flat':>9} {'reference':>9} {'sign-off':>9} {'activity':>9} {'analysis':>9}"
    lines.append(head)
    lines.append("-" * len(head))
    terms = (("top cells", flat["top"], fixed["top"], signoff_totals["cells"]),
             ("SRAMs, Liberty", flat["sram"], fixed["sram"], signoff_totals["sram"]),
             ("SRAMs, allowance", allowance, allowance, allowance),
             ("tiles", sum(flat[tile] for tile in TILES), sum(fixed[tile] for tile in TILES), 8 * tile_own))
    sums = [0.0, 0.0, 0.0]
    for term, value, ref, signoff in terms:
        sums = [sums[0] + value, sums[1] + ref, sums[2] + signoff]
        lines.append(f"{term:<26} {mw(value)} {mw(ref)} {mw(signoff)} {mw(value - ref)} {mw(ref - signoff)}")
    lines.append(f"{'core':<26} {mw(sums[0])} {mw(sums[1])} {mw(sums[2])} {mw(sums[0] - sums[1])} "
                 f"{mw(sums[1] - sums[2])}")
    lines.append("")
    lines.append("Activity is flat minus reference, analysis is reference minus sign-off.")
    lines.append(f"Sign-off's report: power_mw {core_report['power_mw']:.3f}, macro_power_mw "
                 f"{core_report['macro_power_mw']:.3f}, the tile's own run power_mw {tile_report['power_mw']:.3f}.")
    lines.append("")

    lines.append("Each tile against the tile's own run, in mW. Boundary is the reference")
    lines.append("minus the own run, split into the tile's input and output port buffers")
    lines.append("and the rest of the tile.")
    lines.append("")
    head = (f"{'tile':<8} {'flat':>9} {'reference':>9} {'own run':>9} {'activity':>9} "
            f"{'inputs':>9} {'outputs':>9} {'inside':>9}")
    lines.append(head)
    lines.append("-" * len(head))
    ports = {"inputs": re.compile(r"^input\d+$"), "outputs": re.compile(r"^output\d+$")}
    for tile in TILES:
        edge = {"inputs": 0.0, "outputs": 0.0}
        for name, values in reference.items():
            block, relative = block_of(name)
            if block != tile:
                continue
            for side, pattern in ports.items():
                if pattern.match(relative):
                    edge[side] += sum(values[2:]) - signoff_tile.get(relative, 0.0)
        inside = fixed[tile] - tile_own - edge["inputs"] - edge["outputs"]
        lines.append(f"{tile:<8} {mw(flat[tile])} {mw(fixed[tile])} {mw(tile_own)} {mw(flat[tile] - fixed[tile])} "
                     f"{mw(edge['inputs'])} {mw(edge['outputs'])} {mw(inside)}")
    lines.append("")

    lines.append("Top cells of the reference against sign-off's instance table, largest")
    lines.append("differences by name stem, in mW.")
    lines.append("")
    deltas = defaultdict(float)
    for name, values in reference.items():
        block, relative = block_of(name)
        if block != "top" or values[0].startswith("fakeram"):
            continue
        key = re.sub(r"\d+", "N", relative.split(".")[0])
        deltas[key] += sum(values[2:]) - signoff_top.get(relative, 0.0)
    for key, value in sorted(deltas.items(), key=lambda item: -abs(item[1]))[:6]:
        lines.append(f"{key:<40} {mw(value)}")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Against an earlier release
# ----------------------------------------------------------------------------
ROW = re.compile(r"^(\S.*?)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")
CORE_ROW = re.compile(r"^core\s+(.+?)\s+(-?\d+\.\d+)$")


def read_baseline(folder):
    """Unit rows (cells, total mW) and the core's group totals of an earlier
    release's generated tables."""
    units = {"tile": {}, "top": {}}
    section = None
    path = folder / "power_units.txt"
    if not path.is_file():
        raise SystemExit(f"power_tables: no {path}")
    for line in path.read_text().splitlines():
        if line.startswith("Tile units"):
            section = "tile"
        elif line.startswith("Top units"):
            section = "top"
        elif line.startswith("core, all units"):
            section = None
        match = ROW.match(line)
        if section and match and match.group(1) != "all":
            units[section][match.group(1)] = (int(match.group(2)), float(match.group(6)))
    groups = {}
    path = folder / "power_groups.txt"
    if not path.is_file():
        raise SystemExit(f"power_tables: no {path}")
    for line in path.read_text().splitlines():
        match = CORE_ROW.match(line)
        if match:
            groups[match.group(1).split("  ")[0].strip()] = float(match.group(2))
    for level, order in (("tile", TILE_UNITS), ("top", TOP_UNITS)):
        missing = [unit for unit in order if unit not in units[level]]
        if missing:
            raise SystemExit(f"power_tables: {path.parent}/power_units.txt lacks the {level} units {missing}")
    missing = [GROUP_NAMES[group] for group in GROUPS if GROUP_NAMES[group] not in groups]
    missing += [name for name in ("all", "SRAM allowance", "with allowance") if name not in groups]
    if missing:
        raise SystemExit(f"power_tables: {path} lacks the core rows {missing}")
    return units, groups


def change(value, before_mw):
    """Change in mW against a rounded earlier figure, without a negative zero."""
    return f"{round(round(1e3 * value, 3) - before_mw, 3) + 0.0:9.3f}"


def release_table(folder, baseline, rows, tile_units, top_units, instances, allowance, header):
    units, groups = baseline
    lines = [header, ""]
    lines.append(f"Power against the earlier release's tables in {folder}, in mW at TT.")
    lines.append("")
    head = f"{'core group':<26} {'earlier':>9} {'this':>9} {'change':>9}"
    lines.append(head)
    lines.append("-" * len(head))
    total = 0.0
    for group in GROUPS:
        value = sum(rows[("core", group)])
        total += value
        before = groups[GROUP_NAMES[group]]
        lines.append(f"{GROUP_NAMES[group]:<26} {before:9.3f} {mw(value)} {change(value, before)}")
    for name, value in (("all", total), ("SRAM allowance", allowance), ("with allowance", total + allowance)):
        before = groups[name]
        lines.append(f"{name:<26} {before:9.3f} {mw(value)} {change(value, before)}")
    lines.append("")

    counts = {"tile": defaultdict(int), "top": defaultdict(int)}
    power = {"tile": defaultdict(float), "top": defaultdict(float)}
    for name, (cell, group, internal, switching, leakage) in instances.items():
        block, relative = block_of(name)
        level = "top" if block == "top" else "tile"
        unit = (top_units if level == "top" else tile_units)[relative]
        power[level][unit] += internal + switching + leakage
        if block in ("top", "u_tile0"):
            counts[level][unit] += 1
    for level, title, order in (("tile", "Tile units, the eight tiles together (cells of one tile).", TILE_UNITS),
                                ("top", "Top units.", TOP_UNITS)):
        lines.append(title)
        lines.append("")
        head = f"{'unit':<26} {'cells':>7} {'earlier':>9} {'cells':>7} {'this':>9} {'change':>9}"
        lines.append(head)
        lines.append("-" * len(head))
        for unit in order:
            cells, before = units[level][unit]
            value = power[level][unit]
            lines.append(f"{unit:<26} {cells:>7} {before:9.3f} {counts[level][unit]:>7} {mw(value)} "
                         f"{change(value, before)}")
        lines.append("")
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="folder of power_report.tcl's tables")
    parser.add_argument("--reference", required=True, help="the same with sign-off's activity")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--core-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--core-instances", required=True)
    parser.add_argument("--tile-instances", required=True)
    parser.add_argument("--inputs", required=True, help="inputs named on each table's first line")
    parser.add_argument("--baseline", help="folder of an earlier release's generated tables")
    parser.add_argument("--tile-activity", default="u_tile0", help="tile whose activity the tile's sign-off takes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    baseline = read_baseline(Path(args.baseline)) if args.baseline else None
    report = Path(args.report)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    instances = read_instances(report / "instances.tsv")
    reference = read_instances(Path(args.reference) / "instances.tsv")

    # The tiles share u_tile0's netlist and so its clock network.
    clocked = clock_network(report, {name: values[1] for name, values in instances.items()})
    tile_clocked = {block_of(name)[1] for name in clocked if name.startswith("u_tile0/")}
    for name, values in instances.items():
        if values[1] == "logic":
            block, relative = block_of(name)
            member = relative in tile_clocked if block != "top" else name in clocked
            instances[name] = (values[0], "clock" if member else "combinational", *values[2:])

    limits = tomllib.loads(Path(args.limits).read_text())
    macro_mw = limits["power"]["macro_mw"]
    allowance = 1e-3 * sum(macro_mw.get(values[0], 0.0) for values in instances.values()
                           if values[1] == "sram")

    kinds = {"top": {}, "u_tile0": {}}
    for name, values in instances.items():
        block, relative = block_of(name)
        if block in kinds:
            kinds[block][relative] = values[1]
    tile_units, tile_how = assign_units(kinds["u_tile0"], read_block_graph(report / "pins.tsv", "u_tile0"), "tile")
    top_units, top_how = assign_units(kinds["top"], read_block_graph(report / "pins.tsv", "top"), "top")

    header = f"Generated by scripts/power_tables.py from {args.inputs}"
    groups, rows = group_table(instances, allowance, header)
    (out / "power_groups.txt").write_text(groups)
    units, unit_total = unit_table(instances, tile_units, tile_how, top_units, top_how, allowance, header)
    (out / "power_units.txt").write_text(units)
    (out / "power_compare.txt").write_text(compare_table(instances, reference, allowance, args, header))

    if args.baseline:
        (out / "power_release.txt").write_text(release_table(Path(args.baseline), baseline, rows, tile_units,
                                                            top_units, instances, allowance, header))

    group_total = sum(sum(rows[("core", group)]) for group in GROUPS)
    if abs(group_total - unit_total) > 1e-9:
        raise SystemExit(f"power_tables: units {unit_total} W against groups {group_total} W")
    print(f"power_tables: core {1e3 * group_total:.3f} mW, with allowance {1e3 * (group_total + allowance):.3f} mW")


if __name__ == "__main__":
    main()
