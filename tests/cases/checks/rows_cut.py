#!/usr/bin/env python3
# A copy of a floorplan DEF without its three highest rows, which shrinks the
# core and raises the utilization by about half a point: rows_cut.py DEF OUT
import re
import sys

def_file, out_file = sys.argv[1:3]
lines = open(def_file).read().split("\n")
rows = [(int(re.match(r"ROW \S+ \S+ -?\d+ (-?\d+)", line).group(1)), index)
        for index, line in enumerate(lines) if line.startswith("ROW ")]
if len({y for y, _ in rows}) < 4:
    sys.exit(f"rows_cut.py: fewer than four rows in {def_file}")
heights = sorted({y for y, _ in rows})[-3:]
cut = {index for y, index in rows if y in heights}
open(out_file, "w").write("\n".join(line for index, line in enumerate(lines) if index not in cut))
print(f"rows_cut.py: {len(cut)} of {len(rows)} row segments, the three highest rows, left out of {out_file}")
