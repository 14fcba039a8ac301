"""Draw a GDS stream to a PNG with KLayout's default layer colours."""
import sys

import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
box = view.box()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png, width, height)
