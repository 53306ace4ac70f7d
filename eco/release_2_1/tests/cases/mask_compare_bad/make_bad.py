#!/usr/bin/env python3
# ============================================================================
# make_bad.py : GDS copies that the mask comparison must judge
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# Via cells and physical-only cells are passed over
NOT_LOGIC = ('VIA', 'DECAP', 'FILLER', 'TAPCELL')
MOVE_UM = 0.216
CLIP_MARGIN_UM = 10.0
TRUNCATED_BYTES = 1 << 20
M3 = (30, 0)
STRAY = (63, 0)


def fail(message):
    sys.exit(f'make_bad: {message}')


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f'{path} cannot be read: {str(error).splitlines()[0]}')
    if len(layout.top_cells()) != 1:
        fail(f'{path} has no single top cell')
    return layout, layout.top_cell()


def write_tree(layout, cell_index, path):
    options = db.SaveLayoutOptions()
    options.select_cell(cell_index)
    layout.write(path, options)


# The lowest-named standard cell of the top, so that every run moves the same one
def logic_instance(layout, top):
    found = None
    for instance in top.each_inst():
        name = instance.property(1)
        master = instance.cell.name
        if name is None or '_ASAP7_' not in master or master.startswith(NOT_LOGIC):
            continue
        if found is None or str(name) < str(found.property(1)):
            found = instance
    if found is None:
        fail('the top holds no named standard cell')
    return found


# A thin M3 bar in the top, put where it adds area that the layout has not got
def add_bar(layout, top, near):
    index = layout.layer(*M3)
    width = round(0.072 / layout.dbu)
    height = round(2.0 / layout.dbu)
    for step in range(200):
        x = near.left + step * 4 * width
        bar = db.Box(x, near.bottom, x + width, near.bottom + height)
        added = (db.Region(bar) - db.Region(top.begin_shapes_rec_overlapping(index, bar))).area()
        if added > 0:
            return top.shapes(index).insert(bar), added * layout.dbu ** 2
    fail('no room for an M3 bar')


def standin(arguments):
    layout, top = read(arguments.gds)
    near = top.bbox().enlarged(-round(20.0 / layout.dbu), -round(20.0 / layout.dbu))
    bar, added = add_bar(layout, top, near)
    layout.write(arguments.standin)
    print(f'make_bad: {arguments.standin} has one M3 bar more, at {bar.box.to_dtype(layout.dbu)} um, '
          f'adding {added:.4f} um2')


def cases(arguments):
    layout, top = read(arguments.gds)
    os.makedirs(arguments.out, exist_ok=True)
    dbu = layout.dbu
    instance = logic_instance(layout, top)
    name = str(instance.property(1))
    shift = round(MOVE_UM / dbu)
    frame = instance.bbox().enlarged(round(CLIP_MARGIN_UM / dbu), round(CLIP_MARGIN_UM / dbu))

    def clip(path):
        write_tree(layout, layout.clip(top.cell_index(), frame), os.path.join(arguments.out, path))

    clip('reference.gds')

    # One standard cell moved along its row
    instance.transform(db.Trans(shift, 0))
    clip('moved_cell.gds')
    instance.transform(db.Trans(-shift, 0))

    bar, added = add_bar(layout, top, frame.enlarged(-round(1.0 / dbu), -round(1.0 / dbu)))
    clip('added_m3.gds')
    box = bar.box
    top.shapes(layout.layer(*M3)).erase(bar)

    stray = layout.layer(*STRAY)
    top.shapes(stray).insert(box)
    clip('unknown_layer.gds')
    top.shapes(stray).clear()

    with open(arguments.gds, 'rb') as source, open(os.path.join(arguments.out, 'unreadable.gds'), 'wb') as out:
        out.write(source.read(TRUNCATED_BYTES))

    db.Layout().write(os.path.join(arguments.out, 'no_top.gds'))

    table = [
        ('moved_cell', 'fail', '^FAIL  [0-9]+/[0-9]+ .* base +changed: xor', '^mask compare: FAIL .*base layer'),
        ('unreadable', 'fail', 'FAIL .*unreadable.gds cannot be read', '-'),
        ('no_top', 'fail', 'FAIL .*no_top.gds has no top cell', '-'),
        ('unknown_layer', 'fail', f'^FAIL  {STRAY[0]}/{STRAY[1]} .* not in the layer table', '-'),
        ('added_m3', 'pass', f'^pass  {M3[0]}/{M3[1]} +M3 drawing +metal +changed: xor {added:.4f} um2',
         f'^mask compare: pass .* 1 layer changed [(]{M3[0]}/{M3[1]} M3 drawing[)]'),
    ]
    with open(os.path.join(arguments.out, 'cases.tsv'), 'w') as handle:
        handle.write('# case\tverdict\tline required in the log\tsecond line or -\n')
        for row in table:
            handle.write('\t'.join(row) + '\n')
    print(f'make_bad: clips of {frame.to_dtype(dbu)} um around {name} ({instance.cell.name}), '
          f'moved by {MOVE_UM} um, and an M3 bar of {added:.4f} um2')
    for case, verdict, line, second in table:
        print(f'make_bad: {case}.gds must {verdict} with \'{line}\''
              + (f' and \'{second}\'' if second != '-' else ''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True, help='good GDS of the top')
    parser.add_argument('--out', help='folder of the cases, clipped around one standard cell')
    parser.add_argument('--standin', help='whole copy with one M3 bar added, written instead of the cases')
    arguments = parser.parse_args()
    if arguments.standin:
        standin(arguments)
    elif arguments.out:
        cases(arguments)
    else:
        fail('give --out or --standin')


if __name__ == '__main__':
    main()
