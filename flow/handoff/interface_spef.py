#!/usr/bin/env python3
"""Cut an extraction down to the nets of an interface view."""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="one kept net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        kept = {plain(line.strip()) for line in stream if line.strip()}

    with open(args.spef) as stream:
        lines = stream.read().split("\n")

    # header, name map, ports, then one section a net
    index = 0
    header = []
    while index < len(lines) and lines[index] != "*NAME_MAP":
        header.append(lines[index])
        index += 1
    if index == len(lines):
        sys.exit(f"FAIL interface extraction: {args.spef} has no name map")
    index += 1
    names = {}
    while index < len(lines) and lines[index].startswith("*") and not lines[index].startswith("*PORTS") \
            and not lines[index].startswith("*D_NET"):
        key, _, name = lines[index].partition(" ")
        names[key] = name
        index += 1
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        index += 1

    sections = []
    section = None
    for line in lines[index:]:
        if line.startswith("*D_NET"):
            section = [line]
        elif section is not None:
            section.append(line)
            if line == "*END":
                sections.append(section)
                section = None
    if section is not None:
        sys.exit(f"FAIL interface extraction: {args.spef} ends inside a net")

    def net_of(node):
        return plain(names.get(node.split(":")[0], node.split(":")[0]))

    found = set()
    written = []
    used = set()
    grounded = 0
    for section in sections:
        key = section[0].split()[1]
        name = net_of(key)
        if name not in kept:
            continue
        found.add(name)
        own_nodes = {line.split()[1] for line in section if line.startswith(("*I ", "*P "))}

        def own(node):
            return node in own_nodes or node.split(":")[0] == key or plain(node) == name

        in_caps = False
        for line in section:
            if line == "*CAP":
                in_caps = True
            elif line.startswith("*"):
                in_caps = in_caps and not line.startswith(("*RES", "*END"))
            fields = line.split()
            # Every coupling capacitance is put to ground on its own node,
            # as the timer takes any coupling without crosstalk analysis,
            # so that none is lost with a left-out net.
            if in_caps and len(fields) == 4:
                node = fields[2] if own(fields[2]) and not own(fields[1]) else fields[1]
                line = f"{fields[0]} {node} {fields[3]}"
                fields = line.split()
                grounded += 1
            written.append(line)
            for token in fields:
                if token.startswith("*") and token[1:2].isdigit():
                    used.add(token.split(":")[0])

    missing = sorted(kept - found)
    # Port nets without a load have no section in the extraction.
    if missing:
        print(f"interface extraction: {len(missing)} kept nets without a section, first {missing[0]}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(header) + "\n*NAME_MAP\n")
        for key in sorted(used, key=lambda key: int(re.sub(r"\D", "", key))):
            if key not in names:
                sys.exit(f"FAIL interface extraction: {key} is not in the name map")
            stream.write(f"{key} {names[key]}\n")
        stream.write("\n" + "\n".join(written) + "\n")
    print(f"interface extraction: {len(found)} of {len(sections)} nets kept, "
          f"{grounded} couplings grounded, written to {args.out}")


if __name__ == "__main__":
    main()
