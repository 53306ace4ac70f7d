#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare cells of a placed or routed level
# ============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_chains  # noqa: E402

# ----------------------------------------------------------------------------
# Spare group
# ----------------------------------------------------------------------------
KINDS = {
    "inv0":   "INVx1_ASAP7_75t_L",
    "inv1":   "INVx1_ASAP7_75t_L",
    "nand0":  "NAND2x1_ASAP7_75t_L",
    "nand1":  "NAND2x1_ASAP7_75t_L",
    "nor0":   "NOR2x1_ASAP7_75t_L",
    "nor1":   "NOR2x1_ASAP7_75t_L",
    "aoi0":   "AOI22x1_ASAP7_75t_L",
    "oai0":   "OAI22x1_ASAP7_75t_L",
    "xor0":   "XOR2x1_ASAP7_75t_L",
    "buf0":   "BUFx2_ASAP7_75t_L",
    "dff0":   "SDFHx1_ASAP7_75t_L",
    "dff1":   "SDFHx1_ASAP7_75t_L",
    "tielo0": "TIELOx1_ASAP7_75t_L",
    "tiehi0": "TIEHIx1_ASAP7_75t_L",
}
GATES = ("inv0", "inv1", "nand0", "nand1", "nor0", "nor1", "aoi0", "oai0", "xor0", "buf0")
FLOPS = ("dff0", "dff1")
TIES = {"tielo0": "L", "tiehi0": "H"}
SPARE_NAME = re.compile(r"^spare_g(\d{2,})_([a-z]+\d+)$")

REACH_UM = 45.0
REACH_GATES = 20
REACH_FLOPS = 4
SCAN_ENABLE = "scan_en"

# Scan chains by clock; a chain not listed is on clk
CHAIN_CLOCKS = {
    "tcam_bank":  {},
    "tcam_slice": {8: "apb_pclk"},
}
CORE_CLOCK = "clk"

NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")

# Database orientation names as DEF spells them
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
DETAILS = 200


# A failing check names its faults on indented lines below its own line
class Report:
    def __init__(self):
        self.failed = False

    def line(self, ok, check, text, faults=()):
        print(f"{'pass' if ok else 'FAIL'}  {check}: {text}")
        if not ok:
            self.failed = True
            faults = list(faults)
            for fault in faults[:DETAILS]:
                print(f"        {fault}")
            if len(faults) > DETAILS:
                print(f"        and {len(faults) - DETAILS} more")


def listed(items, limit=6):
    items = list(items)
    text = ", ".join(str(item) for item in items[:limit])
    if len(items) > limit:
        text += f" and {len(items) - limit} more"
    return text


def um(value):
    return f"{value:.2f}"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
        macro = None
        pin = None
        properties = False
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) >= 2:
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro.pins[pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                elif pin is not None:
                    if words[0] == "DIRECTION" and len(words) >= 2:
                        macro.pins[pin]["direction"] = words[1]
                    elif words[0] == "USE" and len(words) >= 2:
                        macro.pins[pin]["use"] = words[1]
                elif words[0] == "CLASS" and len(words) >= 2 and macro.kind is None:
                    macro.kind = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    try:
                        macro.width, macro.height = figure(words[1]), figure(words[3])
                    except ValueError:
                        raise InputError(f"LEF {path}: unparsed SIZE of {macro.name}: {line.strip()}")
    for macro in macros.values():
        if macro.width is None or macro.kind is None:
            raise InputError(f"LEF: macro {macro.name} has no SIZE or CLASS")
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}


def read_def(path):
    design = Design()
    declared = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"DEF {path}: {error.strerror}")

    section = None
    statement = ""
    net = None
    collecting = False
    port = None
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith(" "):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement.strip():
                        raise InputError(f"{path}:{number}: unfinished statement in {section}")
                    section = None
                    continue
                if section is None:
                    if words[0] == "DESIGN" and len(words) > 1:
                        design.name = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                        if not words[3].isdigit() or int(words[3]) == 0:
                            raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                        design.units = int(words[3])
                    continue

            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}:{number}: unparsed component: {' '.join(words)}")
                placed = PLACEMENT.search(" ".join(words[3:]))
                if placed:
                    component = Component(words[1], words[2], placed[1], int(placed[2]),
                                          int(placed[3]), placed[4])
                else:
                    component = Component(words[1], words[2], "UNPLACED", None, None, None)
                if component.name in design.components:
                    raise InputError(f"{path}:{number}: component {component.name} listed twice")
                design.components[component.name] = component

            elif section == "PINS":
                words = line.split()
                if words and words[0] == "-":
                    port = words[1]
                    design.ports[port] = None
                if port is not None and "DIRECTION" in words:
                    position = words.index("DIRECTION")
                    if position + 1 < len(words):
                        design.ports[port] = words[position + 1]

            elif section == "NETS":
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    net = words[1]
                    if net in design.nets:
                        raise InputError(f"{path}:{number}: net {net} listed twice")
                    design.nets[net] = []
                    collecting = True
                    words = words[2:]
                elif not collecting:
                    continue
                position = 0
                connections = design.nets[net]
                while position < len(words):
                    word = words[position]
                    if word[0] in "+;":
                        collecting = False
                        break
                    if word != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                        raise InputError(f"{path}:{number}: unparsed connection in net {net}")
                    connections.append((words[position + 1], words[position + 2]))
                    position += 4

    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if design.name is None or design.units is None:
        raise InputError(f"{path}: no DESIGN or UNITS line")
    for name, count in (("COMPONENTS", len(design.components)), ("PINS", len(design.ports)),
                        ("NETS", len(design.nets))):
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
        if declared[name] != count:
            raise InputError(f"{path}: {name} declares {declared[name]}, holds {count}")
    for name, connections in design.nets.items():
        for connection in connections:
            if connection in design.net_of:
                raise InputError(f"{path}: {connection[0]}/{connection[1]} is on nets "
                                 f"{design.net_of[connection]} and {name}")
            design.net_of[connection] = name
    return design


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def figure(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def table_rows(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != columns:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        rows.append((number, fields))
    return rows


class Region:
    def __init__(self, name, clock, pitch):
        self.name = name
        self.clock = clock
        self.pitch = pitch
        self.rectangles = []

    def bounds(self):
        return (min(r[0] for r in self.rectangles), min(r[1] for r in self.rectangles),
                max(r[2] for r in self.rectangles), max(r[3] for r in self.rectangles))


def read_regions(path):
    regions = {}
    order = []
    for number, fields in table_rows(path, 7):
        name, clock = fields[0], fields[1]
        try:
            pitch, x0, y0, x1, y1 = (figure(field) for field in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed figures")
        if x1 <= x0 or y1 <= y0 or pitch <= 0:
            raise InputError(f"{path}:{number}: empty rectangle or pitch")
        region = regions.get(name)
        if region is None:
            region = regions[name] = Region(name, clock, pitch)
        elif region.clock != clock or region.pitch != pitch:
            raise InputError(f"{path}:{number}: region {name} changes its clock or pitch")
        region.rectangles.append((x0, y0, x1, y1))
        order.append((region, (x0, y0, x1, y1)))
    if not regions:
        raise InputError(f"{path}: no region")
    return regions, order


def read_spares(path):
    spares = {}
    for number, fields in table_rows(path, 7):
        name, master, region, group = fields[:4]
        try:
            x, y = figure(fields[4]), figure(fields[5])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed position")
        if name in spares:
            raise InputError(f"{path}:{number}: {name} listed twice")
        if fields[6] not in ORIENTS and fields[6] not in ORIENTS.values():
            raise InputError(f"{path}:{number}: unknown orientation {fields[6]}")
        spares[name] = {"master": master, "region": region, "group": group, "x": x, "y": y,
                        "orient": ORIENTS.get(fields[6], fields[6]), "line": number}
    return spares


USED_PIN = re.compile(r"^([^=,]+)=([^=,]+)$")


def read_used(path):
    used = {}
    for number, fields in table_rows(path, 6):
        name = fields[0]
        if name in used:
            raise InputError(f"{path}:{number}: {name} listed twice")
        pins = {}
        for item in fields[5].split(","):
            match = USED_PIN.match(item)
            if not match or match[1] in pins:
                raise InputError(f"{path}:{number}: unparsed pin {item}")
            pins[match[1]] = match[2]
        used[name] = {"master": fields[1], "region": fields[2], "group": fields[3],
                      "role": fields[4], "pins": pins, "line": number}
    if not used:
        raise InputError(f"{path}: no used cell")
    return used


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.scale = float(design.units)
        self.pin_lists = {}
        for component in design.components.values():
            macro = macros.get(component.master)
            if macro is None:
                raise InputError(f"master {component.master} of {component.name} is in no LEF")
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in design.ports:
                        raise InputError(f"net {net} names port {pin}, which PINS lacks")
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise InputError(f"net {net} names instance {instance}, which COMPONENTS lacks")
                if pin not in macros[component.master].pins:
                    raise InputError(f"net {net} names pin {pin} of {instance}, "
                                     f"which {component.master} lacks")

    # Cell kinds
    def master(self, instance):
        return self.macros[self.design.components[instance].master]

    def is_block(self, instance):
        return self.master(instance).kind == "BLOCK"

    def is_icg(self, instance):
        return self.design.components[instance].master.startswith("ICG")

    def is_register(self, instance):
        if self.is_block(instance):
            return self.clock_pin(instance) is not None
        return "CLK" in self.master(instance).pins and not self.is_icg(instance)

    def clock_pin(self, instance):
        pins = self.master(instance).pins
        if self.is_block(instance):
            for name in ("clk", "CLK"):
                if name in pins:
                    return name
            return None
        return "CLK" if "CLK" in pins else None

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design.ports[pin])
        return self.master(instance).pins[pin]["direction"]

    def pins(self, instance, direction):
        master = self.design.components[instance].master
        key = (master, direction)
        if key not in self.pin_lists:
            self.pin_lists[key] = [name for name, pin in self.macros[master].pins.items()
                                   if pin["direction"] == direction
                                   and pin["use"] not in ("POWER", "GROUND")]
        return self.pin_lists[key]

    def single_input(self, instance, prefixes):
        component = self.design.components[instance]
        if not component.master.startswith(prefixes) or self.is_block(instance):
            return None
        inputs = self.pins(instance, "INPUT")
        outputs = self.pins(instance, "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0]

    # Connectivity
    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.design.nets[net]
                if self.direction(instance, pin) == "OUTPUT"]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design.nets[net]
                if self.direction(instance, pin) == "INPUT"]

    def output_loads(self, instance):
        loads = []
        for pin in self.pins(instance, "OUTPUT"):
            net = self.design.net_of.get((instance, pin))
            if net is not None:
                loads.extend(self.loads(net))
        return loads

    # Traces
    def trace_clock(self, instance, pin):
        """Port at the root of a clock pin, whether a clock gate was passed, and the stop"""
        gated = False
        seen = set()
        while True:
            net = self.design.net_of.get((instance, pin))
            if net is None:
                return None, gated, f"{instance}/{pin} is unconnected"
            if net in seen:
                return None, gated, f"loop at net {net}"
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, gated, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, gated, None
            if self.is_icg(instance):
                gated = True
                pin = "CLK"
                continue
            pin = self.single_input(instance, BUFFERS + INVERTERS)
            if pin is None:
                return None, gated, f"{instance} ({self.design.components[instance].master})"

    def trace_buffers(self, instance, pin):
        """Driver of a pin past buffers and inverters, and the inversions on the way"""
        seen = set()
        inversions = 0
        while True:
            net = self.design.net_of.get((instance, pin))
            if net is None or net in seen:
                return None, inversions
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions
            instance, pin = drivers[0]
            if instance == "PIN":
                return drivers[0], inversions
            through = self.single_input(instance, BUFFERS)
            if through is None:
                through = self.single_input(instance, INVERTERS)
                if through is None:
                    return drivers[0], inversions
                inversions += 1
            pin = through

    def um_box(self, instance):
        component = self.design.components[instance]
        macro = self.master(instance)
        width, height = macro.width, macro.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = component.x / self.scale, component.y / self.scale
        return (x0, y0, x0 + width, y0 + height)

    def centre(self, instance):
        x0, y0, x1, y1 = self.um_box(instance)
        return ((x0 + x1) / 2, (y0 + y1) / 2)


# ----------------------------------------------------------------------------
# Cone search
# ----------------------------------------------------------------------------
def cone(start, follow, memo):
    """Clock bits met from a cell through combinational cells, memoized per cell"""
    if start in memo:
        return memo[start]
    stack = [[start, iter(follow(start)), 0]]
    on_stack = {start}
    while stack:
        frame = stack[-1]
        pushed = False
        for bits, child in frame[1]:
            frame[2] |= bits
            if child is None:
                continue
            if child in memo:
                frame[2] |= memo[child]
            elif child not in on_stack:
                stack.append([child, iter(follow(child)), 0])
                on_stack.add(child)
                pushed = True
                break
        if pushed:
            continue
        stack.pop()
        on_stack.discard(frame[0])
        memo[frame[0]] = frame[2]
        if stack:
            stack[-1][2] |= frame[2]
    return memo[start]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def locate(order, x, y, clocks=None):
    """The first listed region that holds the point, of one of the clocks if given"""
    for region, (x0, y0, x1, y1) in order:
        if clocks is not None and region.clock not in clocks:
            continue
        if x0 <= x <= x1 and y0 <= y <= y1:
            return region
    return None


def holds(region, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in region.rectangles)


# Edges that touch within half a nanometre do not overlap
def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 0.0005
            and min(first[3], second[3]) - max(first[1], second[1]) > 0.0005)


def cut(intervals, low, high):
    kept = []
    for first, last in intervals:
        if high <= first or low >= last:
            kept.append((first, last))
            continue
        if first < low:
            kept.append((first, low))
        if high < last:
            kept.append((high, last))
    return kept


def spans(region, order, axis):
    """Stretches of a region along one axis, less those that earlier regions take"""
    across = 1 - axis
    pieces = []
    for position, (owner, rectangle) in enumerate(order):
        if owner is not region:
            continue
        intervals = [(rectangle[axis], rectangle[axis + 2])]
        for other, earlier in order[:position]:
            if (other is not region and other.clock == region.clock and overlap(rectangle, earlier)
                    and earlier[across] <= rectangle[across]
                    and earlier[across + 2] >= rectangle[across + 2]):
                intervals = cut(intervals, earlier[axis], earlier[axis + 2])
        pieces.extend(intervals)
    merged = []
    for low, high in sorted(pieces):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
class SpareCheck:
    def __init__(self, args, report):
        self.line = report.line
        macros = read_lefs(args.lef)
        self.design = read_def(args.def_file)
        self.regions, self.order = read_regions(args.regions)
        self.inserted = read_spares(args.spares)
        self.used = read_used(args.used) if args.used else None
        self.level = args.level or self.design.name
        if self.level != self.design.name:
            raise InputError(f"--level {self.level}, but the DEF holds {self.design.name}")
        if self.level not in CHAIN_CLOCKS:
            raise InputError(f"level {self.level} is neither of {', '.join(CHAIN_CLOCKS)}")
        try:
            self.chains = read_chains(args.chains)
            self.bank_chains = read_chains(args.bank_chains) if args.bank_chains else None
        except SystemExit as error:
            raise InputError(f"scan chains: {error.code}")
        self.netlist = Netlist(self.design, macros)
        self.components = self.design.components
        unplaced = [name for name, component in self.components.items() if component.x is None]
        if unplaced:
            raise InputError(f"unplaced components: {listed(unplaced)}")

    # ------------------------------------------------------------------------
    # Names, groups and masters
    # ------------------------------------------------------------------------
    def check_groups(self):
        components, inserted = self.components, self.inserted
        self.spares = {}
        unknown = []
        for name in sorted(set(components) | set(inserted)):
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match or match[2] not in KINDS:
                unknown.append(name)
                continue
            self.spares[name] = (int(match[1]), match[2])
        self.line(not unknown, "spare names",
                  f"{len(self.spares)} named as spare_g<NN>_<kind><n>"
                  + (f", unknown: {listed(unknown)}" if unknown else ""), unknown)

        self.groups = {}
        for name, (number, kind) in self.spares.items():
            self.groups.setdefault(number, {})[kind] = name
        self.present = [name for name in self.spares if name in components]

        lacking = []
        unlisted = []
        for number, members in sorted(self.groups.items()):
            absent = [kind for kind in KINDS if members.get(kind) not in components]
            if absent:
                lacking.append(f"g{number:02d} lacks {' '.join(absent)}")
            unlisted.extend(name for name in members.values()
                            if name in components and name not in inserted)
        complete = len(self.groups) - len(lacking)
        for name, row in sorted(inserted.items()):
            digits = re.search(r"(\d+)$", row["group"])
            if name in self.spares and (not digits or int(digits[1]) != self.spares[name][0]):
                lacking.append(f"{name} listed in group {row['group']}")
        self.line(self.groups and not lacking and not unlisted, "groups",
                  f"{complete} of {len(self.groups)} groups hold all {len(KINDS)} cells"
                  + (f", {listed(lacking, 4)}" if lacking else "")
                  + (f", not in the spare list: {listed(unlisted)}" if unlisted else ""),
                  lacking + [f"{name} not in the spare list" for name in unlisted])

        resized = []
        for name, (number, kind) in sorted(self.spares.items()):
            if name in components and components[name].master != KINDS[kind]:
                resized.append(f"{name} is {components[name].master}")
            if name in inserted and inserted[name]["master"] != KINDS[kind]:
                resized.append(f"{name} listed as {inserted[name]['master']}")
        self.line(self.present and not resized, "masters",
                  f"{len(self.present) - len(resized)} of {len(self.present)} spare cells "
                  f"on their masters" + (f", {listed(resized)}" if resized else ""), resized)

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------
    def check_placement(self):
        scale = self.netlist.scale
        moved = []
        statuses = {}
        for name in self.present:
            component = self.components[name]
            statuses[component.status] = statuses.get(component.status, 0) + 1
            row = self.inserted.get(name)
            if row is None:
                continue
            x, y = component.x / scale, component.y / scale
            if (abs(x - row["x"]) > 0.0005 or abs(y - row["y"]) > 0.0005
                    or component.orient != row["orient"]):
                moved.append(f"{name} at ({um(x)}, {um(y)}) {component.orient}, inserted at "
                             f"({um(row['x'])}, {um(row['y'])}) {row['orient']}")
        self.line(self.present and not moved, "placement",
                  f"{len(self.present) - len(moved)} of {len(self.present)} spare cells where "
                  f"inserted" + "".join(f", {count} {status}"
                                        for status, count in sorted(statuses.items()))
                  + (f", moved: {listed(moved, 3)}" if moved else ""), moved)

    # ------------------------------------------------------------------------
    # Regions
    # ------------------------------------------------------------------------
    def find_logic(self):
        netlist, components = self.netlist, self.components
        self.clock_pins = set()
        for name in components:
            pin = netlist.clock_pin(name)
            if pin is not None:
                self.clock_pins.add((name, pin))
        # Spares that an ECO wired in carry logic of their own
        used = self.used or {}
        standard = [name for name in components if not netlist.is_block(name)
                    and not components[name].master.startswith(NOT_LOGIC)
                    and (not name.startswith("spare_") or name in used)]

        # Clock-network cells: every load a clock pin or a clock cell's input
        self.clock_cells = set()
        candidates = [name for name in standard if netlist.pins(name, "OUTPUT")]
        self.output_loads = {name: netlist.output_loads(name) for name in candidates}
        changed = True
        while changed:
            changed = False
            for name in candidates:
                loads = self.output_loads[name]
                if name not in self.clock_cells and loads and all(
                        load in self.clock_pins or load[0] in self.clock_cells for load in loads):
                    self.clock_cells.add(name)
                    changed = True
        self.logic = [name for name in standard if name not in self.clock_cells]

    def check_regions(self):
        netlist, order = self.netlist, self.order
        blocks = [name for name in self.components if netlist.is_block(name)]
        crossing = [f"{region.name} over {block}" for region, rectangle in order
                    for block in blocks if overlap(rectangle, netlist.um_box(block))]
        self.line(not crossing, "region rectangles",
                  f"{len(order)} rectangles of {len(self.regions)} regions clear of "
                  f"{len(blocks)} macros" + (f", overlaps: {listed(crossing, 3)}" if crossing else ""),
                  crossing)

        self.find_logic()
        outside = []
        self.region_of = {}
        for name in self.logic:
            x, y = netlist.centre(name)
            region = locate(order, x, y)
            if region is None:
                outside.append(f"{name} at ({um(x)}, {um(y)})")
            else:
                self.region_of[name] = region
        self.line(self.logic and not outside, "logic regions",
                  f"{len(self.region_of)} of {len(self.logic)} logic cells inside a region "
                  f"({len(self.clock_cells)} clock-network cells left out)"
                  + (f", outside: {listed(outside, 4)}" if outside else ""), outside)

        # Group centre: middle of the box around its cells
        self.group_centre = {}
        for number, members in self.groups.items():
            boxes = [netlist.um_box(name) for name in members.values() if name in self.components]
            if boxes:
                self.group_centre[number] = (
                    (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                    (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

        self.group_region = {}
        faults = {}
        for number, (x, y) in sorted(self.group_centre.items()):
            members = [name for name in self.groups[number].values() if name in self.components]
            label = f"g{number:02d}"
            listed_in = {self.inserted[name]["region"] for name in members if name in self.inserted}
            if len(listed_in) != 1 or next(iter(listed_in)) not in self.regions:
                faults[number] = f"{label} listed in {' '.join(sorted(listed_in)) or 'no region'}"
                continue
            # Regions of different clocks may overlap, so a group belongs to the
            # region it is listed in, which must hold it
            region = self.regions[next(iter(listed_in))]
            if not holds(region, x, y):
                faults[number] = f"{label} at ({um(x)}, {um(y)}) outside its region {region.name}"
                continue
            self.group_region[number] = region
            strays = [name for name in members if not holds(region, *netlist.centre(name))]
            if strays:
                faults[number] = f"{label} in {region.name} has {listed(strays, 2)} outside it"
        undefined = sorted({row["region"] for row in self.inserted.values()} - set(self.regions))
        text = list(faults.values()) + [f"region {name} is not defined" for name in undefined]
        self.line(self.group_centre and not text, "group regions",
                  f"{len(self.group_centre) - len(faults)} of {len(self.group_centre)} groups "
                  f"inside their listed regions" + (f", {listed(text, 4)}" if text else ""), text)

        self.logic_count = {}
        for region in self.region_of.values():
            self.logic_count[region.name] = self.logic_count.get(region.name, 0) + 1
        for region in self.regions.values():
            numbers = self.numbers_in(region)
            cells = sum(1 for number in numbers for name in self.groups[number].values()
                        if name in self.components)
            self.line(bool(numbers), f"region {region.name}",
                      f"{len(numbers)} groups, {cells} spare cells, "
                      f"{self.logic_count.get(region.name, 0)} logic cells")

    def numbers_in(self, region):
        return sorted(number for number, where in self.group_region.items() if where is region)

    # ------------------------------------------------------------------------
    # Pitch
    # ------------------------------------------------------------------------
    def check_pitch(self):
        for region in self.regions.values():
            x0, y0, x1, y1 = region.bounds()
            axis = 0 if x1 - x0 >= y1 - y0 else 1
            positions = sorted(self.group_centre[number][axis] for number in self.numbers_in(region))
            gap = 0.0
            ends = []
            faults = []
            for low, high in spans(region, self.order, axis):
                inside = [value for value in positions if low <= value <= high]
                if not inside:
                    if high - low > region.pitch:
                        faults.append(f"no group over {um(low)} to {um(high)} um")
                    continue
                ends.extend((inside[0] - low, high - inside[-1]))
                gap = max([gap] + [second - first for first, second in zip(inside, inside[1:])])
            end = max(ends) if ends else 0.0
            if gap > region.pitch:
                faults.append(f"gap {um(gap)} um")
            if end > region.pitch:
                faults.append(f"end {um(end)} um")
            self.line(not faults, f"pitch {region.name}",
                      f"{len(positions)} groups along {'xy'[axis]}, largest gap {um(gap)} um, "
                      f"farthest end {um(end)} um (limit {um(region.pitch)} um)"
                      + (f", {'; '.join(faults)}" if faults else ""), faults)

    # ------------------------------------------------------------------------
    # Sizing case
    # ------------------------------------------------------------------------
    def clock_bit(self, clock):
        if clock is None:
            return 0
        if clock not in self.bits:
            self.bits[clock] = 1 << len(self.bits)
        return self.bits[clock]

    def trace_registers(self):
        self.bits = {}
        for region in self.regions.values():
            self.clock_bit(region.clock)
        self.register_clock = {}
        self.untraced = []
        for name in self.components:
            if self.netlist.is_register(name) or self.netlist.is_icg(name):
                root, _, stop = self.netlist.trace_clock(name, self.netlist.clock_pin(name))
                self.register_clock[name] = root
                self.clock_bit(root)
                if root is None and not name.startswith("spare_"):
                    self.untraced.append(f"{name} stops at {stop}")
        self.flop_clock = {name: self.register_clock.get(name) for name in self.present
                           if self.spares[name][1] in FLOPS}

    def forward(self, name):
        loads = self.output_loads.get(name)
        for load in loads if loads is not None else self.netlist.output_loads(name):
            instance = load[0]
            if instance == "PIN" or load in self.clock_pins:
                continue
            if instance in self.register_clock:
                yield self.clock_bit(self.register_clock[instance]), None
            elif not self.netlist.is_block(instance):
                yield 0, instance

    def backward(self, name):
        for pin in self.netlist.pins(name, "INPUT"):
            net = self.design.net_of.get((name, pin))
            if net is None or (name, pin) in self.clock_pins:
                continue
            for instance, _ in self.netlist.drivers(net):
                if instance == "PIN":
                    continue
                if instance in self.register_clock:
                    yield self.clock_bit(self.register_clock[instance]), None
                elif not self.netlist.is_block(instance):
                    yield 0, instance

    def check_sizing(self):
        self.trace_registers()
        names = {value: clock for clock, value in self.bits.items()}
        everything = sum(self.bits.values())

        # Each group counts twice, with every spare and with the used ones taken out
        used = set(self.used or ())
        reach = {}
        for number, region in self.group_region.items():
            members = self.groups[number]
            counts = []
            for taken in (set(), used):
                flops = {}
                for kind in FLOPS:
                    clock = self.flop_clock.get(members.get(kind))
                    if clock is not None and members[kind] not in taken:
                        flops[clock] = flops.get(clock, 0) + 1
                gates = sum(1 for kind in GATES
                            if members.get(kind) in self.components and members[kind] not in taken)
                counts.append((gates, flops))
            reach.setdefault(region.name, []).append((*self.group_centre[number], counts))

        forward_memo = {}
        backward_memo = {}
        short = []
        worst = None
        lost = []
        worst_left = None
        self.assessed = {}
        two_domains = behind = anywhere = 0
        for name, region in self.region_of.items():
            if self.register_clock.get(name) is not None:
                domain = self.clock_bit(self.register_clock[name])
            else:
                domain = cone(name, self.forward, forward_memo)
                if not domain:
                    domain = cone(name, self.backward, backward_memo)
                    behind += 1 if domain else 0
                if not domain:
                    domain = everything
                    anywhere += 1
                elif domain & (domain - 1):
                    two_domains += 1
            x, y = self.netlist.centre(name)
            # The cell's own region is the first listed one of its clock that
            # holds it; regions of another clock may overlap it
            clocks = {names[value] for value in names if domain & value}
            own = locate(self.order, x, y, clocks)
            if own is None:
                short.append((0.0, f"{name} at ({um(x)}, {um(y)}) in no region of "
                                   f"{' or '.join(sorted(clocks))}"))
                worst = (0.0, name, region.name, 0, 0, ' or '.join(sorted(clocks))) \
                    if worst is None or worst[0] > 0.0 else worst
                continue
            region = own
            self.assessed[region.name] = self.assessed.get(region.name, 0) + 1
            margins = []
            for index in (0, 1):
                gates = 0
                flops = {}
                for group_x, group_y, counts in reach.get(region.name, ()):
                    if abs(x - group_x) + abs(y - group_y) <= REACH_UM:
                        gates += counts[index][0]
                        for clock, count in counts[index][1].items():
                            flops[clock] = flops.get(clock, 0) + count
                best = max((names[value] for value in names if domain & value),
                           key=lambda clock: flops.get(clock, 0))
                margin = min(gates / REACH_GATES, flops.get(best, 0) / REACH_FLOPS)
                meets = gates >= REACH_GATES and flops.get(best, 0) >= REACH_FLOPS
                margins.append((margin, meets, gates, flops.get(best, 0), best))
            margin, meets, gates, flop_count, best = margins[0]
            if not meets:
                short.append((margin, f"{name} in {region.name} at ({um(x)}, {um(y)}): {gates} gates, "
                                      f"{flop_count} {best} flops"))
            if worst is None or margin < worst[0]:
                worst = (margin, name, region.name, gates, flop_count, best)
            margin, meets_left, gates, flop_count, best = margins[1]
            if meets and not meets_left:
                lost.append((region.name, name))
            if worst_left is None or margin < worst_left[0]:
                worst_left = (margin, name, region.name, gates, flop_count, best)

        if worst is None:
            self.line(False, "sizing", "no logic cell inside a region")
        elif self.used is None:
            self.line(not short, "sizing",
                      f"{len(self.region_of)} logic cells, worst {worst[1]} in {worst[2]} with "
                      f"{worst[3]} gates and {worst[4]} {worst[5]} flops within {um(REACH_UM)} um "
                      f"(needs {REACH_GATES} and {REACH_FLOPS}), {len(short)} cells short",
                      [text for _, text in sorted(short)])
        else:
            # After an ECO the case is the capacity left for the next fix, not a rule
            print(f"info  sizing with every spare: {len(self.region_of)} logic cells, worst "
                  f"{worst[1]} in {worst[2]} with {worst[3]} gates and {worst[4]} {worst[5]} flops "
                  f"within {um(REACH_UM)} um (needs {REACH_GATES} and {REACH_FLOPS}), "
                  f"{len(short)} cells short")
            if worst_left is not None:
                print(f"info  sizing with the spares left: worst {worst_left[1]} in {worst_left[2]} "
                      f"with {worst_left[3]} gates and {worst_left[4]} {worst_left[5]} flops, "
                      f"{len(lost)} cells no longer meet the case"
                      + (f" ({listed(name for _, name in sorted(lost))})" if lost else ""))
        self.lost = lost
        print(f"info  sizing domains: {two_domains} cells of two clocks, {behind} taken from their "
              f"drivers, {anywhere} of any clock, {len(self.untraced)} registers of no traced "
              f"clock" + (f" ({listed(self.untraced, 3)})" if self.untraced else ""))

    # ------------------------------------------------------------------------
    # Ties
    # ------------------------------------------------------------------------
    # Pins of spares that are off their ties or read are kept by cell for the
    # used list. Only an unlisted cell's pin is a fault, and a listed cell's
    # pin is counted as left out.
    def wired_fault(self, name, pin, counts):
        self.wired.setdefault(name, []).append(pin)
        if self.used is not None and name in self.used:
            counts[0] += 1
            return False
        return True

    def unlisted(self):
        return "" if self.used is None else ", not in the used list"

    def used_note(self, counts):
        return "" if self.used is None else f", {counts[0]} on used cells left out"

    def check_ties(self):
        design, netlist = self.design, self.netlist
        self.wired = {}
        untied = []
        strays = []
        untied_used = [0]
        strays_used = [0]
        ties = 0
        for name in sorted(self.present):
            number, kind = self.spares[name]
            members = self.groups[number]
            if kind in TIES:
                ties += 1
                net = design.net_of.get((name, TIES[kind]))
                loads = netlist.loads(net) if net else []
                others = [f"{instance}/{pin}" for instance, pin in loads
                          if instance == "PIN" or not instance.startswith(f"spare_g{number:02d}_")
                          or instance not in self.spares]
                if others and self.wired_fault(name, TIES[kind], strays_used):
                    strays.append(f"{name} drives {listed(others, 2)}{self.unlisted()}")
                continue
            if kind in FLOPS:
                pins = ["D"]
                allowed = {(members.get("tielo0"), "L")}
            else:
                pins = netlist.pins(name, "INPUT")
                allowed = {(members.get(tie), pin) for tie, pin in TIES.items()}
            for pin in pins:
                net = design.net_of.get((name, pin))
                drivers = netlist.drivers(net) if net else []
                if ((len(drivers) != 1 or drivers[0] not in allowed)
                        and self.wired_fault(name, pin, untied_used)):
                    source = ("unconnected" if net is None
                              else ", ".join(f"{i}/{p}" for i, p in drivers) or "undriven")
                    untied.append(f"{name}/{pin} from {source}{self.unlisted()}")
        self.line(ties and not untied, "tied inputs",
                  f"{ties} tie cells, {len(untied)} gate or flop D inputs off their own "
                  f"group's tie" + self.used_note(untied_used)
                  + (f": {listed(untied, 4)}" if untied else ""), untied)
        self.line(ties and not strays, "tie loads",
                  f"{len(strays)} tie nets loading another group" + self.used_note(strays_used)
                  + (f": {listed(strays, 4)}" if strays else ""), strays)

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    def scan_faults(self, net, seen):
        """Loads of a net that are neither scan inputs nor buffers on to them"""
        netlist = self.netlist
        faults = []
        for instance, pin in netlist.loads(net):
            if instance == "PIN":
                if not pin.startswith("scan_out"):
                    faults.append(f"port {pin}")
            elif netlist.is_block(instance):
                if not pin.startswith("scan_in"):
                    faults.append(f"{instance}/{pin}")
            elif pin == "SI" and netlist.is_register(instance):
                continue
            elif netlist.single_input(instance, BUFFERS + INVERTERS) == pin:
                for output in netlist.pins(instance, "OUTPUT"):
                    after = self.design.net_of.get((instance, output))
                    if after is None or after in seen:
                        faults.append(f"{instance}/{output} open")
                    else:
                        seen.add(after)
                        faults.extend(self.scan_faults(after, seen))
            else:
                faults.append(f"{instance}/{pin}")
        return faults

    def check_outputs(self):
        design = self.design
        read = []
        read_used = [0]
        gates = [name for name in sorted(self.present) if self.spares[name][1] in GATES]
        for name in gates:
            for pin in self.netlist.pins(name, "OUTPUT"):
                net = design.net_of.get((name, pin))
                others = [f"{instance}/{other}" for instance, other in design.nets.get(net, [])
                          if (instance, other) != (name, pin)]
                if others and self.wired_fault(name, pin, read_used):
                    read.append(f"{name}/{pin} on {net} with {listed(others, 2)}{self.unlisted()}")
        self.line(gates and not read, "gate outputs",
                  f"{len(gates) - len(read) - read_used[0]} of {len(gates)} spare gate outputs open"
                  + self.used_note(read_used) + (f", read: {listed(read, 3)}" if read else ""), read)

        faults = []
        faults_used = [0]
        for name in sorted(self.flop_clock):
            net = design.net_of.get((name, "QN"))
            if net is None:
                faults.append(f"{name}/QN unconnected")
                continue
            readers = self.scan_faults(net, {net})
            if readers and self.wired_fault(name, "QN", faults_used):
                faults.append(f"{name}/QN read by {listed(readers, 2)}{self.unlisted()}")
        self.line(self.flop_clock and not faults, "flop outputs",
                  f"{len(self.flop_clock) - len(faults) - faults_used[0]} of {len(self.flop_clock)} "
                  f"spare flop QN on the scan path only" + self.used_note(faults_used)
                  + (f", {listed(faults, 3)}" if faults else ""), faults)

    # ------------------------------------------------------------------------
    # Used spares
    # ------------------------------------------------------------------------
    # Every listed cell must be a spare on its listed pins, and every spare
    # that is off its ties or read must be listed.
    def check_used(self):
        if self.used is None:
            return
        faults = []
        idle = []
        for name, row in sorted(self.used.items()):
            inserted = self.inserted.get(name)
            if name not in self.spares or inserted is None:
                faults.append(f"{name} is not a spare cell")
                continue
            if name not in self.components:
                faults.append(f"{name} is not in the DEF")
                continue
            given = (row["master"], row["region"], row["group"])
            placed = (inserted["master"], inserted["region"], inserted["group"])
            if given != placed:
                faults.append(f"{name} listed as {' '.join(given)}, inserted as {' '.join(placed)}")
            pins = self.netlist.master(name).pins
            for pin, net in sorted(row["pins"].items()):
                actual = self.design.net_of.get((name, pin))
                if pin not in pins:
                    faults.append(f"{name} has no pin {pin}")
                elif actual is None:
                    faults.append(f"{name}/{pin} unconnected, listed on {net}")
                elif actual.replace("\\", "") != net.replace("\\", ""):
                    faults.append(f"{name}/{pin} on {actual}, listed on {net}")
            beyond = [pin for pin in self.wired.get(name, []) if pin not in row["pins"]]
            if beyond:
                faults.append(f"{name} wired on {' '.join(beyond)}, which the list does not name")
            if name not in self.wired:
                idle.append(name)
        unlisted = sorted(name for name in self.wired if name not in self.used)
        faults.extend(f"{name} not in the used list, wired on {' '.join(self.wired[name])}"
                      for name in unlisted)
        note = f", {len(idle)} listed cells still tied and open ({listed(idle, 3)})" if idle else ""
        self.line(not faults, "used spares",
                  f"{len(self.used)} cells listed, {len(self.wired)} spares off their ties or read, "
                  f"{len(unlisted)} of them not listed{note}"
                  + (f": {listed(faults, 3)}" if faults else ""), faults)

    # ------------------------------------------------------------------------
    # Flops
    # ------------------------------------------------------------------------
    def check_flops(self):
        netlist, components = self.netlist, self.components
        flops = sorted(self.flop_clock)

        faults = []
        for name in flops:
            root, gated, stop = netlist.trace_clock(name, "CLK")
            region = self.group_region.get(self.spares[name][0])
            if root is None:
                faults.append(f"{name} CLK stops at {stop}")
            elif gated:
                faults.append(f"{name} CLK passes a clock gate to {root}")
            elif region is None:
                faults.append(f"{name} CLK from {root}, its group in no region")
            elif root != region.clock:
                faults.append(f"{name} CLK from {root}, region {region.name} is on {region.clock}")
        self.line(flops and not faults, "flop clocks",
                  f"{len(flops) - len(faults)} of {len(flops)} spare flops on an ungated leaf "
                  f"of their region's clock" + (f", {listed(faults, 3)}" if faults else ""), faults)

        # Inverters are passed in pairs, which the repair step inserts as buffers
        unbuffered = []
        for name in flops:
            source, inversions = netlist.trace_buffers(name, "SE")
            if source != ("PIN", SCAN_ENABLE) or inversions % 2:
                unbuffered.append(f"{name} from {'/'.join(source) if source else 'no driver'}"
                                  f"{' inverted' if inversions % 2 else ''}")
        self.line(flops and not unbuffered, "scan enable",
                  f"{len(flops) - len(unbuffered)} of {len(flops)} spare flop SE buffered from "
                  f"{SCAN_ENABLE}" + (f", not: {listed(unbuffered, 3)}" if unbuffered else ""),
                  unbuffered)

        # Scan input: a flop, a bank's scan output or a scan_in port
        faults = []
        for name in flops:
            source, _ = netlist.trace_buffers(name, "SI")
            if source is None:
                faults.append(f"{name}/SI undriven")
            elif source[0] == "PIN":
                if not source[1].startswith("scan_in"):
                    faults.append(f"{name}/SI from port {source[1]}")
            elif not ((netlist.is_register(source[0]) and source[1] == "QN")
                      or (netlist.is_block(source[0]) and source[1].startswith("scan_out"))):
                faults.append(f"{name}/SI from {source[0]}/{source[1]}")

        chain_clocks = CHAIN_CLOCKS[self.level]
        places = {}
        lengths = {}
        passes = 0
        blocks = False
        for index, chain in sorted(self.chains.items()):
            count = 0
            for link in chain["links"]:
                if link[0] == "flop":
                    count += 1
                    places.setdefault(link[1], []).append(index)
                    continue
                blocks = True
                if self.bank_chains is not None:
                    if link[2] not in self.bank_chains:
                        raise InputError(f"chain {index} passes {link[1]} at scan_in[{link[2]}], "
                                         f"which the bank's chains lack")
                    count += self.bank_chains[link[2]]["count"]
                    passes += 1
            lengths[index] = count
        for name in flops:
            found = places.get(name, [])
            if len(found) != 1:
                faults.append(f"{name} in {len(found)} chains")
            elif chain_clocks.get(found[0], CORE_CLOCK) != self.flop_clock[name]:
                faults.append(f"{name} of {self.flop_clock[name]} in chain {found[0]} of "
                              f"{chain_clocks.get(found[0], CORE_CLOCK)}")
        strangers = [name for name in places
                     if name.startswith("spare_") and name not in self.flop_clock]
        if strangers:
            faults.append(f"chained spares absent or not flops: {listed(strangers, 3)}")
        self.line(flops and not faults, "scan chains",
                  f"{len(flops)} spare flops, {len(faults)} faults of scan input or chain"
                  + (f": {listed(faults, 3)}" if faults else ""), faults)

        if passes:
            note = f" with {passes} bank chain passes"
        elif blocks:
            note = ", bank chains not added"
        else:
            note = ""
        for clock in sorted({chain_clocks.get(index, CORE_CLOCK) for index in self.chains}):
            counts = {index: lengths[index] for index in sorted(self.chains)
                      if chain_clocks.get(index, CORE_CLOCK) == clock}
            low, high = min(counts.values()), max(counts.values())
            self.line(high - low <= 1, f"chain balance {clock}",
                      f"{len(counts)} chains of {low} to {high} flops{note}",
                      [f"chain {index}: {count} flops" for index, count in counts.items()])

    # ------------------------------------------------------------------------
    # Counts and hand-off list
    # ------------------------------------------------------------------------
    def print_counts(self):
        print(f"\ncounts of {self.level}")
        print(f"{'region':<16}{'clock':<10}{'groups':>7}{'gates':>7}{'flops':>7}{'ties':>6}{'logic':>9}")
        totals = [0] * 5
        for region in self.regions.values():
            numbers = self.numbers_in(region)
            kinds = [kind for number in numbers for kind, name in self.groups[number].items()
                     if name in self.components]
            row = [len(numbers), sum(1 for kind in kinds if kind in GATES),
                   sum(1 for kind in kinds if kind in FLOPS),
                   sum(1 for kind in kinds if kind in TIES), self.logic_count.get(region.name, 0)]
            totals = [total + value for total, value in zip(totals, row)]
            print(f"{region.name:<16}{region.clock:<10}" + "".join(
                f"{value:>{width}}" for value, width in zip(row, (7, 7, 7, 6, 9))))
        print(f"{'total':<26}" + "".join(
            f"{value:>{width}}" for value, width in zip(totals, (7, 7, 7, 6, 9))))

    # Logic cells count in the region of their own clock, as the sizing case
    # takes them, so the core cells under the APB area count in the spine.
    def print_capacity(self):
        used = self.used
        lost = {}
        for region_name, _ in self.lost:
            lost[region_name] = lost.get(region_name, 0) + 1
        print(f"\ncapacity left in {self.level}")
        print(f"{'region':<16}{'clock':<10}{'groups':>7}{'complete':>10}{'gates':>7}{'flops':>7}"
              f"{'logic':>9}{'short':>7}")
        widths = (7, 10, 7, 7, 9, 7)
        totals = [0] * len(widths)
        for region in self.regions.values():
            numbers = self.numbers_in(region)
            cells = [name for number in numbers for name in self.groups[number].values()
                     if name in self.components and name not in used]
            complete = sum(1 for number in numbers
                           if not any(name in used for name in self.groups[number].values()))
            row = [len(numbers), complete,
                   sum(1 for name in cells if self.spares[name][1] in GATES),
                   sum(1 for name in cells if self.spares[name][1] in FLOPS),
                   self.assessed.get(region.name, 0), lost.get(region.name, 0)]
            totals = [total + value for total, value in zip(totals, row)]
            print(f"{region.name:<16}{region.clock:<10}" + "".join(
                f"{value:>{width}}" for value, width in zip(row, widths)))
        print(f"{'total':<26}" + "".join(f"{value:>{width}}" for value, width in zip(totals, widths)))

    def write_list(self, path, source):
        scale = self.netlist.scale
        with open(path, "w") as handle:
            handle.write(f"# spare cells of {self.level}, written by scripts/spare_check.py "
                         f"from {source}\n")
            handle.write("# level\tregion\tgroup\tcell\tmaster\tclock\tx_um\ty_um\torient\n")
            for number, members in sorted(self.groups.items()):
                region = self.group_region.get(number)
                for kind in KINDS:
                    name = members.get(kind)
                    if name not in self.components:
                        continue
                    component = self.components[name]
                    group = self.inserted[name]["group"] if name in self.inserted else f"g{number:02d}"
                    clock = (self.flop_clock.get(name) or "?") if kind in FLOPS else "-"
                    handle.write(f"{self.level}\t{region.name if region else '-'}\t{group}\t{name}\t"
                                 f"{component.master}\t{clock}\t{component.x / scale:.3f}\t"
                                 f"{component.y / scale:.3f}\t{component.orient}\n")
        print(f"\nspare list: {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell, tech or macro LEF")
    parser.add_argument("--regions", required=True, help="spare_regions.tsv")
    parser.add_argument("--spares", required=True, help="spares.tsv as inserted")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--bank-chains", help="scan_chains.txt of the bank, added to the top's")
    parser.add_argument("--level", help="tcam_bank or tcam_slice, the DEF's design by default")
    parser.add_argument("--list", help="spare-cell list to write")
    parser.add_argument("--used", help="used_spares.tsv of an ECO, which the check then allows")
    args = parser.parse_args()

    report = Report()
    try:
        check = SpareCheck(args, report)
        print(f"spare check of {check.level}: {args.def_file}"
              + (f", used spares from {args.used}" if args.used else ""))
        check.check_groups()
        check.check_placement()
        check.check_regions()
        check.check_pitch()
        check.check_sizing()
        check.check_ties()
        check.check_outputs()
        check.check_used()
        check.check_flops()
        check.print_counts()
        if args.used:
            check.print_capacity()
        if args.list:
            check.write_list(args.list, args.def_file)
    except InputError as error:
        report.line(False, "input", str(error))
    print(f"\nspare check: {'FAIL' if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
