#!/usr/bin/env python3
import argparse
import csv
import gzip
import sys

TOLERANCE_UM = 0.001
COLUMNS = ["index", "port", "x_um", "y_um", "layer", "direction", "clock"]


class Fault(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def lef_pins(path):
    """Signal pins of the one macro in a LEF: direction and shapes as (layer, x0, y0, x1, y1)."""
    pins = {}
    size = None
    pin = None
    layer = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] == "SIGNAL":
                    pins[pin["name"]] = pin
                pin = None
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                try:
                    pin["shapes"].append((layer, *map(float, words[1:5])))
                except ValueError:
                    raise Fault(f"{path}:{number}: unparsed RECT line: {line.strip()}")
    if size is None:
        raise Fault(f"{path}: no SIZE statement")
    if not pins:
        raise Fault(f"{path}: no signal pin")
    return size, pins


def edge_pins(size, pins, edge):
    """Signal pins with a shape on the edge, as name -> (x, y, layer, direction)."""
    found = {}
    for name, pin in pins.items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            on_edge = abs(y1 - size[1]) < TOLERANCE_UM if edge == "north" else abs(y0) < TOLERANCE_UM
            if on_edge:
                if len(pin["shapes"]) != 1:
                    raise Fault(f"LEF pin {name} has {len(pin['shapes'])} shapes, expected one")
                found[name] = ((x0 + x1) / 2, (y0 + y1) / 2, layer, pin["direction"])
    return found


def read_order(path):
    rows = []
    with open_text(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    table = csv.reader(lines)
    header = next(table, None)
    if header != COLUMNS:
        raise Fault(f"{path}: header {header}, expected {COLUMNS}")
    for number, row in enumerate(table, 2):
        if len(row) != len(COLUMNS):
            raise Fault(f"{path}: row {number} has {len(row)} fields: {row}")
        try:
            rows.append((int(row[0]), row[1], float(row[2]), float(row[3]), row[4], row[5], row[6]))
        except ValueError:
            raise Fault(f"{path}: row {number} is not parsed: {row}")
    if not rows:
        raise Fault(f"{path}: no port")
    return rows


def compare(path, edge, size, pins):
    """Faults of one pin order file against the LEF's pins on its edge."""
    faults = []
    rows = read_order(path)
    expected = edge_pins(size, pins, edge)
    listed = [row[1] for row in rows]
    if [row[0] for row in rows] != list(range(1, len(rows) + 1)):
        faults.append("indices do not run from 1 in steps of 1")
    if len(set(listed)) != len(listed):
        faults.append("a port is listed twice")
    for name in sorted(set(expected) - set(listed)):
        faults.append(f"{name} is on the {edge} edge of the LEF but not listed")
    for index, name, x, y, layer, direction, clock in rows:
        if name not in expected:
            where = "not a signal pin of the LEF" if name not in pins else f"not on the {edge} edge of the LEF"
            faults.append(f"{name} is {where}")
            continue
        lef_x, lef_y, lef_layer, lef_direction = expected[name]
        if abs(x - lef_x) > TOLERANCE_UM or abs(y - lef_y) > TOLERANCE_UM:
            faults.append(f"{name} at ({x:.3f}, {y:.3f}), LEF ({lef_x:.3f}, {lef_y:.3f})")
        if layer != lef_layer:
            faults.append(f"{name} on {layer}, LEF {lef_layer}")
        if direction != lef_direction:
            faults.append(f"{name} {direction}, LEF {lef_direction}")
        if not clock:
            faults.append(f"{name} has no clock")
    positions = [row[2] for row in rows]
    if any(west >= east for west, east in zip(positions, positions[1:])):
        faults.append("ports are not in order from west to east")
    return len(rows), faults


def main():
    parser = argparse.ArgumentParser(description="Pin order files against the top's released LEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--north")
    parser.add_argument("--south")
    arguments = parser.parse_args()
    files = [(edge, path) for edge, path in (("north", arguments.north), ("south", arguments.south)) if path]
    if not files:
        parser.error("name at least one pin order file (--north, --south)")

    failed = False
    try:
        size, pins = lef_pins(arguments.lef)
        for edge, path in files:
            count, faults = compare(path, edge, size, pins)
            for fault in faults:
                print(f"FAIL {path}: {fault}")
            if faults:
                failed = True
            else:
                print(f"PASS {path}: {count} ports on the {edge} edge match {arguments.lef}")
    except (OSError, Fault) as error:
        print(f"FAIL {error}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
