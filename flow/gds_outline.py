"""Writes the merged GDS with the block's outline drawn as the L.

The merge draws the die area as a square on the outline layer and the notch's
placement blockage on a layer of its own. The copy draws the square less the
blockage on the outline layer and leaves the blockage out.
"""
import sys

import klayout.db as db

OUTLINE = (235, 0)
BLOCKAGE = (31, 0)

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
outline = layout.layer(*OUTLINE)
blockage = layout.layer(*BLOCKAGE)

die = db.Region(top.shapes(outline))
notch = db.Region(top.shapes(blockage))
if die.is_empty() or notch.is_empty():
    sys.exit(f"{source}: no outline on {OUTLINE} or no notch blockage on {BLOCKAGE}")
shape = die - notch
if shape.count() != 1 or shape.area() != die.area() - notch.area():
    sys.exit(f"{source}: the notch blockage does not cut one corner from the die")

top.shapes(outline).clear()
top.shapes(outline).insert(shape)
top.shapes(blockage).clear()
layout.write(target)
print(f"{target}: outline {shape[0]} on {OUTLINE[0]}/{OUTLINE[1]}, blockage layer removed")
