import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1:3]
marked_cells = sys.argv[3:]

# VIEW OF THE ROUTED GDS
# Only the routing metals and the cell outline layer are drawn, each in its own colour.
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
layout = view.active_cellview().layout()
colours = {8: 0x606060, 10: 0x3060c0, 30: 0x40a040, 50: 0xd09020, 67: 0xa040a0, 126: 0xc03030}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in colours or info.datatype != 0:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colours[info.layer]
    props.frame_color = colours[info.layer]
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

# MARKED CELLS
# Each instance of a named cell gets a white square 12 um across on a layer of the picture alone,
# since the cells themselves are a few microns wide and vanish at this scale.
if marked_cells:
    top = view.active_cellview().cell
    marker_layer = layout.layer(db.LayerInfo(1000, 0))
    half = int(round(6.0 / layout.dbu))
    marked = 0
    for instance in top.each_inst():
        if instance.cell.name not in marked_cells:
            continue
        centre = instance.bbox().center()
        top.shapes(marker_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        marked += 1
    if not marked:
        sys.exit(f"no instance of {' '.join(marked_cells)} in {gds_file}")
    props = lay.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.fill_color = 0xffffff
    props.frame_color = 0x000000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print(f"{marked} instances of {' '.join(marked_cells)} marked")
view.zoom_fit()
view.save_image(image_file, 1000, 640)
