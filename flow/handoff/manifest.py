#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_commits(table):
    # rows of the run table's list-table: run first, commit last
    text = open(table).read()
    commits = {}
    for row in re.split(r"\n   \* - ", text)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", row)]
        if len(cells) > 2:
            commits[cells[0]] = cells[-1]
    return commits


def head_commit():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    return commit + ("-modified" if changed else "")


parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True)
parser.add_argument("--runs", required=True)
parser.add_argument("--signed", nargs="+", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

commits = run_commits(arguments.runs)
commits[arguments.run] = head_commit()

# files that sign-off judged, by path from the project's root
signed = {}
run_folders = [os.path.dirname(os.path.abspath(report)) + os.sep for report in arguments.signed]
for report in arguments.signed:
    for path, digest in json.load(open(report))["inputs"].items():
        signed[os.path.normpath(path)] = digest

rows = []
status = 0
for line in open(arguments.sources):
    destination, source, run = line.rstrip("\n").split("\t")
    if run not in commits:
        print(f"FAIL manifest: run {run} is not in {arguments.runs}")
        status = 1
        continue
    digest = sha256(destination)
    relative = os.path.relpath(os.path.abspath(source))
    judged = signed.get(relative)
    if any(os.path.abspath(source).startswith(folder) for folder in run_folders):
        state = "written by sign-off"
    elif judged is None:
        state = "not read by sign-off"
    elif judged == digest:
        state = "as signed off"
    else:
        print(f"FAIL manifest: {source} differs from the file that sign-off judged")
        state = "changed since sign-off"
        status = 1
    rows.append([os.path.relpath(destination, arguments.out), os.path.getsize(destination), digest, run,
                 commits[run], source, state])

listed = {row[0] for row in rows}
for folder, _, names in os.walk(arguments.out):
    for name in names:
        path = os.path.relpath(os.path.join(folder, name), arguments.out)
        if path not in listed and path not in ("manifest.csv", "SHA256SUMS"):
            print(f"FAIL manifest: {path} has no recorded source")
            status = 1

rows.sort()
with open(os.path.join(arguments.out, "manifest.csv"), "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["file", "bytes", "sha256", "run", "commit", "source", "sign-off"])
    writer.writerows(rows)
with open(os.path.join(arguments.out, "SHA256SUMS"), "w") as stream:
    for row in rows:
        stream.write(f"{row[2]}  {row[0]}\n")

for row in rows:
    print(f"manifest: {row[0]:32} {row[1]:>10} {row[2][:16]} {row[3]:17} {row[4]:10} {row[6]}")
print(f"{'FAIL' if status else 'PASS'} manifest: {len(rows)} files")
sys.exit(status)
