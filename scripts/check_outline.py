#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

EDGES = ("south", "north", "west", "east")

# Each layer keeps half of one rule's spacing at an edge that abuts another
# block: the rule for the shape that meets the edge. Wide straps on M8 and M9
# may also end on the edge where the same strap, at the same place and on the
# same net, meets the edge that abuts it in the next block.
RULES = (
    ("M1", 19, "M1.S.4-5"), ("V1", 21, "V1.S.3"), ("M2", 20, "M2.S.4-5"), ("V2", 25, "V2.S.3"),
    ("M3", 30, "M3.S.4-5"), ("V3", 35, "V3.S.3"), ("M4", 40, "M4.S.1"), ("V4", 45, "V4.S.1-2-3"),
    ("M5", 50, "M5.S.2"), ("V5", 55, "V5.S.1-2-3"), ("M6", 60, "M6.S.1"), ("V6", 65, "V6.S.1-2-3"),
    ("M7", 70, "M7.S.2"), ("V7", 75, "V7.S.1-2-3"), ("M8", 80, "M8.S.8"), ("V8", 85, "V8.S.1-2"),
    ("M9", 90, "M9.S.8"),
)
CONTINUED = ("M8", "M9")
BAND_UM = 2.0
FAR = 10 ** 9


def deck_clearances(deck_file):
    with open(deck_file) as stream:
        text = stream.read()
    found = {}
    for layer, number, rule in RULES:
        match = re.search(r'"%s : [^"]*: ([0-9.]+) ?nm"' % re.escape(rule), text)
        if not match:
            raise ValueError(f"{deck_file}: no rule {rule} for {layer}")
        found[layer] = (number, rule, float(match.group(1).rstrip(".")) / 2000.0)
    return found


def read_def(def_file):
    units = None
    die = None
    components = []
    straps = []
    section = None
    net = None
    with open(def_file) as stream:
        text = stream.read()
    # section ends carry no semicolon
    text = re.sub(r"^\s*END\s+(\w+)\s*$", r"END \1 ;", text, flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "SPECIALNETS"):
            section = None
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(value) for value in re.findall(r"-?\d+", statement)]
            if units is None or len(points) != 4:
                raise ValueError(f"{def_file}: DIEAREA not a rectangle or no UNITS before it")
            x0, y0, x1, y1 = points
            die = [value / units for value in (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
        elif words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if place:
                components.append((words[1], words[2], int(place.group(2)) / units,
                                   int(place.group(3)) / units, place.group(4)))
        elif section == "SPECIALNETS" and words[0] == "-":
            net = words[1]
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(M[89])\s+(\d+)[^()]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                    statement):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.append((net, layer, int(width) / units,
                               int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    if die is None:
        raise ValueError(f"{def_file}: no DIEAREA")
    return die, components, straps


def read_lefs(lef_files):
    macros = {}
    for lef_file in lef_files:
        name = None
        layer = None
        with open(lef_file) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "rects": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "LAYER":
                    layer = words[1]
                elif name and words[0] == "RECT" and layer:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    macros[name]["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif name and words[:2] == ["END", name]:
                    name = None
                    layer = None
    return macros


# a box of a cell's own frame placed at x, y in a DEF orientation
def placed(box, size, x, y, orientation):
    x0, y0, x1, y1 = box
    width, height = size
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orientation == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orientation == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    raise ValueError(f"orientation {orientation} not handled")


def distance(box, die, edge):
    x0, y0, x1, y1 = box
    return {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}[edge]


# smallest distance from each edge, per layer and datatype, with the shapes
# in the band inside each edge as boxes in um
def gds_shapes(gds_file, die):
    layout = db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds_file}: {len(tops)} top cells")
    top = tops[0]
    unit = layout.dbu
    x0, y0, x1, y1 = (round(value / unit) for value in die)
    band = round(BAND_UM / unit)
    bands = {
        "south": db.Box(x0 - FAR, y0 - FAR, x1 + FAR, y0 + band),
        "north": db.Box(x0 - FAR, y1 - band, x1 + FAR, y1 + FAR),
        "west": db.Box(x0 - FAR, y0 - FAR, x0 + band, y1 + FAR),
        "east": db.Box(x1 - band, y0 - FAR, x1 + FAR, y1 + FAR),
    }
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for edge, region in bands.items():
            iterator = db.RecursiveShapeIterator(layout, top, index, region, True)
            found = []
            while not iterator.at_end():
                box = iterator.shape().bbox().transformed(iterator.trans()).to_dtype(unit)
                found.append((box.left, box.bottom, box.right, box.top))
                iterator.next()
            if found:
                shapes[(info.layer, info.datatype, edge)] = found
    return top.name, shapes


def level_memories(components, macros, levels):
    boxes = []
    for name, master, x, y, orientation in components:
        if master in macros:
            macro = macros[master]
            for layer, *box in macro["rects"]:
                boxes.append((layer, f"{name} ({master})", placed(box, macro["size"], x, y, orientation)))
        elif master in levels:
            inner_size, inner_boxes = levels[master]
            for layer, owner, box in inner_boxes:
                boxes.append((layer, f"{name}/{owner}", placed(box, inner_size, x, y, orientation)))
    return boxes


# A wide strap that ends on an abutting edge passes where the next block,
# turned either way, meets it with the same strap or keeps the whole spacing:
# turned over, the block meets its own strap; stacked upright, the opposite
# edge must hold the same strap on the same net, or no shape of the layer
# within the spacing across the strap's width and the spacing either side.
def continued(box, layer, edge, abutting, die, straps, opposite_boxes, spacing, rounding=1e-4):
    opposite = {"south": "north", "north": "south"}.get(edge)
    if opposite is None or opposite not in abutting or distance(box, die, edge) > rounding:
        return False
    x0, _, x1, _ = box

    def net_at(side, low_x, high_x):
        centre = (low_x + high_x) / 2
        for net, strap_layer, width, sx0, sy0, sx1, sy1 in straps:
            if strap_layer != layer or abs(sx0 - sx1) > rounding or abs(sx0 - centre) > rounding:
                continue
            if abs(width - (high_x - low_x)) > rounding:
                continue
            low, high = min(sy0, sy1), max(sy0, sy1)
            if side == "south" and min(abs(low - die[1]), abs(low - width / 2 - die[1])) < rounding:
                return net
            if side == "north" and min(abs(high - die[3]), abs(high + width / 2 - die[3])) < rounding:
                return net
        return None

    here = net_at(edge, x0, x1)
    if here is None:
        return False
    there = net_at(opposite, x0, x1)
    for other in opposite_boxes:
        if other[2] <= x0 - spacing or other[0] >= x1 + spacing or distance(other, die, opposite) >= spacing:
            continue
        if not (there == here and other[0] >= x0 - rounding and other[2] <= x1 + rounding):
            return False
    return True


def covered(box, by):
    return any(box[0] >= other[0] - 1e-4 and box[2] <= other[2] + 1e-4 and
               box[1] >= other[1] - 1e-4 and box[3] <= other[3] + 1e-4 for other in by)


def check_level(name, gds_file, def_file, abutting, clearances, macros, levels):
    die, components, straps = read_def(def_file)
    top, shapes = gds_shapes(gds_file, die)
    memories = level_memories(components, macros, levels)
    if macros and not memories:
        raise ValueError(f"{def_file}: no memory of the given abstracts is placed")
    levels[name] = ((die[2] - die[0], die[3] - die[1]), memories)
    print(f"outline {name}: {top} in {gds_file}, die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um, "
          f"abutting {' and '.join(abutting)}, {len(memories)} memory shapes")
    failures = []

    # shapes past the die, on every layer and edge
    for (number, datatype, edge), boxes in sorted(shapes.items()):
        past = [box for box in boxes if distance(box, die, edge) < -1e-6]
        if past:
            worst = min(past, key=lambda box: distance(box, die, edge))
            failures.append(f"{number}/{datatype} {edge}: {len(past)} shapes past the die, up to "
                            f"{-distance(worst, die, edge) * 1000:.0f} nm at {worst[0]:.3f} {worst[1]:.3f}")

    # clearance at every abutting edge, drawn shapes and memories
    print(f"  {'layer':<6}{'rule':<12}{'clear nm':>9}  {'edge':<6}{'GDS nm':>8}{'memory nm':>11}  result")
    for layer, (number, rule, clearance) in clearances.items():
        for edge in EDGES:
            boxes = shapes.get((number, 0, edge), [])
            drawn = [box for box in boxes if distance(box, die, edge) >= -1e-6]
            on_memory = [(owner, box) for memory_layer, owner, box in memories if memory_layer == layer]
            nearest = min((distance(box, die, edge) for box in drawn), default=None)
            nearest_memory = min((distance(box, die, edge) for _, box in on_memory), default=None)
            if nearest is not None and nearest > BAND_UM:
                nearest = None
            if nearest is None and nearest_memory is None:
                continue
            result = "not abutting"
            if edge in abutting:
                close = [box for box in drawn if distance(box, die, edge) < clearance - 1e-6]
                exempt = []
                if layer in CONTINUED:
                    opposite = {"south": "north", "north": "south"}.get(edge)
                    opposite_boxes = shapes.get((number, 0, opposite), []) if opposite else []
                    exempt = [box for box in close if continued(box, layer, edge, abutting, die, straps,
                                                                 opposite_boxes, 2 * clearance)]
                    exempt += [box for box in close if box not in exempt and covered(box, exempt)]
                close = [box for box in close if box not in exempt]
                close_memory = [(owner, box) for owner, box in on_memory
                                if distance(box, die, edge) < clearance - 1e-6]
                result = "pass"
                if exempt:
                    result = f"pass, {len(exempt)} continued across the edge"
                if close:
                    worst = min(close, key=lambda box: distance(box, die, edge))
                    failures.append(f"{layer} {edge}: {len(close)} shapes inside {clearance * 1000:.1f} nm ({rule}), "
                                    f"the nearest {distance(worst, die, edge) * 1000:.0f} nm at "
                                    f"{worst[0]:.3f} {worst[1]:.3f} {worst[2]:.3f} {worst[3]:.3f}")
                    result = "FAIL"
                if close_memory:
                    owner, worst = min(close_memory, key=lambda item: distance(item[1], die, edge))
                    failures.append(f"{layer} {edge}: {len(close_memory)} memory pin or obstruction shapes inside "
                                    f"{clearance * 1000:.1f} nm ({rule}), the nearest "
                                    f"{distance(worst, die, edge) * 1000:.0f} nm on {owner}")
                    result = "FAIL"
            text = lambda value: "-" if value is None else f"{round(value * 1000) + 0:.0f}"
            print(f"  {layer:<6}{rule:<12}{clearance * 1000:>9.1f}  {edge:<6}{text(nearest):>8}{text(nearest_memory):>11}  {result}")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL outline {name}: {len(failures)} finding{'' if len(failures) == 1 else 's'}")
        return 1
    print(f"PASS outline {name}: no shape past the die, every abutting edge clear")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "GDS", "DEF", "EDGES"))
    arguments = parser.parse_args()
    try:
        clearances = deck_clearances(arguments.deck)
        macros = read_lefs(arguments.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL outline: {error}")
        return 1
    levels = {}
    status = 0
    for name, gds_file, def_file, edges in arguments.level:
        abutting = [edge for edge in edges.split(",") if edge]
        if any(edge not in EDGES for edge in abutting):
            print(f"FAIL outline {name}: unknown edge in {edges}")
            status = 1
            continue
        try:
            status |= check_level(name, gds_file, def_file, abutting, clearances, macros, levels)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"FAIL outline {name}: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
