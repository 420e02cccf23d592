import os
import re
import sys

import klayout.db as db

(def_file, gds_file) = sys.argv[1:3]
top = "puffin_ptr"

# KIT VIEWS
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
technology = os.path.join(platform, "sg13g2.lyt")
layer_map = os.path.join(platform, "sg13g2.map")
with open(def_file) as handle:
    macros = sorted(set(re.findall(r"^\s*- \S+ (RM_IHPSG13_\w+)", handle.read(), re.MULTILINE)))
lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef") for macro in macros]
layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", f"{macro}.gds") for macro in macros]
print(f"macros: {' '.join(macros)}")

# The SRAM layouts hold empty placeholder cells of their bit cell kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")

# READER OPTIONS
# LEF files are named with absolute paths. A .lyt finds them relative to the DEF otherwise, and the
# signal vias then vanish with no more than a warning.
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_layout_files = layouts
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
# Only the design's own tree is written, so no LEF abstract or unused cell comes along. Without
# timestamps, the same database gives the same file.
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(gds_file, save)
print(f"wrote {gds_file} with {output.cells()} cells")
