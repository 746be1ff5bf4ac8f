#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb
import klayout.rdb as rdb

LIMIT = 200.0                   # Ant.b in the kit's rules
STANDING = 220.0                # the most that may stand against that limit
# Poly to Metal4, in order, and the pin labels of cells (Metal1) and macros (Metal2)
CONDUCTORS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]
LABELS = {(8, 25): (8, 0), (10, 25): (10, 0)}

# Cumulative ratio that each Ant.b layer is judged by
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
LAYER_ORDER = list(CUMULATIVE)
EXPECTED = [f"Ant.b_{layer}" for layer in LAYER_ORDER] + ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]


class Unreadable(Exception):
    pass


# The Python module of KLayout gives some attributes as methods in one
# release and as properties in another.
def read(thing, name):
    value = getattr(thing, name)
    return value() if callable(value) else value


def read_items(path, top):
    """Every item of the report as (category, cell, polygon, tagged floats)."""
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(path)
    except Exception as error:
        raise Unreadable(f"{path} is not a readable report: {error}")
    reported = read(database, "top_cell_name")
    if reported != top:
        raise Unreadable(f"{path} is a report of {reported!r}, not of {top!r}")

    categories = {category.name(): category for category in database.each_category()}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        raise Unreadable(f"{path} has no section {', '.join(missing)}")
    for layer in LAYER_ORDER:
        description = read(categories[f"Ant.b_{layer}"], "description")
        if not re.search(rf"= {LIMIT:.1f}\.$", description):
            raise Unreadable(f"Ant.b_{layer} is not judged against {LIMIT:.0f}: {description!r}")

    items = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        polygons = []
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                polygons.append(read(value, "polygon"))
            elif value.is_box():
                polygons.append(kdb.DPolygon(read(value, "box")))
            elif value.is_float() and read(value, "tag_id"):
                values[database.tag_name(read(value, "tag_id"))] = read(value, "float")
            else:
                raise Unreadable(f"{category}: a value that is neither a shape nor a ratio: {value}")
        if len(polygons) != 1:
            raise Unreadable(f"{category}: an item with {len(polygons)} shapes")
        items.append((category, cell.name(), polygons[0], values))
    return items


def gate_shapes(items):
    """Items grouped by gate shape, each with the layers that flag it and its worst ratio."""
    shapes = {}
    for category, cell, polygon, values in items:
        rule, _, layer = category.partition("_")
        ratio = None
        if rule == "Ant.b":
            name = CUMULATIVE.get(layer)
            if name not in values:
                raise Unreadable(f"{category} at {polygon} has no ratio {name}")
            ratio = values[name]
        key = (cell, str(polygon))
        shape = shapes.setdefault(key, {
            "rules": set(), "layers": [], "ratio": None, "cell": cell, "polygon": polygon})
        shape["rules"].add(rule)
        if layer:
            shape["layers"].append(layer)
        if ratio is not None and (shape["ratio"] is None or ratio > shape["ratio"]):
            shape["ratio"] = ratio
    return list(shapes.values())


def layer_span(layers):
    ordered = sorted(set(layers), key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else 99)
    if not ordered:
        return "-"
    return ordered[0] if len(ordered) == 1 else f"{ordered[0]}-{ordered[-1]}"


class Cells:
    """Cell and macro layouts of the kit, traced from a gate's poly to a labelled pin."""

    def __init__(self, paths):
        self.layout = kdb.Layout()
        for path in paths:
            self.layout.read(path)
        self.traced = {}

    def trace(self, master):
        if master not in self.traced:
            cell = self.layout.cell(master)
            if cell is None:
                return None
            netlist = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(self.layout, cell, []))
            layers = [netlist.make_layer(self.layout.layer(*pair), f"{pair[0]}_{pair[1]}") for pair in CONDUCTORS]
            for lower, upper in zip(layers, layers[1:]):
                netlist.connect(lower)
                netlist.connect(lower, upper)
            netlist.connect(layers[-1])
            for pair, metal in LABELS.items():
                labels = netlist.make_text_layer(self.layout.layer(*pair), f"{pair[0]}_{pair[1]}")
                netlist.connect(layers[CONDUCTORS.index(metal)], labels)
            netlist.extract_netlist()
            self.traced[master] = (netlist, layers[0])
        return self.traced[master]

    def pin(self, master, x, y):
        """Name of the pin joined to the poly at (x, y) um in the master's frame, or None."""
        if self.trace(master) is None:
            return None
        netlist, poly = self.trace(master)
        net = netlist.probe_net(poly, kdb.DPoint(x, y))
        if net is None or not net.name:
            return None
        return net.name.replace("<", "[").replace(">", "]")


class Placement:
    """Leaf cells of a database, searched by point, with hardened blocks looked up in their own."""

    def __init__(self, path, blocks):
        import odb
        self.odb = odb
        self.blocks = blocks
        self.opened = {}
        self.top = self.open(path)

    def open(self, path):
        if path not in self.opened:
            database = self.odb.dbDatabase.create()
            if self.odb.read_db(database, path) is None or database.getChip() is None:
                raise Unreadable(f"{path} holds no design")
            block = database.getChip().getBlock()
            cells = []
            for inst in block.getInsts():
                box = inst.getBBox()
                cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst))
            self.opened[path] = (block, cells)
        return self.opened[path]

    def locate(self, design, x, y, path=""):
        """(instance path, master, gate pin candidates as (pin, net)) at (x, y) um."""
        block, cells = design
        unit = block.getDbUnitsPerMicron()
        point = (round(x * unit), round(y * unit))
        found = [entry[4] for entry in cells
                 if entry[0] <= point[0] < entry[2] and entry[1] <= point[1] < entry[3]]
        found = [inst for inst in found if not inst.getMaster().getName().startswith("sg13g2_fill")]
        if len(found) != 1:
            return None
        inst = found[0]
        master = inst.getMaster().getName()
        transform = inst.getTransform()
        transform.invert()
        local = self.odb.Point(*point)
        transform.apply(local)
        local_x, local_y = local.getX() / unit, local.getY() / unit
        if inst.getMaster().isBlock() and master in self.blocks:
            return self.locate(self.open(self.blocks[master]), local_x, local_y, f"{path}{inst.getName()}/")
        nets = {}
        for term in inst.getITerms():
            if term.isInputSignal():
                net = term.getNet()
                nets[term.getMTerm().getName()] = net.getName() if net else "-"
        return f"{path}{inst.getName()}", master, nets, (local_x, local_y)


def main():
    parser = argparse.ArgumentParser(description="Verdict and table of the stricter antenna deck's report.")
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--cells", action="append", default=[], help="a GDS of the kit's cells or macros")
    parser.add_argument("--odb")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=ODB")
    arguments = parser.parse_args()

    try:
        shapes = gate_shapes(read_items(arguments.lyrdb, arguments.top))
        placement = None
        if arguments.odb:
            if not arguments.cells:
                raise Unreadable("no GDS of the cells given (--cells)")
            blocks = dict(entry.split("=", 1) for entry in arguments.block)
            placement = Placement(arguments.odb, blocks)
            cells = Cells(arguments.cells)
    except Unreadable as error:
        print(f"antenna_strict: FAIL {error}")
        return 1

    # GATES
    rows = []
    gates = {}
    for shape in shapes:
        center = shape["polygon"].bbox().center()
        located = None
        if placement:
            if shape["cell"] in placement.blocks:
                design = placement.open(placement.blocks[shape["cell"]])
                located = placement.locate(design, center.x, center.y)
            elif shape["cell"] == arguments.top:
                located = placement.locate(placement.top, center.x, center.y)
        instance, pin, net = "?", "?", "?"
        if located:
            instance, master, nets, local = located
            name = cells.pin(master, *local)
            if name in nets:
                pin, net = name, nets[name]
                gates.setdefault((instance, pin), [net, shape["ratio"] or 0.0, center])
                gates[(instance, pin)][1] = max(gates[(instance, pin)][1], shape["ratio"] or 0.0)
            instance = f"{instance} ({master})"
        standing = shape["rules"] == {"Ant.b"} and shape["ratio"] is not None and shape["ratio"] <= STANDING
        rows.append((
            "/".join(sorted(shape["rules"])),
            layer_span(shape["layers"]),
            shape["ratio"],
            f"{shape['cell']} {center.x:.3f},{center.y:.3f}",
            f"{instance}/{pin}" if pin != "?" else instance,
            net,
            "stands" if standing else "FAIL"))
    rows.sort(key=lambda row: (row[6] != "FAIL", -(row[2] or 1e9)))

    # TABLE
    header = ("rule", "layers", "ratio", "location (um)", "gate", "net", "verdict")
    text = [header] + [(rule, layers, "-" if ratio is None else f"{ratio:.1f}", *rest)
                       for rule, layers, ratio, *rest in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    lines = ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in text]
    lines.insert(1, "  ".join("-" * width for width in widths))
    failed = [row for row in rows if row[6] == "FAIL"]
    unmapped = sum(1 for row in rows if row[5] == "?")
    worst = max((row[2] for row in rows if row[2] is not None), default=None)
    summary = (f"{len(rows)} gate shapes flagged, {len(failed)} over {STANDING:.0f} or under another rule"
               + (f", worst ratio {worst:.1f}" if worst is not None else "")
               + (f", {unmapped} not mapped to a pin" if placement and unmapped else ""))
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(lines + ["", summary]) + "\n")
    print("\n".join(lines))

    # Gate pins for the repair stage, one a line
    with open(arguments.gates, "w") as stream:
        for (instance, pin), (net, ratio, center) in sorted(gates.items()):
            stream.write(f"{instance} {pin} {net} {ratio:.1f} {center.x:.3f} {center.y:.3f}\n")

    if failed:
        print(f"antenna_strict: FAIL {summary}")
        return 1
    print(f"antenna_strict: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
