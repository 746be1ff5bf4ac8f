import re
import sys

import pya

# The SRAM's GDS holds empty placeholder cells of its bit array.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# Variables given by klayout -rd: tech, layer_map, lefs, def_file, gds_files, top, out.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DEF WITH CELL OUTLINES
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for gds in gds_files.split():
    layout.read(gds)

# TOP CELL ALONE
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

faults = 0
for cell in stream.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        faults += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed in {top}")
        faults += 1
if faults:
    sys.exit(1)

# Time stamps left out, so that a stream of the same layout repeats to the byte.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(out, save_options)
print(f"[INFO] wrote {out}, {stream.cells()} cells")
