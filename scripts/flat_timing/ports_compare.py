#!/usr/bin/env python3
"""Compares the slack at each port of the top, flat against its timing view.

Reads the tables that ports.tcl writes (flat and view, for each mode, setup
at the slow corner and hold at the fast one) and fails when a table is
missing or cut short, when a port has a check to a clock in one table only,
or when any port's slack differs by more than the limit.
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
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed line {line!r}")
        port, direction, launch, capture, slack, start, end = fields
        rows[(port, direction, launch, capture)] = (float(slack), start, end)
    if int(lines[-1].split()[-2]) != len(rows):
        raise ValueError(f"{path}: {len(rows)} rows, the end line says {lines[-1]}")
    return rows


def name(key):
    port, direction, launch, capture = key
    return f"{port} ({direction}, {launch} to {capture})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=pathlib.Path)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--limit", required=True, type=float, help="ns")
    args = parser.parse_args()

    failed = False
    for mode in args.modes:
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            label = f"{check} {mode} {corner}"
            try:
                flat = read_table(args.tables / f"flat.{mode}.{corner}.txt")
                view = read_table(args.tables / f"view.{mode}.{corner}.txt")
            except ValueError as error:
                print(f"FAIL {label}: {error}")
                failed = True
                continue
            if not flat:
                print(f"FAIL {label}: the flat table has no port")
                failed = True
                continue
            missing = sorted(set(flat) - set(view))
            extra = sorted(set(view) - set(flat))
            differences = sorted(((flat[key][0] - view[key][0], key) for key in set(flat) & set(view)),
                                 key=lambda row: -abs(row[0]))
            over = [row for row in differences if abs(row[0]) > args.limit + 5e-5]
            for direction in ("input", "output"):
                rows = [row for row in differences if row[1][1] == direction]
                if rows:
                    print(f"{label} {direction}s: {len(rows)} checks, flat less view from "
                          f"{min(r[0] for r in rows):+.3f} to {max(r[0] for r in rows):+.3f} ns, worst slack "
                          f"{min(view[r[1]][0] for r in rows):.3f} view, {min(flat[r[1]][0] for r in rows):.3f} flat")
            for difference, key in differences[:6]:
                print(f"  {difference:+.3f} {name(key)}: view {view[key][0]:.3f}, flat {flat[key][0]:.3f}, "
                      f"flat endpoint {flat[key][2]}")
            for key in missing[:6]:
                print(f"  no check in the view: {name(key)}, flat {flat[key][0]:.3f} at {flat[key][2]}")
            for key in extra[:6]:
                print(f"  no check flat: {name(key)}, view {view[key][0]:.3f}")
            if missing:
                print(f"FAIL {label}: {len(missing)} checks flat have none in the view, first {name(missing[0])}")
                failed = True
            if extra:
                print(f"FAIL {label}: {len(extra)} checks in the view have none flat, first {name(extra[0])}")
                failed = True
            if over:
                print(f"FAIL {label}: {len(over)} of {len(differences)} checks differ by more than "
                      f"{args.limit:.3f} ns, most {over[0][0]:+.3f} ns at {name(over[0][1])}")
                failed = True
            elif not missing and not extra:
                print(f"PASS {label}: {len(differences)} checks within {args.limit:.3f} ns, most "
                      f"{differences[0][0]:+.3f} ns at {name(differences[0][1])}")
    print(f"port agreement: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
