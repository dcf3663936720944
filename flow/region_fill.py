#!/usr/bin/env python3
"""Fill of each placement region in a DEF: its group's cells, every other cell and the fillers."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
if "\nREGIONS" not in text or "\nGROUPS" not in text:
    sys.exit(f"FAIL  {args.def_file} has no regions or no groups")

# REGIONS AND GROUPS
regions = {}
section = text[text.index("\nREGIONS"):text.index("END REGIONS")]
for name, *corners in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
    regions[name] = [int(value) / units for value in corners]
members = {}
section = text[text.index("\nGROUPS"):text.index("END GROUPS")]
for entry in section.split(";")[:-1]:
    words = entry.split()
    if "-" not in words or "+" not in words or "REGION" not in words:
        continue
    cells = words[words.index("-") + 2:words.index("+")]
    region = words[words.index("REGION") + 1]
    for cell in cells:
        members[cell] = region

# CELLS BY REGION
counts = {name: {"member": [0, 0.0], "other": [0, 0.0], "filler": [0, 0.0]} for name in regions}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
unknown = set()
for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", section):
    cell, master = match[1], match[2]
    x, y = int(match[3]) / units, int(match[4]) / units
    if master not in sizes:
        unknown.add(master)
        continue
    width, height = sizes[master]
    for name, (x_min, y_min, x_max, y_max) in regions.items():
        if x_min <= x < x_max and y_min <= y < y_max:
            kind = "member" if members.get(cell) == name else \
                "filler" if re.match(r"(FILLER|DECAP|TAPCELL)", master) else "other"
            counts[name][kind][0] += 1
            counts[name][kind][1] += width * height
if unknown:
    sys.exit(f"FAIL  masters without a size in the LEFs: {' '.join(sorted(unknown)[:5])}")

print(f"# {args.def_file}")
print("region\tbox_um\tarea_um2\tgroup_cells\tgroup_um2\tother_cells\tother_um2\tfill_pct")
for name, (x_min, y_min, x_max, y_max) in regions.items():
    area = (x_max - x_min) * (y_max - y_min)
    member, other = counts[name]["member"], counts[name]["other"]
    fill = 100 * (member[1] + other[1]) / area
    print(f"{name}\t({x_min:.1f}, {y_min:.1f}) to ({x_max:.1f}, {y_max:.1f})\t{area:.1f}\t{member[0]}\t{member[1]:.1f}"
          f"\t{other[0]}\t{other[1]:.1f}\t{fill:.1f}")
