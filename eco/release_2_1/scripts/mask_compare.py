#!/usr/bin/env python3
# ============================================================================
# mask_compare.py : two GDS files compared layer by layer
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import resource
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------
# GDS layer numbers of ASAP7 as the platform's KLayout/asap7.lyp names them,
# every datatype of a number in the same class. The base layers are the
# device and cell layers, which a metal-only change must leave as they are:
# the wells, fins, gates and their cuts, active and the implants below M1,
# the local interconnect (LIG, LISD) and V0, which joins it to M1 inside the
# cells. No via cell and no routing of either level draws V0. M1 holds the
# cells' pins and rails but is also the first routing layer of the tech LEF,
# so a rewired spare may change M1 and everything above it.
BASE = {
    1:   'well',
    2:   'fin',
    3:   'P_SUB',
    7:   'Gate',
    8:   'Dummy',
    10:  'GCut',
    11:  'Active',
    12:  'Nselect',
    13:  'Pselect',
    16:  'LIG',
    17:  'LISD',
    18:  'V0',
    88:  'SDT',
    97:  'SLVT',
    98:  'LVT',
    99:  'SRAMDRC',
    100: 'BOUNDARY',
    110: 'SRAMVT',
}

METAL = {
    19: 'M1',  21: 'V1',  20: 'M2',  25: 'V2',  30: 'M3',  35: 'V3',
    40: 'M4',  45: 'V4',  50: 'M5',  55: 'V5',  60: 'M6',  65: 'V6',
    70: 'M7',  75: 'V7',  80: 'M8',  85: 'V8',  90: 'M9',  95: 'V9',
}

MARKER = {
    101: 'TEXT',
    235: 'Die Area',
}

# The stream-out puts the DEF's placement blockages and regions, which the
# layer map leaves without numbers, on 31/0 and 32/0. They are no mask, and
# asap7.lyp does not name them.
STREAM_MARKERS = {
    (31, 0): 'placement blockages',
    (32, 0): 'regions',
}

CLASSES = (('base', BASE), ('metal', METAL), ('marker', MARKER))
PURPOSES = {0: 'drawing', 2: 'label', 3: 'net', 4: 'blockage', 251: 'pin'}


class CompareError(Exception):
    pass


def message(error):
    return ' '.join(line.strip() for line in str(error).splitlines() if line.strip())


def classify(layer, datatype):
    if (layer, datatype) in STREAM_MARKERS:
        return 'marker', STREAM_MARKERS[(layer, datatype)]
    for kind, table in CLASSES:
        if layer in table:
            return kind, f'{table[layer]} {PURPOSES.get(datatype, f"datatype {datatype}")}'
    return 'unknown', f'layer {layer} datatype {datatype}'


# The table is held against the kit's own names, so that a changed layer
# map fails here and not in a silent pass
SOURCE = re.compile(r'^(\d+)/(\d+)@\d+$')
LYP_NAME = re.compile(r'^\s*\d+\s*/\s*\d+\s*(.*)$')


def check_layer_table(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f'layer properties {path}: {error.strerror}')
    names = {}
    for block in re.findall(r'<properties>(.*?)</properties>', text, re.S):
        source = re.search(r'<source>(.*?)</source>', block)
        name = re.search(r'<name>(.*?)</name>', block)
        match = SOURCE.match(source.group(1).strip()) if source else None
        if not match:
            continue
        words = LYP_NAME.match(name.group(1)) if name else None
        names.setdefault(int(match.group(1)), set()).add(words.group(1).strip() if words else '')
    if not names:
        raise CompareError(f'layer properties {path}: no layer')

    faults = []
    for layer in sorted(names):
        if not any(layer in table for _, table in CLASSES):
            faults.append(f'{layer} ({", ".join(sorted(names[layer]))}) is in no class')
    for kind, table in CLASSES:
        for layer, name in table.items():
            found = names.get(layer)
            if found is None:
                faults.append(f'{kind} layer {layer} {name} is not in the kit')
            elif not any(text.lower().startswith(name.lower()) for text in found if text):
                faults.append(f'{kind} layer {layer} is {", ".join(sorted(found))} in the kit, not {name}')
    if faults:
        raise CompareError(f'layer table against {path}: ' + '; '.join(faults))
    return len(names)


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f'{path}: no such file')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f'{path} cannot be read: {message(error)}')
    tops = layout.top_cells()
    if not tops:
        raise CompareError(f'{path} has no top cell')
    if len(tops) > 1:
        raise CompareError(f'{path} has {len(tops)} top cells: {", ".join(cell.name for cell in tops[:4])}')
    return layout, tops[0]


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    return index


def used_layers(layout, top):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.SAll
        if not shapes.at_end():
            found.add((info.layer, info.datatype))
    return found


# ----------------------------------------------------------------------------
# Cell signatures
# ----------------------------------------------------------------------------
# The two tops are compared flat, but only inside the boxes of what differs
# between them: shapes of the top itself, and instances in the top whose
# placement or whose cell's content on the layer differs. A cell's content
# is a SHA-256 digest of its shapes and of its instances with their cells'
# digests, so cells are matched by what they hold and never by name. Outside
# those boxes both sides hold the same shapes, so the XOR is empty there.
# A shape drawn another way (a box as a polygon) only adds a box.
def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return ('box', box.left, box.bottom, box.right, box.top)
    if shape.is_path():
        return ('path', str(shape.path))
    if shape.is_polygon() or shape.is_simple_polygon():
        return ('polygon', str(shape.polygon))
    return None


def instance_key(instance):
    array = instance.cell_inst
    trans = ('complex', str(array.cplx_trans)) if array.is_complex() else ('simple', str(array.trans))
    if array.is_regular_array():
        return trans + (str(array.a), str(array.b), array.na, array.nb)
    return trans


def placed_count(key):
    return key[4] * key[5] if len(key) > 2 else 1


def instance_array(cell_index, key):
    if key[0] == 'complex':
        trans = db.ICplxTrans.from_s(key[1])
    else:
        trans = db.Trans.from_s(key[1])
    if len(key) > 2:
        return db.CellInstArray(cell_index, trans, db.Vector.from_s(key[2]), db.Vector.from_s(key[3]),
                                key[4], key[5])
    return db.CellInstArray(cell_index, trans)


def digest(parts):
    return hashlib.sha256(repr(parts).encode()).hexdigest()


class Tree:
    def __init__(self, layout, top, layers):
        self.layout = layout
        self.top = top
        self.indexes = {spec: layer_index(layout, *spec) for spec in layers}
        self.signature = {}
        self.uses = {}
        top_index = top.cell_index()
        for cell_index in layout.each_cell_bottom_up():
            if cell_index == top_index:
                continue
            cell = layout.cell(cell_index)
            children = self.children(cell)
            for spec, index in self.indexes.items():
                local = sorted(key for key in map(shape_key, cell.shapes(index).each()) if key)
                placed = sorted((self.signature[(child, spec)], keys) for child, keys in children.items()
                                if self.signature.get((child, spec)))
                if local or placed:
                    self.signature[(cell_index, spec)] = digest((local, placed))
        self.placements = {}
        for instance in top.each_inst():
            self.placements.setdefault(instance.cell_index, collections.Counter())[instance_key(instance)] += 1
        self.uses[top_index] = {child: sum(count * placed_count(key) for key, count in placements.items())
                                for child, placements in self.placements.items()}

        # Flat placements of each cell under the top
        self.multiplicity = collections.Counter({top_index: 1})
        for cell_index in layout.each_cell_top_down():
            for child, count in self.uses.get(cell_index, {}).items():
                self.multiplicity[child] += self.multiplicity[cell_index] * count

    def children(self, cell):
        keys = {}
        for instance in cell.each_inst():
            keys.setdefault(instance.cell_index, []).append(instance_key(instance))
        self.uses[cell.cell_index()] = {child: sum(map(placed_count, found)) for child, found in keys.items()}
        return {child: digest(sorted(found)) for child, found in keys.items()}

    def local(self, spec):
        found = collections.Counter()
        boxes = {}
        for shape in self.top.shapes(self.indexes[spec]).each():
            key = shape_key(shape)
            if key:
                found[key] += 1
                boxes.setdefault(key, shape.bbox())
        return found, boxes

    def placed(self, spec):
        groups = {}
        for child, placements in self.placements.items():
            signature = self.signature.get((child, spec))
            if signature:
                groups.setdefault(signature, []).append(child)
        return groups


def placement_boxes(tree, groups, signature, placements, spec):
    index = tree.indexes[spec]
    boxes = []
    for key in placements:
        for child in groups[signature]:
            if key in tree.placements[child]:
                boxes.append(instance_array(child, key).bbox_per_layer(tree.layout, index))
                break
    return boxes


def differing_area(old, new, spec):
    region = db.Region()
    old_local, old_boxes = old.local(spec)
    new_local, new_boxes = new.local(spec)
    if old_local != new_local:
        for key in (old_local - new_local):
            region.insert(old_boxes[key])
        for key in (new_local - old_local):
            region.insert(new_boxes[key])

    old_groups = old.placed(spec)
    new_groups = new.placed(spec)
    for signature in set(old_groups) | set(new_groups):
        sides = []
        for tree, groups in ((old, old_groups), (new, new_groups)):
            children = groups.get(signature, [])
            if len(children) == 1:
                sides.append(tree.placements[children[0]])
            else:
                total = collections.Counter()
                for child in children:
                    total.update(tree.placements[child])
                sides.append(total)
        if sides[0] == sides[1]:
            continue
        for tree, groups, placements in ((old, old_groups, sides[0] - sides[1]),
                                         (new, new_groups, sides[1] - sides[0])):
            for box in placement_boxes(tree, groups, signature, placements, spec):
                region.insert(box)
    return region


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


class Bounds(db.TileOutputReceiver):
    def __init__(self):
        self.box = db.Box()

    def put(self, ix, iy, tile, box, dbu, clip):
        self.box += box


# The old area is merged over the whole frame. The XOR reads both sides only
# where they differ, or everywhere with --full, and the new area is the old
# one with what the new side adds and loses. Each tile is merged on its own
# and clipped to the tile, so the sums are exact without a border. A sparse
# layer is taken as one tile. The frame is set for every layer, because a
# layer smaller than one tile would otherwise be processed untiled.
SPARSE_SHAPES = 100000


def compare_geometry(old, new, spec, region, threads, tile_um):
    counts = [db.Region(tree.top.begin_shapes_rec(tree.indexes[spec])).count() for tree in (old, new)]
    frame = old.top.dbbox() + new.top.dbbox()
    edge = tile_um if max(counts) > SPARSE_SHAPES else max(frame.width(), frame.height(), tile_um)
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = old.layout.dbu
    processor.tile_size(edge, edge)
    processor.frame = frame
    processor.input('a', old.layout, old.top.cell_index(), old.indexes[spec])
    for name, tree in (('ra', old), ('rb', new)):
        shapes = tree.top.begin_shapes_rec(tree.indexes[spec])
        if region is not None:
            shapes.region = region
        processor.input(name, shapes)
    outputs = {name: Sum() for name in ('old_area', 'xor_area', 'gain_area')}
    outputs['xor_box'] = Bounds()
    for name, receiver in outputs.items():
        processor.output(name, receiver)
    processor.queue('_output(old_area, a.area(_tile.bbox)); var x = (ra ^ rb) & _tile; '
                    '_output(xor_area, x.area); _output(gain_area, x.is_empty ? 0 : ((rb - ra) & _tile).area); '
                    '_output(xor_box, x.bbox)')
    try:
        processor.execute(f'XOR {spec[0]}/{spec[1]}')
    except RuntimeError as error:
        raise CompareError(f'{spec[0]}/{spec[1]} cannot be compared: {message(error)}')

    scale = old.layout.dbu ** 2
    xor = outputs['xor_area'].value
    gain = outputs['gain_area'].value
    return {
        'old_shapes': counts[0],
        'new_shapes': counts[1],
        'old_area': outputs['old_area'].value * scale,
        'new_area': (outputs['old_area'].value + 2 * gain - xor) * scale,
        'xor_area': xor * scale,
        'xor_dbu2': xor,
        'xor_box': outputs['xor_box'].box,
    }


# Labels go to no mask but are read by LVS. The labels of each cell are
# compared with those of the cell of the same name, the two tops with each
# other, and each side's flat count is taken from its cells' placements.
# Flattening them would take longer than the geometry, and a cell placed
# elsewhere changes the base layers anyway.
def local_labels(cell, index):
    return sorted((shape.text_string, str(shape.text_trans))
                  for shape in cell.shapes(index).each(db.Shapes.STexts))


def compare_labels(old, new, spec):
    labels = []
    for tree in (old, new):
        index = tree.indexes[spec]
        labels.append({cell_index: local_labels(tree.layout.cell(cell_index), index)
                       for cell_index in tree.multiplicity})
    counts = [sum(tree.multiplicity[cell_index] * len(found) for cell_index, found in side.items())
              for tree, side in zip((old, new), labels)]
    same = counts[0] == counts[1] and labels[0][old.top.cell_index()] == labels[1][new.top.cell_index()]
    for cell_index, found in labels[0].items():
        other = new.layout.cell(old.layout.cell(cell_index).name)
        if cell_index != old.top.cell_index() and other is not None and other.cell_index() in labels[1]:
            same = same and found == labels[1][other.cell_index()]
    return counts[0], counts[1], same


def box_um(box, dbu):
    if box.empty():
        return '-'
    return ','.join(f'{value * dbu:.3f}' for value in (box.left, box.bottom, box.right, box.top))


def main():
    parser = argparse.ArgumentParser(description='Two GDS files compared layer by layer.')
    parser.add_argument('--layers', required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument('--labels', nargs=2, metavar=('OLD', 'NEW'), default=('old', 'new'),
                        help='release names of the two files, for columns and messages')
    parser.add_argument('--out', required=True, help='mask list to write (TSV)')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--tile', type=float, default=20.0, help='tile edge in um of the densest layers')
    parser.add_argument('--full', action='store_true', help='XOR over the whole frame of every layer')
    parser.add_argument('old')
    parser.add_argument('new')
    arguments = parser.parse_args()
    old_label, new_label = arguments.labels
    start = time.time()

    try:
        kit_layers = check_layer_table(arguments.layers)
        old_layout, old_top = read_layout(arguments.old)
        new_layout, new_top = read_layout(arguments.new)
    except CompareError as error:
        print(f'mask compare: FAIL  {error}')
        return 1
    dbu = old_layout.dbu
    if abs(new_layout.dbu - dbu) > 1e-12:
        print(f'mask compare: FAIL  database units differ: {dbu} um in {old_label}, '
              f'{new_layout.dbu} um in {new_label}')
        return 1
    layers = sorted(used_layers(old_layout, old_top) | used_layers(new_layout, new_top))
    if not layers:
        print('mask compare: FAIL  neither top holds a shape')
        return 1
    old = Tree(old_layout, old_top, layers)
    new = Tree(new_layout, new_top, layers)
    print(f'mask compare: {old_label} {arguments.old} (top {old_top.name}), '
          f'{new_label} {arguments.new} (top {new_top.name}), {kit_layers} kit layers, '
          f'{arguments.threads} threads, tiles of {arguments.tile:g} um, '
          f'{"whole frames" if arguments.full else "XOR where the trees differ"}, '
          f'signatures in {time.time() - start:.0f} s')

    rows = []
    faults = []
    for spec in layers:
        kind, name = classify(*spec)
        text = f'{spec[0]}/{spec[1]}'
        began = time.time()
        try:
            region = None if arguments.full else differing_area(old, new, spec)
            row = compare_geometry(old, new, spec, region, arguments.threads, arguments.tile)
        except CompareError as error:
            print(f'FAIL  {text:<7} {name:<22} {kind:<7} {error}')
            faults.append(f'{text} not compared')
            continue
        row['old_labels'], row['new_labels'], row['labels_same'] = compare_labels(old, new, spec)
        row['changed'] = row['xor_dbu2'] > 0 or not row['labels_same']
        row.update(spec=text, name=name, kind=kind)
        rows.append(row)

        searched = 'whole frame' if region is None else (
            f'{region.count()} boxes searched' if not region.is_empty() else 'same trees')
        change = (f'xor {row["xor_area"]:.4f} um2 in {box_um(row["xor_box"], dbu)}'
                  if row['xor_dbu2'] else 'same shapes')
        if not row['labels_same']:
            change += f', labels differ ({row["old_labels"]} and {row["new_labels"]})'
        verdict = 'pass'
        if kind == 'unknown':
            verdict = 'FAIL'
            faults.append(f'{text} is in no class of the layer table')
            change += ', not in the layer table'
        elif kind == 'base' and row['changed']:
            verdict = 'FAIL'
            faults.append(f'base layer {text} {name} changed')
        print(f'{verdict}  {text:<7} {name:<22} {kind:<7} {"changed" if row["changed"] else "unchanged"}: '
              f'{change}, {row["old_shapes"]} and {row["new_shapes"]} shapes '
              f'({searched}, {time.time() - began:.1f} s)', flush=True)

    with open(arguments.out, 'w') as out:
        out.write(f'# mask list of {new_label} against {old_label}, written by scripts/mask_compare.py\n')
        out.write(f'# {old_label}: {arguments.old}\n# {new_label}: {arguments.new}\n')
        out.write('\t'.join(['layer', 'name', 'class', f'shapes_{old_label}', f'area_{old_label}_um2',
                             f'shapes_{new_label}', f'area_{new_label}_um2', 'xor_um2', 'xor_box_um',
                             f'labels_{old_label}', f'labels_{new_label}', 'changed']) + '\n')
        for row in rows:
            out.write('\t'.join([row['spec'], row['name'], row['kind'],
                                 str(row['old_shapes']), f'{row["old_area"]:.4f}',
                                 str(row['new_shapes']), f'{row["new_area"]:.4f}',
                                 f'{row["xor_area"]:.4f}', box_um(row['xor_box'], dbu),
                                 str(row['old_labels']), str(row['new_labels']),
                                 'yes' if row['changed'] else 'no']) + '\n')

    changed = [f'{row["spec"]} {row["name"]}' for row in rows if row['changed']]
    base = sum(1 for row in rows if row['kind'] == 'base')
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f'mask compare: {len(rows)} layers compared ({base} base) in {time.time() - start:.0f} s, '
          f'{memory:.0f} MB at most, table {arguments.out}')
    listed = ', '.join(changed[:6]) + (f' and {len(changed) - 6} more' if len(changed) > 6 else '')
    if faults:
        print(f'mask compare: FAIL  {len(faults)} fault{"" if len(faults) == 1 else "s"}: {"; ".join(faults[:6])}'
              + (f' and {len(faults) - 6} more' if len(faults) > 6 else ''))
        return 1
    count = f'{len(changed)} layer{"" if len(changed) == 1 else "s"} changed'
    print(f'mask compare: pass  {new_label} against {old_label}, {count}'
          + (f' ({listed})' if changed else '') + ', no base layer changed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
