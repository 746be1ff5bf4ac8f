import csv
import pya

# Variables given by klayout -rd: gds, layers, out, width, and optionally
# marks, a spare cell list of the hand-off (instance, cell, x_um, y_um, ...).
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Fill and cell outlines hide the wiring at this scale.
for layer in view.each_layer():
    if layer.source_datatype in (22, 23) or layer.source_layer == 189:
        layer.visible = False

# SPARE CELLS
# Each cluster is drawn as a solid square on a layer of its own, on top of
# the wiring, since the cells themselves are too small to see.
layout = view.active_cellview().layout()
top = layout.top_cell()
if "marks" in globals() and marks:
    clusters = {}
    with open(marks) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows):
        cluster = "_".join(row["instance"].split("_")[:2])
        clusters.setdefault(cluster, []).append((float(row["x_um"]), float(row["y_um"])))
    if not clusters:
        raise RuntimeError(f"no spare cell in {marks}")
    mark_layer = layout.layer(1000, 0)
    half = 0.012 * min(top.dbbox().width(), top.dbbox().height())
    for places in clusters.values():
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        top.shapes(mark_layer).insert(pya.DBox(x - half, y - half, x + half, y + half))
    properties = pya.LayerPropertiesNode()
    properties.source_layer = 1000
    properties.source_datatype = 0
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"layout_picture: {len(clusters)} spare clusters marked")

# The picture frames the top cell, so that its shape is the layout's: the
# view's own box is square.
box = top.dbbox()
size = int(width)
view.save_image_with_options(out, size, int(size * box.height() / box.width()), 0, 1, 0, box, False)
