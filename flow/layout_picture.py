import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, 0)
view.max_hier()

# signal metals in solid colours over the macros' outlines
# the rails on M1 and M2 and the straps from M6 up cover every row, so they are left out.
view.clear_layers()
layers = [(30, 0x3CB44B, 0), (40, 0x4363D8, 0), (50, 0xF58231, 0)]
for number, colour, pattern in layers:
    properties = lay.LayerProperties()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

# the die decides the height, so that the picture has no margin
box = view.active_cellview().cell.dbbox()
view.save_image(image, width, int(width * box.height() / box.width()))
