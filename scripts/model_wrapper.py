#!/usr/bin/env python3
"""Write a netlist that holds a level's timing model alone, each pin on a port of its name."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's own netlist, for its ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(args.top), text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL model wrapper: no module {args.top} in {args.netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", match.group(2), re.M)
    names = [name.strip() for name in match.group(1).split(",")]
    declared = {name for _, _, name in declarations}
    if not declarations or set(names) != declared:
        sys.exit(f"FAIL model wrapper: the ports of {args.top} and their declarations differ")

    lines = [f"module {args.top}_model ({', '.join(names)});"]
    lines += [f"  {direction} {(width or '').strip()} {name};".replace("  ;", ";") for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} u_model ({connections});", "endmodule", ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"model wrapper: {args.top}_model with {len(names)} ports, written to {args.out}")


if __name__ == "__main__":
    main()
