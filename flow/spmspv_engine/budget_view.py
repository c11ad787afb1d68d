#!/usr/bin/env python3
"""Write the tile's slow-corner timing view with its port budgets in place of
its own arcs, for the engine's layout flow alone.

The tile's view times each port against the tile's own short paths, so the
engine's flow sees about 600 ps of slack at every tile pin and has no reason
to place or size the spine's side of a boundary path. In this view an input's
setup and an output's clock to output say where the budget ends instead.
Generated into the build folder, never committed.
"""

import argparse
import fnmatch
import re
import sys

TABLE = re.compile(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{(.*?)\}", re.S)
NUMBERS = re.compile(r'"([^"]*)"')


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in NUMBERS.findall(text)]


def interpolate(index, values, point):
    if point <= index[0]:
        return values[0]
    for low, high, below, above in zip(index, index[1:], values, values[1:]):
        if point <= high:
            return below + (above - below) * (point - low) / (high - low)
    return values[-1]


def timing_blocks(block):
    """Start and end of each timing group, by its braces."""
    for match in re.finditer(r"timing\(\)\s*\{", block):
        depth = 0
        for position in range(match.end() - 1, len(block)):
            if block[position] == "{":
                depth += 1
            elif block[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), position + 1
                    break


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {name: [float(v) for v in value.split(",")]
                   for name, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        found[match.group(1)] = (variables, indices)
    return found


def table_axes(name, body, known):
    variables, indices = known[name]
    indices = dict(indices)
    for index, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body):
        indices[index] = [float(v) for v in value.split(",")]
    return variables, indices


def clock_latency(text, known):
    """Midway between the view's shortest and longest clock tree path, as a
    function of the clock's slew at the tile's pin."""
    tables = {}
    for kind in ("min", "max"):
        match = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;(.*?)cell_rise\((\w+)\)\s*\{(.*?)\}" % kind, text, re.S)
        if not match:
            sys.exit("budget view: no %s_clock_tree_path in the tile's view" % kind)
        variables, indices = table_axes(match.group(2), match.group(3), known)
        if variables.get("variable_1") != "input_net_transition":
            sys.exit("budget view: %s_clock_tree_path is not a table over the clock's slew" % kind)
        tables[kind] = (indices["index_1"], numbers(match.group(3))[0])

    def latency(slew):
        low = interpolate(*tables["min"], slew)
        high = interpolate(*tables["max"], slew)
        return (low + high) / 2.0

    return latency


def budget_table(kind, name, body, known, target, scale=1.0, offset=0.0):
    """Each row of the table (one clock slew) keeps its own shape over the
    second axis and starts at the target for that slew, divided by scale,
    with offset added."""
    variables, indices = table_axes(name, body, known)
    clock_axis = {"cell_rise": "input_net_transition", "cell_fall": "input_net_transition",
                  "rise_constraint": "related_pin_transition", "fall_constraint": "related_pin_transition"}[kind]
    if variables.get("variable_1") != clock_axis:
        raise ValueError("table %s has %s first, not %s" % (name, variables.get("variable_1"), clock_axis))
    rows = numbers(body)
    clock_slews = indices["index_1"]
    if len(rows) == 1 and len(clock_slews) > 1:
        rows = [[value] for value in rows[0]]
    if len(rows) != len(clock_slews):
        raise ValueError("table %s has %d rows for %d clock slews" % (name, len(rows), len(clock_slews)))
    new_rows = []
    for slew, row in zip(clock_slews, rows):
        start = target(slew) / scale + offset
        new_rows.append([start + value - row[0] for value in row])
    if all(len(row) == 1 for row in new_rows) and len(new_rows) > 1:
        text_rows = ['"%s"' % ",".join("%.2f" % row[0] for row in new_rows)]
    else:
        text_rows = ['"%s"' % ",".join("%.2f" % value for value in row) for row in new_rows]
    values = "values(" + ",\\\n ".join(text_rows) + ");"
    return re.sub(r"values\s*\(.*?\)\s*;", lambda match: values, body, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--uncertainty", type=float, required=True)
    parser.add_argument("--budget", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--reference", required=True,
                        help="the tile's reference register and its late and early clock arrival at an ideal edge")
    parser.add_argument("--output-buffer", type=float, required=True,
                        help="delay of the tile's output buffer into the view's lightest load")
    parser.add_argument("--output-hold", type=float, default=0.0,
                        help="with --minimum, how long past the reference edge an output holds")
    parser.add_argument("--minimum", action="store_true",
                        help="write the minimum budgets into the hold arcs and the outputs' arcs of a fast view")
    parser.add_argument("--keep", default="", help="patterns of pins that keep the tile's own arcs")
    parser.add_argument("--extra", default="", help="pattern=ps pairs: pins whose budget is longer by ps")
    arguments = parser.parse_args()

    with open(arguments.view) as source:
        text = source.read()
    known = templates(text)
    middle = clock_latency(text, known)
    with open(arguments.reference) as source:
        fields = source.read().split()
    if len(fields) != 3:
        sys.exit("budget view: %s does not hold a pin and two arrivals" % arguments.reference)
    reference_pin = fields[0]
    reference_late, reference_early = float(fields[1]), float(fields[2])

    # The reference register's arrival, as the tile's own sign-off takes it,
    # follows the clock's slew at the pin as the middle of the tree does.
    def late_latency(slew):
        return reference_late + arguments.late * (middle(slew) - middle(0.0))

    def early_latency(slew):
        return reference_early + arguments.early * (middle(slew) - middle(0.0))

    keep = set(arguments.keep.split())
    extra = [(item.split("=")[0], float(item.split("=")[1])) for item in arguments.extra.split()]

    # An input must arrive by the reference register's late clock plus the
    # budget, and an output leaves the budget for the top after the tile's
    # share from the reference's early clock, as the tile's constraints count.
    # The top's late derate lands on the output arcs once more, so they are
    # written that much shorter. The top's side starts at the input of the
    # tile's output buffer, where the budget check starts it, so the buffer's
    # delay is added to the arc.
    # With --minimum an input may not change before the reference's early
    # clock plus the budget, and an output is taken to change as early as
    # the reference's late clock plus its hold, the top's early derate
    # counted once. The top's side then starts at its first load, where the
    # budget check starts it.
    def targets_for(name):
        budget = arguments.budget + sum(ps for pattern, ps in extra if fnmatch.fnmatchcase(name, pattern))
        if arguments.minimum:
            return {
                "hold_rising": lambda slew: early_latency(slew) + budget,
                "rising_edge": lambda slew: late_latency(slew) + arguments.output_hold,
            }
        inside = arguments.period - arguments.uncertainty - budget
        return {
            "setup_rising": lambda slew: inside - late_latency(slew),
            "rising_edge": lambda slew: inside + early_latency(slew),
        }

    input_kind = "hold_rising" if arguments.minimum else "setup_rising"
    output = []
    position = 0
    changed = {input_kind: 0, "rising_edge": 0}
    pin_pattern = re.compile(r'pin\("([^"]+)"\)\s*\{')
    pins = list(pin_pattern.finditer(text))
    for number, pin in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        name = pin.group(1)
        output.append(text[position:pin.start()])
        block = text[pin.start():end]
        position = end
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", block)
        if name == "clk" or any(fnmatch.fnmatchcase(name, pattern) for pattern in keep) or not direction:
            output.append(block)
            continue
        targets = targets_for(name)
        pieces = []
        cursor = 0
        for start, stop in timing_blocks(block):
            body = block[start:stop]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            if not related or related.group(1) != "clk" or not kind or kind.group(1) not in (input_kind, "rising_edge"):
                continue
            if (kind.group(1) == input_kind) != (direction.group(1) == "input"):
                continue
            target = targets[kind.group(1)]
            is_output = kind.group(1) == "rising_edge"
            scale = 1.0
            offset = 0.0
            if is_output:
                scale = arguments.early if arguments.minimum else arguments.late
                offset = 0.0 if arguments.minimum else arguments.output_buffer
            wanted = ("cell_rise", "cell_fall") if is_output else ("rise_constraint", "fall_constraint")
            try:
                new_body = TABLE.sub(
                    lambda table: table.group(0) if table.group(1) not in wanted else
                    "%s(%s) {%s}" % (table.group(1), table.group(2),
                                     budget_table(table.group(1), table.group(2), table.group(3), known, target,
                                                  scale, offset)),
                    body)
            except ValueError as error:
                sys.exit("budget view: pin %s: %s" % (name, error))
            pieces.append(block[cursor:start])
            pieces.append(new_body)
            cursor = stop
            changed[kind.group(1)] += 1
        pieces.append(block[cursor:])
        output.append("".join(pieces))
    output.append(text[position:])

    if changed[input_kind] == 0 or changed["rising_edge"] == 0:
        sys.exit("budget view: no input or output arc changed (%s)" % changed)
    with open(arguments.output, "w") as target_file:
        target_file.write("".join(output))
    print("budget view: %d input and %d output arcs at %s %.0f ps for the top, reference %s at %.1f ps late and %.1f ps early at a sharp edge"
          % (changed[input_kind], changed["rising_edge"], "minimum" if arguments.minimum else "maximum",
             arguments.budget, reference_pin, late_latency(0.0), early_latency(0.0)))


if __name__ == "__main__":
    main()
