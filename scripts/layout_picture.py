"""Draw the boxes from layout_picture.tcl as a PNG with KLayout's renderer."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {
    "die": layout.layer(1, 0),
    "cell": layout.layer(2, 0),
    "sram": layout.layer(3, 0),
    "partition": layout.layer(4, 0),
}

for line in open(boxes_file):
    kind, name, x0, y0, x1, y1 = line.split()
    if kind == "macro":
        kind = "sram" if name.startswith("fakeram") else "partition"
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    if kind == "die":
        top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                  db.DPoint(box.right, box.bottom), box.p1], 0.8))
    else:
        top.shapes(layers[kind]).insert(box)

# COLOURS
view = lay.LayoutView()
view.load_layout_cv = None
index = view.show_layout(layout, False)
view.clear_layers()
for kind, colour in (("cell", 0x4f7fbf), ("partition", 0xd9d2b0), ("sram", 0xc0392b), ("die", 0x000000)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
bbox = top.dbbox()
height = int(width * bbox.height() / bbox.width()) + 1
view.save_image(png_file, width, height)
