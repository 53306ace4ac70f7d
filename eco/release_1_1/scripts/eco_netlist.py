#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py : netlist edits of a functional ECO
# ============================================================================
"""Derive the edits that turn a routed netlist into a new synthesised one.

Both netlists are simulated with the same random values on the registers,
macro outputs and ports that they share. An end point (register input,
clock-gate enable, macro input or output port) of the new netlist whose
value differs, or that is new, gets the new netlist's cone copied into the
routed one. The copy stops at a net whose values the routed netlist already
has, so unchanged logic is reused and only the new and changed logic is
added. The result is a Tcl file of database edits and a list of the end
points with their reasons.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# A net is reused only where its values are neither nearly constant nor
# taken from a different set of start points, to avoid false matches.
MATCH_MIN_ONES = PATTERNS // 200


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
# Proofs
# ----------------------------------------------------------------------------
# A cone that synthesis built differently is compared by an SMT solver: the
# two cones share their start points by name, and each pair of nets is
# proved equal or shown to differ.
def smt_expression(text, argument):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(xor " + " ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "(not " + parse_not() + ")"
        if peek() == "(":
            take()
            inner = parse_or()
            if take() != ")":
                raise SystemExit(f"function not understood: {text}")
            result = inner
        else:
            name = take()
            result = {"1": "true", "0": "false"}.get(name) or argument(name)
        while peek() == "'":
            take()
            result = "(not " + result + ")"
        return result

    result = parse_or()
    if peek() is not None:
        raise SystemExit(f"function not understood: {text}")
    return result


def smt_symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


def smt_cone(model, net, tag, lines, declared):
    """Define the cone of net in SMT-LIB and return the net's symbol."""
    net = model.netlist.net(net)
    stack = [net]
    while stack:
        current = stack[-1]
        key = (tag, current)
        if key in declared:
            stack.pop()
            continue
        if current.startswith("1'b"):
            declared[key] = "true" if current == "1'b1" else "false"
            stack.pop()
            continue
        start = model.start_point(current)
        if start is not None:
            symbol = smt_symbol("start:" + start)
            if ("start", symbol) not in declared:
                declared[("start", symbol)] = symbol
                lines.append(f"(declare-const {symbol} Bool)")
            value = symbol
            if start.startswith("register:"):
                inst, pin = model.driver[current]
                if model.register_polarity(inst, pin):
                    value = f"(not {symbol})"
            declared[key] = value
            stack.pop()
            continue
        inst, pin = model.driver[current]
        master, connections = model.netlist.insts[inst]
        inputs = {name: model.netlist.net(other) for name, other in connections.items()
                  if base(name) in model.cells[master].inputs}
        pending = [other for other in inputs.values() if (tag, other) not in declared]
        if pending:
            stack.extend(pending)
            continue
        symbol = smt_symbol(f"{tag}:{current}")
        expression = smt_expression(model.cells[master].outputs[pin],
                                    lambda name: declared[(tag, inputs[name])])
        lines.append(f"(define-fun {symbol} () Bool {expression})")
        declared[key] = symbol
        stack.pop()
    return declared[(tag, net)]


def prove_equal(pairs, solver, keep):
    """For each (model, net, model, net), True where the two nets are equal."""
    lines = ["(set-option :produce-models false)"]
    declared = {}
    queries = []
    for first_model, first_net, second_model, second_net in pairs:
        first = smt_cone(first_model, first_net, "a", lines, declared)
        second = smt_cone(second_model, second_net, "b", lines, declared)
        queries.append(f"(push 1)(assert (not (= {first} {second})))(check-sat)(pop 1)")
    script = "\n".join(lines + queries) + "\n"
    if keep is not None:
        with open(keep, "w") as out:
            out.write(script)
    result = subprocess.run([solver, "-in", "-smt2"], input=script, capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        raise SystemExit(f"{solver}: no answer for every proof: {result.stdout[:200]} {result.stderr[:200]}")
    return [answer == "unsat" for answer in answers]


# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------
def end_points(model):
    """End points of a netlist: (kind, instance, pin) -> net."""
    points = {}
    netlist = model.netlist
    for name, (master, connections) in netlist.insts.items():
        kind = model.kind(name)
        if kind == "register":
            if "D" in connections:
                points[("register", name, "D")] = netlist.net(connections["D"])
        elif kind == "gate":
            points[("gate", name, "ENA")] = netlist.net(connections["ENA"])
        elif kind == "macro":
            for pin in connections:
                if base(pin) not in model.cells[master].inputs:
                    continue
                if pin.lower().startswith("clk") or pin.startswith("scan_"):
                    continue
                points[("macro", name, pin)] = netlist.net(connections[pin])
    for port in netlist.outputs:
        if port.startswith("scan_out"):
            continue
        points[("port", "", port)] = netlist.net(port)
    return points


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# A net of the routed design is named by its driver, {pin INSTANCE PIN} or
# {port NAME}, and a new one by {net NAME}.
class Patch:
    def __init__(self, new, old, synth):
        self.new = new
        self.old = old
        self.built = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.outputs = {}
        self.reused = 0
        self.proved = 0
        self.solver = None
        self.by_value = None
        self.by_structure = {}
        for net in sorted(synth.driver):
            if synth.start_point(net) is None:
                self.by_structure.setdefault(synth.structure(net), net)

    def new_net(self):
        name = f"eco_net_{len(self.nets) + 1}"
        self.nets.append(name)
        return ("net", name)

    def old_reference(self, net):
        net = self.nearest_copy(net)
        inst, pin = self.old.driver[net]
        return ("port", pin) if inst == "" else ("pin", inst, pin)

    def nearest_copy(self, net):
        """The buffered copy of a routed net that the old logic of the
        changed end points read, so that repeaters stay in use."""
        best = net
        depth = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop(0)
            if current in self.old_cone and depth[current] > depth[best]:
                best = current
            # A port is read through its input buffer, never directly
            if best == net and depth[current] == 1 and self.old.driver.get(net, ("x",))[0] == "":
                best = current
            for inst, pin in self.old.loads.get(current, []):
                master, connections = self.old.netlist.insts[inst]
                cell = self.old.cells.get(master)
                if cell is None or cell.kind != "logic" or len(cell.outputs) != 1:
                    continue
                output, function = next(iter(cell.outputs.items()))
                if function is None or function.strip() != pin or output not in connections:
                    continue
                following = self.old.netlist.net(connections[output])
                if following not in depth:
                    depth[following] = depth[current] + 1
                    queue.append(following)
        return best

    def build(self, net):
        """A reference to a routed or new net that carries the new netlist's net."""
        net = self.new.netlist.net(net)
        if net in self.built:
            return self.built[net]
        if net.startswith("1'b"):
            result = self.tie(net)
        elif self.new.start_point(net) is not None:
            result = self.start(net)
        else:
            result = self.copy_or_reuse(net)
        self.built[net] = result
        return result

    def copy_or_reuse(self, net):
        # A net of the old synthesis with the same cone, which the routed
        # netlist still carries under its name with the same values
        match = self.by_structure.get(self.new.structure(net))
        if match is not None and match in self.old.driver and \
                self.old.evaluate(match) == self.new.evaluate(net):
            self.reused += 1
            return self.old_reference(match)
        match = self.equal_net(net)
        if match is not None:
            self.reused += 1
            self.proved += 1
            return self.old_reference(match)
        inst, pin = self.new.driver[net]
        master, connections = self.new.netlist.insts[inst]
        name = "eco" + re.sub(r"[^A-Za-z0-9_]", "_", inst if inst.startswith("_") else "_" + inst)
        output = self.new_net()
        self.built[net] = output
        self.cells.append((name, master))
        outputs = self.new.cells[master].outputs
        for other_pin, other_net in sorted(connections.items()):
            if other_pin == pin:
                self.connections.append((name, other_pin, output))
            elif base(other_pin) in outputs:
                other = self.new.netlist.net(other_net)
                if other not in self.built:
                    self.built[other] = self.new_net()
                self.connections.append((name, other_pin, self.built[other]))
            else:
                self.connections.append((name, other_pin, self.build(other_net)))
        return output

    def equal_net(self, net):
        """A routed net with the same values and start points, proved equal."""
        if self.by_value is None:
            self.by_value = {}
            for other in sorted(self.old.driver):
                if self.old.start_point(other) is None:
                    self.by_value.setdefault(self.old.evaluate(other), []).append(other)
        value = self.new.evaluate(net)
        ones = bin(value).count("1")
        if ones < MATCH_MIN_ONES or ones > PATTERNS - MATCH_MIN_ONES:
            return None
        for other in self.by_value.get(value, [])[:4]:
            if self.old.support[other] != self.new.support[net]:
                continue
            if prove_equal([(self.old, other, self.new, net)], self.solver, None)[0]:
                return other
        return None

    def tie(self, net):
        high = net == "1'b1"
        name = "eco_tie_high" if high else "eco_tie_low"
        output = self.new_net()
        self.cells.append((name, "TIEHIx1_ASAP7_75t_R" if high else "TIELOx1_ASAP7_75t_R"))
        self.connections.append((name, "H" if high else "L", output))
        return output

    def start(self, net):
        start = self.new.start_point(net)
        if start.startswith("port:"):
            return self.old_reference(self.old.netlist.net(start[len("port:"):]))
        inst, pin = self.new.driver[net]
        if inst in self.old.netlist.insts:
            connections = self.old.netlist.insts[inst][1]
            if pin not in connections:
                raise SystemExit(f"{inst}/{pin} is not connected in the routed netlist")
            return self.old_reference(self.old.netlist.net(connections[pin]))
        output = self.new_net()
        self.outputs.setdefault(inst, {})[pin] = output
        return output


def reference(item):
    return "{" + " ".join("{" + part + "}" for part in item) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--routed-synth", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Model(read_netlist(arguments.routed, arguments.top), cells)
    new = Model(read_netlist(arguments.synth, arguments.top), cells)
    synth = Model(read_netlist(arguments.routed_synth, arguments.top), cells)

    # End points whose cone differs from the old synthesis, or that are new.
    # The routed netlist is proved equal to the old synthesis, and the values
    # of an unchanged end point must agree with it as well.
    old_points = end_points(old)
    new_points = end_points(new)
    synth_points = end_points(synth)
    changed = []
    candidates = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append((point, "new"))
        elif point not in synth_points:
            changed.append((point, "changed"))
        elif synth.structure(synth_points[point]) != new.structure(net):
            candidates.append(point)
        elif old.evaluate(old_points[point]) != new.evaluate(net):
            raise SystemExit(f"{point}: the same cone as the old synthesis, but other values in the routed netlist")
    proofs = prove_equal([(synth, synth_points[point], new, new_points[point]) for point in candidates],
                         arguments.solver, arguments.report + ".smt2")
    for point, equal in zip(candidates, proofs):
        if not equal:
            changed.append((point, "changed"))
    changed.sort()
    print(f"end points: {len(new_points)}, restructured {len(candidates)}, "
          f"of which proved unchanged {sum(proofs)}")
    missing = sorted(point for point in old_points if point not in new_points)
    if missing:
        for point in missing:
            print(f"end point of the routed netlist missing from the new one: {point}")
        raise SystemExit(1)

    patch = Patch(new, old, synth)
    patch.solver = arguments.solver
    patch.old_cone = old.cone([old_points[point] for point, reason in changed if reason == "changed"])
    targets = []
    for (kind, inst, pin), reason in changed:
        targets.append((kind, inst, pin, reason, patch.build(new_points[(kind, inst, pin)])))

    # Registers and gates that are new, with their masters in the new netlist
    added = {}
    for inst, (master, connections) in new.netlist.insts.items():
        if inst not in old.netlist.insts and new.kind(inst) in ("register", "gate"):
            added[inst] = master

    clocks = {inst: clock_source(new, old, inst) for inst in added}
    write_tcl(arguments.tcl, patch, targets, added, clocks)
    write_report(arguments.report, changed, patch, added)


def clock_source(new, old, inst):
    """Where a new register or gate takes its clock in the routed design:
    {gate NAME} behind a new gate, {sibling NAME} where an existing register
    shares its clock net, or {root PORT} for a clock port."""
    connections = new.netlist.insts[inst][1]
    net = new.netlist.net(connections.get("CLK", ""))
    driver, pin = new.driver.get(net, ("", ""))
    if driver == "":
        return ("root", pin)
    if driver not in old.netlist.insts:
        return ("gate", driver)
    for other, (master, other_connections) in sorted(new.netlist.insts.items()):
        if other in old.netlist.insts and new.kind(other) == "register" and \
                new.netlist.net(other_connections.get("CLK", "")) == net:
            return ("sibling", other)
    raise SystemExit(f"{inst}: no clock source in the routed design")


def write_tcl(path, patch, targets, added, clocks):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_netlist.py from the routed and the new netlist\n")
        out.write("\n# New nets\n")
        for net in patch.nets:
            out.write(f"eco_net {net}\n")
        out.write("\n# New registers and clock gates, under the new netlist's names\n")
        for inst, master in sorted(added.items()):
            out.write(f"eco_register {{{inst}}} {master}\n")
            out.write(f"eco_clock {{{inst}}} {reference(clocks[inst])}\n")
            for pin, net in sorted(patch.outputs.get(inst, {}).items()):
                out.write(f"eco_connect {{{inst}}} {pin} {reference(net)}\n")
        out.write("\n# Logic copied from the new netlist\n")
        for name, master in patch.cells:
            out.write(f"eco_logic {{{name}}} {master}\n")
        for name, pin, net in patch.connections:
            out.write(f"eco_connect {{{name}}} {pin} {reference(net)}\n")
        out.write("\n# End points: kind, instance, pin, reason, new driver\n")
        for kind, inst, pin, reason, net in targets:
            out.write(f"eco_end {kind} {{{inst}}} {pin} {reason} {reference(net)}\n")


def write_report(path, changed, patch, added):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_netlist.py\n")
        counts = defaultdict(int)
        for (kind, inst, pin), reason in changed:
            counts[f"end_points_{kind}_{reason}"] += 1
        for key, count in sorted(counts.items()):
            out.write(f"{key:<34} {count}\n")
        out.write(f"{'registers_and_gates_added':<34} {len(added)}\n")
        out.write(f"{'logic_cells_copied':<34} {len(patch.cells)}\n")
        out.write(f"{'nets_reused':<34} {patch.reused}\n")
        out.write(f"{'nets_reused_by_proof':<34} {patch.proved}\n")
        out.write(f"{'nets_added':<34} {len(patch.nets)}\n")
        out.write("\n# End points\n")
        for (kind, inst, pin), reason in changed:
            out.write(f"{reason:<8} {kind:<9} {inst}/{pin}\n")


if __name__ == "__main__":
    main()
