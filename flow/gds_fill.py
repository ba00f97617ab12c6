# ============================================================================
# gds_fill.py : Activ and GatPoly fill in tiles
# ============================================================================

import sys
import time

import pya

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# klayout -zz -r gds_fill.py -rd input=IN.gds -rd output=OUT.gds -rd report=FILL.txt
tile_um       = float(globals().get("tile", "200"))
min_fill_um2  = float(globals().get("min_fill", "1"))

# Each fill cell stacks a GatPoly square over an Activ square, because
# GFil.j asks GatPoly to enclose Activ by 0.18 um wherever the two overlap.
# The small cell fills what the large one leaves. Both keep every shape
# 0.45 um inside the cell edge, so abutting cells meet AFil.b and GFil.c.
#              pitch  Activ                       GatPoly
patterns = [
    ("large",  5.3,   (0.65, 0.65, 4.65, 4.65),   (0.45, 0.45, 4.85, 4.85)),
    ("small",  2.9,   (0.65, 0.65, 2.25, 2.25),   (0.45, 0.45, 2.45, 2.45)),
]
inset         = 0.45

# Space from the fill shapes to drawn shapes (AFil.c, c1, d, e, i and
# GFil.d, e, f). The keep-out around each shape is this less the inset.
keepout = [
    ((1, 0),   1.1),   # Activ
    ((5, 0),   1.1),   # GatPoly
    ((6, 0),   1.1),   # Cont
    ((14, 0),  1.1),   # pSD
    ((7, 21),  1.1),   # nSD:block
    ((28, 0),  1.1),   # SalBlock
    ((31, 0),  1.1),   # NWell
    ((32, 0),  1.1),   # nBuLay
    ((26, 0),  1.1),   # TRANS
    ((46, 21), 1.5),   # PWell:block
    ((1, 23),  0.0),   # Activ:nofill
    ((5, 23),  0.0),   # GatPoly:nofill
    ((1, 22),  0.8),   # Activ:filler
    ((5, 22),  0.8),   # GatPoly:filler
]
cell_margin   = 1.5
seal_margin   = 5.0

# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------

for name in ("input", "output", "report"):
    if name not in globals():
        print(f"[ERROR] missing -rd {name}=...")
        sys.exit(1)

start = time.time()
layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    print(f"[ERROR] expected one top cell, found {len(layout.top_cells())}")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu

def um(value):
    return int(round(value / dbu))

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

seal_layer = layout.find_layer(39, 0)
if seal_layer is None:
    print("[ERROR] no EdgeSeal (39/0) shapes: the seal ring must be in place before fill")
    sys.exit(1)
seal = pya.Region(top.begin_shapes_rec(seal_layer))
seal.merge()
inside_seal = seal.holes().sized(-um(seal_margin))
if inside_seal.is_empty():
    print("[ERROR] EdgeSeal (39/0) encloses no area")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

keep_layers = []
for (layer, datatype), space in keepout:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        keep_layers.append((index, um(max(space - inset, 0))))

# Cells with FEOL layers or a pad opening are kept out by their outline.
# Vias and metal fill hold neither. The seal ring is kept out by its own
# shapes, because its outline is the whole die.
outline_layers = [index for index, _ in keep_layers]
for layer, datatype in ((9, 0), (41, 0)):
    index = layout.find_layer(layer, datatype)
    if index is not None:
        outline_layers.append(index)

seal_cells = set()
outline_cells = set()
for index in range(layout.cells()):
    cell = layout.cell(index)
    if not cell.bbox_per_layer(seal_layer).empty():
        seal_cells.add(index)
    elif any(not cell.bbox_per_layer(layer).empty() for layer in outline_layers):
        outline_cells.add(index)

loose = pya.Region()
for index, space in keep_layers:
    shapes = pya.Region(top.shapes(index))
    for inst in top.each_inst():
        if inst.cell_index in seal_cells:
            shapes += pya.Region(inst.cell.begin_shapes_rec(index)).transformed(inst.cplx_trans)
    loose += shapes.sized(space) if space else shapes
loose.merge()

# ----------------------------------------------------------------------------
# Fill cell
# ----------------------------------------------------------------------------

activ_fill   = layout.layer(1, 22)
gatpoly_fill = layout.layer(5, 22)
units = []
for name, pitch, activ_box, gatpoly_box in patterns:
    cell = layout.create_cell(f"ribwort_fill_{name}")
    cell.shapes(activ_fill).insert(pya.DBox(*activ_box))
    cell.shapes(gatpoly_fill).insert(pya.DBox(*gatpoly_box))
    units.append((cell.cell_index(), pya.Box(0, 0, um(pitch), um(pitch))))
origin = pya.Point(0, 0)
fill = layout.create_cell("ribwort_fill_feol")

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Every tile fills on the same grid from the die origin, so cells of
# neighbouring tiles keep the pattern's own spacing.
bbox = inside_seal.bbox()
step = um(tile_um)
outline_space = um(cell_margin - inset)
halo = um(cell_margin + patterns[0][1])
tiles = 0
for x in range(bbox.left, bbox.right, step):
    for y in range(bbox.bottom, bbox.top, step):
        tile = pya.Box(x, y, min(x + step, bbox.right), min(y + step, bbox.top))
        probe = tile.enlarged(halo, halo)
        keep = loose & pya.Region(probe)
        for inst in top.each_touching_inst(probe):
            if inst.cell_index in outline_cells:
                keep.insert(inst.bbox().enlarged(outline_space, outline_space))
        free = (inside_seal & pya.Region(tile)) - keep
        if free.is_empty():
            continue
        for index, unit in units:
            left = pya.Region()
            fill.fill_region(free, index, unit, origin, left, pya.Vector(0, 0), None)
            free = left
        tiles += 1
top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

die = top.dbbox()
die_area = die.width() * die.height()
activ_area = pya.Region(fill.begin_shapes_rec(activ_fill)).area() * dbu * dbu
gatpoly_area = pya.Region(fill.begin_shapes_rec(gatpoly_fill)).area() * dbu * dbu
counts = {layout.cell(index).name: 0 for index, _ in units}
for inst in fill.each_inst():
    counts[inst.cell.name] += inst.size()
lines = [
    f"tiles with fill  {tiles} ({tile_um:.0f} um tiles)",
    "fill cells       " + "  ".join(f"{name} {count}" for name, count in counts.items()),
    f"Activ:filler     {activ_area:.0f} um2  {100 * activ_area / die_area:.2f}% of die",
    f"GatPoly:filler   {gatpoly_area:.0f} um2  {100 * gatpoly_area / die_area:.2f}% of die",
    f"outline cells    {len(outline_cells)}",
    f"run time         {time.time() - start:.0f} s",
]
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))

if activ_area < min_fill_um2:
    print(f"[ERROR] Activ fill {activ_area:.0f} um2 is below {min_fill_um2:.0f} um2")
    sys.exit(1)

layout.write(output)
