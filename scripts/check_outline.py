#!/usr/bin/env python3
import re
import sys

import klayout.db as db

EDGES = ("south", "north", "west", "east")
USAGE = "usage: check_outline.py NAME GDS DEF [NAME GDS DEF ...]"


def die_area(def_file):
    units = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(points) != 4:
                    raise ValueError(f"{def_file}: DIEAREA not a rectangle or no UNITS before it")
                x0, y0, x1, y1 = points
                return [value / units for value in (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ValueError(f"{def_file}: no DIEAREA")


# layer, datatype, edge -> [shapes, largest overhang in dbu, box of the largest]
def overhangs(gds_file, die):
    layout = db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds_file}: {len(tops)} top cells")
    top = tops[0]
    unit = layout.dbu
    x0, y0, x1, y1 = (round(value / unit) for value in die)
    far = 10 ** 9

    # only shapes that reach into a band outside one edge are visited
    bands = {
        "south": db.Box(x0 - far, y0 - far, x1 + far, y0),
        "north": db.Box(x0 - far, y1, x1 + far, y1 + far),
        "west": db.Box(x0 - far, y0 - far, x0, y1 + far),
        "east": db.Box(x1, y0 - far, x1 + far, y1 + far),
    }
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for edge, band in bands.items():
            shapes = db.RecursiveShapeIterator(layout, top, index, band, True)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                past = {"south": y0 - box.bottom, "north": box.top - y1,
                        "west": x0 - box.left, "east": box.right - x1}[edge]
                if past > 0:
                    entry = found.setdefault((info.layer, info.datatype, edge), [0, 0, None])
                    entry[0] += 1
                    if past > entry[1]:
                        entry[1] = past
                        entry[2] = box.to_dtype(unit)
                shapes.next()
    return top.name, unit, found


def main(arguments):
    if len(arguments) == 0 or len(arguments) % 3:
        print(USAGE)
        return 2
    status = 0
    for position in range(0, len(arguments), 3):
        name, gds_file, def_file = arguments[position:position + 3]
        try:
            die = die_area(def_file)
            top, unit, found = overhangs(gds_file, die)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"FAIL outline {name}: {error}")
            status = 1
            continue
        print(f"outline {name}: {top} in {gds_file}, die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")
        if not found:
            print(f"PASS outline {name}: no shape past the die")
            continue
        status = 1
        print(f"  {'layer':>9}  {'edge':<5}  {'shapes':>7}  {'largest nm':>10}  largest at (um)")
        for (layer, datatype, edge), (count, past, box) in sorted(
                found.items(), key=lambda item: (item[0][0], item[0][1], EDGES.index(item[0][2]))):
            print(f"  {layer:>5}/{datatype:<3}  {edge:<5}  {count:>7}  {past * unit * 1000:>10.0f}  "
                  f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
        worst = max(past for _, past, _ in found.values()) * unit * 1000
        total = sum(count for count, _, _ in found.values())
        print(f"FAIL outline {name}: {total} shape{'' if total == 1 else 's'} past the die, up to {worst:.0f} nm")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
