#!/usr/bin/env python3
import argparse
import gzip
import sys

parser = argparse.ArgumentParser(description="A LEF with one pin removed.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("pin")
arguments = parser.parse_args()

lines = []
inside = False
dropped = False
with (gzip.open if arguments.source.endswith(".gz") else open)(arguments.source, "rt") as stream:
    for line in stream:
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
            dropped = True
        if not inside:
            lines.append(line)
        if inside and words[:2] == ["END", arguments.pin]:
            inside = False
if not dropped:
    sys.exit(f"{arguments.source} has no pin {arguments.pin}")
with open(arguments.target, "w") as stream:
    stream.writelines(lines)
