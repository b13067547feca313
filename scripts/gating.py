#!/usr/bin/env python3
# ============================================================================
# gating.py : flop clocking classes, enable duty and power by unit
# ============================================================================

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys
import tomllib


class GatingError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^()'&|])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise GatingError("function '%s' can't be parsed" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise GatingError("function '%s' has an open bracket" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise GatingError("function '%s' can't be parsed" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise GatingError("function '%s' has text left over" % text)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask & ~evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.clock_pin = None
        self.state = None
        self.state_complement = None
        self.next_state = None
        self.gate_clock = None
        self.gate_output = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            in_ff = False
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", stripped)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    in_ff = False
                    continue
                if cell is None:
                    continue
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(2)
                    direction = None
                    in_ff = False
                    continue
                match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    cell.kind = "flop" if match.group(1) == "ff" else "latch"
                    cell.state, cell.state_complement = match.group(2), match.group(3)
                    in_ff = True
                    pin = None
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"(function|clocked_on|next_state)\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    key, text = match.groups()
                    if in_ff and key == "clocked_on":
                        cell.clock_pin = text.strip()
                    elif in_ff and key == "next_state":
                        cell.next_state = parse_expression(text)
                    elif key == "function" and pin is not None and direction == "output":
                        cell.outputs[pin] = parse_expression(text)
                    continue
                if stripped.startswith("clock_gate_clock_pin") and pin is not None:
                    cell.gate_clock = pin
                elif stripped.startswith("clock_gate_out_pin") and pin is not None:
                    cell.gate_output = pin
    return cells


def liberty_paths(views, corner):
    paths = sorted(glob.glob(os.path.join(views, "asap7sc7p5t_*_%s_*.lib*" % corner)))
    if not paths:
        raise GatingError("no %s Liberty views in %s" % (corner, views))
    return paths


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
STATEMENT = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*$", re.S)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)


def read_netlist(path, cells):
    if not os.path.isfile(path):
        raise GatingError("netlist %s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise GatingError("%s holds %d modules, a flat netlist has one" % (path, len(modules)))
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, _, high, low, name = match.groups()
            if kind in ("input", "output"):
                name = plain(name)
                bits = [name] if high is None else ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
                (netlist.inputs if kind == "input" else netlist.outputs).update(bits)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise GatingError("netlist statement can't be parsed: %s" % " ".join(statement.split())[:120])
        cell_name, instance, connections = match.groups()
        if cell_name in ("assign", "module"):
            raise GatingError("netlist statement can't be parsed: %s" % " ".join(statement.split())[:120])
        instance = plain(instance)
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [plain(bit) for bit in net[1:-1].split(",")]
            elif net:
                pins[pin] = plain(net)
        cell = cells.get(cell_name)
        netlist.instances[instance] = (cell_name, pins)
        for pin, net in pins.items():
            if isinstance(net, list):
                continue
            # A macro's scalar pins (clock and strobes) count as loads, and
            # its bus outputs are left without a driver.
            if cell is not None and pin in cell.outputs:
                netlist.driver[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    for name in netlist.inputs:
        netlist.driver[name] = ("", name)
    return netlist


# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
def single_input(cell):
    """Buffer (+1) or inverter (-1) of one input, or 0."""
    if cell is None or cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return 0
    tree = list(cell.outputs.values())[0]
    if tree == ("var", cell.inputs[0]):
        return 1
    if tree == ("not", ("var", cell.inputs[0])):
        return -1
    return 0


def trace_clock(netlist, cells, net, clocks):
    """Follow a clock pin's net back to a port, through buffers, inverters
    and clock gates. Returns (port, gates, inversions) or a reason."""
    gates = []
    inversions = 0
    for _ in range(200):
        if net in clocks:
            return net, gates, inversions
        if net not in netlist.driver:
            return "net %s has no driver" % net
        instance, pin = netlist.driver[net]
        if instance == "":
            return "clock pin reached input port %s, which is no clock" % pin
        cell_name, pins = netlist.instances[instance]
        cell = cells[cell_name]
        if cell.kind == "gate" and pin == cell.gate_output:
            gates.append(instance)
            net = pins.get(cell.gate_clock)
            continue
        polarity = single_input(cell)
        if polarity == 0:
            return "clock pin reached %s (%s) pin %s, which is neither a buffer, an inverter nor a clock gate" % (
                instance, cell_name, pin)
        if polarity < 0:
            inversions += 1
        net = pins.get(cell.inputs[0])
    return "clock path from %s is longer than 200 cells" % net


def constant_nets(netlist, cells, scan_enable):
    """Nets held constant in functional mode: tie cells, and the scan enable
    port with its buffers and inverters."""
    constants = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None or cell.kind != "logic" or cell.inputs:
            continue
        for pin, tree in cell.outputs.items():
            if tree is not None and tree[0] == "const" and pin in pins:
                constants[pins[pin]] = tree[1]
    if scan_enable not in netlist.inputs:
        raise GatingError("netlist has no input port %s" % scan_enable)
    pending = [(scan_enable, 0)]
    while pending:
        net, value = pending.pop()
        constants[net] = value
        for instance, pin in netlist.loads.get(net, []):
            cell_name, pins = netlist.instances[instance]
            polarity = single_input(cells.get(cell_name))
            if polarity:
                output = pins.get(list(cells[cell_name].outputs)[0])
                if output and output not in constants:
                    pending.append((output, value if polarity > 0 else 1 - value))
    return constants


# ----------------------------------------------------------------------------
# Hold condition of one flop
# ----------------------------------------------------------------------------
# The cone of the next state holds every gate on a path from the flop's own
# output back to its inputs (up to six gates, buffers and inverters free,
# fewer where the cone grows too wide), and the side inputs of those gates
# expanded further while the cone has at most LEAF_LIMIT free nets. Cutting a cone keeps the search sound: a net
# left free may take any value, so a hold found on the cut cone also holds
# on the whole one.
PATH_DEPTHS = (6, 4, 3, 2, 1)
SIDE_DEPTH = 3
LEAF_LIMIT = 15
CUBE_LIMIT = 12
PATTERNS = {}


def patterns(count):
    if count not in PATTERNS:
        width = 1 << count
        rows = []
        for index in range(count):
            span = 1 << index
            block = ((1 << span) - 1) << span
            size = 2 * span
            while size < width:
                block |= block << size
                size *= 2
            rows.append(block & ((1 << width) - 1))
        PATTERNS[count] = (rows, (1 << width) - 1)
    return PATTERNS[count]


class Cone:
    def __init__(self):
        self.nodes = {}
        self.leaves = []
        self.roots = {}


def logic_driver(netlist, cells, net):
    driver = netlist.driver.get(net)
    if not driver or not driver[0]:
        return None
    cell_name, pins = netlist.instances[driver[0]]
    cell = cells.get(cell_name)
    if cell is None or cell.kind != "logic" or cell.outputs.get(driver[1]) is None:
        return None
    inputs = [pins.get(pin) for pin in cell.inputs]
    if None in inputs:
        return None
    return driver[0], cell, cell.outputs[driver[1]], inputs


def build_cone(netlist, cells, constants, flop, cell, pins, path_depth):
    state_net = None
    state_sign = 1
    for pin, tree in cell.outputs.items():
        if pin in pins and tree in (("var", cell.state), ("var", cell.state_complement)):
            state_net = pins[pin]
            state_sign = 1 if tree[1] == cell.state else -1
    cone = Cone()
    cone.leaves.append("__state__")
    for pin in variables(cell.next_state):
        if pin == cell.clock_pin:
            continue
        if pin not in pins:
            raise GatingError("flop %s has no net on pin %s" % (flop, pin))
        cone.roots[pin] = pins[pin]

    # gates on a path from the own output
    parents = collections.defaultdict(set)
    depth_of = {}
    pending = collections.deque((net, 0) for net in cone.roots.values())
    while pending:
        net, depth = pending.popleft()
        if net in depth_of or net in constants or net == state_net or len(depth_of) > 4000:
            continue
        depth_of[net] = depth
        driver = logic_driver(netlist, cells, net)
        if driver is None:
            continue
        step = 0 if single_input(driver[1]) else 1
        if depth + step > path_depth:
            continue
        for input_net in driver[3]:
            parents[input_net].add(net)
            pending.append((input_net, depth + step))
    on_path = set()
    pending = [state_net] if state_net in parents else []
    while pending:
        net = pending.pop()
        for parent in parents.get(net, ()):
            if parent not in on_path:
                on_path.add(parent)
                pending.append(parent)

    def place(net):
        if net in cone.nodes:
            return False
        if net in constants:
            cone.nodes[net] = ("const", constants[net])
        elif net == state_net:
            cone.nodes[net] = ("state", state_sign)
        else:
            return True
        return False

    side = []
    for net in sorted(on_path):
        if not place(net):
            continue
        driver = logic_driver(netlist, cells, net)
        cone.nodes[net] = ("cell", driver[0], driver[2], dict(zip(driver[1].inputs, driver[3])))
    for net in sorted(on_path):
        for input_net in cone.nodes[net][3].values() if cone.nodes[net][0] == "cell" else ():
            if input_net not in on_path:
                side.append((input_net, 0))
    for net in cone.roots.values():
        if net not in on_path:
            side.append((net, 0))

    # side inputs, widest first until the leaf limit
    pending = collections.deque(side)
    while pending:
        net, depth = pending.popleft()
        if not place(net):
            continue
        driver = logic_driver(netlist, cells, net)
        expand = driver is not None
        if expand:
            step = 0 if single_input(driver[1]) else 1
            fresh = {input_net for input_net in driver[3] if input_net not in cone.nodes}
            open_nets = {item[0] for item in pending if item[0] not in cone.nodes}
            if depth + step > SIDE_DEPTH or \
                    len(cone.leaves) + len(open_nets | fresh) > LEAF_LIMIT + 1:
                expand = False
        if not expand:
            cone.nodes[net] = ("leaf", len(cone.leaves))
            cone.leaves.append(net)
            continue
        cone.nodes[net] = ("cell", driver[0], driver[2], dict(zip(driver[1].inputs, driver[3])))
        for input_net in driver[3]:
            pending.append((input_net, depth + step))
    if len(cone.leaves) > LEAF_LIMIT + 1:
        return None
    return cone


def cone_values(cone):
    rows, mask = patterns(len(cone.leaves))
    values = {}
    supports = {}

    def value(net):
        if net in values:
            return values[net]
        node = cone.nodes[net]
        if node[0] == "const":
            values[net] = mask if node[1] else 0
            supports[net] = frozenset()
        elif node[0] == "state":
            values[net] = rows[0] if node[1] > 0 else mask & ~rows[0]
            supports[net] = frozenset([0])
        elif node[0] == "leaf":
            values[net] = rows[node[1]]
            supports[net] = frozenset([node[1]])
        else:
            inputs = {pin: value(input_net) for pin, input_net in node[3].items()}
            values[net] = evaluate(node[2], inputs, mask)
            supports[net] = frozenset().union(*[supports[input_net] for input_net in node[3].values()])
        return values[net]

    for net in cone.roots.values():
        value(net)
    return values, supports, rows, mask


def hold_condition(cone, cell):
    """The widest condition on nets of the cone, off the flop's own output,
    under which the next state equals the state: one net, two nets, or a
    greedy product of up to CUBE_LIMIT nets."""
    values, supports, rows, mask = cone_values(cone)
    root_values = {pin: values[net] for pin, net in cone.roots.items()}
    following = evaluate(cell.next_state, root_values, mask)
    changes = (following ^ rows[0]) & mask
    if changes == 0 or changes == mask:
        return None, values, supports
    literals = []
    for net in values:
        if 0 in supports[net] or not supports[net]:
            continue
        for level in (0, 1):
            condition = values[net] if level else mask & ~values[net]
            if condition:
                literals.append(((net, level), condition))

    best = None
    for literal, condition in literals:
        if not condition & changes:
            if best is None or condition.bit_count() > best[0]:
                best = (condition.bit_count(), (literal,))
    if best is None:
        for first in range(len(literals)):
            for second in range(first + 1, len(literals)):
                condition = literals[first][1] & literals[second][1]
                if condition and not condition & changes:
                    if best is None or condition.bit_count() > best[0]:
                        best = (condition.bit_count(), (literals[first][0], literals[second][0]))
    if best is None:
        # The state is the lowest pattern bit, so a pair of neighbouring
        # patterns differs in the state alone. The product is grown on the
        # even patterns whose pair both hold.
        even = mask & ~rows[0]
        holds = even & ~changes & ~(changes >> 1)
        wrong_all = even & ~holds
        cube = even
        chosen = []
        while cube & wrong_all and len(chosen) < CUBE_LIMIT:
            left = (cube & wrong_all).bit_count()
            pick = None
            for literal, condition in literals:
                narrowed = cube & condition
                wrong = (narrowed & wrong_all).bit_count()
                if not narrowed or wrong >= left:
                    continue
                score = ((narrowed & holds).bit_count(), -wrong)
                if pick is None or score > pick[0]:
                    pick = (score, literal, narrowed)
            if pick is None:
                break
            chosen.append(pick[1])
            cube = pick[2]
        if cube and not cube & wrong_all:
            best = (cube.bit_count(), tuple(chosen))
    return (best[1] if best else None), values, supports


def root_of(netlist, cells, net, level):
    """Walks a net back through buffers and inverters to its first other
    driver, carrying the level."""
    for _ in range(100):
        driver = netlist.driver.get(net)
        if not driver or not driver[0]:
            break
        cell_name, pins = netlist.instances[driver[0]]
        polarity = single_input(cells.get(cell_name))
        if polarity == 0:
            break
        net = pins.get(cells[cell_name].inputs[0])
        if polarity < 0:
            level = 1 - level
    return net, level


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def unit_of(instance):
    parts = instance.split(".")
    if len(parts) > 2:
        return ".".join(parts[:2])
    if len(parts) == 2:
        return parts[0]
    return ""


def register_name(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------
# classify
# ----------------------------------------------------------------------------
def classify(arguments):
    cells = read_liberty(liberty_paths(arguments.views, "TT"))
    netlist = read_netlist(arguments.netlist, cells)
    unknown = sorted({cell_name for cell_name, _ in netlist.instances.values()
                      if cell_name not in cells and cell_name not in arguments.macro})
    if unknown:
        raise GatingError("cells without a Liberty view: %s" % ", ".join(unknown[:10]))
    clocks = arguments.clock
    for clock in clocks:
        if clock not in netlist.inputs:
            raise GatingError("netlist has no clock port %s" % clock)
    constants = constant_nets(netlist, cells, arguments.scan_enable)

    rows = []
    failures = []
    gate_rows = []
    shallow = 0
    for instance in sorted(netlist.instances):
        cell_name, pins = netlist.instances[instance]
        cell = cells.get(cell_name)
        if cell is None:
            continue
        if cell.kind == "gate":
            result = trace_clock(netlist, cells, pins.get(cell.gate_clock), clocks)
            if isinstance(result, str):
                failures.append("%s: %s" % (instance, result))
            else:
                gate_rows.append((instance, result[0], len(result[1])))
            continue
        if cell.kind == "latch":
            failures.append("%s: latch %s is neither a flop nor a clock gate" % (instance, cell_name))
            continue
        if cell.kind != "flop":
            continue
        if cell.clock_pin not in pins:
            failures.append("%s: clock pin %s is not connected" % (instance, cell.clock_pin))
            continue
        result = trace_clock(netlist, cells, pins[cell.clock_pin], clocks)
        if isinstance(result, str):
            failures.append("%s: %s" % (instance, result))
            continue
        clock, gates, inversions = result
        if "SE" in pins and constants.get(pins["SE"]) != 0:
            failures.append("%s: scan enable net %s is not held at 0 in functional mode" % (instance, pins["SE"]))
            continue
        if inversions % 2:
            failures.append("%s: clock %s arrives inverted" % (instance, clock))
            continue
        for path_depth in PATH_DEPTHS:
            cone = build_cone(netlist, cells, constants, instance, cell, pins, path_depth)
            if cone is not None:
                break
        else:
            failures.append("%s: no cone of at most %d free nets" % (instance, LEAF_LIMIT))
            continue
        if path_depth != PATH_DEPTHS[0]:
            shallow += 1
        condition, values, supports = hold_condition(cone, cell)
        parts = []
        mux = []
        if condition:
            for net, level in condition:
                root, root_level = root_of(netlist, cells, net, level)
                parts.append("%s=%d" % (root, root_level))
            for net, node in cone.nodes.items():
                if node[0] == "cell" and 0 in supports.get(net, ()):
                    driver_cell = cells[netlist.instances[node[1]][0]]
                    if single_input(driver_cell) <= 0:
                        mux.append(node[1])
        if gates:
            kind = "gated"
        elif condition:
            kind = "hold"
        else:
            kind = "every_cycle"
        rows.append([instance, unit_of(instance), cell_name, clock, kind,
                     ",".join(gates) or "-", sorted(set(parts)), ",".join(sorted(set(mux))) or "-"])
    if not rows:
        failures.append("no flop found in %s" % arguments.netlist)

    # A group is the set of flops whose hold conditions share the same nets.
    # Terms that one flop's condition names alone (its own data, zero while
    # the shared enable is off) are left out of the group's enable, and so
    # are terms named in three units or more, such as the synchronized reset.
    named = collections.Counter(part for row in rows for part in row[6])
    units_naming = collections.defaultdict(set)
    for row in rows:
        for part in row[6]:
            units_naming[part].add(row[1])
    for row in rows:
        shared = [part for part in row[6] if named[part] > 1 and len(units_naming[part]) < 3]
        row.append("&".join(row[6]) or "-")
        row[6] = "&".join(shared or row[6]) or "-"

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("# written by scripts/gating.py classify from %s\n" % arguments.netlist)
        handle.write("instance\tunit\tcell\tclock\tclass\tgates\tenable\tmux\tcondition\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "gates.tsv"), "w") as handle:
        handle.write("# written by scripts/gating.py classify\n")
        handle.write("gate\tclock\tgates_above\n")
        for row in gate_rows:
            handle.write("%s\t%s\t%d\n" % row)
    counts = collections.Counter(row[4] for row in rows)
    print("gating: %d flops, %d gated, %d hold, %d every cycle, %d clock gates, %d unclassified, "
          "%d cones cut short" % (len(rows), counts["gated"], counts["hold"], counts["every_cycle"],
                                  len(gate_rows), len(failures), shallow))
    if failures:
        for line in failures[:20]:
            print("gating: UNCLASSIFIED %s" % line)
        raise GatingError("%d flops or gates left unclassified" % len(failures))


def read_classes(path):
    if not os.path.isfile(path):
        raise GatingError("class table %s is missing" % path)
    rows = []
    with open(path) as handle:
        header = None
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise GatingError("%s:%d can't be parsed" % (path, number))
            rows.append(dict(zip(header, fields)))
    return rows


def hold_groups(rows):
    """Hold flops of one clock that share one enable."""
    groups = collections.defaultdict(list)
    for row in rows:
        if row["class"] == "hold":
            groups[(row["enable"], row["clock"])].append(row)
    return groups


# ----------------------------------------------------------------------------
# check
# ----------------------------------------------------------------------------
# Every hold group of group_bits or more must be listed, register by
# register, in the table of groups that stay on a hold mux. The table is the
# one that the specification includes, so it carries no comment lines.
LISTED_HEADER = ["Registers", "Bits", "Reason"]
REGISTER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*(\.[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*)*")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[\d+\]$")


def base_name(instance):
    name = SUFFIX.sub("", instance)
    while INDEX.search(name):
        name = INDEX.sub("", name)
    return name


def listed_name(instance, listed):
    """The listed name that covers a flop, if any. A listed name may keep
    leading indices of an array (slot_desc[0])."""
    name = SUFFIX.sub("", instance)
    while True:
        if name in listed:
            return name
        if not INDEX.search(name):
            return None
        name = INDEX.sub("", name)


def read_listed(path):
    if not os.path.isfile(path):
        raise GatingError("listed groups file %s is missing" % path)
    entries = []
    errors = []
    first_line = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != LISTED_HEADER:
        errors.append("%s:1 header is not %s" % (path, " / ".join(LISTED_HEADER)))
        lines = lines[:1]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            errors.append("%s:%d has %d fields, not 3" % (path, number, len(fields)))
            continue
        registers, bits, reason = (field.strip() for field in fields)
        names = registers.split()
        bad = [name for name in names if not REGISTER.fullmatch(name)]
        twice = [name for name in names if name in first_line]
        if not names or bad:
            errors.append("%s:%d register names can't be parsed: '%s'" % (path, number, registers))
        elif twice:
            errors.append("%s:%d %s is listed on line %d already" % (path, number, twice[0], first_line[twice[0]]))
        elif not bits.isdigit() or int(bits) == 0:
            errors.append("%s:%d bits '%s' is not a count" % (path, number, bits))
        elif not reason or '"' in reason:
            errors.append("%s:%d reason is empty or quoted" % (path, number))
        else:
            entries.append({"line": number, "registers": names, "bits": int(bits)})
            for name in names:
                first_line[name] = number
    if errors:
        for line in errors:
            print("gating-check: UNPARSED %s" % line)
        raise GatingError("unparsed lines in %s: %d" % (path, len(errors)))
    return entries


def check(arguments):
    try:
        rows = read_classes(arguments.classes)
        entries = read_listed(arguments.listed)
    except GatingError as error:
        print("gating-check: FAIL %s" % error)
        print("GATING CHECK FAIL")
        return 1

    listed = {name: entry for entry in entries for name in entry["registers"]}
    matched = collections.Counter()
    for row in rows:
        if row["class"] == "hold":
            name = listed_name(row["instance"], listed)
            if name is not None:
                matched[listed[name]["line"]] += 1

    groups = hold_groups(rows)
    large = sorted(((key, members) for key, members in groups.items() if len(members) >= arguments.group_bits),
                   key=lambda item: (-len(item[1]), item[0]))
    unlisted = []
    for (enable, clock), members in large:
        names = sorted({base_name(row["instance"]) for row in members})
        missing = sorted({base_name(row["instance"]) for row in members
                          if listed_name(row["instance"], listed) is None})
        if missing:
            unlisted.append((enable, clock, len(members), names, missing))

    print("gating-check: %s, %d hold groups of %d bits or more, %d listed, %d unlisted of %d flops" % (
        arguments.classes, len(large), arguments.group_bits, len(large) - len(unlisted), len(unlisted),
        sum(group[2] for group in unlisted)))
    for enable, clock, bits, names, missing in unlisted:
        print("UNLISTED %5d bits of %-8s enable %s" % (bits, clock, enable))
        print("               registers %s" % " ".join(names))
        if missing != names:
            print("               not listed %s" % " ".join(missing))
    for entry in entries:
        count = matched[entry["line"]]
        if count == 0:
            print("gating-check: WARNING %s:%d (%s) matches no hold flop" % (
                arguments.listed, entry["line"], " ".join(entry["registers"])))
        elif count != entry["bits"]:
            print("gating-check: WARNING %s:%d lists %d bits, %d hold flops match" % (
                arguments.listed, entry["line"], entry["bits"], count))
    if unlisted:
        print("GATING CHECK FAIL")
        return 1
    print("GATING CHECK PASS")
    return 0


# ----------------------------------------------------------------------------
# bench
# ----------------------------------------------------------------------------
# The workload run of the top-level testbench on the routed netlist, under a
# top that dumps every net of the flat netlist and none inside the cells.
BENCH_TOP = """`timescale 1ns/1ps

module gating_activity;
  citrine_ibc_tb bench ();

  initial begin
    $dumpfile("%s");
    $dumpvars(1, bench.dut);
  end
endmodule
"""


def bench(arguments):
    for path in [arguments.netlist] + arguments.cells + arguments.sources:
        if not os.path.isfile(path):
            raise GatingError("simulation input %s is missing" % path)
    os.makedirs(arguments.dir, exist_ok=True)
    top = os.path.join(arguments.dir, "gating_activity.sv")
    with open(top, "w") as handle:
        handle.write("// written by scripts/gating.py bench\n")
        handle.write(BENCH_TOP % os.path.abspath(arguments.vcd))
    with open(os.path.join(arguments.dir, "files.f"), "w") as handle:
        for word in arguments.gate_options.split():
            handle.write(word + "\n")
        for path in arguments.cells + [arguments.netlist] + arguments.sources + [top]:
            handle.write(os.path.abspath(path) + "\n")
        for word in arguments.plusargs.split():
            handle.write(word + "\n")


# ----------------------------------------------------------------------------
# activity
# ----------------------------------------------------------------------------
# Every net of the dump gets its toggle count and the share of the run it
# was high. The hold condition of every group is also sampled at each rising
# edge of its clock after the reset port is released, which gives the share
# of cycles in which the group loads.
def activity(arguments):
    if not os.path.isfile(arguments.vcd):
        raise GatingError("activity dump %s is missing" % arguments.vcd)
    rows = read_classes(arguments.classes)
    sampled = collections.defaultdict(set)
    for row in rows:
        if row["class"] == "hold":
            sampled[row["clock"]].add(row["enable"])

    handle = open(arguments.vcd, "rb")
    codes = {}
    scope = []
    scope_path = arguments.scope.split(".")
    for line in handle:
        if line.startswith(b"$enddefinitions"):
            break
        words = line.split()
        if not words:
            continue
        if words[0] == b"$scope":
            scope.append(words[2].decode())
        elif words[0] == b"$upscope":
            scope.pop()
        elif words[0] == b"$var":
            if scope != scope_path:
                continue
            width = int(words[2])
            name = plain(words[4].decode())
            if width == 1:
                bits = [name]
            else:
                match = re.match(r"\[(\d+):(\d+)\]", words[5].decode())
                if not match:
                    raise GatingError("dump variable %s has no range" % name)
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                if len(bits) != width:
                    raise GatingError("dump variable %s has a range of the wrong width" % name)
            codes[words[3]] = bits
    else:
        raise GatingError("dump %s has no end of definitions" % arguments.vcd)
    if not codes:
        raise GatingError("dump %s holds no variable in scope %s" % (arguments.vcd, arguments.scope))

    names = []
    index_of = {}
    for code, bits in codes.items():
        index_of[code] = len(names)
        names.extend(bits)
    count = len(names)
    bit_index = {name: position for position, name in enumerate(names)}
    for clock in list(sampled) + [arguments.reset]:
        if clock not in bit_index:
            raise GatingError("dump has no net %s" % clock)
    conditions = {}
    for clock, keys in sampled.items():
        for key in sorted(keys):
            terms = []
            for part in key.split("&"):
                net, level = part.rsplit("=", 1)
                if net not in bit_index:
                    raise GatingError("dump has no enable net %s" % net)
                terms.append((bit_index[net], level.encode()))
            conditions.setdefault(clock, []).append((key, terms))

    value = [b"x"] * count
    toggles = [0] * count
    high_time = [0] * count
    since = [0] * count
    clock_bits = {bit_index[clock]: clock for clock in sampled}
    reset_bit = bit_index[arguments.reset]
    sample_hold = {clock: [0] * len(items) for clock, items in conditions.items()}
    sample_known = {clock: [0] * len(items) for clock, items in conditions.items()}
    edges = collections.Counter()
    now = 0
    pending = []

    def settle(time):
        rising = [bit for bit, new in pending if bit in clock_bits and value[bit] == b"0" and new == b"1"]
        if rising and value[reset_bit] == b"1":
            for bit in rising:
                clock = clock_bits[bit]
                edges[clock] += 1
                holds = sample_hold[clock]
                knowns = sample_known[clock]
                for position, (key, terms) in enumerate(conditions[clock]):
                    levels = [value[bit] for bit, _ in terms]
                    if b"x" in levels or b"z" in levels:
                        continue
                    knowns[position] += 1
                    if all(level == wanted for level, (_, wanted) in zip(levels, terms)):
                        holds[position] += 1
        for bit, new in pending:
            old = value[bit]
            if old == new:
                continue
            if old == b"1":
                high_time[bit] += time - since[bit]
            if (old == b"0" and new == b"1") or (old == b"1" and new == b"0"):
                toggles[bit] += 1
            value[bit] = new
            since[bit] = time
        pending.clear()

    for line in handle:
        first = line[:1]
        if first == b"#":
            settle(now)
            now = int(line[1:])
        elif first in (b"0", b"1", b"x", b"z", b"X", b"Z"):
            position = index_of.get(line[1:].rstrip())
            if position is not None:
                pending.append((position, first.lower()))
        elif first == b"b":
            bits_text, code = line[1:].split()
            position = index_of.get(code)
            if position is None:
                continue
            width = len(codes[code])
            bits_text = bits_text.lower()
            if len(bits_text) < width:
                fill = bits_text[:1] if bits_text[:1] in (b"x", b"z") else b"0"
                bits_text = fill * (width - len(bits_text)) + bits_text
            for offset in range(width):
                pending.append((position + offset, bits_text[offset:offset + 1]))
        elif first in (b"$", b"\n", b"") or line.strip() in (b"", b"$end"):
            continue
        elif line.startswith((b"r", b"s")):
            raise GatingError("dump holds a real or string value: %s" % line[:40])
        else:
            raise GatingError("dump line can't be parsed: %r" % line[:60])
    settle(now)
    handle.close()
    end = now
    if end <= 0:
        raise GatingError("dump %s covers no time" % arguments.vcd)
    for bit in range(count):
        if value[bit] == b"1":
            high_time[bit] += end - since[bit]

    clock_bit = bit_index[arguments.reference_clock]
    cycles = toggles[clock_bit] / 2.0
    if cycles < 100:
        raise GatingError("dump holds %d cycles of %s" % (cycles, arguments.reference_clock))
    with open(arguments.out, "w") as handle:
        handle.write("# written by scripts/gating.py activity from %s: transitions per %s cycle, "
                     "share of time high\n" % (arguments.vcd, arguments.reference_clock))
        handle.write("# cycles %d end_ps %d\n" % (cycles, end))
        for bit in range(count):
            handle.write("%s %.6g %.6g\n" % (names[bit], toggles[bit] / cycles, high_time[bit] / float(end)))
    with open(arguments.duty, "w") as handle:
        handle.write("# written by scripts/gating.py activity: share of rising clock edges, after reset, "
                     "at which a group loads\n")
        handle.write("enable\tclock\tedges\tduty\n")
        for clock, items in conditions.items():
            for position, (key, _) in enumerate(items):
                known = sample_known[clock][position]
                if known == 0:
                    raise GatingError("enable %s is never known at a %s edge" % (key, clock))
                duty = 1.0 - sample_hold[clock][position] / float(known)
                handle.write("%s\t%s\t%d\t%.6f\n" % (key, clock, known, duty))
    print("gating: activity of %d nets over %d %s cycles (%.1f us), %s" % (
        count, cycles, arguments.reference_clock, end / 1e6, ", ".join(
            "%d %s edges sampled" % (edges[clock], clock) for clock in sorted(edges))))


# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
def read_power(path):
    if not os.path.isfile(path):
        raise GatingError("power table %s is missing" % path)
    try:
        with open(path) as handle:
            entries = json.load(handle)
    except ValueError as error:
        raise GatingError("power table %s can't be parsed: %s" % (path, error))
    power = {}
    for entry in entries:
        try:
            name = entry["name"].replace("\\", "")
            power[name] = {key: float(entry[key]) for key in ("internal", "switching", "leakage", "total")}
        except (KeyError, TypeError, ValueError):
            raise GatingError("power table %s has an entry that can't be parsed: %s" % (path, str(entry)[:80]))
    return power


def read_groups_total(path):
    if not os.path.isfile(path):
        raise GatingError("power report %s is missing" % path)
    totals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    totals[words[0]] = float(words[4])
                except (IndexError, ValueError):
                    raise GatingError("power report line can't be parsed: %s" % line.strip())
    if "Total" not in totals:
        raise GatingError("power report %s has no total" % path)
    return totals


def compress(names):
    """Register names with their bit counts, largest first."""
    counts = collections.Counter(register_name(name) for name in names)
    return ", ".join("%s (%d)" % (name, count) for name, count in
                     sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def report(arguments):
    rows = read_classes(arguments.classes)
    cells = read_liberty(liberty_paths(arguments.views, "TT"))
    netlist = read_netlist(arguments.netlist, cells)
    power = read_power(arguments.power)
    clock_pins = read_power(arguments.clock_pins)
    totals = read_groups_total(arguments.groups)
    duties = {}
    with open(arguments.duty) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("enable\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise GatingError("%s:%d can't be parsed" % (arguments.duty, number))
            duties[(fields[0], fields[1])] = float(fields[3])

    # cell kinds
    kind_of = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            kind_of[instance] = "macro"
        elif cell.kind in ("flop", "gate"):
            kind_of[instance] = cell.kind
        elif re.match(r"(FILLER|TAPCELL|DECAP)", cell_name):
            continue
        else:
            kind_of[instance] = "logic"
    for instance in kind_of:
        if instance not in power:
            raise GatingError("no power for cell %s" % instance)

    # clock network, from the ports through buffers, inverters and gates
    clock_nets = set()
    pending = list(arguments.clock)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell_name, pins = netlist.instances[instance]
            cell = cells.get(cell_name)
            if cell is None:
                continue
            if cell.kind == "gate" and pin == cell.gate_clock:
                pending.append(pins.get(cell.gate_output))
            elif single_input(cell):
                pending.append(pins.get(list(cell.outputs)[0]))
    for instance, kind in kind_of.items():
        if kind == "logic":
            cell_name, pins = netlist.instances[instance]
            outputs = [pins.get(pin) for pin in cells[cell_name].outputs]
            if any(net in clock_nets for net in outputs):
                kind_of[instance] = "clock"
        elif kind == "gate":
            kind_of[instance] = "clock"

    # units: those that hold flops or macros
    unit_set = {unit_of(instance) for instance, kind in kind_of.items()
                if kind in ("flop", "macro") and unit_of(instance)}

    # Clock cells are shared out by the sinks below them, and cells outside
    # a unit go to the unit of their loads.
    def sinks_below(net, seen):
        found = collections.Counter()
        if net in seen:
            return found
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            kind = kind_of.get(instance)
            cell_name, pins = netlist.instances[instance]
            if kind in ("flop", "macro"):
                found[unit_of(instance) or "top"] += 1
            elif kind == "clock":
                cell = cells[cell_name]
                output = pins.get(cell.gate_output if cell.kind == "gate" else list(cell.outputs)[0])
                found.update(sinks_below(output, seen))
        return found

    def load_unit(instance):
        cell_name, pins = netlist.instances[instance]
        frontier = [pins.get(pin) for pin in cells[cell_name].outputs]
        seen = set()
        for _ in range(8):
            found = collections.Counter()
            following = []
            for net in frontier:
                if net in seen or net is None:
                    continue
                seen.add(net)
                if net in netlist.outputs:
                    found["top"] += 1
                for load, pin in netlist.loads.get(net, []):
                    unit = unit_of(load)
                    if unit in unit_set:
                        found[unit] += 1
                    elif kind_of.get(load) in ("logic", "clock"):
                        load_cell = cells[netlist.instances[load][0]]
                        following.extend(netlist.instances[load][1].get(pin) for pin in load_cell.outputs)
            if found:
                return collections.Counter({found.most_common(1)[0][0]: 1})
            frontier = following
        return collections.Counter({"top": 1})

    share = {}
    for instance, kind in kind_of.items():
        unit = unit_of(instance)
        if kind == "clock":
            cell_name, pins = netlist.instances[instance]
            cell = cells[cell_name]
            output = pins.get(cell.gate_output if cell.kind == "gate" else list(cell.outputs)[0])
            found = sinks_below(output, set())
            share[instance] = found or collections.Counter({"top": 1})
        elif unit in unit_set:
            share[instance] = collections.Counter({unit: 1})
        else:
            share[instance] = load_unit(instance)

    columns = ("clock", "register", "logic", "macro")
    column_of = {"clock": "clock", "flop": "register", "logic": "logic", "macro": "macro"}
    unit_power = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    for instance, kind in kind_of.items():
        counts = share[instance]
        weight = float(sum(counts.values()))
        for unit, count in counts.items():
            unit_power[unit][column_of[kind]] += power[instance]["total"] * count / weight
    summed = sum(sum(values.values()) for values in unit_power.values())
    if abs(summed - totals["Total"]) > 0.005 * totals["Total"]:
        raise GatingError("cells add up to %.3f mW, the timer's total is %.3f mW" % (
            summed * 1e3, totals["Total"] * 1e3))

    # Each bank is counted with the allowance of the limits file on top of
    # its Liberty power, as the sign-off total counts it.
    allowance = {}
    if arguments.limits:
        if not os.path.isfile(arguments.limits):
            raise GatingError("limits file %s is missing" % arguments.limits)
        with open(arguments.limits, "rb") as handle:
            try:
                limits = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise GatingError("limits file %s can't be parsed: %s" % (arguments.limits, error))
        allowance = limits.get("power", {}).get("macro_mw", {})
    allowance_total = 0.0
    for instance, kind in kind_of.items():
        if kind == "macro":
            master = netlist.instances[instance][0]
            if master not in allowance:
                raise GatingError("no allowance for macro %s in %s" % (master, arguments.limits))
            unit_power[unit_of(instance) or "top"]["macro"] += allowance[master] * 1e-3
            allowance_total += allowance[master] * 1e-3

    # classes by unit
    unit_classes = collections.defaultdict(collections.Counter)
    for row in rows:
        unit_classes[row["unit"] or "top"][row["class"]] += 1
    class_totals = collections.Counter(row["class"] for row in rows)

    # groups of flops without a gate that share one enable
    mux_users = collections.Counter()
    for row in rows:
        if row["class"] == "hold" and row["mux"] != "-":
            mux_users.update(row["mux"].split(","))
    gate_cells = [instance for instance, (cell_name, _) in netlist.instances.items()
                  if cells.get(cell_name) is not None and cells[cell_name].kind == "gate"]
    gate_cost = sum(power[name]["internal"] + power[name]["leakage"] for name in gate_cells) / len(gate_cells) \
        if gate_cells else 0.0
    groups = hold_groups(rows)
    group_rows = []
    for (enable, clock), members in groups.items():
        if (enable, clock) not in duties:
            raise GatingError("no duty for enable %s of %s" % (enable, clock))
        duty = duties[(enable, clock)]
        clock_power = sum(clock_pins[row["instance"]]["internal"] for row in members)
        mux_power = 0.0
        for row in members:
            if row["mux"] != "-":
                for name in row["mux"].split(","):
                    mux_power += power[name]["total"] / mux_users[name]
        saving = (1.0 - duty) * clock_power + mux_power - gate_cost
        units = sorted({row["unit"] for row in members})
        group_rows.append({
            "enable": enable, "clock": clock, "bits": len(members), "duty": duty,
            "clock_power": clock_power, "mux_power": mux_power, "saving": saving,
            "units": ", ".join(units), "registers": compress(row["instance"] for row in members)})
    group_rows.sort(key=lambda group: (-group["bits"], group["enable"]))
    large = [group for group in group_rows if group["bits"] >= arguments.group_bits]
    candidates = sorted([group for group in large if group["saving"] > 0], key=lambda group: -group["saving"])

    # naming cross-check against synthesis' own register kinds
    named_enable = sum(1 for row in rows if row["class"] == "every_cycle" and re.search(r"\$_S?DFFE_", row["instance"]))

    reference = None
    if arguments.signoff_csv and os.path.isfile(arguments.signoff_csv):
        with open(arguments.signoff_csv) as handle:
            for line in handle:
                fields = line.strip().split(",")
                if len(fields) == 3 and fields[0] == arguments.signoff_name and fields[1] == "power_mw":
                    reference = float(fields[2])

    # text report
    milli = 1e3
    logic_total = sum(totals[name] for name in ("Sequential", "Combinational", "Clock"))
    lines = []
    lines.append("Clock gating report of %s" % arguments.netlist)
    lines.append("")
    lines.append("%-12s %8s %8s" % ("class", "flops", "share"))
    for name in ("gated", "hold", "every_cycle"):
        lines.append("%-12s %8d %7.1f%%" % (name, class_totals[name], 100.0 * class_totals[name] / len(rows)))
    lines.append("%-12s %8d" % ("total", len(rows)))
    lines.append("clock gates %d, gate cost %.4f mW each (mean internal and leakage power)" % (
        len(gate_cells), gate_cost * milli))
    lines.append("flops named as enable registers by synthesis but found loaded every cycle: %d" % named_enable)
    lines.append("")
    lines.append("Flops by unit")
    lines.append("%-28s %7s %7s %7s %7s" % ("unit", "gated", "hold", "every", "total"))
    for unit in sorted(unit_classes):
        counts = unit_classes[unit]
        lines.append("%-28s %7d %7d %7d %7d" % (unit, counts["gated"], counts["hold"], counts["every_cycle"],
                                                sum(counts.values())))
    lines.append("")
    lines.append("Power by unit at TT in the workload (mW)")
    lines.append("%-28s %8s %8s %8s %8s %8s" % ("unit", "clock", "register", "logic", "sram", "total"))
    column_sums = dict.fromkeys(columns, 0.0)
    for unit in sorted(unit_power):
        values = unit_power[unit]
        for column in columns:
            column_sums[column] += values[column]
        lines.append("%-28s %8.3f %8.3f %8.3f %8.3f %8.3f" % (
            unit, values["clock"] * milli, values["register"] * milli, values["logic"] * milli,
            values["macro"] * milli, sum(values.values()) * milli))
    lines.append("%-28s %8.3f %8.3f %8.3f %8.3f %8.3f" % (
        "sum", column_sums["clock"] * milli, column_sums["register"] * milli, column_sums["logic"] * milli,
        column_sums["macro"] * milli, sum(column_sums.values()) * milli))
    lines.append("timer groups: clock %.3f, sequential %.3f, combinational %.3f, macro %.3f, total %.3f mW" % (
        totals["Clock"] * milli, totals["Sequential"] * milli, totals["Combinational"] * milli,
        totals["Macro"] * milli, totals["Total"] * milli))
    lines.append("bank allowance of the limits file: %.3f mW, in the sram column" % (allowance_total * milli))
    lines.append("logic without SRAM: %.3f mW" % (logic_total * milli))
    lines.append("total with the allowance: %.3f mW" % ((totals["Total"] + allowance_total) * milli))
    if reference is not None:
        lines.append("sign-off total recorded for %s: %.2f mW" % (arguments.signoff_name, reference))
    lines.append("")
    lines.append("Ungated enable groups of %d bits or more" % arguments.group_bits)
    lines.append("%5s %6s %8s %8s %8s  %-8s %s" % ("bits", "duty", "clk_mW", "mux_mW", "save_mW", "clock", "registers / enable"))
    for group in large:
        lines.append("%5d %6.3f %8.4f %8.4f %8.4f  %-8s %s" % (
            group["bits"], group["duty"], group["clock_power"] * milli, group["mux_power"] * milli,
            group["saving"] * milli, group["clock"], group["registers"]))
        lines.append("%46s enable %s" % ("", group["enable"]))
    small = [group for group in group_rows if group["bits"] < arguments.group_bits]
    lines.append("%d smaller groups hold %d flops" % (len(small), sum(group["bits"] for group in small)))
    lines.append("")
    total_saving = sum(group["saving"] for group in candidates)
    lines.append("Candidates: %d groups, %d flops, %.3f mW estimated saving (%.1f%% of logic power)" % (
        len(candidates), sum(group["bits"] for group in candidates), total_saving * milli,
        100.0 * total_saving / logic_total))
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)

    with open(arguments.out.rsplit(".", 1)[0] + "_units.tsv", "w") as handle:
        handle.write("# written by scripts/gating.py report, power in mW\n")
        handle.write("unit\tgated\thold\tevery_cycle\tclock\tregister\tlogic\tsram\n")
        for unit in sorted(set(unit_power) | set(unit_classes)):
            counts = unit_classes.get(unit, collections.Counter())
            values = unit_power.get(unit, dict.fromkeys(columns, 0.0))
            handle.write("%s\t%d\t%d\t%d\t%.4f\t%.4f\t%.4f\t%.4f\n" % (
                unit, counts["gated"], counts["hold"], counts["every_cycle"], values["clock"] * milli,
                values["register"] * milli, values["logic"] * milli, values["macro"] * milli))
    with open(arguments.out.rsplit(".", 1)[0] + "_groups.tsv", "w") as handle:
        handle.write("# written by scripts/gating.py report\n")
        handle.write("bits\tduty\tclock_pin_mw\tmux_mw\tsaving_mw\tclock\tunits\tregisters\tenable\n")
        for group in group_rows:
            handle.write("%d\t%.4f\t%.5f\t%.5f\t%.5f\t%s\t%s\t%s\t%s\n" % (
                group["bits"], group["duty"], group["clock_power"] * milli, group["mux_power"] * milli,
                group["saving"] * milli, group["clock"], group["units"], group["registers"], group["enable"]))
    sys.stdout.write(text)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="gating.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("classify")
    command.add_argument("--netlist", required=True)
    command.add_argument("--views", required=True)
    command.add_argument("--clock", action="append", required=True)
    command.add_argument("--scan-enable", default="scan_en")
    command.add_argument("--macro", action="append", default=[])
    command.add_argument("--out", required=True)
    command.set_defaults(run=classify)

    command = commands.add_parser("check")
    command.add_argument("--classes", required=True)
    command.add_argument("--listed", required=True)
    command.add_argument("--group-bits", type=int, default=8)
    command.set_defaults(run=check)

    command = commands.add_parser("bench")
    command.add_argument("--dir", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", nargs="+", required=True)
    command.add_argument("--sources", nargs="+", required=True)
    command.add_argument("--gate-options", default="")
    command.add_argument("--plusargs", default="")
    command.add_argument("--vcd", required=True)
    command.set_defaults(run=bench)

    command = commands.add_parser("activity")
    command.add_argument("--vcd", required=True)
    command.add_argument("--scope", required=True)
    command.add_argument("--classes", required=True)
    command.add_argument("--reference-clock", default="clk")
    command.add_argument("--reset", default="rst_n")
    command.add_argument("--out", required=True)
    command.add_argument("--duty", required=True)
    command.set_defaults(run=activity)

    command = commands.add_parser("report")
    command.add_argument("--classes", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--views", required=True)
    command.add_argument("--clock", action="append", required=True)
    command.add_argument("--duty", required=True)
    command.add_argument("--power", required=True)
    command.add_argument("--clock-pins", required=True)
    command.add_argument("--groups", required=True)
    command.add_argument("--group-bits", type=int, default=8)
    command.add_argument("--signoff-csv")
    command.add_argument("--signoff-name")
    command.add_argument("--limits")
    command.add_argument("--out", required=True)
    command.set_defaults(run=report)

    arguments = parser.parse_args()
    try:
        status = arguments.run(arguments)
    except GatingError as error:
        print("gating: FAIL %s" % error, file=sys.stderr)
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
