#!/usr/bin/env python3
"""Compare the port slacks of a level's models with those of its flat session."""

import argparse
import collections
import fnmatch
import re
import sys


def load(path):
    slacks = {}
    untimed = set()
    offsets = {}
    ended = False
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"FAIL model check: {path} cannot be read ({error.strerror})")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields and fields[0] == "slack" and len(fields) == 5:
                try:
                    slacks[(fields[1], fields[2], fields[3])] = float(fields[4])
                except ValueError:
                    sys.exit(f"FAIL model check: {path} line {number} not parsed: {line.strip()}")
            elif fields and fields[0] == "untimed" and len(fields) == 2:
                untimed.add(fields[1])
            elif fields and fields[0] == "offset" and len(fields) == 3:
                offsets[fields[1]] = fields[2]
            elif fields and fields[0] == "session" and number == 1:
                pass
            elif fields == ["end"]:
                ended = True
            else:
                sys.exit(f"FAIL model check: {path} line {number} not parsed: {line.strip()}")
    if not ended:
        sys.exit(f"FAIL model check: {path} has no end line, so its session did not finish")
    ports = {key[0] for key in slacks} | untimed
    return slacks, ports, offsets


def group_name(port):
    return re.sub(r"\[\d+\]", "[*]", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", action="append", required=True, metavar="TABLE:PATTERNS",
                        help="a model's table and the ports that it stands for, comma separated")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--exclusions", required=True)
    args = parser.parse_args()

    exclusions = []
    with open(args.exclusions) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                fields = line.split(None, 4)
                if len(fields) < 5:
                    sys.exit(f"FAIL model check: exclusion without a reason: {line.strip()}")
                exclusions.append(fields)

    def excluded(key):
        for label, port, kind, clock, _ in exclusions:
            if fnmatch.fnmatch(args.label, label) and fnmatch.fnmatch(key[0], port) \
                    and fnmatch.fnmatch(key[1], kind) and fnmatch.fnmatch(key[2], clock):
                return True
        return False

    # Each port goes to the first model whose patterns it matches. A model may
    # read a port more optimistically than the flat session by at most the
    # tolerance, and every slack must be on both sides but for the exclusions.
    flat, flat_ports, _ = load(args.flat)
    models = []
    for entry in args.model:
        table, _, patterns = entry.partition(":")
        slacks, ports, _ = load(table)
        models.append((table, patterns.split(","), slacks, ports))

    failures = []
    groups = collections.defaultdict(list)
    skipped = 0
    for port in sorted(flat_ports):
        owner = next((model for model in models if any(fnmatch.fnmatch(port, pattern) for pattern in model[1])), None)
        if owner is None:
            failures.append(f"{port} is read by no model")
            continue
        table, _, slacks, ports = owner
        if port not in ports:
            failures.append(f"{port} is missing from {table}")
            continue
        keys = {key for key in flat if key[0] == port} | {key for key in slacks if key[0] == port}
        for key in sorted(keys):
            if excluded(key):
                skipped += 1
                continue
            if key not in slacks:
                failures.append(f"{' '.join(key)} is timed flat ({flat[key]:.2f} ps) and not in {table}")
                continue
            if key not in flat:
                failures.append(f"{' '.join(key)} is timed in {table} ({slacks[key]:.2f} ps) and not flat")
                continue
            difference = slacks[key] - flat[key]
            groups[(group_name(port), key[1], key[2])].append((difference, flat[key], port))
            if difference > args.tolerance:
                failures.append(f"{' '.join(key)}: the model reads {slacks[key]:.2f} ps against {flat[key]:.2f} ps flat, "
                                f"{difference:.2f} ps optimistic")
    for table, _, _, ports in models:
        for port in sorted(ports - flat_ports):
            failures.append(f"{port} is in {table} and not in the flat session")

    smallest = min((slack for slack in flat.values()), default=None)
    if smallest is None:
        failures.append("the flat session timed no port")
    elif args.tolerance >= smallest:
        failures.append(f"the tolerance of {args.tolerance} ps is not below the smallest flat port slack, {smallest:.2f} ps")

    print(f"model check {args.label}: tolerance {args.tolerance} ps, smallest flat port slack "
          f"{smallest if smallest is None else f'{smallest:.2f}'} ps, {skipped} slacks excluded")
    print(f"{'ports':24} {'check':6} {'clock':14} {'n':>5} {'model - flat, ps':>18} {'worst flat, ps':>15}")
    for (group, kind, clock), values in sorted(groups.items()):
        low = min(value[0] for value in values)
        high = max(value[0] for value in values)
        worst = min(value[1] for value in values)
        print(f"{group:24} {kind:6} {clock:14} {len(values):5} {low:8.2f} to {high:6.2f} {worst:15.2f}")
    for failure in failures[:40]:
        print(f"FAIL model check {args.label}: {failure}")
    if len(failures) > 40:
        print(f"FAIL model check {args.label}: {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print(f"PASS model check {args.label}")


if __name__ == "__main__":
    main()
