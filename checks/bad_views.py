#!/usr/bin/env python3
import re
import sys


def square_lef(source, target):
    """The M8 obstruction becomes the whole square, and the M3 one loses the west arm."""
    lines = open(source).read().split("\n")
    size = next(re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if "SIZE" in line)
    width, height = size.group(1), size.group(2)
    output = []
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["PIN"] or words[:1] == ["MACRO"]:
            section = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif section == "obs" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            if layer == "M8":
                continue
            if layer == "M3" and y0 >= float(height) / 2 and x1 <= float(width) / 2:
                continue
        output.append(line)
        if section == "obs" and words[:1] == ["LAYER"] and layer == "M8":
            output.append(f"     RECT  0 0 {width} {height} ;")
    open(target, "w").write("\n".join(output))


def notch_gds(source, target, top, layer, datatype):
    """One rectangle of 1 x 1 um at the middle of the notch."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(top)
    die = cell.bbox()
    x = die.left + die.width() * 3 // 4
    y = die.bottom + die.height() * 3 // 4
    half = round(0.5 / layout.dbu)
    cell.shapes(layout.layer(int(layer), int(datatype))).insert(db.Box(x - half, y - half, x + half, y + half))
    layout.write(target)


def shifted_liberty(source, target, pin, shift):
    """The setup constraints of one input move by the shift, in ps."""
    text = open(source).read()
    group = text.rindex("timing()", 0, text.index("timing_type : setup_rising", text.index(f'pin("{pin}")')))
    depth = 0
    for end in range(text.index("{", group), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    shifted = re.sub(r'values\(([^)]*)\)', lambda values: re.sub(
        r"-?\d+(\.\d*)?", lambda number: f"{float(number.group(0)) + shift:.2f}", values.group(0)), text[group:end])
    open(target, "w").write(text[:group] + shifted + text[end:])


def broken_sdc(source, target):
    """A port that does not exist, and a fabric output budget 10 ps short."""
    text = open(source).read()
    changed = text.replace("fab_out_ready}", "fab_out_redy}", 1)
    changed = re.sub(r"(set_output_delay \{\*\}\$fabric_side -max )380\.0", r"\g<1>370.0", changed, count=1)
    if changed.count("fab_out_redy") != 1 or "-max 370.0" not in changed:
        sys.exit(f"{source} does not have the expected fabric constraints")
    open(target, "w").write(changed)


def broken_spares(source, target):
    """The first listed NAND2 becomes a NOR2 in the list, and the last row is left out."""
    lines = open(source).read().rstrip("\n").split("\n")
    index = next((number for number, line in enumerate(lines) if "\tNAND2x1_" in line), None)
    if index is None or len(lines) < 3:
        sys.exit(f"{source} does not list a NAND2 spare")
    lines[index] = lines[index].replace("\tNAND2x1_", "\tNOR2x1_")
    open(target, "w").write("\n".join(lines[:-1]) + "\n")


if __name__ == "__main__":
    operations = {"square-lef": square_lef, "notch-gds": notch_gds, "shifted-liberty": shifted_liberty,
                  "broken-sdc": broken_sdc, "broken-spares": broken_spares}
    operation = operations[sys.argv[1]]
    arguments = sys.argv[2:]
    if operation is shifted_liberty:
        arguments[3] = float(arguments[3])
    operation(*arguments)
