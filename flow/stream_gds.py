import os
import re
import sys

import klayout.db as db

(def_file, gds_file, technology, layer_map, lef_list, gds_list) = sys.argv[1:7]
top = "puffin_ptr"

# The SRAM layouts hold empty placeholder cells of their bit cell kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")

# READER OPTIONS
# LEF files are named with absolute paths. A .lyt finds them relative to the DEF otherwise, and the
# signal vias then vanish with no more than a warning.
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_list.split()]
config.read_lef_with_def = False
config.map_file = os.path.abspath(layer_map)
config.macro_layout_files = [os.path.abspath(path) for path in gds_list.split()]
options.lefdef_config = config

# READ AND CHECK
layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

via_instances = 0
for instance in top_cell.each_inst():
    if instance.cell.name.startswith("VIA_"):
        via_instances += 1
print(f"{via_instances} via instances in {top}")
if via_instances == 0:
    sys.exit("no via instances in the top cell: the vias were lost")

# WRITE
# Only the design's own tree is written, so no LEF abstract or unused cell comes along.
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)
output.write(gds_file)
print(f"wrote {gds_file} with {output.cells()} cells")
