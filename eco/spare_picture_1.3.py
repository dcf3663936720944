#!/usr/bin/env python3
"""Draw the used spares of a release over the L, with the corner of the change magnified."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

from spare_picture import fail, lef_cells, read_def

MAGNIFICATION = 2
MARKER_UM = 1.6
USED_UM = 0.8
TEXT_UM = 3.0

# Cells of release 1.1 that the change reads or feeds, drawn as small crosses.
LANDMARKS = {
    "u_register_file.access_rdata[0]$_SDFFE_PP0P_": "access_rdata[0]",
    "u_register_file.access_rdata[7]$_SDFFE_PP0P_": "access_rdata[7]",
    "u_miss_queue.miss_hold$_SDFF_PP0_": "miss_hold",
    "rebuffer2604": "miss_hold's last inverter",
}


def read_list(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if rows[0] != ["group", "instance", "cell", "near", "x_um", "y_um", "function"]:
        fail(f"{path} does not start with the header of a spare list with functions")
    return [dict(zip(rows[0], row)) for row in rows[1:]]


def places(path, names):
    found = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        match = component.match(line)
        if match and match.group(1).replace("\\", "") in names:
            found[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    missing = set(names) - set(found)
    if missing:
        fail(f"not in the DEF: {' '.join(sorted(missing))}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=6.0)
    parser.add_argument("--landmark", nargs=2, action="append", metavar=("CELL", "CAPTION"),
                        help="a cell that the change reads or feeds (release 1.3's by default)")
    parser.add_argument("--used", nargs="+", help="the spares of this release, where the list holds earlier ones too")
    parser.add_argument("--base", default="release 1.1", help="the release that the change starts from")
    options = parser.parse_args()
    landmark_names = dict(options.landmark) if options.landmark else LANDMARKS

    cells = lef_cells(options.lef)
    units, die, notch, macros, unit_cells = read_def(options.def_file, cells)
    spares = read_list(options.list)
    used = [row for row in spares if row["function"] != "unused" and (not options.used or row["instance"] in options.used)]
    if not used:
        fail("the list marks no spare as used")
    landmarks = places(options.def_file, landmark_names)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares_1_3")
    plan = layout.create_cell("plan")
    generator = db.TextGenerator.default_generator()
    digit = generator.text("0", 1.0 / units, 1.0).bbox().height() / units

    def layer(number):
        return layout.layer(number, 0)

    def write(cell, text, height_um, x, y):
        region = generator.text(text, 1.0 / units, height_um / digit)
        cell.shapes(layer(40)).insert(region.moved(x - region.bbox().left, y - region.bbox().bottom))
        return region.bbox().width()

    def um(value):
        return round(value * units)

    # OUTLINE, MACROS AND THE REGISTER FILE
    plan.shapes(layer(1)).insert(db.Region(db.Box(*die)) - db.Region(db.Box(*notch)))
    plan.shapes(layer(2)).insert(db.Box(*notch))
    for box in macros:
        plan.shapes(layer(3)).insert(db.Box(*box))
    register_file = db.Region()
    for box in unit_cells["u_register_file"]:
        register_file.insert(db.Box(*box))
    plan.shapes(layer(10)).insert(register_file.merged())

    # SPARE GROUPS AND USED SPARES
    groups = {}
    for row in spares:
        x, y = um(float(row["x_um"])), um(float(row["y_um"]))
        groups.setdefault(row["group"], []).append((x, y))
    for number, points in groups.items():
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        half = um(MARKER_UM) // 2
        plan.shapes(layer(20)).insert(db.Box(x - half, y - half, x + half, y + half))
    for row in used:
        x, y = um(float(row["x_um"])), um(float(row["y_um"]))
        width, height = cells[row["cell"]]["size"]
        plan.shapes(layer(21)).insert(db.Box(x, y, x + um(width), y + um(height)).enlarged(um(USED_UM) // 2))
    for name, (x, y) in landmarks.items():
        arm = um(0.8)
        for box in (db.Box(x - arm, y - arm // 4, x + arm, y + arm // 4), db.Box(x - arm // 4, y - arm, x + arm // 4, y + arm)):
            plan.shapes(layer(22)).insert(box)
    top.insert(db.CellInstArray(plan.cell_index(), db.Trans()))

    # MAGNIFIED CORNER
    # The used spares and the cells that they join, framed and drawn again to the right of the L.
    corner = [point for name, point in landmarks.items() if not name.startswith("u_miss_queue")]
    xs = [um(float(row["x_um"])) for row in used] + [point[0] for point in corner]
    ys = [um(float(row["y_um"])) for row in used] + [point[1] for point in corner]
    pad = um(4)
    window = (max(die[0], min(xs) - pad), max(die[1], min(ys) - pad), max(xs) + pad, min(die[3], max(ys) + pad))
    inset_x = die[2] + um(12)
    inset = (inset_x, die[1], inset_x + (window[2] - window[0]) * MAGNIFICATION,
             die[1] + (window[3] - window[1]) * MAGNIFICATION)
    clipped = layout.clip(plan.cell_index(), db.Box(*window))
    shift = db.Vector(inset[0] - window[0] * MAGNIFICATION, inset[1] - window[1] * MAGNIFICATION)
    top.insert(db.CellInstArray(clipped, db.ICplxTrans(MAGNIFICATION, 0, False, shift)))
    for frame in (window, inset):
        top.shapes(layer(41)).insert(db.Box(*frame))

    def magnified(x, y):
        return inset[0] + (x - window[0]) * MAGNIFICATION, inset[1] + (y - window[1]) * MAGNIFICATION

    # LABELS IN THE INSET
    notes = []
    for number, points in groups.items():
        members = [row for row in used if row["group"] == number]
        if not members:
            continue
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        mx, my = magnified(x, y)
        write(top, number, TEXT_UM, mx + um(3), my + um(3))
        notes.append(f"group {number}: " + ", ".join(row["cell"].split("_")[0] for row in members))
    for name, caption in landmark_names.items():
        if landmarks[name] not in corner:
            continue
        mx, my = magnified(*landmarks[name])
        width = generator.text(caption, 1.0 / units, TEXT_UM / digit).bbox().width()
        x = mx + um(3) if mx + um(3) + width < inset[2] else mx - um(3) - width
        write(top, caption, TEXT_UM, x, my + um(2))
    note_y = inset[1] - um(8)
    for note in notes:
        write(top, note, TEXT_UM, inset_x, note_y)
        note_y -= um(6)

    # LEGEND
    legend_y = inset[3] + um(40)
    entries = [(20, "spare group"), (21, "used spare cell"), (22, f"cell of {options.base} that the change reads or feeds"),
               (10, "register file cells"), (3, "memory macro")]
    for number, caption in entries:
        top.shapes(layer(number)).insert(db.Box(inset_x, legend_y, inset_x + um(2.5), legend_y + um(2.5)))
        write(top, caption, TEXT_UM, inset_x + um(5), legend_y)
        legend_y -= um(6)
    write(top, f"framed: the corner {MAGNIFICATION} times larger", TEXT_UM, inset_x, inset[3] + um(4))

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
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

    show(2, 0xb0b0b0, 0x808080, 5)
    show(3, 0xd0d0d0, 0x707070, 0)
    show(10, 0xf2b8b0, 0xf2b8b0, 0, 0)
    show(1, 0x000000, 0x000000, 1, 2)
    show(41, 0x000000, 0x000000, 1, 1)
    show(20, 0x909090, 0x404040, 0)
    show(21, 0xc0392b, 0x000000, 0)
    show(22, 0x1f5fbf, 0x1f5fbf, 0, 0)
    show(40, 0x000000, 0x000000, 0, 0)

    view.max_hier()
    margin = um(6)
    target = db.DBox((die[0] - margin) / units, (min(die[1], note_y) - margin) / units,
                     (max(inset[2] + um(20), inset_x + um(150)) + margin) / units, (max(die[3], legend_y + um(40)) + margin) / units)
    view.save_image_with_options(options.output, round(target.width() * options.pixels_per_um),
                                 round(target.height() * options.pixels_per_um), 0, 1, 0, target, False)
    print(f"{len(used)} used spares in {len({row['group'] for row in used})} groups")


if __name__ == "__main__":
    main()
