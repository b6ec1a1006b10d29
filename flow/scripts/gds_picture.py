# Usage: python3 flow/scripts/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
import sys

import klayout.lay as klay

gds_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# LAYERS
# Routing metals of the kit's GDS map and the cell boundary layer
STYLE = [
    ("30/0", 0x30a050, "M3"),
    ("40/0", 0xd07030, "M4"),
    ("50/0", 0xa040b0, "M5"),
    ("60/0", 0x20a0a0, "M6"),
    ("70/0", 0xc0a020, "M7"),
    ("235/0", 0x000000, "boundary"),
]

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_path, False)
view.clear_layers()
for source, color, name in STYLE:
    node = klay.LayerPropertiesNode()
    node.source = f"{source}@{index + 1}"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if name != "boundary" else 1
    node.transparent = name != "boundary"
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# The layout's aspect ratio sets the picture's height.
box = view.active_cellview().cell.dbbox()
height = max(100, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_path, width, height)
