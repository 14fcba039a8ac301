"""Draw a GDS stream to a PNG with KLayout's default layer colours."""
import sys

import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
hidden = {int(layer) for layer in sys.argv[4].split(",")} if len(sys.argv) > 4 else set()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)

# Layers named on the command line (GDS layer numbers) are left out.
for layer in view.each_layer():
    if layer.source_layer in hidden:
        layer.visible = False

view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(box)
height = max(1, round(width * box.height() / box.width()))
view.save_image(png, width, height)
