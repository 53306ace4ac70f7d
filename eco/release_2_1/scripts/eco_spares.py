#!/usr/bin/env python3
# ============================================================================
# eco_spares.py : spare-cell edits of a metal-only ECO
# ============================================================================
"""Turn a plan of spare-cell logic into database edits.

The plan names each new gate and flop by the spare group that carries it
and each input by a function of the design's start points (ports,
registers) or by another planned cell. A function is found among the
routed netlist's nets by random simulation, and the net whose driver lies
nearest the spare is taken. The edited netlist is then simulated against
the patched copy's synthesis at every register, clock-gate enable and
output, and any difference fails.
"""

import argparse
import gzip
import os
import math
import random
import re
import sys
import tomllib
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
MATCH_MIN_ONES = PATTERNS // 200
SPARE_PREFIX = "spare_"
TIE_MASTERS = ("TIEHI", "TIELO")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.state = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if re.match(r"(ff|latch)\s*\(", text):
                    cell.kind = "register"
                    continue
                if text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match:
                    direction = match.group(1)
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and direction == "output":
                    cell.outputs[pin] = match.group(1)
    for cell in cells.values():
        if cell.kind != "logic":
            continue
        if not cell.outputs:
            cell.kind = "physical"
        elif any(function is None for function in cell.outputs.values()):
            cell.kind = "macro"
    return cells


def compile_function(text):
    """A Liberty function as a Python expression on integers."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"})
    return compile(expression, text, "eval"), names


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    """A flat netlist. Instances inside kept modules are named PARENT/CHILD."""

    def __init__(self):
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.parent = {}

    def net(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while name != root:
            self.parent[name], name = root, self.parent.get(name, name)
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.insts = []
        self.assigns = []


def base(pin):
    return pin.split("[")[0]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    order = []
    for block in re.findall(r"\bmodule\s+(.*?)\bendmodule\b", text, re.S):
        header, _, body = block.partition(";")
        module = Module(clean(header.split("(")[0].strip()))
        modules[module.name] = module
        order.append(module.name)
        for statement in body.split(";"):
            parse_statement(path, module, statement.strip())
    return modules, order


def parse_statement(path, module, body):
    if not body:
        return
    match = re.match(r"(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", body, re.S)
    if match:
        kind, high, low, names = match.groups()
        for name in names.split(","):
            name = clean(name.strip())
            if not name:
                continue
            expanded = bits(name, int(high), int(low)) if high is not None else [name]
            module.widths[name] = expanded
            if kind == "input":
                module.inputs.extend(expanded)
            elif kind == "output":
                module.outputs.extend(expanded)
        return
    match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", body, re.S)
    if match:
        left = expand(match.group(1), module.widths)
        right = expand(match.group(2), module.widths)
        if len(left) != len(right):
            raise SystemExit(f"{path}: assign of unequal widths: {body[:120]}")
        module.assigns.extend(zip(left, right))
        return
    match = re.match(r"(\\?\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
    if not match:
        raise SystemExit(f"{path}: statement not understood: {body[:120]}")
    master, name, pins = clean(match.group(1)), clean(match.group(2)), match.group(3)
    connections = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins, re.S):
        if net == "":
            continue
        expanded = expand(net, module.widths)
        if len(expanded) == 1:
            connections[pin] = expanded[0]
            continue
        for offset, bit in enumerate(expanded):
            connections[f"{pin}[{len(expanded) - 1 - offset}]"] = bit
    module.insts.append((name, master, connections))


def read_netlist(path, top):
    modules, order = read_modules(path)
    netlist = Netlist()
    module = modules[top]
    netlist.inputs = list(module.inputs)
    netlist.outputs = list(module.outputs)
    flatten(netlist, modules, module, "", {})
    return netlist


def flatten(netlist, modules, module, prefix, ports):
    def flat(net):
        if net.startswith("1'b"):
            return net
        return ports.get(net, prefix + net)

    for left, right in module.assigns:
        netlist.join(flat(left), flat(right))
    for name, master, connections in module.insts:
        if master in modules:
            child = modules[master]
            child_ports = {}
            for pin, net in connections.items():
                child_ports[pin] = flat(net)
            for port in child.inputs + child.outputs:
                if port not in child_ports:
                    child_ports[port] = f"{prefix}{name}/{port}"
            flatten(netlist, modules, child, f"{prefix}{name}/", child_ports)
            continue
        netlist.insts[prefix + name] = (master, {pin: flat(net) for pin, net in connections.items()})


def expand(text, widths):
    text = text.strip()
    if text.startswith("{"):
        parts = []
        for part in split_concat(text[1:-1]):
            parts.extend(expand(part, widths))
        return parts
    match = re.match(r"(\d+)'b([01]+)$", text)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    match = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*)\s*\[(\d+):(\d+)\]$", text)
    if match:
        return bits(clean(match.group(1)), int(match.group(2)), int(match.group(3)))
    match = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*)\s*\[(\d+)\]$", text)
    if match:
        return [f"{clean(match.group(1))}[{match.group(2)}]"]
    name = clean(text)
    if name in widths and len(widths[name]) > 1:
        return list(widths[name])
    return [name]


def split_concat(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char in "{"
        depth -= char in "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


# ----------------------------------------------------------------------------
# Simulation by random values
# ----------------------------------------------------------------------------
def seeded(name):
    return random.Random(name).getrandbits(PATTERNS)


class Model:
    """Values and start points of every net of one netlist."""

    def __init__(self, netlist, cells, clock_nets=()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.value = {}
        self.support = {}
        for name, (master, connections) in netlist.insts.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                net = netlist.net(net)
                if cell is not None and base(pin) in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.driver.setdefault(netlist.net(port), ("", port))
        self.functions = {}
        self.hashes = {}

    def kind(self, inst):
        master = self.netlist.insts[inst][0]
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"{inst}: no Liberty view of {master}")
        return cell.kind

    def start_point(self, net):
        """The name of the start point that drives net, or None for logic."""
        if net.startswith("1'b"):
            return None
        if net not in self.driver:
            return f"undriven:{net}"
        inst, pin = self.driver[net]
        if inst == "":
            return f"port:{pin}"
        kind = self.kind(inst)
        if kind == "logic":
            return None
        if kind == "register":
            return f"register:{inst}"
        return f"pin:{inst}/{pin}"

    def register_polarity(self, inst, pin):
        master = self.netlist.insts[inst][0]
        function = self.cells[master].outputs.get(pin) or ""
        return function.strip().endswith("N")

    def evaluate(self, net):
        net = self.netlist.net(net)
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current == "1'b0":
                self.value[current], self.support[current] = 0, frozenset()
                stack.pop()
                continue
            if current == "1'b1":
                self.value[current], self.support[current] = MASK, frozenset()
                stack.pop()
                continue
            start = self.start_point(current)
            if start is not None:
                if start.startswith("undriven:"):
                    value = 0
                elif start.startswith("register:"):
                    inst, pin = self.driver[current]
                    value = seeded(start)
                    if self.register_polarity(inst, pin):
                        value ^= MASK
                else:
                    value = seeded(start)
                self.value[current], self.support[current] = value, frozenset([start])
                stack.pop()
                continue
            inst, pin = self.driver[current]
            master, connections = self.netlist.insts[inst]
            code, names = self.function(master, pin)
            pending = [self.netlist.net(connections[name]) for name in names
                       if self.netlist.net(connections[name]) not in self.value]
            if pending:
                stack.extend(pending)
                continue
            arguments = {name: self.value[self.netlist.net(connections[name])] for name in names}
            arguments["MASK"] = MASK
            self.value[current] = eval(code, {}, arguments) & MASK
            support = frozenset()
            for name in names:
                support |= self.support[self.netlist.net(connections[name])]
            self.support[current] = support
            stack.pop()
        return self.value[net]

    def cone(self, nets):
        """Every net in the fan-in of nets, up to the start points."""
        found = set()
        stack = [self.netlist.net(net) for net in nets]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            if current.startswith("1'b") or self.start_point(current) is not None:
                continue
            inst, pin = self.driver[current]
            master, connections = self.netlist.insts[inst]
            for name, other in connections.items():
                if base(name) in self.cells[master].inputs:
                    stack.append(self.netlist.net(other))
        return found

    def structure(self, net):
        """A hash of the net's cone: the cells' functions and the start points."""
        net = self.netlist.net(net)
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.hashes[current] = hash(("constant", current))
                stack.pop()
                continue
            start = self.start_point(current)
            if start is not None:
                inst, pin = self.driver.get(current, ("", ""))
                self.hashes[current] = hash(("start", start, pin))
                stack.pop()
                continue
            inst, pin = self.driver[current]
            master, connections = self.netlist.insts[inst]
            inputs = [(name, self.netlist.net(net)) for name, net in sorted(connections.items())
                      if base(name) in self.cells[master].inputs]
            pending = [net for name, net in inputs if net not in self.hashes]
            if pending:
                stack.extend(pending)
                continue
            function = self.cells[master].outputs[pin]
            self.hashes[current] = hash((function, tuple((name, self.hashes[net]) for name, net in inputs)))
            stack.pop()
        return self.hashes[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].outputs.get(pin)
            if text is None:
                raise SystemExit(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(text)
        return self.functions[key]




# ----------------------------------------------------------------------------
# Start points shared by name
# ----------------------------------------------------------------------------
# Address bits outside the register map are mostly 0 and strobes mostly 1,
# so that the map's decodes and the command check are not nearly constant
# under random values.
MOSTLY_LOW = {f"port:apb_paddr[{bit}]" for bit in (0, 1, 5, 6, 7, 8, 9, 10, 11)}
MOSTLY_HIGH = {f"port:apb_pstrb[{bit}]" for bit in range(4)}


def seeded(name):
    source = random.Random(name)
    value = source.getrandbits(PATTERNS)
    if name in MOSTLY_LOW:
        value &= source.getrandbits(PATTERNS) & source.getrandbits(PATTERNS) & source.getrandbits(PATTERNS)
    elif name in MOSTLY_HIGH:
        value |= source.getrandbits(PATTERNS) | source.getrandbits(PATTERNS)
    return value


# Registers are seeded by their name without the synthesis suffix, so the
# routed netlist and the patched copy's synthesis see the same values, and
# a spare flop takes the name of the register that it carries.
def register_key(name):
    return name.split("$")[0]


class SharedModel(Model):
    def __init__(self, netlist, cells, roles=None):
        super().__init__(netlist, cells)
        self.roles = roles or {}

    def start_point(self, net):
        start = super().start_point(net)
        if start is not None and start.startswith("register:"):
            inst = start[len("register:"):]
            return "register:" + register_key(self.roles.get(inst, inst))
        return start


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_locations(path):
    """Lower-left corner of every placed component, in um."""
    locations = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


def read_spares(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master, region, group, x, y, _ = line.split()
            spares[name] = {"master": master, "region": region, "group": group,
                            "x": float(x), "y": float(y)}
    return spares


# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
class Taps:
    """Existing nets found by the function that they carry."""

    def __init__(self, model, locations, spares):
        self.model = model
        self.netlist = model.netlist
        self.locations = locations
        self.spares = spares
        self.by_value = None

    def environment(self):
        netlist, model = self.netlist, self.model

        def port_in(name):
            return model.evaluate(name)

        def port_out(name):
            return model.evaluate(name)

        def register(name):
            matches = [inst for inst in netlist.insts if register_key(inst) == name]
            if len(matches) != 1:
                raise SystemExit(f"register {name}: {len(matches)} matches")
            value = random.Random("register:" + name).getrandbits(PATTERNS)
            return value

        def pin(inst, pin_name, *through):
            return model.evaluate(walk(model, inst, pin_name, through)[2])

        return {"I": port_in, "O": port_out, "Q": register, "P": pin, "MASK": MASK}

    def index(self):
        if self.by_value is not None:
            return
        self.by_value = defaultdict(list)
        for net, (inst, pin) in self.model.driver.items():
            if inst == "" or inst.startswith(SPARE_PREFIX):
                continue
            if "clk" in net.lower():
                continue
            value = self.model.evaluate(net)
            self.by_value[value].append(net)

    def find(self, name, function, near):
        value = eval(function, {}, self.environment()) & MASK
        return self.find_value(name, function, value, near)

    def find_value(self, name, function, value, near):
        ones = bin(value).count("1")
        if ones < MATCH_MIN_ONES or PATTERNS - ones < MATCH_MIN_ONES:
            raise SystemExit(f"tap {name}: the function is nearly constant ({ones} of {PATTERNS})")
        self.index()
        candidates = []
        for net in self.by_value.get(value, []):
            inst, _ = self.model.driver[net]
            if inst not in self.locations:
                continue
            x, y = self.locations[inst]
            loads = len(self.model.loads[net])
            candidates.append((abs(x - near[0]) + abs(y - near[1]), loads, net, inst))
        if not candidates:
            raise SystemExit(f"tap {name}: no net of the routed netlist carries {function}")
        candidates.sort()
        return candidates[0], len(candidates)


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
class Edit:
    def __init__(self, netlist, cells, spares, locations):
        self.netlist = netlist
        self.cells = cells
        self.spares = spares
        self.locations = locations
        self.used = {}
        self.nets = {}
        self.commands = []
        self.touched = set()
        self.lines = []

    def spare(self, group, master, slot=None):
        if slot is not None:
            name = f"{SPARE_PREFIX}{group}_{slot}"
            if name not in self.spares or name in self.used:
                raise SystemExit(f"spare {name} is missing or already used")
            return name
        for name in sorted(self.spares):
            spare = self.spares[name]
            if spare["group"] == group and spare["master"].startswith(master) and name not in self.used:
                return name
        raise SystemExit(f"no free {master} left in spare group {group}")

    def connect(self, inst, pin, net):
        master, connections = self.netlist.insts[inst]
        old = connections.get(pin)
        if old is not None:
            self.touched.add(self.netlist.net(old))
            self.commands.append(f"eco_disconnect {{{inst}}} {pin}")
        connections[pin] = net
        self.touched.add(net)
        self.commands.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")


def walk(model, inst, pin, through):
    """Follow drivers back from INST/PIN through the named input pins.

    Returns the last cell reached, the pin of it that was named last and
    the net on that pin."""
    netlist = model.netlist
    net = netlist.net(netlist.insts[inst][1][pin])
    for name in through:
        driver, _ = model.driver[net]
        if driver == "":
            raise SystemExit(f"{inst}/{pin}: a port is reached before {name}")
        inst, pin = driver, name
        net = netlist.net(netlist.insts[inst][1][pin])
    return inst, pin, net


def tie_net(model, net):
    inst, _ = model.driver.get(net, ("", ""))
    return inst != "" and model.netlist.insts[inst][0].startswith(TIE_MASTERS)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------
def end_points(model):
    points = {}
    netlist = model.netlist
    for name, (master, connections) in netlist.insts.items():
        kind = model.kind(name)
        if kind == "register" and "D" in connections:
            key = register_key(model.roles.get(name, name))
            points[("register", key)] = netlist.net(connections["D"])
        elif kind == "gate" and "ENA" in connections:
            points[("gate", register_key(name))] = netlist.net(connections["ENA"])
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = netlist.net(port)
    return points


def compare(patched, reference):
    new_points = end_points(reference)
    old_points = end_points(patched)
    differ, missing = [], []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            missing.append(key)
            continue
        if patched.evaluate(old_points[key]) != reference.evaluate(net):
            differ.append(key)
    return differ, missing, len(new_points)


def debug(patched, reference, differ, nets):
    old_points, new_points = end_points(patched), end_points(reference)
    for key in differ[:2]:
        old, new = patched.evaluate(old_points[key]), reference.evaluate(new_points[key])
        bad = old ^ new
        patterns = [index for index in range(PATTERNS) if (bad >> index) & 1][:6]
        print(key, "patterns", patterns)
        for net in nets:
            model = reference if net.startswith("ref:") else patched
            name = net[4:] if net.startswith("ref:") else net
            value = model.evaluate(name)
            print(f"  {net:<40}", " ".join(str((value >> index) & 1) for index in patterns))
        print("  patched D", " ".join(str((old >> i) & 1) for i in patterns))
        print("  reference D", " ".join(str((new >> i) & 1) for i in patterns))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for locations")
    parser.add_argument("--reference", required=True, help="patched copy's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    with open(args.plan, "rb") as handle:
        plan = tomllib.load(handle)
    spares = read_spares(args.spares)
    locations = read_locations(args.def_path)

    routed = read_netlist(args.routed, args.top)
    original = SharedModel(routed, cells)
    taps = Taps(original, locations, spares)

    patched_netlist = read_netlist(args.routed, args.top)
    edit = Edit(patched_netlist, cells, spares, locations)
    report = []

    # Spare for each planned cell, and the net of its output
    placed = {}
    for cell in plan["cell"]:
        name = edit.spare(cell["group"], cell["master"], cell.get("slot"))
        edit.used[name] = cell
        placed[cell["name"]] = name
        master, connections = patched_netlist.insts[name]
        output = cell.get("output", "QN" if master.startswith("SDF") else "Y")
        existing = connections.get(output)
        edit.nets[cell["name"]] = patched_netlist.net(existing) if existing else f"eco_{cell['name']}"
    roles = {placed[cell["name"]]: cell["role"] for cell in plan["cell"] if "role" in cell}

    # Existing nets
    def resolve(source, near, reader):
        kind, _, value = source.partition(":")
        if kind == "cell":
            return edit.nets[value], None
        if kind == "tap":
            tap = plan["tap"][value]
            (length, loads, net, driver), count = taps.find(value, tap["function"], near)
            return net, f"tap {value:<18} {net:<14} from {driver} {length:6.1f} um away, {loads} loads, {count} nets carry it"
        if kind == "pin":
            inst, pin = value.rsplit("/", 1)
            return routed.net(routed.insts[inst][1][pin]), None
        if kind == "tiehi":
            return "tiehi", None
        raise SystemExit(f"source not understood: {source}")

    for cell in plan["cell"]:
        name = placed[cell["name"]]
        spare = spares[name]
        near = (spare["x"], spare["y"])
        master, connections = patched_netlist.insts[name]
        for pin, source in cell.get("pins", {}).items():
            net, line = resolve(source, near, reader=routed)
            if line:
                report.append(f"{cell['name']:<18} {pin:<3} {line}")
            if net == "tiehi":
                tie = original.driver.get(routed.net(connections.get(pin, "")), ("", ""))[0]
                if tie and patched_netlist.insts[tie][0].startswith("TIEHI"):
                    continue
                high = [other for other, (kind, _) in patched_netlist.insts.items()
                        if kind.startswith("TIEHI") and spares.get(other, {}).get("group") == spare["group"]]
                if len(high) != 1:
                    raise SystemExit(f"{name}/{pin}: group {spare['group']} has no single high tie")
                net = patched_netlist.net(patched_netlist.insts[high[0]][1]["H"])
            old = connections.get(pin)
            if old is not None and not tie_net(original, routed.net(old)) and not master.startswith("SDF"):
                raise SystemExit(f"{name}/{pin} is on {old}, not on a tie")
            edit.connect(name, pin, net)
        output = cell.get("output", "QN" if master.startswith("SDF") else "Y")
        if connections.get(output) is None:
            connections[output] = edit.nets[cell["name"]]
            edit.commands.append(f"eco_connect {{{name}}} {output} {{{edit.nets[cell['name']]}}} new")
        edit.touched.add(edit.nets[cell["name"]])

    for rewire in plan.get("rewire", []):
        targets = []
        if "loads_of" in rewire:
            tap = plan["tap"][rewire["loads_of"]]
            near = tuple(rewire["near"])
            (length, loads, old_net, driver), count = taps.find(rewire["loads_of"], tap["function"], near)
            report.append(f"{rewire['net']:<18} <-  loads of {rewire['loads_of']} ({old_net} from {driver}, "
                          f"{length:.1f} um from {near}, {count} nets carry it)")
            targets = sorted(original.loads[old_net])
        else:
            start, pin = rewire["start"].rsplit("/", 1)
            driver, _, net = walk(original, start, pin, rewire.get("through", []))
            driver, _ = original.driver[net] if rewire.get("pin") else (start, None)
            targets = [(driver, rewire.get("pin", pin))]
        for inst, pin in targets:
            net, _ = resolve(rewire["net"], locations.get(inst, (0, 0)), reader=routed)
            report.append(f"{rewire['net']:<18} ->  {inst}/{pin}")
            edit.connect(inst, pin, net)

    # Simulation against the patched copy's synthesis
    patched = SharedModel(patched_netlist, cells, roles)
    reference = SharedModel(read_netlist(args.reference, args.top), cells)
    differ, missing, total = compare(patched, reference)
    if os.environ.get("ECO_DEBUG"):
        debug(patched, reference, differ, os.environ["ECO_DEBUG"].split())
    status = 0
    lines = [f"# spare-cell edits of {args.top}, written by eco_spares.py", ""]
    lines.append(f"end points compared: {total}, differing: {len(differ)}, missing in the edited netlist: {len(missing)}")
    for key in differ:
        lines.append(f"FAIL differs  {key[0]} {key[1]}")
        status = 1
    for key in missing:
        lines.append(f"FAIL missing  {key[0]} {key[1]}")
        status = 1
    lines.append("")
    lines.append(f"spares used: {len(edit.used)} ({sum(1 for n in edit.used if spares[n]['master'].startswith('SDF'))} flops)")
    groups = sorted({spares[name]['group'] for name in edit.used})
    lines.append(f"groups used: {len(groups)} ({' '.join(groups)})")
    lines.append(f"nets touched: {len(edit.touched)}")
    lines.append("")
    lines.extend(report)
    lines.append("")
    for cell in plan["cell"]:
        name = placed[cell["name"]]
        spare = spares[name]
        lines.append(f"{cell['name']:<18} {name:<20} {spare['master']:<22} {spare['group']} "
                     f"({spare['x']:.1f}, {spare['y']:.1f})  {cell.get('role', 'gate')}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.tcl, "w") as handle:
        handle.write(f"# Spare-cell edits of {args.top}, written by eco_spares.py from the plan\n")
        handle.write("\n".join(edit.commands) + "\n")
    with open(args.used, "w") as handle:
        handle.write("# name master region group role pins, written by eco_spares.py\n")
        for name, cell in edit.used.items():
            spare = spares[name]
            master, connections = patched_netlist.insts[name]
            pins = [f"{pin}={connections[pin]}" for pin in sorted(cell.get("pins", {}))
                    if connections.get(pin)]
            output = cell.get("output", "QN" if master.startswith("SDF") else "Y")
            pins.append(f"{output}={connections[output]}")
            handle.write(f"{name} {spare['master']} {spare['region']} {spare['group']} "
                         f"{cell.get('role', 'gate')} {','.join(pins)}\n")
    print("\n".join(lines[:8]))
    return status


if __name__ == "__main__":
    sys.exit(main())
