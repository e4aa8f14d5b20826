#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# activity_tables.py  Workload activity tables of the routed core
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import subprocess
import sys

TILES = [f"u_tile{index}" for index in range(8)]
SCOPE = ("gemm_core_tb", "dut")
SIGNOFF_WINDOW_TOLERANCE_PS = 1

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# First match wins, so each group's pattern is tried in table order and the
# last group takes every flop left.
PE = r"^g_row\[\d+\]\.g_col\[\d+\]\.u_pe\."
TILE_GROUPS = [
    ("PE product", PE + r"product\[", "g_row[*].g_col[*].u_pe.product[*]"),
    ("PE sum", PE + r"sum\[", "g_row[*].g_col[*].u_pe.sum[*]"),
    ("Active weight", PE + r"weight_(mantissa|shift)\[", "u_pe.weight_mantissa[*], u_pe.weight_shift[*]"),
    ("Shadow weight", PE + r"shadow\[", "g_row[*].g_col[*].u_pe.shadow[*]"),
    ("Rest", r"", "north_sum[*], g_pair[*].u_decoder.*, spare flops"),
]

# Release 1.4's spare flop spare_0_reset_flop_hclk holds STATUS.ERROR, so
# it counts with the AHB registers and not with the spares (--error-flop).
def top_groups(error_flop):
    control = (r"^u_control\.", "u_control.* (AHB registers, job and pass crossings, reset control)")
    if error_flop:
        control = (control[0] + f"|^{re.escape(error_flop)}$", f"{control[1]}, {error_flop} (ERROR)")
    return [
        ("Drain accumulator", r"^u_drain\.", "u_drain.*"),
        ("Result read path", r"^u_result\.", "u_result.*"),
        ("Activation write path", r"^u_act_write\.", "u_act_write.*"),
        ("Weight loader", r"^u_weight_loader\.", "u_weight_loader.*"),
        ("Skew feeder", r"^u_feeder\.", "u_feeder.* (delay lines included)"),
        ("Sequencer", r"^u_sequencer\.", "u_sequencer.*"),
        ("Control",) + control,
        ("Rest", r"", "spare flops"),
    ]

FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
FLOP_QN_CELL = re.compile(r"^(SDF|ASYNC_DFF|DFF\w*QN)")
CLOCK_GATE_CELL = re.compile(r"^ICG")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing or empty input {path}")
    return path


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?\S+$", re.S)
MODULE_HEAD = re.compile(r"^module\s+(\S+)\s*\((.*)\)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")


def read_netlist(path, module):
    with open(need(path)) as handle:
        text = handle.read()
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise Failure(f"{path}: no endmodule after the last statement")
    head = MODULE_HEAD.match(statements[0].strip())
    if not head or head.group(1) != module:
        raise Failure(f"{path}: does not start with module {module}")

    instances = {}
    line = statements[0].count("\n") + 1
    for statement in statements[1:-1]:
        body = statement.strip()
        if not DECLARATION.match(body):
            instance = INSTANCE.match(body)
            if not instance:
                raise Failure(f"{path}:{line}: unparsed statement '{body[:60]}'")
            if CONNECTION.sub("", instance.group(3)).replace(",", "").strip():
                raise Failure(f"{path}:{line}: unparsed connection of {instance.group(2)}")
            instances[plain(instance.group(2))] = instance.group(1)
        line += statement.count("\n")
    return instances


def flops(instances):
    found = {}
    for name, cell in instances.items():
        if FLOP_CELL.match(cell):
            found[name] = "QN" if FLOP_QN_CELL.match(cell) else "Q"
    return found


def clock_gates(instances):
    return {name: cell for name, cell in instances.items() if CLOCK_GATE_CELL.match(cell)}


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------
SAIF_HEADER = re.compile(r'^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|VENDOR|VERSION|DATE) "[^"]*"\)$'
                         r"|^\(DESIGN [^()]*\)$|^\(DIVIDER \S \)$")
SAIF_TIMESCALE = re.compile(r"^\(TIMESCALE (\d+) (s|ms|us|ns|ps|fs)\)$")
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)$")
SAIF_INSTANCE = re.compile(r"^\(INSTANCE (\S+)$")
SAIF_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$")
SAIF_UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
SAIF_ESCAPE = re.compile(r"\\(.)")


def read_saif(path, keep_pins):
    """T1 and TX in ps and TC of the pins in keep_pins by instance path below the scope, and the duration."""
    entries = {}
    stack = []
    depth = 0
    in_net = False
    scale = None
    duration = None
    with open(need(path)) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if line == "(SAIFILE" and depth == 0 and number == 1:
                depth = 1
                continue
            if depth == 0:
                raise Failure(f"{path}:{number}: text after the end of the file's top level")
            entry = SAIF_ENTRY.match(line)
            if entry and in_net and scale is not None:
                pin = SAIF_ESCAPE.sub(r"\1", entry.group(1))
                if pin in keep_pins and tuple(stack[:2]) == SCOPE:
                    entries[(tuple(stack[2:]), pin)] = (int(entry.group(3)) * scale, int(entry.group(4)) * scale,
                                                        int(entry.group(5)))
                continue
            if line == ")":
                depth -= 1
                if in_net:
                    in_net = False
                elif stack and depth >= 1:
                    stack.pop()
                continue
            if line == "(NET":
                in_net = True
                depth += 1
                continue
            instance = SAIF_INSTANCE.match(line)
            if instance:
                stack.append(SAIF_ESCAPE.sub(r"\1", instance.group(1)))
                depth += 1
                continue
            timescale = SAIF_TIMESCALE.match(line)
            if timescale:
                scale = int(timescale.group(1)) * SAIF_UNITS_PS[timescale.group(2)]
                continue
            span = SAIF_DURATION.match(line)
            if span and scale is not None:
                duration = int(span.group(1)) * scale
                continue
            if SAIF_HEADER.match(line):
                continue
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
    if depth != 0:
        raise Failure(f"{path}: ends inside {depth} open groups, so the file is cut short")
    if duration is None:
        raise Failure(f"{path}: no TIMESCALE and DURATION")
    if not entries:
        raise Failure(f"{path}: no pin activity below {'/'.join(SCOPE)}")
    return entries, duration


# ----------------------------------------------------------------------------
# VCD
# ----------------------------------------------------------------------------
def vcd_value(text, width):
    """Bit string of a VCD vector value, extended to width as the format says."""
    if len(text) < width:
        fill = text[0] if text[0] in "xzXZ" else "0"
        text = fill * (width - len(text)) + text
    return text[-width:]


def read_vcd(path, wanted, clock, until):
    """Samples of wanted signals before each rising edge of clock, and rising edge counts.

    wanted maps (scope tuple, name) to a key. Returns the keys' widths, a list
    of (time, {key: value}) for each rising edge of clock, the number of
    rising edges of every wanted one-bit signal before until, and the end time.
    """
    ids = {}
    widths = {}
    scope = []
    scale = None
    with open(need(path), "rb") as handle:
        number = 0
        for raw in handle:
            number += 1
            words = raw.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == b"$scope":
                scope.append(words[2].decode())
            elif keyword == b"$upscope":
                scope.pop()
            elif keyword == b"$var":
                name = words[4].decode()
                key = wanted.get((tuple(scope), plain(name)))
                if key is not None:
                    ids.setdefault(words[3], []).append(key)
                    widths[key] = int(words[2])
            elif keyword == b"$timescale":
                unit = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", b" ".join(words[1:-1]).decode())
                if not unit or words[-1] != b"$end":
                    raise Failure(f"{path}:{number}: unparsed timescale")
                scale = int(unit.group(1)) * SAIF_UNITS_PS[unit.group(2)]
            elif keyword == b"$enddefinitions":
                break
            elif keyword not in (b"$date", b"$version", b"$comment") and not raw.startswith(b" "):
                raise Failure(f"{path}:{number}: unparsed header line '{raw[:80].decode(errors='replace')}'")

        if scale is None:
            raise Failure(f"{path}: no timescale")
        missing = sorted(set(wanted.values()) - set(widths), key=str)
        if missing:
            raise Failure(f"{path}: no signal {', '.join(str(key) for key in missing[:4])}")
        clock_id = [code for code, keys in ids.items() if clock in keys][0]

        state = {key: "x" * widths[key] for key in widths}
        rises = {key: 0 for key in widths if widths[key] == 1}
        samples = []
        time = 0
        changes = []
        scalar = set(b"01xzXZ")

        def settle():
            edge = any(code == clock_id for code, _ in changes) and state[clock] == "0" and \
                [value for code, value in changes if code == clock_id][-1] == "1"
            if edge:
                samples.append((time, dict(state)))
            for code, value in changes:
                for key in ids[code]:
                    if widths[key] == 1:
                        if state[key] == "0" and value == "1" and time < until:
                            rises[key] += 1
                        state[key] = value
                    else:
                        state[key] = vcd_value(value, widths[key])
            changes.clear()

        for raw in handle:
            number += 1
            first = raw[0]
            if first in scalar:
                code = raw[1:].rstrip()
                if code in ids:
                    changes.append((code, chr(first)))
            elif first == 98 or first == 66:
                value, _, code = raw[1:].rstrip().partition(b" ")
                if not code:
                    raise Failure(f"{path}:{number}: vector change without a signal")
                if code in ids:
                    changes.append((code, value.decode()))
            elif first == 35:
                settle()
                try:
                    time = int(raw[1:]) * scale
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed time '{raw[:40].decode(errors='replace')}'")
            elif first == 114 or first == 82:
                if not raw[1:].rstrip().partition(b" ")[2]:
                    raise Failure(f"{path}:{number}: real change without a signal")
            elif raw.rstrip() not in (b"$dumpvars", b"$end", b"$dumpall", b"$dumpon", b"$dumpoff", b""):
                raise Failure(f"{path}:{number}: unparsed line '{raw[:80].decode(errors='replace')}'")
        settle()
    return widths, samples, rises, time


# ----------------------------------------------------------------------------
# Annotation in sta
# ----------------------------------------------------------------------------
ANNOTATION_TCL = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {tile}
read_verilog {core}
link_design gemm_core
foreach tile {{{tiles}}} {{ puts "tile_pins $tile [llength [get_pins -of_objects [get_cells $tile/*]]]" }}
read_saif -scope {scope} {saif}
report_activity_annotation -report_unannotated
"""


def annotation(arguments, work):
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        libs += sorted(glob.glob(os.path.join(arguments.lib_dir, f"asap7sc7p5t_*_{vt}_TT_*")))
    libs += [os.path.join(arguments.lib_dir, f"fakeram_256x{width}.lib") for width in (128, 64)]
    for lib in libs:
        need(lib)
    if len(libs) < 17:
        raise Failure(f"only {len(libs) - 2} TT cell libraries of three Vt in {arguments.lib_dir}")

    script = os.path.join(work, "annotation.tcl")
    log = os.path.join(work, "annotation.log")
    with open(script, "w") as handle:
        handle.write(ANNOTATION_TCL.format(libs=" ".join(libs), tile=arguments.tile_netlist,
                                           core=arguments.core_netlist, tiles=" ".join(TILES),
                                           scope="/".join(SCOPE), saif=arguments.saif))
    with open(log, "w") as handle:
        status = subprocess.run([arguments.sta, "-threads", str(arguments.threads), "-no_splash", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if status != 0 or errors or not annotated or not unannotated:
        raise Failure(f"sta's annotation report did not come ({log}): {' '.join(errors[:2])}")

    tile_pins = {tile: int(count) for tile, count in re.findall(r"^tile_pins (\S+) (\d+)$", text, re.M)}
    listed = text.split("Unannotated pins:", 1)[1].split()
    tile_missing = {tile: sum(1 for pin in listed if pin.startswith(tile + "/")) for tile in TILES}
    annotated = int(annotated.group(1))
    total = annotated + int(unannotated.group(1))
    shares = {"all": (annotated, total)}
    for tile in TILES:
        if not tile_pins.get(tile):
            raise Failure(f"sta found no pins in {tile} ({log})")
        shares[tile] = (tile_pins[tile] - tile_missing[tile], tile_pins[tile])
    return shares


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(columns, rows):
    widths = [max(len(str(cell)) for cell in [name] + [row[index] for row in rows])
              for index, (name, _) in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for (_, align), width, cell in zip(columns, widths, cells):
            text.append(str(cell).rjust(width) if align == ">" else str(cell).ljust(width))
        return "  ".join(text).rstrip()

    return [rule, line([name for name, _ in columns]), rule] + [line(row) for row in rows] + [rule]


def group_rows(names, groups):
    members = {group: [] for group, _, _ in groups}
    for name in sorted(names):
        for group, pattern, _ in groups:
            if re.search(pattern, name):
                members[group].append(name)
                break
    return members


def rate(activity, prefix, members, outputs, cycles):
    toggles = []
    for name in members:
        key = (prefix + (name,), outputs[name])
        if key not in activity:
            raise Failure(f"no activity of {'/'.join(key[0])}/{key[1]} in the SAIF")
        toggles.append(activity[key][2])
    bits = len(toggles)
    if bits == 0:
        return 0, 0.0, 0.0
    return bits, sum(toggles) / bits / cycles, sum(1 for count in toggles if count) / bits


def register_table(activity, core_flops, tile_flops, cycles, error_flop):
    lines = []
    tile_members = group_rows(tile_flops, TILE_GROUPS)
    columns = [("Group", "<"), ("Tile", "<"), ("Bits", ">"), ("Toggles/cycle/bit", ">"), ("Bits toggling", ">")]
    rows = []
    summary = {}
    for group, _, _ in TILE_GROUPS:
        rates = []
        for tile in TILES:
            bits, toggle_rate, toggling = rate(activity, (tile,), tile_members[group], tile_flops, cycles)
            rates.append((toggle_rate, toggling))
            rows.append((group, tile, bits, f"{toggle_rate:.4f}", f"{100 * toggling:.1f}%"))
        mean_rate = sum(value for value, _ in rates) / len(rates)
        mean_toggling = sum(value for _, value in rates) / len(rates)
        summary[group] = (mean_rate, mean_toggling)
        rows.append((group, "mean of 8", bits, f"{mean_rate:.4f}", f"{100 * mean_toggling:.1f}%"))
    lines += ["Registers of each tile", ""] + table(columns, rows)

    # The power-recovery build's product_zero flags fall to the rest.
    names = [(group, text) for group, _, text in TILE_GROUPS]
    if any(name.startswith("product_zero[") for name in tile_members["Rest"]):
        names[-1] = (names[-1][0], names[-1][1].replace(", spare flops", ", product_zero[*], spare flops"))
    lines += ["", "Tile groups are matched on the tile netlist's flop names as follows.", ""]
    lines += table([("Group", "<"), ("Flop names", "<")], names)

    groups = top_groups(error_flop)
    top_members = group_rows(core_flops, groups)
    rows = []
    for group, _, _ in groups:
        bits, toggle_rate, toggling = rate(activity, (), top_members[group], core_flops, cycles)
        summary["top " + group] = (toggle_rate, toggling)
        rows.append((group, bits, f"{toggle_rate:.4f}", f"{100 * toggling:.1f}%"))
    lines += ["", "Registers of the top", ""]
    lines += table([("Group", "<"), ("Bits", ">"), ("Toggles/cycle/bit", ">"), ("Bits toggling", ">")], rows)
    lines += ["", "Top groups are matched on the top netlist's flop names as follows.", ""]
    lines += table([("Group", "<"), ("Flop names", "<")], [(group, text) for group, _, text in groups])
    return lines, summary


def clock_gate_table(gates, samples, rises, activity, duration, cycles):
    rows = []
    for prefix, name, cell in gates:
        high = sum(1 for _, state in samples if state[("ENA", prefix, name)] == "1")
        scan = sum(1 for _, state in samples if state[("SE", prefix, name)] != "0")
        if scan:
            raise Failure(f"SE of {'/'.join(prefix + (name,))} is not low at {scan} clk edges")
        key = (prefix + (name,), "ENA")
        if key not in activity:
            raise Failure(f"no activity of {'/'.join(key[0])}/ENA in the SAIF")
        share_t1 = activity[key][0] / duration
        pulses = rises[("GCLK", prefix, name)]
        rows.append(("/".join(prefix + (name,)), cell, high, f"{100 * high / cycles:.2f}%",
                     f"{100 * pulses / cycles:.2f}%", f"{100 * share_t1:.2f}%"))
    columns = [("Instance", "<"), ("Cell", "<"), ("ENA high", ">"), ("of clk cycles", ">"),
               ("GCLK pulses", ">"), ("ENA T1 share", ">")]
    return table(columns, rows), rows


PORT_NAMES = {"act": "Activations (act_data)", "wgt": "Weights (wgt_data)"}


def classify(nibble, partner):
    if nibble == 8:
        return "victim"
    if partner == 8:
        return "outlier"
    if nibble == 0:
        return "zero"
    return "normal"


def code_counts(words, width):
    counts = {"zero": 0, "victim": 0, "outlier": 0, "normal": 0}
    for bits in words:
        value = int(bits, 2)
        for pair in range(width // 8):
            byte = (value >> (8 * pair)) & 0xFF
            low, high = byte & 0xF, byte >> 4
            counts[classify(low, high)] += 1
            counts[classify(high, low)] += 1
    return counts


def code_table(transfers):
    rows = []
    shares = {}
    for port, words, width in transfers:
        counts = code_counts(words, width)
        elements = sum(counts.values())
        if elements == 0:
            raise Failure(f"no transfer on the {port} port")
        zero_values = counts["zero"] + counts["victim"]
        shares[port] = {kind: counts[kind] / elements for kind in counts}
        shares[port]["zero values"] = zero_values / elements
        rows.append((PORT_NAMES[port], len(words), elements) +
                    tuple(f"{100 * counts[kind] / elements:.1f}%" for kind in ("zero", "victim", "outlier", "normal")) +
                    (f"{100 * zero_values / elements:.1f}%",))
    columns = [("Port", "<"), ("Transfers", ">"), ("Elements", ">"), ("Zero code", ">"), ("Victim", ">"),
               ("Outlier", ">"), ("Other", ">"), ("Zero value", ">")]
    return table(columns, rows), shares


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--core-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--report", required=True, help="sign-off report.json of the core")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--error-flop", default="spare_0_reset_flop_hclk",
                        help="top flop counted with the control registers, none if empty")
    arguments = parser.parse_args()

    # Inputs
    for path in (arguments.saif, arguments.vcd, arguments.log, arguments.core_netlist,
                 arguments.tile_netlist, arguments.report):
        need(path)
    with open(arguments.log) as handle:
        log_lines = [line.strip() for line in handle if line.strip() and not line.startswith("exit ")]
    if not log_lines or log_lines[-1] != "BENCH PASS":
        raise Failure(f"{arguments.log} does not end with BENCH PASS")
    with open(arguments.report) as handle:
        try:
            workload_ns = json.load(handle)["figures"]["workload_ns"]
        except (ValueError, KeyError):
            raise Failure(f"{arguments.report} has no figure workload_ns")

    core_cells = read_netlist(arguments.core_netlist, "gemm_core")
    tile_cells = read_netlist(arguments.tile_netlist, "gemm_tile")
    core_flops = flops(core_cells)
    tile_flops = flops(tile_cells)
    gates = [((), name, cell) for name, cell in sorted(clock_gates(core_cells).items())]
    gates += [((tile,), name, cell) for tile in TILES for name, cell in sorted(clock_gates(tile_cells).items())]
    if not core_flops or not tile_flops or len(gates) < 1 + len(TILES):
        raise Failure("the netlists hold too few flops or clock gates")

    # Activity of the SAIF and the window
    activity, duration = read_saif(arguments.saif, {"QN", "Q", "ENA", "clk"})
    if abs(duration - 1000 * workload_ns) > SIGNOFF_WINDOW_TOLERANCE_PS:
        raise Failure(f"SAIF window {duration / 1000:.3f} ns differs from sign-off's workload_ns {workload_ns}")

    # Annotation of the SAIF
    os.makedirs(arguments.work, exist_ok=True)
    shares = annotation(arguments, arguments.work)
    low = [f"{scope} {100.0 * done / total:.1f}%" for scope, (done, total) in shares.items()
           if 100.0 * done / total < arguments.min_annotated]
    if low:
        raise Failure(f"pin annotation under {arguments.min_annotated:.0f}%: {', '.join(low)}")

    # Values before each clk edge
    wanted = {(SCOPE, name): name for name in ("clk", "rst_n", "act_valid", "act_ready", "act_data",
                                              "wgt_valid", "wgt_ready", "wgt_data")}
    for prefix, name, _ in gates:
        for pin in ("ENA", "SE", "GCLK"):
            wanted[(SCOPE + prefix + (name,), pin)] = (pin, prefix, name)
    widths, edges, rises, end = read_vcd(arguments.vcd, wanted, "clk", duration)
    if end != duration:
        raise Failure(f"VCD ends at {end:.0f} ps against the SAIF's {duration:.0f} ps")
    saif_clk = activity.get(((), "clk"))
    if saif_clk is None or (saif_clk[2] + 1) // 2 != len(edges):
        raise Failure(f"clk edges of the VCD ({len(edges)}) and the SAIF do not agree")

    # An edge at the window's end starts no cycle inside it.
    samples = [(time, state) for time, state in edges if time < duration]
    cycles = len(samples)
    if cycles == 0:
        raise Failure("no clk edge inside the window")

    transfers = []
    for port, width in (("act", widths["act_data"]), ("wgt", widths["wgt_data"])):
        words = []
        for time, state in samples:
            if state["rst_n"] == "1" and state[port + "_valid"] == "1" and state[port + "_ready"] == "1":
                data = state[port + "_data"]
                if set(data) - set("01"):
                    raise Failure(f"unknown {port}_data taken at {time} ps")
                words.append(data)
        transfers.append((port, words, width))

    # Tables
    inputs = (f"{arguments.saif}, {arguments.vcd}, {arguments.core_netlist} and "
              f"{arguments.tile_netlist}")
    window = (f"# Window: 0 to {duration / 1000:.3f} ns, the whole run test=workload, as sign-off's "
              f"power check (workload_ns {workload_ns}), {cycles} clk cycles.")
    done, total = shares["all"]
    tile_share = min(100.0 * shares[tile][0] / shares[tile][1] for tile in TILES)
    annotated = (f"# Pins annotated by the SAIF in sta: {done} of {total} ({100.0 * done / total:.1f}%), "
                 f"each tile at least {tile_share:.1f}%.")
    os.makedirs(arguments.out, exist_ok=True)

    lines, summary = register_table(activity, core_flops, tile_flops, cycles, arguments.error_flop)
    header = [f"# Generated by scripts/activity_tables.py from {inputs}.", window, annotated,
              "# A toggle is a change of the flop's output pin (TC of the SAIF), counted against clk",
              "# cycles for every flop, those on hclk included. Bits toggling is the share of flops",
              "# that change at least once. The psum_in of u_tile0 is tied to zero, so its 288",
              "# north_sum flops of the rest never change.", ""]
    write(os.path.join(arguments.out, "activity_registers.txt"), header + lines)

    lines, gate_rows = clock_gate_table(gates, samples, rises, activity, duration, cycles)
    header = [f"# Generated by scripts/activity_tables.py from {inputs}.", window,
              "# ENA high counts the clk edges before which the enable was high, from the VCD's values.",
              "# GCLK pulses are the gated clock's rising edges against clk cycles. ENA T1 share is",
              "# the time with the enable high over the window, from the SAIF. Each tile's swap gates",
              "# are clocked by its pipe gate and can pulse only where that gate does.", ""]
    write(os.path.join(arguments.out, "activity_clock_gates.txt"), header + lines)

    lines, code_shares = code_table(transfers)
    header = [f"# Generated by scripts/activity_tables.py from {arguments.vcd}.", window,
              "# Each port's data is taken at the clk edges where rst_n, valid and ready were high.",
              "# Each byte holds two 4-bit codes. A victim is the code 1000, an outlier any other",
              "# code whose partner is 1000, a zero code 0000 beside a partner other than 1000.",
              "# Zero value counts zero codes and victims, which both read as 0.", ""]
    write(os.path.join(arguments.out, "workload_codes.txt"), header + lines)

    # Summary
    print(f"activity_tables: window {duration / 1000:.3f} ns, {cycles} clk cycles, "
          f"annotation {100.0 * done / total:.1f}% of {total} pins (tiles at least {tile_share:.1f}%)")
    for group, (toggle_rate, toggling) in summary.items():
        print(f"registers {group}: {toggle_rate:.4f} toggles/cycle/bit, {100 * toggling:.1f}% toggling")
    for row in gate_rows:
        print(f"clock gate {row[0]}: ENA high {row[3]} of cycles, GCLK {row[4]}, T1 {row[5]}")
    for port, values in code_shares.items():
        print(f"codes {port}: " + ", ".join(f"{kind} {100 * share:.1f}%" for kind, share in values.items()))
    print(f"pass activity tables in {arguments.out}")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL activity tables: {failure}", flush=True)
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL activity tables: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
