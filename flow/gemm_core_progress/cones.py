#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cones.py  Netlist patch of a functional ECO from changed cones
# ----------------------------------------------------------------------------
"""Usage: cones.py NEW.v ROUTED.v ROUTED.def PATCH.tcl REPORT LIB...

NEW.v is the synthesized netlist of the patched RTL, ROUTED.v the netlist
of the released layout. Every net of both is simulated on the same random
words, with register outputs, macro outputs and input ports as the free
inputs, so that a net of NEW.v is found in ROUTED.v by its value alone,
whatever its gates are called. An end point (register input, macro input,
clock gate input or output port) whose net has another value in the routed
netlist, or that only NEW.v has, takes NEW.v's cone, built from routed nets
wherever one carries the same value. The routed cells that then drive
nothing are removed. A routed net with wires on M6 or M7 (ROUTED.def) is
taken only where no other net or gate gives its value, since a new load
would make the router take up those wires. PATCH.tcl holds the edits for
the layout tool.
"""

import gzip
import random
import re
import subprocess
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1

# Output ports that the layout gives a function the RTL has not
UNCOMPARED_PORTS = re.compile(r"^scan_out\[")

# Pins that only scan stitching gives a function
SCAN_PINS = re.compile(r"^(SE|SI|scan_in\[\d+\])$")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                head = pin.end()
                depth = 1
                index = head
                while depth:
                    char = body[index]
                    if char == "{":
                        depth += 1
                    elif char == "}":
                        depth -= 1
                    index += 1
                pin_body = body[head:index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = either()
            if take() != ")":
                raise SystemExit("cones: unbalanced function " + text)
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = unary()
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            node = ("and", node, unary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if peek() is not None:
        raise SystemExit("cones: unread function " + text)
    return tree


def tree_pins(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_pins(child, found)
    return found


def python_text(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return "(~%s)" % python_text(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_text(tree[1]), operator, python_text(tree[2]))


def smt_text(tree, terms):
    kind = tree[0]
    if kind == "pin":
        return terms[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_text(tree[1], terms)
    return "(%s %s %s)" % (kind, smt_text(tree[1], terms), smt_text(tree[2], terms))


def compile_function(text):
    tree = parse_function(text)
    names = sorted(tree_pins(tree, set()))
    source = "lambda %s: %s & MASK" % (", ".join(names) or "_unused=0", python_text(tree))
    return names, eval(source, {"MASK": MASK}), tree


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    match = re.match(r"^(\d+)'([bh])([0-9a-fA-FxzXZ]+)$", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3), 2 if match.group(2) == "b" else 16)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
    name = clean(expression)
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if match and not expression.startswith("\\"):
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (match.group(1), bit) for bit in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        widths = {}
        self.instances = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in re.split(r";", body):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if match:
                names = [clean(part) for part in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        widths[name] = (int(match.group(3)), int(match.group(4)))
                    if match.group(1) in ("input", "output"):
                        bits = expand(name, widths)
                        (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
                continue
            if statement.startswith("assign"):
                raise SystemExit("cones: assign statements are not read: " + statement[:80])
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit("cones: unread statement: " + statement[:80])
            master = match.group(1)
            name = clean(match.group(2))
            pins = {}
            for connection in split_top(match.group(3)):
                connection = connection.strip()
                pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
                if not pin:
                    raise SystemExit("cones: unread connection in %s: %s" % (name, connection[:80]))
                if not pin.group(2).strip():
                    continue
                bits = expand(pin.group(2), widths)
                if len(bits) == 1 and not pin.group(2).strip().startswith("{"):
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin.group(1), index)] = bit
            self.instances[name] = (master, pins)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net in self.outputs:
            self.loads.setdefault(net, []).append(("", net))

    def library(self, master):
        return self.cells.get(master)

    def is_output(self, master, pin):
        cell = self.library(master)
        if cell is None:
            return macro_output(master, pin)
        base = re.sub(r"\[\d+\]$", "", pin)
        entry = cell["pins"].get(pin) or cell["pins"].get(base)
        return bool(entry) and entry[0] == "output"

    def combinational(self, name):
        cell = self.library(self.instances[name][0])
        return cell is not None and not cell["sequential"]


# The SRAMs and the tile are macros with no Liberty function here.
def macro_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    if master == "gemm_tile":
        return pin.startswith(("psum_out", "wgt_out", "scan_out", "clk_out"))
    raise SystemExit("cones: no view of " + master)


def upper_nets(path):
    """Signal nets of a DEF with wires or vias on M6 or M7"""
    found = set()
    inside = False
    name = None
    upper = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                upper = False
            if re.search(r"(ROUTED|NEW) M[67] |VIA56|VIA67", text):
                upper = True
            if text.endswith(";") and upper and name:
                found.add(name)
    return found


# ----------------------------------------------------------------------------
# Simulation on random words
# ----------------------------------------------------------------------------
def word(key):
    return random.Random(key).getrandbits(WIDTH)


def simulate(netlist, functions):
    value = {"1'b0": 0, "1'b1": MASK}
    for net in netlist.inputs:
        value[net] = word("port " + net)
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library(master)
        if cell is None or cell["sequential"]:
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    value[net] = word("register %s %s" % (name, pin))
    order = []
    state = {}
    for net in list(netlist.driver):
        if net in value:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value or state.get(current) == 2:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                value[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            master, pins = netlist.instances[inst]
            inputs = [pins.get(name) for name in functions[master][pin][0]]
            pending = [item for item in inputs if item is not None and item not in value]
            if state.get(current) == 1 or not pending:
                arguments = [value.get(item, 0) if item is not None else 0 for item in inputs]
                value[current] = functions[master][pin][1](*arguments)
                state[current] = 2
                stack.pop()
            else:
                state[current] = 1
                for item in pending:
                    if state.get(item) == 1:
                        raise SystemExit("cones: combinational loop at " + item)
                    stack.append(item)
    return value


def cell_functions(cells, netlist):
    functions = {}
    for master, _ in netlist.instances.values():
        cell = cells.get(master)
        if cell is None or cell["sequential"] or master in functions:
            continue
        functions[master] = {}
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output":
                if function is None:
                    raise SystemExit("cones: %s/%s has no function" % (master, pin))
                functions[master][pin] = compile_function(function)
    return functions


# ----------------------------------------------------------------------------
# Proof of equal nets
# ----------------------------------------------------------------------------
# Equal words are only a hint. Each pair of nets that the patch takes as
# equal is proved by an SMT solver, and a pair it cannot prove is taken as
# unequal.
class Prover:
    def __init__(self):
        self.symbols = {}
        self.lines = ["(set-option :timeout 60000)"]
        self.count = 0

    def symbol(self, key):
        if key not in self.symbols:
            self.count += 1
            self.symbols[key] = "s%d" % self.count
        return self.symbols[key]

    def leaf(self, netlist, net):
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        if net in netlist.inputs:
            key = ("leaf", "port " + net)
        else:
            driver = netlist.driver.get(net)
            if driver is None:
                return "false"
            inst, pin = driver
            if netlist.combinational(inst):
                return None
            key = ("leaf", "register %s %s" % (inst, pin))
        if key not in self.symbols:
            self.lines.append("(declare-const %s Bool)" % self.symbol(key))
        return self.symbols[key]

    def term(self, tag, netlist, functions, net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.symbols or self.leaf(netlist, current) is not None:
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            master, pins = netlist.instances[inst]
            names, _, tree = functions[master][pin]
            pending = []
            terms = {}
            for name in names:
                item = pins.get(name, "1'b0")
                known = self.leaf(netlist, item)
                if known is None:
                    known = self.symbols.get((tag, item))
                if known is None:
                    pending.append(item)
                else:
                    terms[name] = known
            if pending:
                stack.extend(pending)
                continue
            self.lines.append("(define-fun %s () Bool %s)" % (self.symbol(key), smt_text(tree, terms)))
            stack.pop()
        known = self.leaf(netlist, net)
        return known if known is not None else self.symbols[(tag, net)]

    def equal(self, pairs, path):
        """pairs: (new term, routed term). Returns one verdict each."""
        if not pairs:
            return []
        text = list(self.lines)
        for left, right in pairs:
            text.append("(push)")
            text.append("(assert (not (= %s %s)))" % (left, right))
            text.append("(check-sat)")
            text.append("(pop)")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        result = subprocess.run(["z3", path], capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(pairs):
            raise SystemExit("cones: the solver answered %d of %d queries: %s" % (len(answers), len(pairs), result.stderr[:400]))
        return [answer == "unsat" for answer in answers]


# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------
def end_points(netlist):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.combinational(name):
            continue
        for pin, net in pins.items():
            if netlist.is_output(master, pin) or SCAN_PINS.match(pin):
                continue
            points[(name, pin)] = net
    for net in netlist.outputs:
        if not UNCOMPARED_PORTS.match(net):
            points[("", net)] = net
    return points


def port_buffer_input(netlist, point):
    """An output port driven by a lone buffer is compared at the buffer's input."""
    inst, pin = point
    if inst:
        return point
    driver = netlist.driver.get(pin)
    if driver is None:
        return point
    master, pins = netlist.instances[driver[0]]
    if master.startswith("BUF") and len(netlist.loads.get(pin, [])) == 1:
        return (driver[0], "A")
    return point


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    new_path, routed_path, def_path, patch_path, report_path = sys.argv[1:6]
    cells = read_liberty(sys.argv[6:])
    upper = upper_nets(def_path)
    new = Netlist(new_path, cells)
    routed = Netlist(routed_path, cells)
    new_functions = cell_functions(cells, new)
    routed_functions = cell_functions(cells, routed)
    new_value = simulate(new, new_functions)
    routed_value = simulate(routed, routed_functions)

    prover = Prover()
    proof_path = patch_path + ".smt2"

    # Routed nets by value. A net after a port's buffer is taken before the
    # port's own net, and a root net before the nets of its buffers.
    def rank(net):
        ports = 1 if net in routed.inputs or net in routed.outputs else 0
        high = 1 if net in upper else 0
        driver = routed.driver.get(net)
        buffered = 0
        if driver is not None:
            master = routed.instances[driver[0]][0]
            buffered = 1 if re.match(r"^(BUF|HB|CKINV)", master) else 0
        return (high, ports, buffered, net)

    by_value = {}
    for net, number in routed_value.items():
        if net.startswith("1'b") or net.startswith("clknet") or number in (0, MASK):
            continue
        if net not in routed.driver and net not in routed.inputs:
            continue
        by_value.setdefault(number, []).append(net)
    for nets in by_value.values():
        nets.sort(key=rank)

    def new_term(net):
        return prover.term("new", new, new_functions, net)

    def routed_term(net):
        return prover.term("routed", routed, routed_functions, net)

    # Changed and new end points. Equal words are proved equal.
    candidates = []
    changed = []
    new_registers = []
    for point, net in sorted(end_points(new).items()):
        inst, pin = point
        if inst and inst not in routed.instances:
            if inst not in new_registers:
                new_registers.append(inst)
            continue
        routed_point = port_buffer_input(routed, point)
        if routed_point[0]:
            routed_net = routed.instances[routed_point[0]][1].get(routed_point[1])
        else:
            routed_net = routed_point[1]
        if routed_net is None or routed_value.get(routed_net) != new_value.get(net):
            changed.append((routed_point, net, routed_net))
        else:
            candidates.append((routed_point, net, routed_net))
    verdicts = prover.equal([(new_term(net), routed_term(routed_net)) for _, net, routed_net in candidates],
                            proof_path)
    proved_points = 0
    for candidate, equal in zip(candidates, verdicts):
        if equal:
            proved_points += 1
        else:
            changed.append(candidate)
    changed.sort()

    # Cones of NEW.v down to routed nets of the same value, walked again
    # until every routed net that the walk takes is proved equal
    proved = {}
    while True:
        added = {}
        made_nets = {}
        used_routed = {}
        unproved = []
        names_taken = set(routed.instances) | set(routed.driver) | set(routed.loads)

        def eco_net_name(net):
            base = "eco_" + re.sub(r"[^\w.\[\]]", "_", net)
            name = base
            index = 0
            while name in names_taken:
                index += 1
                name = "%s_%d" % (base, index)
            names_taken.add(name)
            return name

        def net_for(net):
            if net.startswith("1'b"):
                return net
            if net in made_nets:
                return made_nets[net]
            driver = new.driver.get(net)
            if driver is None and net not in new.inputs:
                raise SystemExit("cones: %s is undriven in the new netlist" % net)
            if driver is not None and not new.combinational(driver[0]):
                inst, pin = driver
                if inst not in new_registers:
                    key = "register %s %s" % (inst, pin)
                    found = [item for item in by_value.get(new_value.get(net), [])
                             if routed.driver.get(item) == (inst, pin)]
                    if not found:
                        raise SystemExit("cones: register %s of the new netlist has no routed twin" % inst)
                    used_routed[found[0]] = used_routed.get(found[0], 0) + 1
                    made_nets[net] = found[0]
                    return found[0]
                made_nets[net] = eco_net_name(net)
                return made_nets[net]
            for found in by_value.get(new_value.get(net), []):
                verdict = proved.get((net, found))
                if verdict is False or (found in upper and driver is not None):
                    continue
                if verdict is None:
                    unproved.append((net, found))
                used_routed[found] = used_routed.get(found, 0) + 1
                made_nets[net] = found
                return found
            if driver is None:
                raise SystemExit("cones: input %s has no routed net" % net)
            made_nets[net] = eco_net_name(net)
            copy_cell(driver[0])
            return made_nets[net]

        def copy_cell(inst):
            if inst in added:
                return
            master, pins = new.instances[inst]
            prefix, _, leaf = inst.rpartition(".")
            name = "%s%seco%s" % (prefix, "." if prefix else "", leaf.strip("_") or "cell")
            while name in names_taken:
                name += "_"
            names_taken.add(name)
            connections = {}
            added[inst] = [name, master, connections]
            for pin, net in pins.items():
                if new.is_output(master, pin):
                    connections[pin] = made_nets.get(net) or eco_net_name(net)
                    made_nets[net] = connections[pin]
            for pin, net in pins.items():
                if not new.is_output(master, pin):
                    connections[pin] = net_for(net)

        reconnect = []
        for routed_point, net, routed_net in changed:
            reconnect.append((routed_point[0], routed_point[1], net_for(net), routed_net))

        registers = []
        for inst in new_registers:
            master, pins = new.instances[inst]
            connections = {}
            for pin, net in pins.items():
                if new.is_output(master, pin):
                    connections[pin] = made_nets.get(net) or eco_net_name(net)
                    made_nets[net] = connections[pin]
            registers.append([inst, master, connections])
        for register in registers:
            inst, master, connections = register
            for pin, net in new.instances[inst][1].items():
                if not new.is_output(master, pin):
                    connections[pin] = net_for(net)

        if not unproved:
            break
        verdicts = prover.equal([(new_term(net), routed_term(found)) for net, found in unproved], proof_path)
        for pair, equal in zip(unproved, verdicts):
            proved[pair] = equal

    # Clock classes: the routed registers whose clock pin has the value of a
    # new register's clock. A new register takes its clock leaf from one of
    # its class, chosen by place in the layout.
    classes = {}
    register_class = {}
    for register in registers:
        inst = register[0]
        number = new_value.get(new.instances[inst][1].get("CLK"))
        if number not in classes:
            siblings = []
            for name, (other_master, pins) in routed.instances.items():
                if "CLK" in pins and other_master.startswith(("SDF", "DFF")) \
                        and routed_value.get(pins["CLK"]) == number:
                    siblings.append(name)
            if not siblings:
                raise SystemExit("cones: no routed register shares the clock of " + inst)
            classes[number] = (len(classes), sorted(siblings))
        register_class[inst] = classes[number][0]

    # Routed cells that drive nothing once the changed end points move
    loads = {net: len(items) for net, items in routed.loads.items()}
    for inst, pin, made, old in reconnect:
        if old is not None:
            loads[old] = loads.get(old, 0) - 1
    for net, count in used_routed.items():
        loads[net] = loads.get(net, 0) + count
    removed = []
    removed_set = set()
    work = [old for _, _, _, old in reconnect if old is not None]
    while work:
        net = work.pop()
        if loads.get(net, 0) > 0 or net in routed.outputs or net in routed.inputs:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] in removed_set or not routed.combinational(driver[0]):
            continue
        inst = driver[0]
        master, pins = routed.instances[inst]
        outputs = [item for pin, item in pins.items() if routed.is_output(master, pin)]
        if any(loads.get(item, 0) > 0 or item in routed.outputs for item in outputs):
            continue
        removed.append(inst)
        removed_set.add(inst)
        for pin, item in pins.items():
            if not routed.is_output(master, pin):
                loads[item] = loads.get(item, 0) - 1
                work.append(item)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    def tcl(text):
        return "{" + text + "}"

    with open(patch_path, "w") as handle:
        handle.write("# Generated by flow/gemm_core_progress/cones.py from %s and %s\n" % (new_path, routed_path))
        handle.write("set eco_removed {\n")
        for inst in sorted(removed):
            handle.write("    %s\n" % tcl(inst))
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for name, master, connections in sorted(added.values()):
            pins = " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(connections.items()))
            handle.write("    {%s %s {%s}}\n" % (tcl(name), master, pins))
        handle.write("}\n")
        handle.write("set eco_clock_classes {\n")
        for index, siblings in sorted(classes.values()):
            handle.write("    %d {%s}\n" % (index, " ".join(tcl(name) for name in siblings)))
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for inst, master, connections in registers:
            pins = " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(connections.items()))
            handle.write("    {%s %s {%s} %d}\n" % (tcl(inst), master, pins, register_class[inst]))
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for inst, pin, made, old in reconnect:
            handle.write("    {%s %s %s %s}\n" % (tcl(inst), tcl(pin), tcl(made), tcl(old or "")))
        handle.write("}\n")

    new_counts = {}
    for name, master, connections in added.values():
        new_counts[master] = new_counts.get(master, 0) + 1
    with open(report_path, "w") as handle:
        handle.write("patch of %s against %s\n" % (new_path, routed_path))
        handle.write("changed end points   %6d\n" % len(changed))
        handle.write("new registers        %6d\n" % len(registers))
        handle.write("cells added          %6d\n" % len(added))
        handle.write("routed nets reused   %6d\n" % len(used_routed))
        handle.write("end points proved    %6d\n" % proved_points)
        handle.write("reused nets on M6/M7 %6d\n" % len([net for net in used_routed if net in upper]))
        handle.write("net pairs proved     %6d of %d\n" % (sum(proved.values()), len(proved)))
        handle.write("cells removed        %6d\n" % len(removed))
        handle.write("\n")
        for routed_point, net, routed_net in changed:
            handle.write("changed %s/%s\n" % routed_point)
        for inst, master, _ in registers:
            handle.write("register %s %s\n" % (inst, master))
        for inst in sorted(removed):
            handle.write("removed %s %s\n" % (inst, routed.instances[inst][0]))
        for name, master, _ in sorted(added.values()):
            handle.write("added %s %s\n" % (name, master))
    print(open(report_path).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
