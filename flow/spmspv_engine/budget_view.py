#!/usr/bin/env python3
"""Writes a timing view of the tile whose port arcs carry the tile's port
figures instead of its own paths, so that a session of the engine reads the
slack of each tile pin against its budget. Generated into the build folder
for the boundary reports alone; the layout flow keeps the tile's own views.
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


def tree_middle(text, known):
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
    return lambda slew: (interpolate(*tables["min"], slew) + interpolate(*tables["max"], slew)) / 2.0


def budget_table(kind, name, body, known, target, scale, offset):
    """Each row (one clock slew) keeps its shape over the second axis and
    starts at the target for that slew, divided by scale, with offset added."""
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


def read_reference(path):
    reference = None
    clock = None
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words[:1] == ["reference"] and len(words) == 4:
                reference = (words[1], float(words[2]), float(words[3]))
            elif words[:1] == ["clock"] and len(words) == 5:
                clock = (words[1], float(words[2]), float(words[3]), float(words[4]))
            elif words[:1] == ["figure"] and len(words) == 5 and words[2] in ("input", "output"):
                figures[words[1]] = (words[2], float(words[3]), float(words[4]))
            else:
                sys.exit("budget view: %s line %d unreadable: %s" % (path, number, line.strip()))
    if reference is None or clock is None or not figures:
        sys.exit("budget view: %s holds no reference register, clock or figure" % path)
    return reference, clock, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--reference", required=True,
                        help="the tile's reference register and its clock arrivals, the clock and the port figures")
    parser.add_argument("--library", required=True, help="name of the written library")
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--output-buffer", type=float, default=0.0,
                        help="delay of the tile's output buffer, which the budget check counts on the top's side")
    parser.add_argument("--minimum", action="store_true",
                        help="the -min figures into the hold arcs and the output arcs of a fast view")
    parser.add_argument("--keep", default="", help="patterns of pins that keep the tile's own arcs")
    arguments = parser.parse_args()

    with open(arguments.view) as source:
        text = source.read()
    known = templates(text)
    middle = tree_middle(text, known)
    (reference_pin, reference_late, reference_early), clock, figures = read_reference(arguments.reference)
    period = clock[1]
    uncertainty = clock[3] if arguments.minimum else clock[2]
    keep = arguments.keep.split()

    # The reference register's arrival follows the clock's slew at the pin
    # as the middle of the tile's tree does.
    def late_latency(slew):
        return reference_late + arguments.late * (middle(slew) - middle(0.0))

    def early_latency(slew):
        return reference_early + arguments.early * (middle(slew) - middle(0.0))

    # Against the maximum figure an input must arrive by the reference's late
    # clock plus the figure, and an output leaves the figure to the top after
    # the reference's early clock. The top's late derate lands on the output
    # arc once more, so it is written that much shorter, and the tile's pin
    # buffer is added since the budget check counts it on the top's side.
    # Against the minimum figure an input may not change before the
    # reference's early clock plus the figure, and an output changes no
    # earlier than the reference's late clock less the figure. The timer
    # takes the clock uncertainty from both, which the figures leave out, so
    # it is given back in the arcs.
    def targets(maximum, minimum):
        if arguments.minimum:
            return {
                "hold_rising": lambda slew: early_latency(slew) + minimum - uncertainty,
                "rising_edge": lambda slew: late_latency(slew) - minimum + uncertainty,
            }
        inside = period - uncertainty - maximum
        return {
            "setup_rising": lambda slew: inside - late_latency(slew),
            "rising_edge": lambda slew: inside + early_latency(slew),
        }

    input_kind = "hold_rising" if arguments.minimum else "setup_rising"
    output = []
    position = 0
    changed = {input_kind: 0, "rising_edge": 0}
    pins = list(re.finditer(r'pin\("([^"]+)"\)\s*\{', text))
    for number, pin in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        name = pin.group(1)
        output.append(text[position:pin.start()])
        block = text[pin.start():end]
        position = end
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", block)
        if name not in figures or any(fnmatch.fnmatchcase(name, pattern) for pattern in keep) or not direction:
            output.append(block)
            continue
        figure_direction, maximum, minimum = figures[name]
        if figure_direction != direction.group(1):
            sys.exit("budget view: %s is an %s in the view and has an %s figure" % (name, direction.group(1), figure_direction))
        pin_targets = targets(maximum, minimum)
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
            is_output = kind.group(1) == "rising_edge"
            scale = 1.0
            offset = 0.0
            if is_output:
                scale = arguments.early if arguments.minimum else arguments.late
                offset = 0.0 if arguments.minimum else arguments.output_buffer
            wanted = ("cell_rise", "cell_fall") if is_output else ("rise_constraint", "fall_constraint")
            target = pin_targets[kind.group(1)]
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
    written, count = re.subn(r"^library\s*\(\s*\w+\s*\)", "library (%s)" % arguments.library, "".join(output), count=1, flags=re.M)
    if count != 1:
        sys.exit("budget view: no library name in %s" % arguments.view)
    with open(arguments.output, "w") as target_file:
        target_file.write("/* generated by flow/spmspv_engine/budget_view.py from %s */\n" % arguments.view)
        target_file.write(written)
    print("budget view %s: %d input and %d output arcs at the %s figures, reference %s at %.1f ps late and %.1f ps early"
          % (arguments.library, changed[input_kind], changed["rising_edge"], "minimum" if arguments.minimum else "maximum",
             reference_pin, reference_late, reference_early))


if __name__ == "__main__":
    main()
