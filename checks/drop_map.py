#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib

import numpy as np

# 3x5 GLYPHS
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "%": ["11001", "11010", "00100", "01011", "10011"],
    " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "111", "111", "101"],
    "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"],
    "a": ["000", "110", "011", "101", "111"],
    "t": ["010", "111", "010", "010", "011"],
    "(": ["010", "100", "100", "100", "010"],
    ")": ["010", "001", "001", "001", "010"],
    ",": ["000", "000", "000", "010", "100"],
}

# PALETTE
# Index 0 is the background, 1 white, 2 black, and 3 to 255 run from no drop to the
# top of the scale through blue, cyan, green, yellow and red.
STEPS = 253
STOPS = [(0.0, (20, 30, 110)), (0.25, (0, 150, 220)), (0.5, (40, 190, 80)),
         (0.75, (240, 220, 30)), (1.0, (220, 20, 20))]


def palette():
    colours = [(60, 60, 60), (255, 255, 255), (0, 0, 0)]
    for step in range(STEPS):
        t = step / (STEPS - 1)
        for (t0, c0), (t1, c1) in zip(STOPS, STOPS[1:]):
            if t <= t1:
                f = (t - t0) / (t1 - t0)
                colours.append(tuple(round(a + f * (b - a)) for a, b in zip(c0, c1)))
                break
    return colours


def write_png(path, pixels, colours):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", bytes(v for colour in colours for v in colour)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, colour=1, size=2):
    for char in text:
        glyph = GLYPHS[char]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    pixels[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += (len(glyph[0]) + 1) * size


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one supply net as a PNG.")
    parser.add_argument("voltages", help="NET.voltage.csv from sign-off's ir folder")
    parser.add_argument("net", help="net name, for the title")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--die", type=float, nargs=2, default=[173.34, 173.34], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale-mv", type=float, default=25.0, help="drop at the top of the colour scale")
    parser.add_argument("--pixels-per-um", type=float, default=3.0)
    parser.add_argument("--marks-mv", type=float, nargs="*", default=[14.0, 21.0],
                        help="drops marked on the colour bar")
    args = parser.parse_args()

    xs, ys, drops = [], [], []
    with open(args.voltages) as source:
        for row in csv.DictReader(source):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(1e3 * (volts if args.ground else args.supply - volts))
    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)

    # DROP PER PIXEL
    # Each pixel takes the worst pin inside it, and an empty pixel the worst of its
    # neighbours, so that the rows read as solid rails.
    width = int(round(args.die[0] * args.pixels_per_um))
    height = int(round(args.die[1] * args.pixels_per_um))
    columns = np.clip((xs * args.pixels_per_um).astype(int), 0, width - 1)
    rows = np.clip(((args.die[1] - ys) * args.pixels_per_um).astype(int), 0, height - 1)
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), drops)
    occupied = worst >= 0
    padded = np.pad(worst, 1, constant_values=-1.0)
    neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = np.where(occupied, worst, neighbours)

    # A memory has one supply node in an empty outline, so a lone pin is drawn as a
    # square that can be seen.
    for row, column in zip(*np.nonzero(occupied)):
        around = occupied[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4]
        if around.sum() == 1:
            block = worst[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4]
            block[block < 0] = worst[row, column]

    # MAP AND COLOUR BAR
    scale = 3 + np.clip(worst / args.scale_mv, 0.0, 1.0) * (STEPS - 1)
    margin, bar_width, title_height = 8, 14, 24
    canvas = np.zeros((height + title_height + margin, width + 2 * margin + bar_width + 60), dtype=np.uint8)
    canvas[:] = 2
    image = np.where(worst < 0, 0, scale.round()).astype(np.uint8)
    top = title_height
    canvas[top:top + height, margin:margin + width] = image

    index = int(np.argmax(drops))
    mark_x = margin + columns[index]
    mark_y = top + rows[index]
    for offset in range(-6, 7):
        if abs(offset) > 1:
            canvas[np.clip(mark_y + offset, 0, canvas.shape[0] - 1), mark_x] = 1
            canvas[mark_y, np.clip(mark_x + offset, 0, canvas.shape[1] - 1)] = 1

    bar_x = margin * 2 + width
    for row in range(height):
        level = (height - 1 - row) / (height - 1)
        canvas[top + row, bar_x:bar_x + bar_width] = 3 + round(level * (STEPS - 1))
    ticks = int(args.scale_mv // 5)
    for tick in range(ticks + 1):
        value = tick * 5.0
        row = top + height - 1 - round(value / args.scale_mv * (height - 1))
        canvas[row, bar_x + bar_width:bar_x + bar_width + 4] = 1
        draw_text(canvas, bar_x + bar_width + 6, max(row - 5, 0), f"{value:.0f}")
    for value in args.marks_mv:
        if value <= args.scale_mv:
            row = top + height - 1 - round(value / args.scale_mv * (height - 1))
            canvas[row, bar_x - 3:bar_x + bar_width + 3] = 2

    worst_mv = drops[index]
    title = f"{args.net} {worst_mv:.1f} mV {worst_mv / (10 * args.supply):.2f}% at ({xs[index]:.1f}, {ys[index]:.1f})"
    draw_text(canvas, margin, 6, title)
    draw_text(canvas, bar_x - 4, 6, "mV")

    write_png(args.output, canvas, palette())


if __name__ == "__main__":
    main()
