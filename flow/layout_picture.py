import pya

# Variables given by klayout -rd: gds, layers, out, width.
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

# The picture frames the top cell, so that its shape is the layout's: the
# view's own box is square.
box = view.active_cellview().layout().top_cell().dbbox()
size = int(width)
view.save_image_with_options(out, size, int(size * box.height() / box.width()), 0, 1, 0, box, False)
