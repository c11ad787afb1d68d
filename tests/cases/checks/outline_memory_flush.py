#!/usr/bin/env python3
# A copy of the tile's DEF with the first accumulator bank moved down until
# it stands flush on the south edge: outline_memory_flush.py DEF OUT
import re
import sys

def_file, out_file = sys.argv[1:3]
with open(def_file) as stream:
    text = stream.read()

die = re.search(r"DIEAREA\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text)
pattern = re.compile(r"(-\s+(\S+)\s+fakeregfile_128x64\s+\+\s+(?:PLACED|FIXED)\s*\(\s*-?\d+\s+)(-?\d+)(\s*\))")
bank = pattern.search(text)
if die is None or bank is None:
    sys.exit(f"outline_memory_flush.py: no DIEAREA or no fakeregfile_128x64 placed in {def_file}")

text = text[:bank.start(3)] + die.group(1) + text[bank.end(3):]
print(f"outline_memory_flush.py: {bank.group(2)} moved from y {bank.group(3)} to {die.group(1)} (DEF units)")
with open(out_file, "w") as stream:
    stream.write(text)
