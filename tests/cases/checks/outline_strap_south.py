#!/usr/bin/env python3
# A copy of a level's GDS with the supply strap of one layer that stands
# nearest the south edge moved down onto it: outline_strap_south.py GDS DEF
# LAYER OUT, the layer as its GDS number
import re
import sys

import klayout.db as db

gds_file, def_file, layer_number, out_file = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

units = None
south = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            south = min(int(value) for value in re.findall(r"-?\d+", line)[1::2])
            break
if units is None or south is None:
    sys.exit(f"outline_strap_south.py: no UNITS or DIEAREA in {def_file}")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
edge = round(south / units / layout.dbu)
index = layout.find_layer(layer_number, 0)
if index is None:
    sys.exit(f"outline_strap_south.py: no layer {layer_number}/0 in {gds_file}")

# a strap is a box of the top cell at least ten times as tall as it is wide
chosen = None
for shape in top.shapes(index).each():
    box = shape.bbox()
    if box.height() < 10 * box.width() or box.bottom < edge:
        continue
    key = (box.bottom, box.left)
    if chosen is None or key < chosen[0]:
        chosen = (key, shape)
if chosen is None:
    sys.exit(f"outline_strap_south.py: no strap on {layer_number}/0 in the top cell of {gds_file}")

shape = chosen[1]
box = shape.bbox()
shape.transform(db.Trans(0, edge - box.bottom))
print(f"outline_strap_south.py: {layer_number}/0 strap at {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
      f"moved {(box.bottom - edge) * layout.dbu * 1000:.0f} nm south, onto the edge")
layout.write(out_file)
