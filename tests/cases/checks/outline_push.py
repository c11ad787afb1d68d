#!/usr/bin/env python3
# A copy of a level's GDS with one top-cell shape pushed 1 nm past the north
# edge of its DEF's die area: outline_push.py GDS DEF OUT
import re
import sys

import klayout.db as db

gds_file, def_file, out_file = sys.argv[1:4]

units = None
north = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            north = max(int(value) for value in re.findall(r"-?\d+", line)[1::2])
            break
if units is None or north is None:
    sys.exit(f"outline_push.py: no UNITS or DIEAREA in {def_file}")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
edge = round(north / units / layout.dbu)

# the highest box of the top cell on a drawn layer within the die, the first
# by layer and x
chosen = None
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0:
        continue
    for shape in top.shapes(index).each():
        if not shape.is_box():
            continue
        box = shape.box
        if box.top > edge:
            continue
        key = (-box.top, info.layer, box.left)
        if chosen is None or key < chosen[0]:
            chosen = (key, index, shape)
if chosen is None:
    sys.exit(f"outline_push.py: no box in the top cell of {gds_file}")

_, index, shape = chosen
box = shape.box
shift = edge + round(0.001 / layout.dbu) - box.top
shape.box = box.moved(0, shift)
info = layout.get_info(index)
print(f"outline_push.py: {info.layer}/{info.datatype} box at {box.left * layout.dbu:.3f} "
      f"{box.bottom * layout.dbu:.3f} moved {shift * layout.dbu * 1000:.0f} nm north, 1 nm past the die")
layout.write(out_file)
