#!/usr/bin/env python3
"""Hold a layout's die, rows, pins and memory places to those of a reference DEF."""
import argparse
import re
import sys

# The flow cuts rows 2.16 um around a memory, so a row segment that comes this close to where
# two memories differ may have been cut differently.
CUT_UM = 3.0


def floorplan(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA [^;]*;", text, re.M)
    if not die or "\nPINS" not in text or "\nCOMPONENTS" not in text:
        sys.exit(f"FAIL  {path} has no DIEAREA, PINS or COMPONENTS section")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    rows = sorted(re.findall(r"^ROW \S+ (.*);", text, re.M))
    pins_section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", pins_section, re.M | re.S):
        body = re.sub(r"\+ USE \w+", "", match.group(2))
        pins[match.group(1)] = " ".join(body.split())
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    memories = {}
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (fake\S+)\s+(.*?);", components, re.M | re.S):
        memories[match.group(1)] = " ".join(match.group(3).split())
        masters[match.group(1)] = match.group(2)
    return die.group(0), rows, pins, memories, masters, int(units.group(1)) if units else 1000


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def footprint(place, size, units):
    """The box of a memory placed as '+ FIXED ( x y ) ORIENT', in database units."""
    match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", place)
    if not match:
        sys.exit(f"FAIL  memory place '{place}' not parsed")
    x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
    width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
    return (x, y, x + round(width * units), y + round(height * units))


def difference(first, second):
    """Boxes that cover where one footprint lies and the other does not, for two memories
    of one width at one x; any other pair is covered by both boxes whole."""
    if (first[0], first[2]) != (second[0], second[2]):
        return [first, second]
    bands = [(min(first[1], second[1]), max(first[1], second[1])), (min(first[3], second[3]), max(first[3], second[3]))]
    return [(first[0], low, first[2], high) for low, high in bands if high > low]


def beside(row, boxes, units):
    """Whether a row segment lies in the band of one of the boxes and reaches within CUT_UM of it."""
    words = row.split()
    x, y, count, step = int(words[1]), int(words[2]), int(words[5]), int(words[9])
    gap = round(CUT_UM * units)
    return any(box[1] - gap <= y <= box[3] + gap and x <= box[2] + gap and x + count * step >= box[0] - gap
               for box in boxes)


def main():
    parser = argparse.ArgumentParser(usage="same_floorplan.py REFERENCE.def LAYOUT.def [--lef LEF ...]")
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--lef", nargs="+", default=[],
                        help="memory LEFs: a memory whose master differs from the reference's is held to its place, "
                             "and the rows where the two footprints differ are left out")
    options = parser.parse_args()
    reference, layout = floorplan(options.reference), floorplan(options.layout)
    faults = []
    notes = []
    if reference[0] != layout[0]:
        faults.append(f"die {layout[0]} differs from {reference[0]}")

    # MEMORIES OF ANOTHER MASTER
    changed = sorted(name for name in set(reference[4]) & set(layout[4]) if reference[4][name] != layout[4][name])
    boxes = []
    if changed and options.lef:
        sizes = macro_sizes(options.lef)
        for name in changed:
            pair = []
            for plan, label in ((reference, "reference"), (layout, "layout")):
                if plan[4][name] not in sizes:
                    sys.exit(f"FAIL  no LEF size of {plan[4][name]} ({name} in the {label})")
                pair.append(footprint(plan[3][name], sizes[plan[4][name]], plan[5]))
            boxes += difference(*pair)
            notes.append(f"memory {name} is a {layout[4][name]} where the reference has a {reference[4][name]}")
    elif changed:
        faults += [f"memory {name} is a {layout[4][name]}, not a {reference[4][name]}" for name in changed]

    reference_rows = [row for row in reference[1] if not beside(row, boxes, reference[5])]
    layout_rows = [row for row in layout[1] if not beside(row, boxes, layout[5])]
    if boxes:
        notes.append(f"{len(reference[1]) - len(reference_rows)} rows of the reference and {len(layout[1]) - len(layout_rows)} "
                     f"of the layout lie where those memories differ and are left out")
    if reference_rows != layout_rows:
        faults.append(f"{len(layout_rows)} rows differ from the reference's {len(reference_rows)}")
    for kind, index in (("pin", 2), ("memory", 3)):
        names = sorted(set(reference[index]) | set(layout[index]))
        moved = [name for name in names if reference[index].get(name) != layout[index].get(name)]
        if not reference[index]:
            faults.append(f"the reference has no {kind}")
        for name in moved:
            faults.append(f"{kind} {name} is not as in the reference")
    for note in notes:
        print(f"note  {note}")
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"{'FAIL' if faults else 'PASS'}  die, {len(layout_rows)} rows, {len(layout[2])} pins and "
          f"{len(layout[3])} memories against {options.reference}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
