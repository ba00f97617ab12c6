# ============================================================================
# images.py : placement pictures rendered with KLayout
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/flow")
stage = os.environ.get("IMAGE_STAGE", "5_place")
out_dir = os.path.join(build_dir, "images")
width_px = 2400

# ----------------------------------------------------------------------------
# Placement by unit
# ----------------------------------------------------------------------------

# kind: (fill colour, frame colour, dither pattern, drawing order)
styles = {
    "die":        (0xffffff, 0x000000, 1, 0),
    "core":       (0xf4f4f4, 0x808080, 0, 1),
    "pad":        (0xc8b48c, 0x7a6a48, 0, 2),
    "macro":      (0x9aa7b5, 0x3e4a58, 0, 3),
    "blockage":   (0xe6c3c3, 0xb06060, 5, 4),
    "soft":       (0xf0e0a0, 0xb09030, 5, 5),
    "other":      (0xb8b8b8, 0xb8b8b8, 0, 6),
    "u_capture":  (0xd62728, 0xd62728, 0, 7),
    "u_config":   (0xff7f0e, 0xff7f0e, 0, 8),
    "u_linebuf":  (0x1f77b4, 0x1f77b4, 0, 9),
    "u_fusion":   (0x2ca02c, 0x2ca02c, 0, 10),
    "u_weight":   (0x9467bd, 0x9467bd, 0, 11),
    "u_remosaic": (0x17becf, 0x17becf, 0, 12),
    "u_output":   (0xe377c2, 0xe377c2, 0, 13),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for kind, (_, _, _, order) in styles.items():
    layers[kind] = layout.layer(order, 0, kind)

with open(os.path.join(out_dir, stage + ".boxes")) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0] if fields[0] in styles else "other"
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, (fill, frame, dither, order) in sorted(styles.items(), key=lambda item: item[1][3]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{order}/0@{index + 1}"
    properties.name = kind
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(os.path.join(out_dir, stage + "_units.png"), width_px, height_px)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.map_file = os.path.join(platform, "sg13g2.map")
config.produce_cell_outlines = True
config.read_lef_with_def = False

grid = db.Layout()
grid.read(os.path.join(out_dir, stage + ".def"), options)

# Flat, so that no cell frame or name hides the grid
grid.top_cell().flatten(True)
for layer in grid.layer_indexes():
    shapes = grid.top_cell().shapes(layer)
    for text in list(shapes.each(db.Shapes.STexts)):
        shapes.erase(text)

# layer/datatype: (name, fill colour, frame colour, dither pattern)
grid_styles = {
    (189, 4): ("outline",         0xffffff, 0x909090, 1),
    (50, 2):  ("Metal4 pins",     0x2ca02c, 0x2ca02c, 0),
    (67, 0):  ("Metal5",          0xd62728, 0xd62728, 0),
    (126, 0): ("TopMetal1",       0x1f77b4, 0x1f77b4, 2),
    (134, 0): ("TopMetal2",       0xff7f0e, 0xff7f0e, 2),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(grid, False)
view.clear_layers()
for (layer, datatype), (name, fill, frame, dither) in grid_styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = grid.top_cell().bbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(os.path.join(out_dir, stage + "_grid.png"), width_px, height_px)

print(f"images written to {out_dir}", file=sys.stderr)
