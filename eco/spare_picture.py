#!/usr/bin/env python3
"""Draw the spare groups of a final DEF over the L, numbered and coloured by what they surround."""
import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_register_file": "register file",
    "u_bank_dispatch": "bank dispatch",
    "u_miss_queue": "miss queue",
}
MARKER_COLORS = {"grid": 0x303030, "u_register_file": 0xc0392b, "u_bank_dispatch": 0x1f5fbf, "u_miss_queue": 0x1e8a3a}
CELL_COLORS = {"u_register_file": 0xf2b8b0, "u_bank_dispatch": 0xb4c8ee, "u_miss_queue": 0xb6e0c0}
MARKER_UM = 1.6
LABEL_UM = 3.2
MARGIN_UM = 6.0
INSET_PAD_UM = 2.5
INSET_MAGNIFICATION = 6


def fail(message):
    sys.exit(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}")


def lef_cells(paths):
    """Size, class and first pin shape centres of every LEF macro, in microns."""
    cells = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "block": False, "pins": {}}
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                cells[name]["block"] = True
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "RECT" and pin not in cells[name]["pins"]:
                left, bottom, right, top = (float(value) for value in words[-5:-1])
                cells[name]["pins"][pin] = ((left + right) / 2, (bottom + top) / 2)
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return cells


def read_components(path, cells):
    """Units, die, notch blockage and every placed component as (name, cell, box, orient)."""
    units = None
    die = None
    notch = None
    components = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(points) != 4:
                fail(f"die area is not a rectangle: {line.strip()}")
            die = points
        elif line.startswith(("COMPONENTS", "BLOCKAGES")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "BLOCKAGES" and "PLACEMENT" in line:
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(points) != 4 or notch:
                fail(f"expected one placement blockage, the notch: {line.strip()}")
            notch = points
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match:
                continue
            name, cell, x, y, orient = match.groups()
            if cell not in cells:
                fail(f"component {name} of cell {cell} has no LEF")
            width, height = cells[cell]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
            components.append((name, cell, box, orient))
    if not units or not die or not notch:
        fail(f"{path} lacks its units, die area or notch blockage")
    return units, die, notch, components


def read_def(path, cells):
    units, die, notch, components = read_components(path, cells)
    macros = []
    unit_cells = {unit: [] for unit in UNITS}
    for name, cell, box, _orient in components:
        if cells[cell]["block"]:
            macros.append(box)
        unit = name.split(".")[0]
        if unit in unit_cells and "." in name:
            unit_cells[unit].append(box)
    if not macros:
        fail(f"{path} has no memory macros")
    for unit, boxes in unit_cells.items():
        if not boxes:
            fail(f"{path} has no cells of {unit}")
    return units, die, notch, macros, unit_cells


def read_spares(path, cells, units):
    """Each group's bounding box in database units, and the unit it surrounds or grid."""
    groups = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["group", "instance", "cell", "near", "x_um", "y_um"]:
        fail(f"{path} does not start with the spare list's header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        group, _instance, cell, near, x_um, y_um = fields
        if near != "grid" and near not in UNITS:
            fail(f"group {group} is near {near}, neither grid nor a control unit")
        width, height = cells[cell]["size"]
        box = (round(float(x_um) * units), round(float(y_um) * units),
               round((float(x_um) + width) * units), round((float(y_um) + height) * units))
        entry = groups.setdefault(int(group), {"near": near, "box": box})
        if entry["near"] != near:
            fail(f"group {group} is listed near both {entry['near']} and {near}")
        entry["box"] = (min(entry["box"][0], box[0]), min(entry["box"][1], box[1]),
                        max(entry["box"][2], box[2]), max(entry["box"][3], box[3]))
    if not groups:
        fail(f"{path} lists no spare group")
    return groups


def digit_height(generator, units):
    return generator.text("0", 1.0 / units, 1.0).bbox().height() / units


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def middle(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def square(center, side):
    half = side // 2
    return (center[0] - half, center[1] - half, center[0] + half, center[1] + half)


def clusters(centers, distance):
    """Groups joined by chains of centers closer than distance, two or more to a cluster."""
    parent = {number: number for number in centers}

    def root(number):
        while parent[number] != number:
            number = parent[number]
        return number

    for first in centers:
        for second in centers:
            if first < second and math.dist(centers[first], centers[second]) < distance:
                parent[root(second)] = root(first)
    members = {}
    for number in centers:
        members.setdefault(root(number), []).append(number)
    found = [sorted(group) for group in members.values() if len(group) > 1]
    return sorted(found, key=lambda group: min(centers[number][0] for number in group))


def place_labels(markers, generator, units, canvas, soft, keep_out, height_um=LABEL_UM):
    """A label beside each marker, clear of every marker and of the labels placed before it."""
    taken = list(markers.values()) + keep_out
    labels = {}
    scale = height_um / digit_height(generator, units)

    # crowded markers first
    def neighbours(number):
        return sum(1 for other in markers.values() if math.dist(markers[number][:2], other[:2]) < 12 * units)

    for number in sorted(markers, key=lambda item: (-neighbours(item), item)):
        text = generator.text(str(number), 1.0 / units, scale)
        text_box = text.bbox()
        width, height = text_box.width(), text_box.height()
        marker = markers[number]
        half = (marker[2] - marker[0]) / 2
        center = middle(marker)
        best = None
        for step in range(0, 12):
            gap = round(0.5 * step * step * units)
            for angle in range(0, 360, 15):
                radians = math.radians(angle)
                x = center[0] + (half + gap + width / 2) * math.cos(radians) - width / 2
                y = center[1] + (half + gap + height / 2) * math.sin(radians) - height / 2
                box = (round(x), round(y), round(x) + width, round(y) + height)
                if box[0] < canvas[0] or box[1] < canvas[1] or box[2] > canvas[2] or box[3] > canvas[3]:
                    continue
                if any(overlaps(box, other) for other in taken):
                    continue
                cost = gap + (5 * units if any(overlaps(box, other) for other in soft) else 0)
                if best is None or cost < best[0]:
                    best = (cost, box, gap)
            if best:
                break
        if not best:
            fail(f"no room for label {number}")
        _cost, box, gap = best
        taken.append(box)
        labels[number] = (text.moved(box[0] - text_box.left, box[1] - text_box.bottom), box, gap)
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=10.0)
    options = parser.parse_args()

    cells = lef_cells(options.lef)
    units, die, notch, macros, unit_cells = read_def(options.def_file, cells)
    groups = read_spares(options.list, cells, units)
    categories = list(MARKER_COLORS)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spare_groups")
    plan = layout.create_cell("plan")
    generator = db.TextGenerator.default_generator()

    def layer(number):
        return layout.layer(number, 0)

    def write(text, height_um, x, y):
        region = generator.text(text, 1.0 / units, height_um / digit_height(generator, units))
        return region.moved(x - region.bbox().left, y - region.bbox().bottom)

    # OUTLINE, NOTCH, MACROS AND CONTROL UNITS
    outline = db.Region(db.Box(*die)) - db.Region(db.Box(*notch))
    plan.shapes(layer(1)).insert(outline)
    plan.shapes(layer(2)).insert(db.Box(*notch))
    for box in macros:
        plan.shapes(layer(3)).insert(db.Box(*box))
    for index, boxes in enumerate(unit_cells.values()):
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*box))
        plan.shapes(layer(10 + index)).insert(region.merged())
    top.insert(db.CellInstArray(plan.cell_index(), db.Trans()))

    # LEGEND IN THE NOTCH
    keep_out = []
    x = notch[0] + round(5 * units)
    y = notch[3] - round(10 * units)
    entries = [(20, "grid group")]
    entries += [(21 + index, f"group around the {name}") for index, name in enumerate(UNITS.values())]
    entries += [(10 + index, f"{name} cells") for index, name in enumerate(UNITS.values())]
    entries += [(3, "memory macro")]
    for number, caption in entries:
        swatch = db.Box(x, y, x + round(MARKER_UM * units), y + round(MARKER_UM * units))
        top.shapes(layer(number)).insert(swatch)
        text = write(caption, 3.0, swatch.right + round(2.5 * units), swatch.bottom)
        top.shapes(layer(40)).insert(text)
        keep_out.append((swatch.left, swatch.bottom, text.bbox().right, text.bbox().top))
        y -= round(6 * units)
    title = write("notch", 5.0, 0, 0)
    title = title.moved((notch[0] + notch[2]) // 2 - title.bbox().center().x, notch[1] + round(12 * units))
    top.shapes(layer(40)).insert(title)
    keep_out.append((title.bbox().left, title.bbox().bottom, title.bbox().right, title.bbox().top))

    # MARKERS
    marker_side = round(MARKER_UM * units)
    centers = {number: middle(group["box"]) for number, group in groups.items()}
    markers = {number: square(center, marker_side) for number, center in centers.items()}

    def draw_group(number, marker, label):
        index = categories.index(groups[number]["near"])
        top.shapes(layer(20 + index)).insert(db.Box(*marker))
        text, box, gap = label
        top.shapes(layer(30 + index)).insert(text)
        if gap > 0:
            center = middle(marker)
            end = db.Point(min(max(center[0], box[0]), box[2]), min(max(center[1], box[1]), box[3]))
            top.shapes(layer(30 + index)).insert(db.Path([db.Point(*center), end], round(0.2 * units)))

    # INSETS
    # Markers closer than their own size are drawn again, magnified, in a row below the L.
    margin = round(MARGIN_UM * units)
    pad = round(INSET_PAD_UM * units)
    inset_x = die[0]
    inset_top = die[1] - margin - round(6 * units)
    inset_bottom = inset_top
    for index, cluster in enumerate(clusters(centers, MARKER_UM * units * 1.1)):
        letter = chr(ord("A") + index)
        xs = [centers[number][0] for number in cluster]
        ys = [centers[number][1] for number in cluster]
        window = (min(xs) - pad, min(ys) - pad, max(xs) + pad, max(ys) + pad)
        width = (window[2] - window[0]) * INSET_MAGNIFICATION
        height = (window[3] - window[1]) * INSET_MAGNIFICATION
        inset = (inset_x, inset_top - height, inset_x + width, inset_top)
        if inset[2] > die[2] and inset_x > die[0]:
            # A further row of insets starts below the lowest one so far.
            inset_x = die[0]
            inset_top = inset_bottom - round(10 * units)
            inset = (inset_x, inset_top - height, inset_x + width, inset_top)
        if inset[2] > die[2]:
            fail("the insets do not fit below the L")
        clipped = layout.clip(plan.cell_index(), db.Box(*window))
        shift = db.Vector(inset[0] - window[0] * INSET_MAGNIFICATION, inset[1] - window[1] * INSET_MAGNIFICATION)
        top.insert(db.CellInstArray(clipped, db.ICplxTrans(INSET_MAGNIFICATION, 0, False, shift)))
        for frame in (window, inset):
            top.shapes(layer(41)).insert(db.Box(*frame))
        window_letter = write(letter, 3.0, window[0], window[3] + round(0.8 * units))
        top.shapes(layer(40)).insert(window_letter)
        letter_box = window_letter.bbox()
        keep_out.append((letter_box.left, letter_box.bottom, letter_box.right, letter_box.top))
        top.shapes(layer(40)).insert(write(letter, 4.0, inset[0], inset[3] + round(1.0 * units)))

        inset_markers = {}
        for number, center in centers.items():
            if window[0] <= center[0] <= window[2] and window[1] <= center[1] <= window[3]:
                moved = (inset[0] + (center[0] - window[0]) * INSET_MAGNIFICATION,
                         inset[1] + (center[1] - window[1]) * INSET_MAGNIFICATION)
                inset_markers[number] = square(moved, marker_side)
        inset_labels = place_labels(inset_markers, generator, units, inset, [], [])
        for number, marker in inset_markers.items():
            draw_group(number, marker, inset_labels[number])
        inset_x = inset[2] + round(8 * units)
        inset_bottom = min(inset_bottom, inset[1])
    if inset_bottom < inset_top:
        caption = write(f"insets: the framed boxes, {INSET_MAGNIFICATION} times larger", 3.0, die[0], 0)
        caption = caption.moved(0, inset_bottom - round(3 * units) - caption.bbox().top)
        top.shapes(layer(40)).insert(caption)
        inset_bottom = caption.bbox().bottom

    # GROUPS ON THE L
    canvas = (die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
    labels = place_labels(markers, generator, units, canvas, macros, keep_out)
    for number, marker in markers.items():
        draw_group(number, marker, labels[number])

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(number, fill, frame, pattern, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(2, 0xb0b0b0, 0x808080, 5, 1)
    show(3, 0xd0d0d0, 0x707070, 0, 1)
    for index, unit in enumerate(UNITS):
        show(10 + index, CELL_COLORS[unit], CELL_COLORS[unit], 0, 0)
    show(1, 0x000000, 0x000000, 1, 2)
    show(41, 0x000000, 0x000000, 1, 1)
    for index, near in enumerate(categories):
        show(20 + index, MARKER_COLORS[near], 0x000000, 0, 1)
        show(30 + index, MARKER_COLORS[near], MARKER_COLORS[near], 0, 0)
    show(40, 0x000000, 0x000000, 0, 0)

    view.max_hier()
    bottom = min(canvas[1], inset_bottom - margin)
    target = db.DBox(canvas[0] / units, bottom / units, canvas[2] / units, canvas[3] / units)
    width = round(target.width() * options.pixels_per_um)
    height = round(target.height() * options.pixels_per_um)
    view.save_image_with_options(options.output, width, height, 0, 1, 0, target, False)

    counts = {near: sum(1 for group in groups.values() if group["near"] == near) for near in categories}
    print(f"{len(groups)} spare groups: " + ", ".join(f"{count} {near}" for near, count in counts.items()))


if __name__ == "__main__":
    main()
