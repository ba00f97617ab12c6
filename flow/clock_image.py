# ============================================================================
# clock_image.py : clock tree picture rendered with KLayout
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/flow")
stage = os.environ.get("IMAGE_STAGE", "8_final")
out_dir = os.path.join(build_dir, "images")
width_px = 2400

# kind: (fill colour, frame colour, drawing order); arrival bins run from
# blue (earliest) to red (latest)
styles = {
    "die":       (0xffffff, 0x000000, 0),
    "core":      (0xf4f4f4, 0x808080, 1),
    "macro":     (0xc8c8c8, 0x808080, 2),
    "arrival_0": (0x2c7bb6, 0x2c7bb6, 3),
    "arrival_1": (0x00a6ca, 0x00a6ca, 4),
    "arrival_2": (0x90d0a0, 0x90d0a0, 5),
    "arrival_3": (0xf0d060, 0xf0d060, 6),
    "arrival_4": (0xf08040, 0xf08040, 7),
    "arrival_5": (0xd7191c, 0xd7191c, 8),
    "buffer":    (0x000000, 0x000000, 9),
    "gate":      (0x7b3294, 0x7b3294, 10),
    "spare":     (0x1a9641, 0x1a9641, 11),
    "capture":   (0xe7298a, 0xe7298a, 12),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
layers = {kind: layout.layer(order, 0, kind) for kind, (_, _, order) in styles.items()}

with open(os.path.join(out_dir, stage + "_clock.boxes")) as handle:
    for line in handle:
        fields = line.split()
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        top.shapes(layers[fields[0]]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, (fill, frame, order) in sorted(styles.items(), key=lambda item: item[1][2]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{order}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(os.path.join(out_dir, stage + "_clock.png"), width_px, height_px)
print("clock picture written to", out_dir)
