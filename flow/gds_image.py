import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1:3]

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
view.zoom_fit()
view.save_image(image_file, 1000, 640)
