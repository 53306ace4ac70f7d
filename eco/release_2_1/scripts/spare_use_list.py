#!/usr/bin/env python3
# ============================================================================
# spare_use_list.py : spare list of an ECO top, used cells marked
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import ORIENTS, InputError, Report, read_def, read_spares, table_rows  # noqa: E402

LIST_COLUMNS = ('level', 'region', 'group', 'cell', 'master', 'clock', 'x_um', 'y_um', 'orient')


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def read_list(path):
    cells = {}
    for number, fields in table_rows(path, len(LIST_COLUMNS)):
        row = dict(zip(LIST_COLUMNS, fields))
        try:
            row['x'], row['y'] = float(row['x_um']), float(row['y_um'])
        except ValueError:
            raise InputError(f'{path}:{number}: unparsed position')
        if row['cell'] in cells:
            raise InputError(f'{path}:{number}: {row["cell"]} listed twice')
        cells[row['cell']] = row
    if not cells:
        raise InputError(f'{path}: no spare cell')
    return cells


def read_used(path):
    used = {}
    for number, fields in table_rows(path, 6):
        name, master, region, group, role, pins = fields
        if name in used:
            raise InputError(f'{path}:{number}: {name} listed twice')
        connected = {}
        for item in pins.split(','):
            pin, _, net = item.partition('=')
            if not pin or not net or '=' in net or pin in connected:
                raise InputError(f'{path}:{number}: unparsed pin {item}')
            connected[pin] = net
        used[name] = {'master': master, 'region': region, 'group': group, 'role': role,
                      'pins': connected, 'text': pins}
    if not used:
        raise InputError(f'{path}: no used cell')
    return used


# DEF escapes the brackets of bus bits, which the used list may leave out
def plain(net):
    return None if net is None else net.replace('\\', '')


def pins_by_cell(design, cells):
    pins = {cell: {} for cell in cells}
    for (instance, pin), net in design.net_of.items():
        if instance in pins:
            pins[instance][pin] = net
    return pins


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(args, report):
    listed = read_list(args.list)
    inserted = read_spares(args.spares)
    used = read_used(args.used)
    design = read_def(args.def_file)
    base = read_def(args.base_def)
    old, new = args.labels

    faults = [f'{name} in the spare table alone' for name in inserted if name not in listed]
    faults += [f'{name} in the {old} list alone' for name in listed if name not in inserted]
    faults += [f'{name}: {key} {inserted[name][key]} in the table, {listed[name][key]} in the list'
               for name in listed if name in inserted for key in ('master', 'region', 'group')
               if inserted[name][key] != listed[name][key]]
    report.line(not faults, 'spare table',
                f'{len(inserted)} spares in {args.spares}, {len(listed)} in the {old} list', faults)

    # Positions in the list carry three decimals, a whole DEF unit at 1000 per um
    faults = []
    scale = float(design.units)
    for name, row in listed.items():
        component = design.components.get(name)
        if component is None:
            faults.append(f'{name} is not in the {new} DEF')
            continue
        if component.master != row['master']:
            faults.append(f'{name} is {component.master}, {row["master"]} in the {old} list')
        if component.x is None or (abs(component.x / scale - row['x']) > 0.0005
                                   or abs(component.y / scale - row['y']) > 0.0005
                                   or ORIENTS.get(component.orient, component.orient) != row['orient']):
            place = ('unplaced' if component.x is None
                     else f'({component.x / scale:.3f}, {component.y / scale:.3f}) {component.orient}')
            faults.append(f'{name} at {place}, ({row["x_um"]}, {row["y_um"]}) {row["orient"]} '
                          f'in the {old} list')
    report.line(not faults, 'placement',
                f'{len(listed) - len(faults)} of {len(listed)} spares where the {old} list has them', faults)

    wired_pins = pins_by_cell(design, listed)
    base_pins = pins_by_cell(base, listed)
    faults = []
    pins = matched = kept = 0
    for name, entry in used.items():
        row = listed.get(name)
        if row is None:
            faults.append(f'{name} is not a spare of the {old} list')
            continue
        faults += [f'{name}: {key} {entry[key]} in the used list, {row[key]} in the {old} list'
                   for key in ('master', 'region', 'group') if entry[key] != row[key]]
        wired = wired_pins[name]
        before = base_pins[name]
        for pin, net in entry['pins'].items():
            pins += 1
            if plain(wired.get(pin)) != plain(net):
                faults.append(f'{name}/{pin} on {wired.get(pin) or "no net"} in the {new} DEF, '
                              f'{net} in the used list')
                continue
            matched += 1
            if plain(before.get(pin)) == plain(net):
                kept += 1
    report.line(not faults, 'used cells',
                f'{len(used)} cells, {matched} of {pins} pins of spares on their listed nets '
                f'in the {new} DEF', faults)
    if kept:
        print(f'info  used cells: {kept} of {matched} listed pins keep their {old} net')

    # Every pin of a spare that the ECO wired differently must be listed
    faults = []
    changed = 0
    for name in listed:
        wired = wired_pins[name]
        before = base_pins[name]
        for pin in sorted(set(wired) | set(before)):
            if plain(wired.get(pin)) == plain(before.get(pin)):
                continue
            changed += 1
            if pin not in used.get(name, {}).get('pins', {}):
                faults.append(f'{name}/{pin} from {before.get(pin) or "no net"} to '
                              f'{wired.get(pin) or "no net"}, not in the used list')
    report.line(not faults, 'rewired pins',
                f'{changed} spare pins on other nets than in the {old} DEF, '
                f'{len(faults)} of them not in the used list', faults)
    return listed, used, design


def write_list(path, listed, used, source, labels):
    with open(path, 'w') as handle:
        handle.write(f'# spare cells of release {labels[1]}, written by scripts/spare_use_list.py '
                     f'from {source}\n')
        handle.write('# ' + '\t'.join(LIST_COLUMNS + ('used', 'nets')) + '\n')
        for name, row in listed.items():
            entry = used.get(name)
            handle.write('\t'.join([row[column] for column in LIST_COLUMNS]
                                   + ([entry['role'], entry['text']] if entry else ['-', '-'])) + '\n')
    print(f'\nspare list: {path}, {len(used)} of {len(listed)} spares used')


def main():
    parser = argparse.ArgumentParser(description='Spare list of an ECO top with its used cells marked.')
    parser.add_argument('--list', required=True, help="the base release's spare list (spare_check.py --list)")
    parser.add_argument('--spares', required=True, help="the ECO top's spares.tsv")
    parser.add_argument('--used', required=True, help="the ECO top's used_spares.tsv")
    parser.add_argument('--def', dest='def_file', required=True, help="the ECO top's routed DEF")
    parser.add_argument('--base-def', required=True, help="the base release's routed DEF")
    parser.add_argument('--labels', nargs=2, metavar=('BASE', 'ECO'), default=('2.0', '2.1'))
    parser.add_argument('--out', required=True, help='spare list to write')
    args = parser.parse_args()

    report = Report()
    print(f'spare use list: {args.used} on {args.def_file}')
    try:
        listed, used, _ = check(args, report)
        if not report.failed:
            write_list(args.out, listed, used, args.def_file, args.labels)
    except InputError as error:
        report.line(False, 'input', str(error))
    print(f"\nspare use list: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
