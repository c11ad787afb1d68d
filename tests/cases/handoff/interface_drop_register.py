#!/usr/bin/env python3
"""Copy an interface netlist without one cell, as a damaged view."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--cell", required=True, help="instance name as the layout writes it")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
# an escaped instance name ends at a space
pattern = r"\n\s*\w+\s+\\?%s\s*\(.*?\);" % re.escape(args.cell)
damaged, count = re.subn(pattern, "", text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"interface_drop_register: no instance {args.cell} in {args.netlist}")
open(args.out, "w").write(damaged)
print(f"interface_drop_register: {args.cell} left out of {args.out}")
