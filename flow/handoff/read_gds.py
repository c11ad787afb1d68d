import sys

import klayout.db as db

# klayout -zz -r read_gds.py -rd gds=FILE -rd top=NAME [-rd merged=CELL,CELL]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"FAIL gds {top}: top cells {tops}")
    sys.exit(1)

cell = layout.cell(top)
box = cell.dbbox()
print(f"gds {top}: {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
      f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")

empty = sorted(child.name for child in layout.each_cell() if child.is_empty())
if empty:
    print(f"gds {top}: cells without shapes: {' '.join(empty)}")

# a merged block must arrive with its own shapes, not as an empty reference
status = 0
for name in filter(None, globals().get("merged", "").split(",")):
    child = layout.cell(name)
    if child is None:
        print(f"FAIL gds {top}: no cell {name}")
        status = 1
        continue
    placed = sum(1 for instance in cell.each_inst() if instance.cell.name == name)
    shapes = sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"gds {top}: {name} placed {placed} times, {shapes} shapes of its own, "
          f"{child.child_cells()} child cells")
    if shapes == 0 or placed == 0:
        print(f"FAIL gds {top}: {name} is not merged")
        status = 1

print(f"{'FAIL' if status else 'PASS'} gds {top} read")
sys.exit(status)
