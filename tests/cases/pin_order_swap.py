#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="A pin order file with the names of two ports exchanged.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("first")
parser.add_argument("second")
arguments = parser.parse_args()

swap = {arguments.first: arguments.second, arguments.second: arguments.first}
found = set()
lines = []
with open(arguments.source) as stream:
    for line in stream:
        fields = line.rstrip("\n").split(",")
        if not line.startswith("#") and len(fields) > 1 and fields[1] in swap:
            found.add(fields[1])
            fields[1] = swap[fields[1]]
        lines.append(",".join(fields) + "\n")
if found != set(swap):
    sys.exit(f"{arguments.source} does not list {' and '.join(sorted(set(swap) - found))}")
with open(arguments.target, "w") as stream:
    stream.writelines(lines)
