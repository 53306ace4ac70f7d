#!/usr/bin/env python3
# ============================================================================
# make_bad.py : copies of a level's DEF with broken spare cells
# ============================================================================

import argparse
import os
import re
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import spare_check  # noqa: E402


def fail(message):
    sys.exit(f"make_bad: {message}")


# ----------------------------------------------------------------------------
# DEF edit
# ----------------------------------------------------------------------------
def statements(lines, start, end):
    """Statements of one section as line spans, each from its '-' line to its ';'"""
    spans = []
    first = None
    for number in range(start, end):
        words = lines[number].split()
        if words and words[0] == "-" and first is None:
            first = number
        if first is not None and lines[number].rstrip().endswith(";"):
            spans.append((first, number + 1))
            first = None
    if first is not None:
        fail(f"unfinished statement at line {first + 1}")
    return spans


def section(lines, name):
    start = next((number for number, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((number for number, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def edit(lines, dropped=(), shifted=None, unpinned=(), pinned=None, added=None):
    """DEF text with components dropped or shifted and pins taken off or put on nets"""
    dropped = set(dropped)
    shifted = shifted or {}
    unpinned = set(unpinned) | {(name, None) for name in dropped}
    pinned = pinned or {}
    added = added or {}
    output = list(lines)

    start, end = section(output, "COMPONENTS")
    kept = []
    count = 0
    for first, last in statements(output, start + 1, end):
        text = " ".join(output[first:last])
        name = text.split()[1]
        if name in dropped:
            continue
        count += 1
        if name in shifted:
            dx, dy = shifted[name]
            text = re.sub(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)\s+(-?\d+)",
                          lambda m: f"{m[1]}{int(m[2]) + dx} {int(m[3]) + dy}", text)
            kept.append("    " + " ".join(text.split()))
        else:
            kept.extend(output[first:last])
    output[start:end + 1] = [f"COMPONENTS {count} ;"] + kept + ["END COMPONENTS"]

    start, end = section(output, "NETS")
    nets = []
    for first, last in statements(output, start + 1, end):
        block = output[first:last]
        name = block[0].split()[1]
        connections = []
        body = []
        collecting = True
        for number, line in enumerate(block):
            words = line.split()
            if number == 0:
                words = words[2:]
            elif not collecting or not words or words[0] != "(":
                collecting = False
                body.append(line)
                continue
            position = 0
            while position < len(words) and words[position] == "(":
                connections.append((words[position + 1], words[position + 2]))
                position += 4
            if position < len(words):
                collecting = False
                body.append("      " + " ".join(words[position:]))
        connections = [c for c in connections
                       if c not in unpinned and (c[0], None) not in unpinned]
        connections.extend(pinned.get(name, []))
        if not connections:
            continue
        header = f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in connections)
        nets.append([header] + body)
    for name, connections in added.items():
        nets.append([f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in connections)
                     + " + USE SIGNAL ;"])
    output[start:end + 1] = ([f"NETS {len(nets)} ;"] + [line for net in nets for line in net]
                             + ["END NETS"])

    # Region groups list cells by name, so dropped cells leave them too
    if dropped and any(line.startswith("GROUPS ") for line in output):
        start, end = section(output, "GROUPS")
        for number in range(start + 1, end):
            words = output[number].split()
            kept_words = [word for word in words if word not in dropped]
            if len(kept_words) != len(words):
                output[number] = "         " + " ".join(kept_words)
    return output


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def group_cells(netlist, number):
    prefix = f"spare_g{number:02d}_"
    return sorted(name for name in netlist.design.components
                  if name.startswith(prefix) and spare_check.SPARE_NAME.match(name))


# Buffers and scan inputs are passed over, so that the moved input adds no
# load to a clock or scan path and the case shows no second fault.
def nearest_logic_net(netlist, x, y):
    """Output net of the logic gate nearest a point, read by logic inputs alone"""
    design = netlist.design
    through = spare_check.BUFFERS + spare_check.INVERTERS
    found = None
    for name, component in design.components.items():
        if (name.startswith("spare_") or netlist.is_block(name) or netlist.is_register(name)
                or netlist.is_icg(name) or component.master.startswith(spare_check.NOT_LOGIC)
                or netlist.single_input(name, through) is not None):
            continue
        for pin in netlist.pins(name, "OUTPUT"):
            net = design.net_of.get((name, pin))
            if net is None or len(netlist.drivers(net)) != 1:
                continue
            loads = netlist.loads(net)
            if not loads or any(instance == "PIN" or netlist.is_block(instance) or load_pin == "SI"
                                or netlist.clock_pin(instance) == load_pin
                                for instance, load_pin in loads):
                continue
            distance = sum(abs(a - b) for a, b in zip(netlist.centre(name), (x, y)))
            if found is None or distance < found[0]:
                found = (distance, net)
    if found is None:
        fail("no logic net found")
    return found[1]


# ECO: the first listed gate or flop, with an input off its tie, is left off
# the used list. An input is moved off the tie onto the nearest logic net when
# the DEF has none there yet, as on release 2.0's top.
def used_case(args, lines, netlist, spares):
    design = netlist.design
    try:
        used = spare_check.read_used(args.used)
    except spare_check.InputError as error:
        fail(str(error))
    cell = None
    for name in used:
        match = spare_check.SPARE_NAME.match(name)
        if (match and name in design.components and name in spares
                and match[2] in spare_check.GATES + spare_check.FLOPS):
            cell, number, kind = name, int(match[1]), match[2]
            break
    if cell is None:
        fail(f"{args.used} lists no spare gate or flop of {args.def_file}")

    ties = {tie: f"spare_g{number:02d}_{tie}" for tie in spare_check.TIES}
    if kind in spare_check.FLOPS:
        pins = ["D"]
        allowed = {(ties["tielo0"], "L")}
    else:
        pins = netlist.pins(cell, "INPUT")
        allowed = {(ties[tie], pin) for tie, pin in spare_check.TIES.items()}
    off = []
    for pin in pins:
        net = design.net_of.get((cell, pin))
        drivers = netlist.drivers(net) if net else []
        if len(drivers) != 1 or drivers[0] not in allowed:
            off.append(pin)
    if off:
        pin = off[0]
        text = lines
    else:
        pin = pins[0]
        net = nearest_logic_net(netlist, *netlist.centre(cell))
        text = edit(lines, unpinned=[(cell, pin)], pinned={net: [(cell, pin)]})
    write(args.out, "used_unlisted", text)

    with open(args.used) as handle:
        kept = [line for number, line in enumerate(handle.read().splitlines(), 1)
                if number != used[cell]["line"]]
    with open(os.path.join(args.out, "used_unlisted.used.tsv"), "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return ("used_unlisted", "^FAIL  used spares: ",
            f"^{cell} not in the used list, wired on ([A-Z0-9]+ )*{pin}( |$)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="good DEF of the level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--regions", required=True, help="spare_regions.tsv")
    parser.add_argument("--spares", required=True, help="spares.tsv")
    parser.add_argument("--out", required=True, help="folder of the bad copies")
    parser.add_argument("--from-region", help="channel whose groups are moved, the first by default")
    parser.add_argument("--into-region", help="channel that takes them, the next by default")
    parser.add_argument("--used", help="used_spares.tsv of an ECO top, whose case alone is written")
    args = parser.parse_args()

    try:
        macros = spare_check.read_lefs(args.lef)
        design = spare_check.read_def(args.def_file)
        regions, _ = spare_check.read_regions(args.regions)
        spares = spare_check.read_spares(args.spares)
        netlist = spare_check.Netlist(design, macros)
    except spare_check.InputError as error:
        fail(str(error))
    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    os.makedirs(args.out, exist_ok=True)
    components = design.components
    scale = netlist.scale

    by_region = {}
    for name, row in spares.items():
        match = spare_check.SPARE_NAME.match(name)
        if match and name in components:
            by_region.setdefault(row["region"], set()).add(int(match[1]))
    if not by_region:
        fail(f"{args.spares} lists no spare cell of {args.def_file}")
    if args.used:
        write_cases(args.out, [used_case(args, lines, netlist, spares)])
        return
    cases = []

    # One group taken out
    number = min(by_region.get(next(iter(regions))) or min(by_region.values(), key=min))
    cells = group_cells(netlist, number)
    write(args.out, "group_removed", edit(lines, dropped=cells))
    cases.append(("group_removed", "^FAIL  groups: ", f"^g{number:02d} lacks "))

    # Bank: the groups of one channel moved into the next one
    if design.name == "tcam_bank":
        channels = [name for name in regions if "channel" in name]
        source = args.from_region or (channels[0] if channels else None)
        target = args.into_region or (channels[1] if len(channels) > 1 else None)
        if source not in regions or target not in regions or not by_region.get(source):
            fail(f"no channel with groups and a neighbour among {', '.join(regions)}")
        dx = round((regions[target].rectangles[0][0] - regions[source].rectangles[0][0]) * scale)
        dy = round((regions[target].rectangles[0][1] - regions[source].rectangles[0][1]) * scale)
        moved = {name: (dx, dy) for number in by_region[source]
                 for name in group_cells(netlist, number)}
        write(args.out, "channel_emptied", edit(lines, shifted=moved))
        cases.append(("channel_emptied", f"^FAIL  pitch {source}: ", "^no group over "))

    # A logic input moved onto a spare gate's output
    numbers = sorted(number for numbers in by_region.values() for number in numbers
                     if f"spare_g{number:02d}_nand0" in components)
    if not numbers:
        fail(f"{args.def_file} holds no spare NAND")
    gate = f"spare_g{numbers[0]:02d}_nand0"
    output_pin = netlist.pins(gate, "OUTPUT")[0]
    x, y = netlist.centre(gate)
    reader = None
    for name, component in components.items():
        if (name.startswith("spare_") or netlist.is_block(name) or netlist.is_register(name)
                or netlist.is_icg(name) or component.master.startswith(spare_check.NOT_LOGIC)):
            continue
        for pin in netlist.pins(name, "INPUT"):
            net = design.net_of.get((name, pin))
            drivers = netlist.drivers(net) if net else []
            if len(drivers) != 1 or drivers[0][0] == "PIN" or drivers[0][0].startswith("spare_"):
                continue
            distance = sum(abs(a - b) for a, b in zip(netlist.centre(name), (x, y)))
            if reader is None or distance < reader[0]:
                reader = (distance, name, pin, net)
    if reader is None:
        fail("no logic input found")
    _, name, pin, _ = reader
    net = design.net_of.get((gate, output_pin))
    if net is None:
        text = edit(lines, unpinned=[(name, pin)],
                    added={f"{gate}_read": [(gate, output_pin), (name, pin)]})
    else:
        text = edit(lines, unpinned=[(name, pin)], pinned={net: [(name, pin)]})
    write(args.out, "gate_read", text)
    cases.append(("gate_read", "^FAIL  gate outputs: ", f"^{gate}/{output_pin} on "))

    # Top: a flop of the APB area on a leaf of clk
    if design.name == "tcam_slice":
        apb = [name for name, region in regions.items()
               if region.clock == "apb_pclk" and by_region.get(name)]
        core = [name for name, region in regions.items()
                if region.clock == "clk" and by_region.get(name)]
        if not apb or not core:
            fail("no APB-area and core groups to take a flop and a leaf from")
        flop = f"spare_g{min(by_region[apb[0]]):02d}_dff0"
        leaf_flop = f"spare_g{min(by_region[core[0]]):02d}_dff0"
        leaf = design.net_of.get((leaf_flop, "CLK"))
        if flop not in components or leaf is None:
            fail(f"{flop} or the clock of {leaf_flop} is missing")
        write(args.out, "apb_flop_on_clk",
              edit(lines, unpinned=[(flop, "CLK")], pinned={leaf: [(flop, "CLK")]}))
        cases.append(("apb_flop_on_clk", "^FAIL  flop clocks: ", f"^{flop} CLK from clk,"))

    write_cases(args.out, cases)


# The fault is one of the indented lines below the check's own line
def write_cases(folder, cases):
    with open(os.path.join(folder, "cases.tsv"), "w") as handle:
        handle.write("# case\tline of the check\tfault below it, indent removed\n")
        for case, line, fault in cases:
            handle.write(f"{case}\t{line}\t{fault}\n")
    for case, line, fault in cases:
        print(f"make_bad: {case}.def must fail on '{line}' with '{fault}'")


def write(folder, case, lines):
    with open(os.path.join(folder, case + ".def"), "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
