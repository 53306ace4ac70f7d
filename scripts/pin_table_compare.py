#!/usr/bin/env python3
# ============================================================================
# pin_table_compare.py : pin tables of two releases compared
# ============================================================================

import argparse
import csv
import math
import sys

COLUMNS = ['port', 'direction', 'clock', 'edge', 'layer', 'x_um', 'y_um', 'order']
DIRECTIONS = ('input', 'output', 'inout')
EDGES = ('west', 'south', 'east', 'north')


def fail(message):
    print(f'pin table compare: FAIL  {message}')
    sys.exit(1)


# Positions are held in whole nanometres, the resolution of the table
def nanometres(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return round(value * 1000)


def read_table(path):
    try:
        with open(path, newline='') as handle:
            lines = handle.read().split('\n')
    except OSError as error:
        fail(f'{path}: {error.strerror}')
    if lines and lines[-1] == '':
        lines.pop()

    header = None
    pins = {}
    for number, line in enumerate(lines, 1):
        if line.startswith('#'):
            continue
        fields = next(csv.reader([line]), [])
        if header is None:
            if fields != COLUMNS:
                fail(f'{path}:{number}: unparsed header "{line}", expected "{",".join(COLUMNS)}"')
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            fail(f'{path}:{number}: unparsed line "{line}"')
        pin = dict(zip(COLUMNS, fields))
        try:
            pin['x_um'] = nanometres(pin['x_um'])
            pin['y_um'] = nanometres(pin['y_um'])
            pin['order'] = int(pin['order'])
        except ValueError:
            fail(f'{path}:{number}: unparsed line "{line}"')
        if (not pin['port'] or not pin['clock'] or not pin['layer'] or pin['order'] < 0
                or pin['direction'] not in DIRECTIONS or pin['edge'] not in EDGES):
            fail(f'{path}:{number}: unparsed line "{line}"')
        if pin['port'] in pins:
            fail(f'{path}:{number}: {pin["port"]} is listed twice')
        pins[pin['port']] = pin

    if header is None or not pins:
        fail(f'{path}: no pins')
    return pins


def shown(column, value):
    return f'{value / 1000:.3f}' if column in ('x_um', 'y_um') else str(value)


def main():
    parser = argparse.ArgumentParser(description='Pin tables of two releases compared.')
    parser.add_argument('--labels', nargs=2, metavar=('REFERENCE', 'COMPARED'),
                        help='names of the two tables in the messages')
    parser.add_argument('reference')
    parser.add_argument('compared')
    arguments = parser.parse_args()
    old_label, new_label = arguments.labels or (arguments.reference, arguments.compared)

    reference = read_table(arguments.reference)
    compared = read_table(arguments.compared)

    ports = list(reference) + [port for port in compared if port not in reference]
    differing = 0
    for port in ports:
        old = reference.get(port)
        new = compared.get(port)
        if old is None or new is None:
            print(f'FAIL  {port}: in {old_label if new is None else new_label} alone')
            differing += 1
            continue
        columns = [column for column in COLUMNS[1:] if old[column] != new[column]]
        for column in columns:
            print(f'FAIL  {port}: {column} {shown(column, old[column])} in {old_label}, '
                  f'{shown(column, new[column])} in {new_label}')
        differing += bool(columns)

    verdict = 'FAIL' if differing else 'pass'
    count = {0: 'none differ', 1: '1 differs'}.get(differing, f'{differing} differ')
    print(f'pin table compare: {verdict}  {len(ports)} pins compared, {new_label} against {old_label}, {count}')
    return 1 if differing else 0


if __name__ == '__main__':
    sys.exit(main())
