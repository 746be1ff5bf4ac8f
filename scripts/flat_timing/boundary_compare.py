#!/usr/bin/env python3
"""Compares the slack through each partition pin, flat against views.

Reads the four tables that boundary.tcl writes (flat and views, at the slow
and the fast corner) and fails when a table is missing or cut short, when
the two disagree on which pins carry a path, or when any pin's slack differs
by more than the limit.
"""
import argparse
import pathlib
import sys


def read_table(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("end of table"):
        raise ValueError(f"{path} has no end line")
    rows = {}
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) == 3 and fields[2] == "none":
            rows[fields[0]] = (fields[1], None, "", "")
        elif len(fields) == 5:
            rows[fields[0]] = (fields[1], float(fields[2]), fields[3], fields[4])
        else:
            raise ValueError(f"{path}: unparsed line {line!r}")
    if int(lines[-1].split()[-2]) != len(rows):
        raise ValueError(f"{path}: {len(rows)} rows, the end line says {lines[-1]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=pathlib.Path)
    parser.add_argument("--limit", required=True, type=float, help="ns")
    args = parser.parse_args()

    failed = False
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        try:
            flat = read_table(args.tables / f"flat.{corner}.txt")
            views = read_table(args.tables / f"views.{corner}.txt")
        except ValueError as error:
            print(f"FAIL {check} {corner}: {error}")
            failed = True
            continue
        if set(flat) != set(views) or not flat:
            print(f"FAIL {check} {corner}: the tables list different pins ({len(flat)} flat, {len(views)} views)")
            failed = True
            continue
        differences = []
        unmatched = []
        for pin, (direction, flat_slack, _, endpoint) in flat.items():
            view_slack = views[pin][1]
            if (flat_slack is None) != (view_slack is None):
                unmatched.append(pin)
            elif flat_slack is not None:
                differences.append((flat_slack - view_slack, pin, direction, view_slack, flat_slack, endpoint))
        differences.sort(key=lambda row: -abs(row[0]))
        over = [row for row in differences if abs(row[0]) > args.limit + 5e-5]
        for direction in ("input", "output"):
            rows = [row for row in differences if row[2] == direction]
            if rows:
                print(f"{check} {corner} {direction}s: {len(rows)} pins, flat less views from "
                      f"{min(r[0] for r in rows):+.3f} to {max(r[0] for r in rows):+.3f} ns, "
                      f"worst slack {min(r[3] for r in rows):.3f} views, {min(r[4] for r in rows):.3f} flat")
        for row in differences[:8]:
            print(f"  {row[0]:+.3f} {row[1]} ({row[2]}): views {row[3]:.3f}, flat {row[4]:.3f}, flat endpoint {row[5]}")
        if unmatched:
            print(f"FAIL {check} {corner}: {len(unmatched)} pins have a path in one table only, first {unmatched[0]}")
            failed = True
        if over:
            print(f"FAIL {check} {corner}: {len(over)} of {len(differences)} pins differ by more than "
                  f"{args.limit:.3f} ns, most {over[0][0]:+.3f} ns at {over[0][1]}")
            failed = True
        elif not unmatched:
            print(f"PASS {check} {corner}: {len(differences)} pins within {args.limit:.3f} ns, most "
                  f"{differences[0][0]:+.3f} ns at {differences[0][1]}")
    print(f"boundary agreement: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
