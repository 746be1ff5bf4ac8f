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

box = view.box()
size = int(width)
view.save_image(out, size, int(size * box.height() / box.width()))
