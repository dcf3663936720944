#!/usr/bin/env python3
"""Draw the global route's demand over the L and list it in bands beside the waiter memories' pin edges."""
import argparse
import re
import struct
import sys
import zlib

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
WAITERS = (r"g_pair\[0\].u_waiter_store.u_memory.u_macro", r"g_pair\[1\].u_waiter_store.u_memory.u_macro")
TABLES = tuple(rf"g_bank\[{bank}\].u_bank_pipeline.u_table.u_macro" for bank in range(4))
BAND_UM = 1.14
BANDS = 8

# PALETTE
# Demand in tenths of the raw tracks, then the overflow of the router's report, outlines and marks.
SHADES = [(24, 24, 64), (32, 48, 112), (32, 88, 152), (24, 128, 160), (40, 160, 120),
          (120, 184, 64), (200, 200, 40), (232, 152, 32), (232, 88, 32), (208, 32, 32)]
OVERFLOW, OUTLINE, NOTCH, PIN_EDGE, REGION = 10, 11, 12, 13, 14
PALETTE = SHADES + [(255, 0, 255), (255, 255, 255), (96, 96, 96), (0, 255, 255), (160, 160, 160)]


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_def(path, lefs):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    memories = {}
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        memories[name] = (int(x) / units, int(y) / units, width, height, orient)
    notch = re.search(r"^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    regions = [[int(value) / units for value in box]
               for box in re.findall(r"^\s*- \S+_region \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)]
    return units, die, memories, [int(value) / units for value in notch.groups()] if notch else None, regions


def read_guides(path, units):
    boxes = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH_UM:
                boxes.append([int(value) / units for value in fields[:4]] + [fields[4]])
    if not boxes:
        fail(f"no guides in {path}")
    return boxes


def read_overflow(path):
    gcells = []
    text = open(path).read()
    for capacity, usage, box in re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = (\([^)]*\) - \([^)]*\))", text):
        x0, y0, x1, y1 = (float(value) for value in re.findall(r"[\d.]+", box))
        gcells.append((x0, y0, x1, y1, int(usage) - int(capacity)))
    if "violation type" in text and not gcells:
        fail(f"no line of {path} could be read")
    return gcells


def demand_grid(boxes, gcell, columns, rows):
    """Wire segments crossing each gcell, per direction, against the raw tracks of its layers."""
    horizontal = [[0.0] * columns for _ in range(rows)]
    vertical = [[0.0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, layer in boxes:
        first_column, last_column = int(round(x0 / gcell)), int(round(x1 / gcell)) - 1
        first_row, last_row = int(round(y0 / gcell)), int(round(y1 / gcell)) - 1
        if layer in HORIZONTAL and last_column > first_column:
            for row in range(max(first_row, 0), min(last_row, rows - 1) + 1):
                for column in range(max(first_column, 0), min(last_column, columns - 1) + 1):
                    horizontal[row][column] += 1
        elif layer in VERTICAL and last_row > first_row:
            for row in range(max(first_row, 0), min(last_row, rows - 1) + 1):
                for column in range(max(first_column, 0), min(last_column, columns - 1) + 1):
                    vertical[row][column] += 1
    tracks_h = sum(gcell / PITCH_UM[layer] for layer in HORIZONTAL)
    tracks_v = sum(gcell / PITCH_UM[layer] for layer in VERTICAL)
    return ([[value / tracks_h for value in row] for row in horizontal],
            [[value / tracks_v for value in row] for row in vertical])


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    palette = b"".join(bytes(colour) for colour in PALETTE)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", palette))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def pin_edge(memory):
    """x of the pin edge and the side on which the logic lies: pins are on the west edge in R0, east in MY."""
    x, y, width, height, orient = memory
    return (x + width, 1) if orient in ("FN", "MY") else (x, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--overflow", required=True, help="the router's congestion report")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the memories")
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, die, memories, notch, regions = read_def(args.def_file, args.lef)
    for name in WAITERS + TABLES:
        if name not in memories:
            fail(f"no memory {name} in {args.def_file}")
    columns = int(round((die[2] - die[0]) / args.gcell))
    rows = int(round((die[3] - die[1]) / args.gcell))
    horizontal, vertical = demand_grid(read_guides(args.guides, units), args.gcell, columns, rows)
    overflow = read_overflow(args.overflow)

    # BANDS BESIDE THE PIN EDGES
    # Horizontal demand carries the pins' wires away from a vertical edge. Each band is two
    # gcells wide and runs the memory's height; the tables, whose pin edges carry the same
    # macro's pins, are listed beside the waiter memories.
    print("\t".join(["memory", "pin_edge_um", "band_um", "mean_h", "max_h", "mean_v", "overflow_gcells", "overflow_tracks"]))
    for name in WAITERS + TABLES:
        x, y, width, height, orient = memories[name]
        edge, side = pin_edge(memories[name])
        for band in range(BANDS):
            near = edge + side * band * BAND_UM
            far = edge + side * (band + 1) * BAND_UM
            x0, x1 = min(near, far), max(near, far)
            cells = [(row, column) for row in range(rows) for column in range(columns)
                     if y <= (row + 0.5) * args.gcell <= y + height and x0 <= (column + 0.5) * args.gcell <= x1]
            if not cells:
                continue
            mean_h = sum(horizontal[row][column] for row, column in cells) / len(cells)
            max_h = max(horizontal[row][column] for row, column in cells)
            mean_v = sum(vertical[row][column] for row, column in cells) / len(cells)
            over = [tracks for gx0, gy0, gx1, gy1, tracks in overflow
                    if x0 <= (gx0 + gx1) / 2 <= x1 and y <= (gy0 + gy1) / 2 <= y + height]
            print("\t".join([name.replace("\\", ""), f"{edge:.2f}", f"{band * BAND_UM:.2f}-{(band + 1) * BAND_UM:.2f}",
                             f"{mean_h:.2f}", f"{max_h:.2f}", f"{mean_v:.2f}", str(len(over)), str(sum(over))]))

    # PICTURE
    # North up: the first pixel row is the die's top.
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height)

    def paint(x0, y0, x1, y1, colour, outline=False):
        px0, px1 = int(x0 / args.gcell * scale), int(x1 / args.gcell * scale)
        py0, py1 = int(y0 / args.gcell * scale), int(y1 / args.gcell * scale)
        for py in range(max(py0, 0), min(py1, height - 1) + 1):
            for px in range(max(px0, 0), min(px1, width - 1) + 1):
                if not outline or py in (py0, py1) or px in (px0, px1):
                    pixels[(height - 1 - py) * width + px] = colour

    for row in range(rows):
        for column in range(columns):
            level = max(horizontal[row][column], vertical[row][column])
            shade = min(int(level * 10), 9)
            for py in range(row * scale, (row + 1) * scale):
                start = (height - 1 - py) * width + column * scale
                pixels[start:start + scale] = bytes([shade]) * scale
    if notch:
        paint(*notch, NOTCH)
    for x0, y0, x1, y1, tracks in overflow:
        paint(x0, y0, x1, y1, OVERFLOW)
    for box in regions:
        paint(*box, REGION, outline=True)
    for name, (x, y, memory_width, memory_height, orient) in memories.items():
        paint(x, y, x + memory_width, y + memory_height, OUTLINE, outline=True)
        if name in WAITERS:
            edge, side = pin_edge(memories[name])
            paint(edge - 0.1, y, edge + 0.1, y + memory_height, PIN_EDGE)
    write_png(args.output, pixels, width, height)
    print(f"# {args.title}: {len(overflow)} overflowed gcells, {sum(t for *_, t in overflow)} tracks over capacity; "
          f"picture {args.output}, {width} x {height} px, demand in tenths of the raw tracks from dark blue to red, "
          f"overflow magenta, memories white, waiter pin edges cyan, bank regions grey", file=sys.stderr)


if __name__ == "__main__":
    main()
