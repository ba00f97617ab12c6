# ============================================================================
# route_image.py : routed signal layers rendered with KLayout
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = sys.argv[1]
png = sys.argv[2]
width_px = 2400

# layer, datatype: colour
layers = {
    (10, 0): 0x1f77b4,
    (30, 0): 0xd62728,
    (50, 0): 0x2ca02c,
    (67, 0): 0xff7f0e,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()
view.clear_layers()

layout = view.cellview(index).layout()
for (number, datatype), colour in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
box = layout.top_cell().dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(png, width_px, height_px)
print(f"wrote {png}")
