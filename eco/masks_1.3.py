#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument('--before', required=True)
parser.add_argument('--after', required=True)
parser.add_argument('--layer-properties', required=True, help="the kit's KLayout layer properties, for names")
parser.add_argument('--output', required=True)
args = parser.parse_args()

names = {}
for layer, datatype, name in re.findall(r'<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>', open(args.layer_properties).read()):
    names[(int(layer), int(datatype))] = ' '.join(name.split())


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f'{path}: {len(tops)} top cells')
    return layout, tops[0]


before, before_top = load(args.before)
after, after_top = load(args.after)
if before.dbu != after.dbu:
    sys.exit('the two GDS files have different database units')


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


before_layers = layers(before)
after_layers = layers(after)
rows = []
changed = []
for key in sorted(set(before_layers) | set(after_layers)):
    region_before = db.Region(before_top.begin_shapes_rec(before_layers[key])) if key in before_layers else db.Region()
    region_after = db.Region(after_top.begin_shapes_rec(after_layers[key])) if key in after_layers else db.Region()
    added = (region_after - region_before).merged()
    removed = (region_before - region_after).merged()
    area = (added.area() + removed.area()) * before.dbu * before.dbu
    state = 'changed' if area > 0 else 'same'
    if area > 0:
        changed.append(f'{key[0]}/{key[1]}')
    name = names.get(key, 'unnamed')
    rows.append(f'{key[0]}/{key[1]}\t{name}\t{state}\t{added.count()}\t{removed.count()}\t{area:.4f}')

with open(args.output, 'w') as out:
    out.write(f'# {args.before} against {args.after}, every layer and datatype, shapes flattened\n')
    out.write('layer\tname\tstate\tadded_polygons\tremoved_polygons\tdiffering_um2\n')
    out.write('\n'.join(rows) + '\n')
    out.write(f'# masks that change: {" ".join(changed) if changed else "none"}\n')
