import sys

import klayout.db as db

# TopMetal2 and the TopVia2 cuts beneath it belong to the chip.
CHIP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}

gds = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.gds"
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    sys.exit(f"FAIL TopMetal2: cannot read {gds}: {error}")
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"FAIL TopMetal2: {gds} has {len(top)} top cells")
top = top[0]

shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in CHIP_LAYERS.values():
        continue
    count = sum(1 for _ in top.begin_shapes_rec(index))
    if count:
        print(f"{info.layer}/{info.datatype}: {count} shapes, first at {next(iter(top.begin_shapes_rec(index))).shape().bbox()}")
    shapes += count

layers_seen = len(layout.layer_indexes())
print(f"{gds}: top cell {top.name}, {layers_seen} layers")
if layers_seen == 0:
    sys.exit("FAIL TopMetal2: the layout holds no layers")
if shapes:
    sys.exit(f"FAIL TopMetal2: {shapes} shapes on TopMetal2 or TopVia2")
print("PASS no shape on TopMetal2 or TopVia2")
