# ============================================================================
# memtest_grid_map.py : grid current density map rendered with KLayout
# ============================================================================

import collections
import csv
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: memtest_grid_map.py ELEMENTS OUTLINES PNG TITLE")
elements_file, outlines_file, png_file, title = sys.argv[1:]
width_px = 1400
bin_um = 20.0

# ----------------------------------------------------------------------------
# Worst share of the limit in each bin, over both nets and all layers
# ----------------------------------------------------------------------------

worst = collections.defaultdict(float)
layer_of = {}
with open(elements_file, newline="") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        key = (int(float(row["x"]) // bin_um), int(float(row["y"]) // bin_um))
        ratio = float(row["ratio"])
        if ratio > worst[key]:
            worst[key] = ratio
            layer_of[key] = row["layer"]
if not worst:
    sys.exit(f"{elements_file}: no elements")

outlines = []
with open(outlines_file) as handle:
    for line in handle:
        kind, *values = line.split()
        outlines.append((kind, [float(value) for value in values[:4]]))
die = next((values for kind, values in outlines if kind == "die"), None)
if die is None:
    sys.exit(f"{outlines_file}: no die box")

# Under 20% white, then steps of 20% to dark red, and blue past the limit
steps = [
    (0xffffff, "0-20"),
    (0xfed976, "20-40"),
    (0xfd8d3c, "40-60"),
    (0xe31a1c, "60-80"),
    (0x800026, "80-100"),
    (0x0050ff, "over 100"),
]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("current_density")
step_layers = [layout.layer(index, 0) for index in range(len(steps))]
outline_layer = layout.layer(21, 0)
macro_layer = layout.layer(22, 0)
text_layer = layout.layer(23, 0)


def box(values):
    return db.DBox(*values).to_itype(layout.dbu)


regions = [db.Region() for _ in steps]
for (i, j), ratio in worst.items():
    step = len(steps) - 1 if ratio > 1.0 else min(int(ratio * 5), len(steps) - 2)
    # A bin past the limit is drawn three bins wide, so that it shows at die scale
    grow = bin_um if ratio > 1.0 else 0.0
    regions[step].insert(box([i * bin_um - grow, j * bin_um - grow, (i + 1) * bin_um + grow, (j + 1) * bin_um + grow]))
for layer, region in zip(step_layers, regions):
    top.shapes(layer).insert(region.merged())

for kind, values in outlines:
    if kind in ("die", "core"):
        top.shapes(outline_layer).insert(box(values))
    elif kind == "macro":
        top.shapes(macro_layer).insert(box(values))

height = die[3] - die[1]
swatch = height / 24.0
text_mag = swatch * 0.6 / 0.7
generator = db.TextGenerator.default_generator()


def label(text, x, y):
    region = generator.text(text, layout.dbu, text_mag)
    top.shapes(text_layer).insert(region.moved(db.DPoint(x, y).to_itype(layout.dbu)))


legend_x = die[2] + swatch
legend_y = die[3] - 2.5 * swatch
label(title, legend_x, legend_y + swatch)
label("worst share of DCCURRENTDENSITY, %", legend_x, legend_y)
for index, (layer, (_, text)) in enumerate(reversed(list(zip(step_layers, steps)))):
    y = legend_y - (index + 1.5) * swatch
    swatch_box = box([legend_x, y, legend_x + 1.5 * swatch, y + 0.8 * swatch])
    top.shapes(layer).insert(swatch_box)
    top.shapes(outline_layer).insert(swatch_box)
    label(text, legend_x + 2.0 * swatch, y + 0.1 * swatch)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

styles = {index: (colour, colour, 0, 1) for index, (colour, _) in enumerate(steps)}
styles[21] = (0xffffff, 0x404040, 1, 2)
styles[22] = (0xffffff, 0x000000, 1, 2)
styles[23] = (0x000000, 0x000000, 0, 1)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, (fill, frame, dither, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
extent = top.dbbox()
view.save_image(png_file, width_px, int(width_px * extent.height() / extent.width()))

over = collections.Counter(layer_of[key] for key, ratio in worst.items() if ratio > 1.0)
print(f"memtest_grid_map: {len(worst)} bins of {bin_um:g} um, {sum(over.values())} past the limit"
      f"{' (' + ', '.join(f'{layer} {count}' for layer, count in sorted(over.items())) + ')' if over else ''}, "
      f"wrote {png_file}")
