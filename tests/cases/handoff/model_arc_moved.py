#!/usr/bin/env python3
"""Copy a timing model with the clock-to-output delays of one pin moved, as a
damaged model for the model check."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lib", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--shift", type=float, required=True, help="ps added to every delay of the pin's arcs")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = open(args.lib).read().split("\n")
start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{'), None)
if start is None:
    sys.exit(f"model_arc_moved: no pin {args.pin} in {args.lib}")

depth = 0
inside = 0
moved = 0
for index in range(start, len(lines)):
    line = lines[index]
    if re.match(r"\s*cell_(rise|fall)\s*\(", line):
        inside = depth + 1
    if inside and "values" in line or (inside and line.strip().startswith('"')):
        lines[index] = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                              lambda match: f"{float(match.group(0)) + args.shift:g}", line.replace("values", "VALUES"))
        lines[index] = lines[index].replace("VALUES", "values")
        moved += 1
    depth += line.count("{") - line.count("}")
    if inside and depth < inside:
        inside = 0
    if depth == 0 and index > start:
        break
if moved == 0:
    sys.exit(f"model_arc_moved: pin {args.pin} has no delay table")
open(args.out, "w").write("\n".join(lines))
print(f"model_arc_moved: {moved} table rows of {args.pin} moved by {args.shift} ps into {args.out}")
