# ============================================================================
# eco_image.py : metal change picture rendered with KLayout
# ============================================================================

import os
import re
import string
import sys

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/flow")
out_dir = os.path.join(build_dir, "images")
shapes_file = os.path.join(out_dir, "8_final_eco.txt")
png_file = os.path.join(out_dir, "8_final_eco.png")
title = "Release 1.4 metal-only change on the release 1.3 database"
width_px = 2000

# ----------------------------------------------------------------------------
# Shapes of the change
# ----------------------------------------------------------------------------

if not os.path.exists(shapes_file):
    sys.exit(f"eco_image: no {shapes_file}")

dbu = None
records = {}
with open(shapes_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "dbu":
            dbu = float(fields[1])
            continue
        if dbu is None:
            sys.exit(f"{shapes_file}: no dbu line ahead of the boxes")
        if len(fields) < 5:
            sys.exit(f"{shapes_file}: no box in line {line.strip()}")
        box = db.DBox(*(int(value) / dbu for value in fields[1:5]))
        records.setdefault(fields[0], []).append((box, fields[5:]))

for kind in ("die", "core", "used", "net", "wire", "via"):
    if kind not in records:
        sys.exit(f"{shapes_file}: no {kind} boxes")
die = records["die"][0][0]
core = records["core"][0][0]
routing = records["wire"] + records.get("patch", [])
vias = records["via"]
net_kinds = {names[0]: names[1] for _, names in records["net"]}


def group_of(name):
    match = re.match(r"(spare_g\d+)_", name)
    if not match:
        sys.exit(f"{shapes_file}: {name} is no spare group cell")
    return match.group(1)


groups = {}
for box, (name,) in records["used"]:
    groups.setdefault(group_of(name), {"used": [], "spare": []})["used"].append((box, name))
for box, (name,) in records.get("spare", []):
    groups[group_of(name)]["spare"].append((box, name))

# ----------------------------------------------------------------------------
# Styles
# ----------------------------------------------------------------------------

# Routing layers bottom to top
metals = {
    "Metal1":    0x1f77b4,
    "Metal2":    0x2ca02c,
    "Metal3":    0xff7f0e,
    "Metal4":    0x9467bd,
    "Metal5":    0x00a0a0,
    "TopMetal1": 0x8c564b,
    "TopMetal2": 0xe377c2,
}
for _, (layer, _) in routing:
    if layer not in metals:
        sys.exit(f"{shapes_file}: no colour for layer {layer}")
routing.sort(key=lambda item: list(metals).index(item[1][0]))

used_colour = 0xd62728

# kind: (fill, frame, dither pattern, frame width in pixels), bottom first.
# Text layers have no frame, which would mark each text's origin with a dot.
styles = {
    "panel":  (0xffffff, 0x404040, 1, 2),
    "macro":  (0xdcdcdc, 0xb0b0b0, 0, 1),
    "pad":    (0x9a9a9a, 0x707070, 0, 1),
    "core":   (0xffffff, 0x808080, 1, 1),
    "die":    (0xffffff, 0x000000, 1, 2),
    "cell":   (0xeeeeee, 0x909090, 0, 1),
    "spare":  (0xffffff, 0x404040, 1, 1),
    "used":   (used_colour, 0x600000, 0, 2),
    **{name: (colour, colour, 0, 1) for name, colour in metals.items()},
    "via":    (0x202020, 0x202020, 0, 1),
    "marker": (used_colour, 0x600000, 0, 1),
    "leader": (0x404040, 0x404040, 0, 1),
    "back":   (0xffffff, 0xffffff, 0, 1),
    "text":   (0x000000, 0x000000, 0, 0),
    "label":  (used_colour, used_colour, 1, 0),
    "title":  (0x000000, 0x000000, 1, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(order, 0, kind) for order, kind in enumerate(styles)}

# ----------------------------------------------------------------------------
# Sheet
# ----------------------------------------------------------------------------

# The sheet is drawn in micrometres of the die panel; sizes of marks and
# text are set in pixels of the picture.
margin_px = 30
sheet_width = die.width() * width_px / (width_px - 2 * margin_px)
unit = sheet_width / width_px


def px(value):
    return value * unit


# KLayout draws texts in bitmap fonts of a fixed pixel size whatever the
# zoom: font number, advance and height above the text origin in pixels.
# One view has one font, so the title is drawn in a second pass.
text_font = (3, 13.0, 24)
title_font = (5, 21.2, 38)


def text_width(string, font=text_font):
    return px(len(string) * font[1])


def write_text(string, x, y, layer="text", align="left", background=False, font=text_font):
    width = text_width(string, font)
    if align == "right":
        x -= width
    elif align == "centre":
        x -= width / 2
    top.shapes(layers[layer]).insert(db.DText(string, db.DTrans(db.DVector(x, y))))
    box = db.DBox(x, y, x + width, y + px(font[2]))
    if background:
        top.shapes(layers["back"]).insert(box.enlarged(px(4), px(2)))
    return box


def write_box(kind, box):
    top.shapes(layers[kind]).insert(box)


def thickened(box, width):
    # Grown about the centre line
    grow_x = max(0.0, (width - box.width()) / 2)
    grow_y = max(0.0, (width - box.height()) / 2)
    return box.enlarged(grow_x, grow_y)


def write_line(points, width, layer="leader"):
    top.shapes(layers[layer]).insert(db.DPath([db.DPoint(*point) for point in points], width))


def write_ring(box, width, layer):
    outer = db.Region(box.enlarged(width / 2, width / 2).to_itype(layout.dbu))
    inner = db.Region(box.enlarged(-width / 2, -width / 2).to_itype(layout.dbu))
    top.shapes(layers[layer]).insert(outer - inner)


def bounds(cells):
    box = db.DBox()
    for cell, _ in cells:
        box += cell
    return box


def write_scale(x, y, span, scale):
    length = next((length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500) if length >= span), 1000)
    write_box("text", db.DBox(x, y, x + length * scale, y + px(4)))
    write_box("text", db.DBox(x, y, x + px(3), y + px(12)))
    write_box("text", db.DBox(x + length * scale - px(3), y, x + length * scale, y + px(12)))
    write_text(f"{length} um", x + length * scale + px(10), y - px(4))


# Rows from the top
title_band = px(margin_px + title_font[2] + 14)
summary_y = -title_band - px(text_font[2])
legend_y = summary_y - px(44)
legend_step = px(34)
die_origin = db.DPoint(px(margin_px), legend_y - legend_step - px(30) - die.height())
zoom_top = die_origin.y - px(50)
zoom_height = px(760)
zoom_gap = px(30)
sheet = db.DBox(0, zoom_top - zoom_height - px(margin_px), sheet_width, 0)

# Title and summary
write_text(title, px(margin_px), -title_band + px(8), "title", font=title_font)
new_nets = sum(1 for kind in net_kinds.values() if kind == "new")
write_text(f"{len(records['used'])} spare cells put to use in {len(groups)} groups; {new_nets} new nets and "
           f"{len(net_kinds) - new_nets} existing nets routed: {len(records['wire'])} wire segments, "
           f"{len(vias)} vias, {len(records.get('patch', []))} patches", px(margin_px), summary_y)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

swatch = px(16)
rows = [
    [(name, name) for name in metals] + [("via", "via")],
    [("used", "spare put to use"), ("spare", "rest of its group"),
     ("cell", "cell on a rerouted net"), ("macro", "macro"), ("pad", "pad")],
]
for row, entries in enumerate(rows):
    x = px(margin_px)
    y = legend_y - row * legend_step
    for kind, name in entries:
        write_box(kind, db.DBox(x, y + px(5), x + 2 * swatch, y + px(5) + swatch))
        box = write_text(name, x + 2 * swatch + px(8), y)
        x = box.right + px(32)

# ----------------------------------------------------------------------------
# Die panel
# ----------------------------------------------------------------------------

# Die, core, macros and pads
die_move = db.DCplxTrans(1.0, 0, False, die_origin.x - die.left, die_origin.y - die.bottom)
for kind in ("macro", "pad"):
    for box, _ in records.get(kind, []):
        write_box(kind, die_move * box)
write_box("core", die_move * core)
write_box("die", die_move * die)

# Wires at die scale are a tenth of a pixel wide.
for box, (layer, _) in routing:
    write_box(layer, thickened(die_move * box, px(4)))

# Names of the long nets
long_nets = [(box, name) for box, (name, _) in records["net"] if box.width() > die.width() / 5]
long_nets.sort(key=lambda item: -item[0].width())
for row, (_, net) in enumerate(long_nets[:2]):
    segments = [box for box, names in records["wire"] if names[1] == net]
    length = sum(max(box.width(), box.height()) - min(box.width(), box.height()) for box in segments)
    longest = die_move * max(segments, key=lambda box: max(box.width(), box.height()))
    y = longest.top + px(8) if row == 0 else longest.bottom - px(32)
    write_text(f"{net}, {net_kinds[net]} net, {length:.0f} um of wire", longest.center().x, y,
               align="centre", background=True)

# Groups west to east, marked and named
panels = sorted(groups.items(), key=lambda item: bounds(item[1]["used"]).center().x)
letters = string.ascii_uppercase[:len(panels)]
for letter, (group, cells) in zip(letters, panels):
    centre = die_move * bounds(cells["used"]).center()
    for box, _ in cells["used"]:
        write_box("marker", thickened(die_move * box, px(8)))
    write_ring(db.DBox(centre, centre).enlarged(px(20), px(20)), px(4), "marker")
    write_text(letter, centre.x - px(44), centre.y + px(14), background=True)

    # Names above the marker
    names = sorted(name for _, name in cells["used"])
    width = max(text_width(name) for name in names)
    left = min(max(centre.x - width / 2, die_origin.x + px(10)), die_origin.x + die.width() - width - px(10))
    bottom = centre.y + px(80)
    for row, name in enumerate(reversed(names)):
        write_text(name, left, bottom + row * px(26), "label", background=True)
    write_line([(centre.x, centre.y + px(22)), (centre.x, bottom - px(2))], px(2))

write_scale(die_origin.x + die.width() - px(240), legend_y - legend_step + px(8), 200, 1.0)

# ----------------------------------------------------------------------------
# Zoom panels
# ----------------------------------------------------------------------------

# Panel frames
ends = ["West end", "East end"] if len(panels) == 2 else ["Spare group"] * len(panels)
zoom_width = (die.width() - (len(panels) - 1) * zoom_gap) / len(panels)
frames = []
for index in range(len(panels)):
    left = die_origin.x + index * (zoom_width + zoom_gap)
    frames.append(db.DBox(left, zoom_top - zoom_height, left + zoom_width, zoom_top))
areas = [db.DBox(frame.left + px(10), frame.bottom + px(50), frame.right - px(10), frame.top - px(10))
         for frame in frames]
group_boxes = [bounds(cells["used"] + cells["spare"]) for _, cells in panels]

# One scale for every panel
scale = min(min(0.6 * area.width() / group_box.width(), 0.4 * area.height() / group_box.height())
            for area, group_box in zip(areas, group_boxes))

for letter, end, frame, area, group_box, (group, cells) in zip(letters, ends, frames, areas, group_boxes,
                                                               panels):
    write_box("panel", frame)
    window = db.DBox(group_box.center(), group_box.center()).enlarged(area.width() / scale / 2,
                                                                       area.height() / scale / 2)
    move = db.DCplxTrans(1.0, 0, False, area.center().x, area.center().y) \
        * db.DCplxTrans(scale) * db.DCplxTrans(1.0, 0, False, -window.center().x, -window.center().y)

    # Cells, wires and vias in the window
    sources = [("macro", records.get("macro", [])), ("cell", records.get("cell", [])),
               ("spare", cells["spare"]), ("used", cells["used"])]
    sources += [(names[0], [(box, names)]) for box, names in routing]
    sources += [("via", vias)]
    for kind, items in sources:
        for box, _ in items:
            if box.overlaps(window):
                shown = move * (box & window)
                write_box(kind, thickened(shown, px(5)) if kind == "via" else shown)

    # The cell furthest east takes the row nearest the group, so that no
    # leader crosses a name.
    shown_group = move * group_box
    above, below = [], []
    for box, name in sorted(cells["used"], key=lambda item: -item[0].center().y):
        offset = box.center().y - group_box.center().y
        if offset > 0.01 or (offset > -0.01 and len(above) <= len(below)):
            above.append((box, name))
        else:
            below.append((box, name))
    for side, items in ((1, above), (-1, below)):
        for row, (box, name) in enumerate(sorted(items, key=lambda item: -item[0].center().x)):
            shown = move * box
            x = shown.center().x
            edge = shown_group.top if side > 0 else shown_group.bottom
            middle = edge + side * (px(40) + row * px(32))
            width = text_width(name)
            turn = px(8) if x + px(10) + width < area.right else -px(8)
            start = shown.top if side > 0 else shown.bottom
            write_line([(x, start), (x, middle), (x + turn, middle)], px(2))
            write_text(name, x + turn + (px(2) if turn > 0 else -px(2)), middle - px(12), "label",
                       "left" if turn > 0 else "right", background=True)

    # Caption and scale
    cell_count = len(cells["used"]) + len(cells["spare"])
    write_text(f"{letter}   {end}: {group}, {len(cells['used'])} of {cell_count} cells used, "
               f"window {window.width():.0f} x {window.height():.0f} um", frame.left, frame.top + px(4))
    write_scale(frame.left + px(20), frame.bottom + px(20), window.width() / 8, scale)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# View and layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for order, (kind, (fill, frame, dither, width)) in enumerate(styles.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{order}/0@{index + 1}"
    properties.name = kind
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Title pass and main pass
height_px = int(round(width_px * sheet.height() / sheet.width()))
band_px = int(round(title_band / unit))
band = db.DBox(sheet.left, -title_band, sheet.right, 0)
view.set_config("default-font-size", str(title_font[0]))
heading = view.get_pixels_with_options(width_px, band_px, 0, 2, 0, band)
view.set_config("default-font-size", str(text_font[0]))
picture = view.get_pixels_with_options(width_px, height_px, 0, 2, 0, sheet)
for y in range(band_px):
    for x in range(width_px):
        picture.set_pixel(x, y, heading.pixel(x, y))
picture.write_png(png_file)
print(f"eco_image: {len(records['used'])} spares, {len(net_kinds)} nets, {width_px} x {height_px} px, "
      f"wrote {png_file}")
