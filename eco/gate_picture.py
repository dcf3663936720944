#!/usr/bin/env python3
import argparse
import hashlib
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

from spare_picture import digit_height, fail, lef_cells, middle, place_labels, read_components, square

# GATES AND MEMORIES
GATE_CELL = "ICGx5_ASAP7_75t_R"
GATE_OUTPUT = "GCLK"
GATES = {
    "u_table_read_gate.u_icg": (r"g_bank\[(\d+)\]\.u_bank_pipeline\.", "rclk", "T{}r"),
    "u_table_write_gate.u_icg": (r"g_bank\[(\d+)\]\.u_bank_pipeline\.", "wclk", "T{}w"),
    "u_memory_gate.u_icg": (r"g_pair\[(\d+)\]\.u_waiter_store\.", "clk", "W{}"),
    "u_memory_read_gate.u_icg": (r"g_pair\[(\d+)\]\.u_waiter_store\.", "rclk", "W{}r"),
    "u_memory_write_gate.u_icg": (r"g_pair\[(\d+)\]\.u_waiter_store\.", "wclk", "W{}w"),
    "u_write_gate.u_icg": (r"u_reorder_buffer\.g_memory\[(\d+)\]\.", "wclk", "R{}w"),
    "u_read_gate.u_icg": (r"u_reorder_buffer\.g_memory\[(\d+)\]\.", "rclk", "R{}r"),
}
MEMORIES = [
    (re.compile(r"^(g_bank\[(\d+)\]\.u_bank_pipeline\.u_table)\."), "T{}"),
    (re.compile(r"^(g_pair\[(\d+)\]\.u_waiter_store\.u_memory)\."), "W{}"),
    (re.compile(r"^(u_reorder_buffer\.g_memory\[(\d+)\]\.u_sram)\."), "R{}"),
]
CLOCK_PINS = ("rclk", "wclk", "clk")
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER_CELLS = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# DRAWING
KIND_COLORS = {"rclk": 0xc62828, "wclk": 0x1f5fbf, "clk": 0x1e8a3a}
MARKER_UM = 2.0
LABEL_UM = 3.0
TAG_UM = 4.0
KEY_UM = 2.2
MARGIN_UM = 6.0
LINE_UM = 0.4
PIN_UM = 0.7
FONT = 3

ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def plain(name):
    return name.replace("\\", "")


def pin_point(cell, box, orient, pin, units):
    """A LEF pin centre placed as the DEF places its macro, in database units."""
    width, height = cell["size"]
    turned = db.DTrans(ORIENTATIONS[orient])
    corner = (turned * db.DBox(0, 0, width, height)).p1
    point = turned * db.DPoint(*cell["pins"][pin])
    return (round(box[0] + (point.x - corner.x) * units), round(box[1] + (point.y - corner.y) * units))


def read_nets(path):
    """Every net's connections, and the net on each instance pin."""
    nets = {}
    pins = {}
    section = False
    connecting = False
    for line in open(path):
        if line.startswith("NETS "):
            section = True
            continue
        if not section:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            words = stripped.split(None, 2)
            name = plain(words[1])
            nets[name] = []
            connecting = True
            rest = words[2] if len(words) > 2 else ""
        elif connecting:
            rest = stripped
        else:
            continue
        head, plus, _tail = rest.partition("+")
        for instance, pin in CONNECTION.findall(head):
            connection = (plain(instance), pin)
            nets[name].append(connection)
            pins[connection] = name
        if plus or ";" in head:
            connecting = False
    if not nets:
        fail(f"{path} has no NETS section")
    return nets, pins


def clock_loads(gate, nets, pins, cell_of, cells):
    """Memory clock pins on the gate's output net, through any buffers or inverters."""
    found = []
    stages = 0
    net = pins.get((gate, GATE_OUTPUT))
    if net is None:
        fail(f"gate {gate} has no net on {GATE_OUTPUT}")
    front = [net]
    seen = set()
    while front:
        following = []
        for net in front:
            seen.add(net)
            for instance, pin in nets[net]:
                if instance == gate or instance == "PIN":
                    continue
                cell = cell_of.get(instance)
                if cell and cells[cell]["block"] and pin in CLOCK_PINS:
                    found.append((instance, pin, stages))
                elif cell and BUFFER_CELLS.match(cell) and pin == "A":
                    output = pins.get((instance, "Y"))
                    if output and output not in seen:
                        following.append(output)
        front = following
        stages += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="final layout")
    parser.add_argument("--gates", type=int, default=18, help="memory clock gates expected, one per memory clock pin")
    parser.add_argument("--pixels-per-um", type=float, default=4.6)
    options = parser.parse_args()

    cells = lef_cells(options.lef)
    units, die, notch, components = read_components(options.def_file, cells)
    nets, pins = read_nets(options.def_file)
    cell_of = {plain(name): cell for name, cell, _box, _orient in components}

    # MEMORIES
    memories = {}
    for name, cell, box, orient in components:
        if not cells[cell]["block"]:
            continue
        name = plain(name)
        for pattern, tag in MEMORIES:
            match = pattern.match(name)
            if match:
                break
        else:
            fail(f"memory {name} is neither a table, a waiter memory nor a reorder memory")
        clock_pins = {pin: pin_point(cells[cell], box, orient, pin, units) for pin in CLOCK_PINS if pin in cells[cell]["pins"]}
        if not clock_pins:
            fail(f"memory {name} ({cell}) has no clock pin in its LEF")
        memories[name] = {"tag": tag.format(match.group(2)), "instance": match.group(1), "box": box, "pins": clock_pins,
                          "order": (MEMORIES.index((pattern, tag)), int(match.group(2)))}

    # GATES
    gates = {}
    for name, cell, box, _orient in components:
        name = plain(name)
        suffix = next((suffix for suffix in GATES if name.endswith("." + suffix)), None)
        if not suffix:
            continue
        parent, pin, label = GATES[suffix]
        match = re.fullmatch(parent + re.escape(suffix), name)
        if not match:
            fail(f"gate {name} is not below a bank pipeline, waiter store or reorder memory")
        if cell != GATE_CELL:
            fail(f"gate {name} is a {cell}, not a {GATE_CELL}")
        gates[label.format(match.group(1))] = {"name": name, "box": box, "pin": pin,
                                               "prefix": name[:len(name) - len(suffix)]}
    if len(gates) != options.gates:
        fail(f"found {len(gates)} memory clock gates, not {options.gates}: {' '.join(sorted(gates))}")

    # GATE TO MEMORY CLOCK PIN
    driven = {}
    for label, gate in sorted(gates.items()):
        loads = clock_loads(gate["name"], nets, pins, cell_of, cells)
        if len(loads) != 1:
            fail(f"gate {gate['name']} reaches {len(loads)} memory clock pins, not 1: {loads}")
        memory, pin, stages = loads[0]
        if not memory.startswith(gate["prefix"]) or pin != gate["pin"]:
            fail(f"gate {gate['name']} reaches {memory} {pin}, not the {gate['pin']} of its own memory")
        if (memory, pin) in driven:
            fail(f"{memory} {pin} is reached from both {driven[(memory, pin)]} and {gate['name']}")
        driven[(memory, pin)] = gate["name"]
        gate.update(memory=memory, target=memories[memory]["pins"][pin], stages=stages)
    for memory, entry in sorted(memories.items()):
        for pin in entry["pins"]:
            if (memory, pin) not in driven:
                fail(f"{memory} {pin} is reached from no memory clock gate")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("memory_clock_gates")
    generator = db.TextGenerator.default_generator()

    def layer(number):
        return layout.layer(number, 0)

    # The view draws db.Text in a scalable font with lower case, which the text generator's
    # font lacks. The generator's outline of the same string stands in for its extent.
    def write(number, string, height_um, x, y, center=False):
        shape = db.Text(string, db.Trans(db.Vector(x, y)))
        shape.size = round(height_um * units)
        shape.font = FONT
        if center:
            shape.halign = db.HAlign.HAlignCenter
            shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer(number)).insert(shape)
        extent = generator.text(string, 1.0 / units, height_um / digit_height(generator, units)).bbox()
        if center:
            x -= extent.width() // 2
            y -= extent.height() // 2
        return (x, y, x + extent.width(), y + extent.height())

    def pad(box, pad_um):
        gap = round(pad_um * units)
        return (box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap)

    # OUTLINE, CELLS AND MEMORIES
    outline = db.Region(db.Box(*die)) - db.Region(db.Box(*notch))
    top.shapes(layer(1)).insert(outline)
    top.shapes(layer(2)).insert(db.Box(*notch))
    standard = db.Region()
    for _name, cell, box, _orient in components:
        if not cells[cell]["block"] and not PHYSICAL_CELLS.match(cell):
            standard.insert(db.Box(*box))
    top.shapes(layer(4)).insert(standard.merged())
    keep_out = []
    for entry in memories.values():
        top.shapes(layer(3)).insert(db.Box(*entry["box"]))
        keep_out.append(pad(write(5, entry["tag"], TAG_UM, *middle(entry["box"]), center=True), 0.5))

    # KEY IN THE NOTCH
    x = notch[0] + round(5 * units)
    y = notch[3] - round(8 * units)
    digest = hashlib.md5(open(options.def_file, "rb").read()).hexdigest()
    for string, height in ((options.title, 3.0), (f"DEF MD5 {digest}", KEY_UM)):
        keep_out.append(pad(write(6, string, height, x, y), 0.5))
        y -= round(2.2 * height * units)
    y -= round(1.5 * units)
    for entry in sorted(memories.values(), key=lambda entry: entry["order"]):
        keep_out.append(pad(write(5, entry["tag"], KEY_UM, x, y), 0.5))
        keep_out.append(pad(write(6, entry["instance"], KEY_UM, x + round(6 * units), y), 0.5))
        y -= round(1.9 * KEY_UM * units)
    y -= round(1.5 * units)
    side = round(MARKER_UM * units)
    for kind in (kind for kind in CLOCK_PINS if any(gate["pin"] == kind for gate in gates.values())):
        swatch = db.Box(x, y, x + side, y + side)
        top.shapes(layer(20 + CLOCK_PINS.index(kind))).insert(swatch)
        line = write(6, f"gate and its wire to the memory's {kind} pin", KEY_UM, x + round(6 * units), y)
        keep_out.append((swatch.left, swatch.bottom, line[2], line[3]))
        y -= round(1.9 * KEY_UM * units)
    for number, caption in ((3, "memory"), (4, "standard cells")):
        swatch = db.Box(x, y, x + round(4 * units), y + side)
        top.shapes(layer(number)).insert(swatch)
        line = write(6, caption, KEY_UM, x + round(6 * units), y)
        keep_out.append((swatch.left, swatch.bottom, line[2], line[3]))
        y -= round(1.9 * KEY_UM * units)
    if y < notch[1]:
        fail("the key does not fit in the notch")

    # MARKERS
    # The read and write gates of one memory sit in adjacent rows 0.27 um apart, so their
    # markers are stacked in row order about the pair's centre instead of covering each other.
    centers = {label: middle(gate["box"]) for label, gate in gates.items()}
    stacks = []
    for label in sorted(centers, key=lambda label: (centers[label][0], centers[label][1])):
        near = next((stack for stack in stacks if any(
            abs(centers[label][0] - centers[other][0]) < side and abs(centers[label][1] - centers[other][1]) < side
            for other in stack)), None)
        if near:
            near.append(label)
        else:
            stacks.append([label])
    markers = {}
    for stack in stacks:
        stack.sort(key=lambda label: centers[label][1])
        middle_x = sum(centers[label][0] for label in stack) // len(stack)
        middle_y = sum(centers[label][1] for label in stack) // len(stack)
        for index, label in enumerate(stack):
            offset = round((index - (len(stack) - 1) / 2) * side)
            markers[label] = square((middle_x, middle_y + offset), side)

    # WIRES TO THE CLOCK PINS
    pin_side = round(PIN_UM * units)
    for label, gate in gates.items():
        start = db.Point(*middle(markers[label]))
        end = db.Point(*gate["target"])
        kind = CLOCK_PINS.index(gate["pin"])
        wire = db.Path([start, end], round(LINE_UM * units))
        top.shapes(layer(25 + kind)).insert(wire)
        top.shapes(layer(7)).insert(db.Box(*square(gate["target"], pin_side)))
        keep_out.append(pad((min(start.x, end.x), min(start.y, end.y), max(start.x, end.x), max(start.y, end.y)), 0.4))
        keep_out.append(square(gate["target"], pin_side))

    # LABELS
    margin = round(MARGIN_UM * units)
    canvas = (die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
    macros = [entry["box"] for entry in memories.values()]
    labels = place_labels(markers, generator, units, canvas, macros, keep_out, LABEL_UM)
    for label, gate in gates.items():
        kind = CLOCK_PINS.index(gate["pin"])
        top.shapes(layer(20 + kind)).insert(db.Box(*markers[label]))
        _outline, box, gap = labels[label]
        write(30 + kind, label, LABEL_UM, *middle(box), center=True)
        if gap > 0:
            center = middle(markers[label])
            end = db.Point(min(max(center[0], box[0]), box[2]), min(max(center[1], box[1]), box[3]))
            top.shapes(layer(30 + kind)).insert(db.Path([db.Point(*center), end], round(0.2 * units)))

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(number, fill, border, pattern, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = border
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(2, 0xb0b0b0, 0x808080, 5, 1)
    show(4, 0xe4e4e4, 0xe4e4e4, 0, 0)
    show(3, 0xc8c8c8, 0x606060, 0, 1)
    show(5, 0x505050, 0x505050, 0, 0)
    show(1, 0x000000, 0x000000, 1, 2)
    for kind in CLOCK_PINS:
        index = CLOCK_PINS.index(kind)
        show(25 + index, KIND_COLORS[kind], KIND_COLORS[kind], 0, 0)
    show(7, 0x000000, 0x000000, 0, 0)
    for kind in CLOCK_PINS:
        index = CLOCK_PINS.index(kind)
        show(20 + index, KIND_COLORS[kind], 0x000000, 0, 1)
        show(30 + index, KIND_COLORS[kind], KIND_COLORS[kind], 0, 0)
    show(6, 0x000000, 0x000000, 0, 0)

    view.max_hier()
    target = db.DBox(canvas[0] / units, canvas[1] / units, canvas[2] / units, canvas[3] / units)
    width = round(target.width() * options.pixels_per_um)
    height = round(target.height() * options.pixels_per_um)
    view.save_image_with_options(options.output, width, height, 0, 1, 0, target, False)

    print("label\tgate\tx_um\ty_um\tmemory\tpin\tdistance_um\tbuffers")
    for label, gate in sorted(gates.items()):
        center = middle(gate["box"])
        length = math.dist(center, gate["target"]) / units
        print(f"{label}\t{gate['name']}\t{center[0] / units:.3f}\t{center[1] / units:.3f}\t{gate['memory']}\t{gate['pin']}"
              f"\t{length:.2f}\t{gate['stages']}")
    print(f"{len(gates)} memory clock gates reach their own memories' clock pins (picture {width} x {height} pixels)",
          file=sys.stderr)


if __name__ == "__main__":
    main()
