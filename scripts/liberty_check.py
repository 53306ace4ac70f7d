#!/usr/bin/env python3
# ============================================================================
# liberty_check.py : timing view of a level against its routed timing
# ============================================================================

import argparse
import re
import sys


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            if not stack:
                raise CheckError('Liberty: unbalanced braces')
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        position += 1
        if position >= len(tokens):
            break
        if tokens[position] == ':':
            value = tokens[position + 1]
            stack[-1].attributes[name] = unquote(value)
            position += 2
            continue
        if tokens[position] != '(':
            raise CheckError(f'Liberty: unexpected {tokens[position]!r} after {name}')
        args = []
        position += 1
        while tokens[position] != ')':
            if tokens[position] != ',':
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == '{':
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].complex.setdefault(name, []).append(args)
    if len(stack) != 1:
        raise CheckError('Liberty: the file ends inside a group')
    return root


def numbers(text, where):
    try:
        return [float(value) for value in text.split(',')]
    except ValueError:
        raise CheckError(f'{where}: unparsed figure in "{text}"')


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        template = group.args[0] if group.args else ''
        variables = []
        indices = []
        if template != 'scalar':
            if template not in templates:
                raise CheckError(f'{where}: no template {template}')
            base = templates[template]
            for number in (1, 2, 3):
                variable = base.attributes.get(f'variable_{number}')
                if variable is None:
                    break
                variables.append(variable)
                index = group.complex.get(f'index_{number}') or base.complex.get(f'index_{number}')
                if not index:
                    raise CheckError(f'{where}: no index_{number}')
                indices.append(numbers(index[0][0], where))
        self.variables = variables
        self.indices = indices
        rows = group.complex.get('values')
        if not rows:
            raise CheckError(f'{where}: no values')
        self.values = [numbers(row, where) for row in rows[0]]
        if len(variables) <= 1 and len(self.values) == 1:
            self.values = self.values[0]

    def lookup(self, point):
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f'{self.where}: no value given for {variable}')
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


# Linear between the two nearest entries, as a timer reads a table, and
# extrapolated from the end pair outside it
def interpolate(index, values, x):
    if len(index) != len(values):
        raise CheckError(f'table of {len(values)} values on an index of {len(index)}')
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_view(path):
    try:
        with open(path) as handle:
            root = parse_liberty(handle.read())
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise CheckError(f'{path}: {len(libraries)} libraries')
    library = libraries[0]
    templates = {group.args[0]: group for group in library.children('lu_table_template')}
    cells = library.children('cell')
    if len(cells) != 1:
        raise CheckError(f'{path}: {len(cells)} cells')
    pins = {}
    for pin in cells[0].children('pin'):
        pins[pin.args[0]] = pin
    for bus in cells[0].children('bus'):
        for pin in bus.children('pin'):
            pins[pin.args[0]] = pin
    return templates, pins


# Setup and hold are read with the clock and data edges at zero transition
# (no port driver), and clock-to-output at the port's load. A timer that
# reads the view adds the output pin's own capacitance to that load, and so
# does the lookup here. Early delays stand in the arc that carries an
# sdf_cond.
ARC_TYPES = {'setup': ('setup_rising', None), 'hold': ('hold_rising', None),
             'late': ('rising_edge', False), 'early': ('rising_edge', True)}


def view_figure(templates, pins, port, clock, check, edge, load, where):
    if port not in pins:
        raise CheckError(f'{where}: no pin {port}')
    timing_type, early = ARC_TYPES[check]
    arcs = [arc for arc in pins[port].children('timing')
            if arc.attributes.get('related_pin') == clock
            and arc.attributes.get('timing_type') == timing_type
            and (early is None or ('sdf_cond' in arc.attributes) == early)]
    if len(arcs) != 1:
        raise CheckError(f'{where}: {len(arcs)} {check} arcs from {clock}')
    kind = f'{edge}_constraint' if check in ('setup', 'hold') else f'cell_{edge}'
    tables = arcs[0].children(kind)
    if len(tables) != 1:
        raise CheckError(f'{where}: no {kind} table')
    point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0,
             'input_net_transition': 0.0}
    if load is not None:
        attributes = pins[port].attributes
        own = attributes.get(f'{edge}_capacitance', attributes.get('capacitance'))
        try:
            point['total_output_net_capacitance'] = load + float(own)
        except (TypeError, ValueError):
            raise CheckError(f'{where}: unparsed figure in the capacitance of {port}')
    return Table(tables[0], templates, f'{where} {kind}').lookup(point)


# ----------------------------------------------------------------------------
# Timer reports
# ----------------------------------------------------------------------------
EDGE_LINE = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)\s*$')
PORT_LINE = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+) \((in|out)\)\s*$')
SLACK_LINE = re.compile(r'^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$')
LOAD_LINE = re.compile(r'^\s*(\S+) output port pin\s+(-?\d+\.\d+)')


def path_figure(lines, port, check, edge, where):
    if not any(line.startswith('Startpoint:') for line in lines):
        raise CheckError(f'{where}: no path')
    edges = [EDGE_LINE.match(line) for line in lines]
    edges = [float(match.group(2)) for match in edges if match]
    ports = [PORT_LINE.match(line) for line in lines]
    ports = [match for match in ports if match and match.group(4) == port]
    slacks = [SLACK_LINE.match(line) for line in lines]
    slacks = [float(match.group(1)) for match in slacks if match]
    if len(edges) != 2 or len(ports) != 1 or len(slacks) != 1:
        raise CheckError(f'{where}: unparsed path ({len(edges)} clock edges, '
                         f'{len(ports)} port lines, {len(slacks)} slacks)')
    mark = ports[0].group(3)
    if mark != {'rise': '^', 'fall': 'v'}[edge]:
        raise CheckError(f'{where}: the port switches {mark}')
    launch, capture = edges
    arrival = float(ports[0].group(2))
    slack = slacks[0]
    if check == 'setup':
        return capture - arrival - slack
    if check == 'hold':
        return arrival - slack - capture
    return arrival - launch


def read_timing(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}')
    sections = re.split(r'^### ', text, flags=re.M)
    header = sections[0].split()
    if len(header) != 2 or header[0] != 'corner':
        raise CheckError(f'{path}: no corner line')
    paths = {}
    loads = {}
    for section in sections[1:]:
        lines = section.split('\n')
        words = lines[0].split()
        where = f'{path}: {lines[0]}'
        if words[0] == 'load' and len(words) == 2:
            found = [LOAD_LINE.match(line) for line in lines[1:]]
            found = [float(match.group(2)) for match in found if match and match.group(1) == words[1]]
            if len(found) != 1:
                raise CheckError(f'{where}: unparsed load')
            loads[words[1]] = found[0]
        elif words[0] in ('input', 'output') and len(words) == 5:
            direction, port, clock, check, edge = words
            key = (port, clock, check, edge)
            if key in paths:
                raise CheckError(f'{where}: a second path')
            paths[key] = path_figure(lines[1:], port, check, edge, where)
        else:
            raise CheckError(f'{where}: unparsed section')
    if not paths:
        raise CheckError(f'{path}: no paths')
    return header[1], paths, loads


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Timing view against the routed timing of its level.')
    parser.add_argument('--table', required=True)
    parser.add_argument('--tolerance', type=float, required=True, help='ps')
    parser.add_argument('--ports', required=True, help='ports that must each have figures')
    parser.add_argument('runs', nargs='+', metavar='LIBERTY:REPORT')
    arguments = parser.parse_args()

    rows = []
    faults = []
    try:
        for run in arguments.runs:
            liberty, report = run.split(':')
            corner, paths, loads = read_timing(report)
            templates, pins = read_view(liberty)
            seen = {key[0] for key in paths}
            for port in arguments.ports.split():
                if port not in seen:
                    raise CheckError(f'{report}: no paths of {port}')
            for (port, clock, check, edge), timer in paths.items():
                where = f'{liberty}: {port} {check} {edge}'
                load = None
                if check in ('late', 'early'):
                    if port not in loads:
                        raise CheckError(f'{report}: no load of {port}')
                    load = loads[port]
                view = view_figure(templates, pins, port, clock, check, edge, load, where)
                difference = view - timer
                status = 'pass' if abs(difference) <= arguments.tolerance else 'FAIL'
                if status == 'FAIL':
                    faults.append(f'{corner} {port} {check} {edge}: view {view:.2f} ps, '
                                  f'timer {timer:.2f} ps')
                rows.append((corner, port, clock, check, edge, view, timer, difference, status))
    except CheckError as error:
        print(f'liberty check: FAIL  {error}')
        return 1

    with open(arguments.table, 'w') as out:
        out.write(f'# generated by scripts/liberty_check.py, tolerance {arguments.tolerance:g} ps\n')
        out.write('corner\tport\tclock\tcheck\tedge\tview_ps\ttimer_ps\tdifference_ps\tresult\n')
        for corner, port, clock, check, edge, view, timer, difference, status in rows:
            out.write(f'{corner}\t{port}\t{clock}\t{check}\t{edge}\t{view:.2f}\t{timer:.2f}\t'
                      f'{difference:+.2f}\t{status}\n')
    worst = max(rows, key=lambda row: abs(row[7]))
    print(f'liberty check: {len(rows)} figures, largest difference {worst[7]:+.2f} ps '
          f'({worst[0]} {worst[1]} {worst[3]} {worst[4]})')
    for fault in faults:
        print(f'liberty check: FAIL  {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
