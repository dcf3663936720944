#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def read_macro(path, name):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    section = None
    pin = None
    layer = None
    units = 1000.0
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "DATABASE" and words[1] == "MICRONS":
            units = float(words[2])
        elif words[0] == "MACRO":
            inside = words[1] == name
        elif not inside:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
            points = [db.Point(round(x * units), round(y * units)) for x, y in zip(numbers[0::2], numbers[1::2])]
            shape = db.Polygon(db.Box(points[0], points[1])) if words[0] == "RECT" else db.Polygon(points)
            target = macro["obstructions"] if section == "obs" else macro["pins"].setdefault(pin, {})
            target.setdefault(layer, db.Region()).insert(shape)
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            inside = False
    return macro, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--overhang", type=float, required=True, help="microns a shape may cross the notch edge")
    parser.add_argument("--covered-layers", nargs="+", required=True)
    options = parser.parse_args()
    report = open(os.environ["REPORT"], "w")
    failures = 0

    def item(text, passed):
        nonlocal failures
        print(f"{text}  {'PASS' if passed else 'FAIL'}", file=report, flush=True)
        failures += not passed

    macro, units = read_macro(options.lef, options.macro)
    if macro["size"] is None:
        item(f"{options.lef} has a macro {options.macro} with a SIZE", False)
        return 1
    width, height = (round(value * units) for value in macro["size"])
    overhang = round(options.overhang * units)

    # The notch is the north-east quarter, open to the north and east. Shapes may reach
    # across its edges by the overhang that abutting standard cells share.
    notch = db.Region(db.Box(width // 2, height // 2, 2 * width, 2 * height))
    deep = db.Region(db.Box(width // 2 + overhang, height // 2 + overhang, 2 * width, 2 * height))
    outline = db.Region(db.Box(0, 0, width, height)) - notch
    print(f"{options.lef}: {options.macro} is {macro['size'][0]} x {macro['size'][1]} um, the L is that square less"
          f" the notch from ({width / 2 / units:.3f}, {height / 2 / units:.3f}) um, {outline.area() / units / units:.1f} um2",
          file=report, flush=True)

    def depth(region):
        box = region.bbox()
        return min(box.right - width // 2, box.top - height // 2) / units

    if not macro["obstructions"]:
        item("the abstract has obstructions", False)
    for layer, region in sorted(macro["obstructions"].items()):
        region.merge()
        inside = region & deep
        item(f"{layer} obstruction clear of the notch" + (
            f" ({(region & notch).area() / units / units:.4f} um2 in it, {inside.count()} shapes deeper than"
            f" {options.overhang} um, reaching {max(depth(db.Region(polygon)) for polygon in inside.each()):.3f} um)"
            if not inside.is_empty() else ""), inside.is_empty())

    pins_in_notch = sorted(pin for pin, layers in macro["pins"].items()
                           if any(not (region & deep).is_empty() for region in layers.values()))
    item(f"every pin clear of the notch" + (f" ({len(pins_in_notch)} in it: {' '.join(pins_in_notch[:8])})"
                                           if pins_in_notch else ""), not pins_in_notch)

    # The chip must not route over the L on the block's signal layers, so each of them
    # is closed over the whole L by obstructions and pins.
    for layer in options.covered_layers:
        closed = macro["obstructions"].get(layer, db.Region()).dup()
        for layers in macro["pins"].values():
            closed += layers.get(layer, db.Region())
        gaps = outline - closed
        item(f"{layer} closed over the whole L" + (
            f" ({gaps.area() / units / units:.3f} um2 open, first at {gaps.bbox().to_dtype(1 / units)})"
            if not gaps.is_empty() else ""), gaps.is_empty())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
