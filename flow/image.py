import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, image_file = sys.argv[1:3]

# LAYOUT FROM THE PLACED DATABASE'S BOXES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("puffin_ptr")
styles = {
    "die": (1, 0x000000, 1),
    "core": (2, 0x808080, 1),
    "cell": (3, 0x3060c0, 0),
    "macro": (4, 0x40a040, 2),
    "region": (5, 0xe04020, 1),
    "pin": (6, 0xd00000, 0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
with open(shapes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "pin":
            box = box.enlarged(4000, 4000)
        top.shapes(layers[kind]).insert(box)

# PICTURE
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "puffin_ptr"
for kind, (number, color, dither) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(top.dbbox().enlarged(20, 20))
view.save_image(image_file, 1000, 660)
