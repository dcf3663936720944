#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(technology):
    names = {}
    if technology and os.path.exists(technology):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(technology).read()):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--outline-layer", required=True, help="LAYER/DATATYPE of the die outline")
    parser.add_argument("--overhang", type=float, required=True, help="microns a shape may cross the notch edge")
    parser.add_argument("--technology", help="KLayout technology file whose layer map names the layers")
    options = parser.parse_args()
    report = open(os.environ["REPORT"], "w")
    failures = 0

    def item(text, passed):
        nonlocal failures
        print(f"{text}  {'PASS' if passed else 'FAIL'}", file=report, flush=True)
        failures += not passed

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        item(f"{options.gds} has a cell {options.top}", False)
        return 1
    outline_layer, outline_datatype = (int(number) for number in options.outline_layer.split("/"))
    outline_index = layout.find_layer(outline_layer, outline_datatype)
    die = db.Region(top.begin_shapes_rec(outline_index)).bbox() if outline_index is not None else db.Box()
    if die.empty():
        item(f"{options.gds} has a die outline on {options.outline_layer}", False)
        return 1

    # The notch is the north-east quarter of the die, open to the north and east. Shapes
    # may reach across its edges by the overhang that abutting standard cells share.
    overhang = round(options.overhang / layout.dbu)
    middle_x = die.left + die.width() // 2
    middle_y = die.bottom + die.height() // 2
    far_x = die.right + die.width()
    far_y = die.top + die.height()
    notch = db.Box(middle_x, middle_y, far_x, far_y)
    deep = db.Box(middle_x + overhang, middle_y + overhang, far_x, far_y)
    print(f"{options.gds}: die {die.to_dtype(layout.dbu)} um on {options.outline_layer}, notch from"
          f" ({middle_x * layout.dbu:.3f}, {middle_y * layout.dbu:.3f}) um", file=report, flush=True)

    names = layer_names(options.technology)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(top.begin_shapes_rec_touching(index, deep)) & db.Region(deep)
        if shapes.is_empty():
            continue
        pieces = db.Region(top.begin_shapes_rec_touching(index, notch)) & db.Region(notch)
        reach = max(min(piece.bbox().right - middle_x, piece.bbox().top - middle_y) for piece in pieces.each())
        name = names.get((info.layer, info.datatype), "not in the layer map")
        found.append(f"{info.layer}/{info.datatype} ({name})")
        print(f"{info.layer}/{info.datatype} ({name}): {pieces.count()} shapes in the notch,"
              f" {pieces.area() * layout.dbu ** 2:.3f} um2, reaching {reach * layout.dbu:.3f} um", file=report, flush=True)
    item(f"no shape on any of {len(layout.layer_indexes())} layers lies more than {options.overhang} um inside the notch"
         + (f" (shapes on {len(found)} layers: {', '.join(found)})" if found else ""), not found)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
