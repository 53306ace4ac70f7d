#!/usr/bin/env python3
# ============================================================================
# make_bad.py : used-spare lists and a DEF that the list must refuse
# ============================================================================

import argparse
import os
import re
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'scripts')
sys.path.insert(0, SCRIPTS)
import spare_use_list  # noqa: E402
from spare_check import InputError, read_def  # noqa: E402

NOT_LOGIC = ('FILLER', 'DECAP', 'TAPCELL')
TIE_NET = re.compile(r'^(spare_g\d{2,})_lo$')


def fail(message):
    sys.exit(f'make_bad: {message}')


def write(folder, name, lines):
    with open(os.path.join(folder, name), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='good DEF of the top')
    parser.add_argument('--used', required=True, help='used list that is good on that DEF')
    parser.add_argument('--out', required=True, help='folder of the cases')
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        used = spare_use_list.read_used(args.used)
    except InputError as error:
        fail(str(error))
    with open(args.used) as handle:
        used_lines = handle.read().splitlines()
    os.makedirs(args.out, exist_ok=True)
    cases = [('good', 'pass', 'good', 'used_spares.tsv', '^pass  used cells: ', '-')]
    write(args.out, 'used_spares.tsv', used_lines)

    # The first listed pin named with a net of another listed pin
    name = next(iter(used))
    pin, net = next(iter(used[name]['pins'].items()))
    other = next((found for entry in used.values() for found in entry['pins'].values() if found != net), None)
    if other is None:
        fail(f'{args.used} names a single net')
    lines = [re.sub(rf'(^|,|\s){re.escape(pin)}={re.escape(net)}(,|$)', rf'\g<1>{pin}={other}\g<2>', line)
             if line.split()[:1] == [name] else line for line in used_lines]
    write(args.out, 'wrong_net.used.tsv', lines)
    cases.append(('wrong_net', 'fail', 'good', 'wrong_net.used.tsv', '^FAIL  used cells: ',
                  f'^{re.escape(name)}/{pin} on {re.escape(net)} in the 2.1 DEF, '
                  f'{re.escape(other)} in the used list'))

    # A logic cell of the top listed as if it were a spare
    cell = next((component for component in design.components.values()
                 if not component.name.startswith('spare_') and '_ASAP7_' in component.master
                 and not component.master.startswith(NOT_LOGIC)
                 and any(key[0] == component.name for key in design.net_of)), None)
    if cell is None:
        fail(f'{args.def_file} holds no logic cell')
    pins = ','.join(f'{key[1]}={value}' for key, value in sorted(design.net_of.items())
                    if key[0] == cell.name)
    write(args.out, 'not_spare.used.tsv',
          used_lines + [f'{cell.name} {cell.master} apb g01 gate {pins}'])
    cases.append(('not_spare', 'fail', 'good', 'not_spare.used.tsv', '^FAIL  used cells: ',
                  f'^{re.escape(cell.name)} is not a spare of the 2.0 list'))

    # An input of an unlisted spare moved from its group's low tie to the high one
    moved = None
    for (instance, pin), net in design.net_of.items():
        match = TIE_NET.match(net)
        if match and instance.startswith('spare_') and instance not in used:
            moved = (instance, pin, net, f'{match[1]}_hi')
            break
    if moved is None or moved[3] not in design.nets:
        fail(f'{args.def_file} holds no unused spare on a low tie with a high one beside it')
    instance, pin, low, high = moved
    with open(args.def_file) as handle:
        text = handle.read().split('\n')
    start = next(number for number, line in enumerate(text) if line.startswith('NETS '))
    end = next(number for number, line in enumerate(text) if line.startswith('END NETS'))
    token = f' ( {instance} {pin} )'
    removed = added = False
    for number in range(start + 1, end):
        line = text[number]
        if not removed and token in line:
            text[number] = line.replace(token, '', 1)
            removed = True
        words = line.split()
        if not added and words[:2] == ['-', high]:
            text[number] = text[number].replace(f'- {high}', f'- {high}{token}', 1)
            added = True
    if not (removed and added):
        fail(f'{instance}/{pin} or the net {high} not found in the nets of {args.def_file}')
    write(args.out, 'unlisted.def', text)
    cases.append(('unlisted', 'fail', 'unlisted.def', 'used_spares.tsv', '^FAIL  rewired pins: ',
                  f'^{instance}/{pin} from {low} to {high}, not in the used list'))

    with open(os.path.join(args.out, 'cases.tsv'), 'w') as handle:
        handle.write('# case\tverdict\tDEF\tused list\tline of the check\tfault below it, indent removed\n')
        for case in cases:
            handle.write('\t'.join(case) + '\n')
    for case, verdict, def_file, used_file, line, fault in cases:
        print(f'make_bad: {case} ({def_file}, {used_file}) must {verdict} on \'{line}\''
              + (f' with \'{fault}\'' if fault != '-' else ''))


if __name__ == '__main__':
    main()
