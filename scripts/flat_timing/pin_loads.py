#!/usr/bin/env python3
"""Sums up the load on each partition output and the slew at each input.

Reads the pin tables that boundary.tcl writes beside its slack tables and
prints, for each port group (the pin name without its index) over all four
partitions, the smallest, mean and largest top load on the outputs (views
session) and slew at the inputs (flat session), at each corner.
"""
import argparse
import pathlib
import re
import statistics
import sys


def read_pins(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("end of table"):
        raise ValueError(f"{path} has no end line")
    rows = []
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}: unparsed line {line!r}")
        name, direction, load, slew = fields
        rows.append((name, direction, None if load == "none" else float(load), float(slew)))
    if int(lines[-1].split()[-2]) != len(rows):
        raise ValueError(f"{path}: {len(rows)} rows, the end line says {lines[-1]}")
    return rows


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name.split("/")[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        print(f"{'corner':6} {'kind':6} {'group':12} {'pins':>4} {'min':>7} {'mean':>7} {'max':>7}")
        for corner in ("slow", "fast"):
            groups = {}
            for name, direction, load, _ in read_pins(args.tables / f"views.{corner}.txt.pins"):
                if direction == "output" and load is not None:
                    groups.setdefault(("load_pf", group_of(name)), []).append(load)
            for name, direction, _, slew in read_pins(args.tables / f"flat.{corner}.txt.pins"):
                if direction == "input":
                    groups.setdefault(("slew_ns", group_of(name)), []).append(slew)
            if not groups:
                raise ValueError(f"no pins in the {corner} tables")
            for (kind, group), values in sorted(groups.items()):
                print(f"{corner:6} {kind:6} {group:12} {len(values):4d} {min(values):7.4f} "
                      f"{statistics.mean(values):7.4f} {max(values):7.4f}")
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
