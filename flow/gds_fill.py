# ============================================================================
# gds_fill.py : Activ, GatPoly and Metal2/3 fill in tiles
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
seal_margin   = 5.0

# Each FEOL fill cell stacks a GatPoly square over an Activ square, because
# GFil.j asks GatPoly to enclose Activ by 0.18 um wherever the two overlap.
# The small cell fills what the large one leaves. Shapes stand at least
# 0.45 um inside the cell edge, so abutting cells meet AFil.b and GFil.c.
#                  pitch  shapes: (layer, datatype), box
feol_patterns = [
    ("feol_large", 5.3,   [((1, 22), (0.65, 0.65, 4.65, 4.65)),
                           ((5, 22), (0.45, 0.45, 4.85, 4.85))]),
    ("feol_small", 2.9,   [((1, 22), (0.65, 0.65, 2.25, 2.25)),
                           ((5, 22), (0.45, 0.45, 2.45, 2.45))]),
]
feol_inset    = 0.45

# Space from FEOL fill to drawn shapes (AFil.c, c1, d, e, i and GFil.d, e, f)
feol_keepout = [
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

# The kit's fill keeps 1.5 um from Metal2 and 2.0 um from Metal3 and leaves
# several 800 um windows of the routed chip below the 25% of MFil.h, so its
# fill on these layers is replaced by a denser one. Fill keeps 0.5 um from
# metal and from other fill (MFil.b and MFil.c ask 0.42 um). metal_inset is
# the smaller inset of the two cells. Datatype 23 is nofill and 24 is slit.
metal_layers  = {10: "Metal2", 30: "Metal3"}
metal_space   = 0.5
metal_inset   = 0.25
metal_sizes   = [("large", 3.8, 3.0), ("small", 1.5, 1.0)]
trans_space   = 1.0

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

def find(layer, datatype):
    return layout.find_layer(layer, datatype)

def cells_with(indexes):
    found = set()
    for cell in layout.each_cell():
        if any(index is not None and not cell.bbox_per_layer(index).empty() for index in indexes):
            found.add(cell.cell_index())
    return found

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

seal_layer = find(39, 0)
if seal_layer is None:
    print("[ERROR] no EdgeSeal (39/0) shapes: the seal ring must be in place before fill")
    sys.exit(1)
seal = pya.Region(top.begin_shapes_rec(seal_layer))
seal.merge()
inside_seal = seal.holes().sized(-um(seal_margin))
if inside_seal.is_empty():
    print("[ERROR] EdgeSeal (39/0) encloses no area")
    sys.exit(1)
seal_cells = cells_with([seal_layer]) - {top.cell_index()}

# Shapes of the top cell and of the seal ring, which is kept out by its
# shapes because its outline is the whole die
def loose_shapes(index, space):
    shapes = pya.Region(top.shapes(index))
    for inst in top.each_inst():
        if inst.cell_index in seal_cells:
            shapes += pya.Region(inst.cell.begin_shapes_rec(index)).transformed(inst.cplx_trans)
    return shapes.sized(um(space)) if space > 0 else shapes

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Fill cells never overlap, neither in one tile nor across a tile edge, so
# every cell keeps twice its inset from the next. Each pattern is tried on
# four grids shifted by half a pitch to reach narrow gaps. fill_region hands
# back the polygons it could not use at all apart from the rest, and both go
# on to the next grid. Instances of the outline cells are kept out by their
# box grown by outline_space.
def fill_tiles(name, patterns, loose, outline_cells, outline_space):
    units = []
    for pattern, pitch, shapes in patterns:
        cell = layout.create_cell(f"ribwort_fill_{pattern}")
        for (layer, datatype), box in shapes:
            cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box))
        units.append((cell.cell_index(), pya.Box(0, 0, um(pitch), um(pitch))))
    fill = layout.create_cell(f"ribwort_fill_{name}")
    bbox = inside_seal.bbox()
    step = um(tile_um)
    halo = um(cell_margin + 2 * patterns[0][1])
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
                half = unit.width() // 2
                for origin in ((0, 0), (half, 0), (0, half), (half, half)):
                    left = pya.Region()
                    untouched = pya.Region()
                    fill.fill_region(free, index, unit, pya.Point(*origin), left, pya.Vector(0, 0),
                                     untouched)
                    free = left + untouched
            tiles += 1
    top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))
    return fill, tiles

def filled_area(fill, layer, datatype):
    return pya.Region(fill.begin_shapes_rec(layout.layer(layer, datatype))).area() * dbu * dbu

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

feol_layers = [(find(*key), space) for key, space in feol_keepout]
feol_layers = [(index, space) for index, space in feol_layers if index is not None]

feol_loose = pya.Region()
for index, space in feol_layers:
    feol_loose += loose_shapes(index, max(space - feol_inset, 0))
feol_loose.merge()

# Cells with FEOL layers or a pad opening are kept out by their outline.
# Vias and metal fill hold neither.
pad_layers = [find(9, 0), find(41, 0)]
feol_cells = cells_with([index for index, _ in feol_layers] + pad_layers) - seal_cells

feol_fill, feol_tiles = fill_tiles("feol", feol_patterns, feol_loose, feol_cells,
                                   um(cell_margin - feol_inset))

# ----------------------------------------------------------------------------
# Metal2 and Metal3
# ----------------------------------------------------------------------------

metal_fills = []
for layer in metal_layers:
    kit_cells = [cell for cell in layout.each_cell()
                 if cell.name.startswith("Met") and cell.name.endswith("_FILL_CELL")
                 and not cell.bbox_per_layer(layout.layer(layer, 22)).empty()]
    if not kit_cells:
        print(f"[ERROR] no kit fill cell on {layer}/22: the kit's metal fill must run first")
        sys.exit(1)
    for cell in kit_cells:
        cell.delete()

    index = find(layer, 0)
    space = um(metal_space - metal_inset)
    loose = loose_shapes(index, metal_space - metal_inset)
    for datatype in (23, 24):
        if find(layer, datatype) is not None:
            loose += loose_shapes(find(layer, datatype), 0)
    for key in ((26, 0), (160, 0)):
        if find(*key) is not None:
            loose += loose_shapes(find(*key), trans_space - metal_inset)
    loose.merge()

    patterns = []
    for pattern, pitch, width in metal_sizes:
        inset = (pitch - width) / 2
        patterns.append((f"m{layer}_{pattern}", pitch,
                         [((layer, 22), (inset, inset, inset + width, inset + width))]))
    fill, tiles = fill_tiles(f"m{layer}", patterns, loose, cells_with([index]) - seal_cells, space)
    metal_fills.append((layer, fill, tiles))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

die = top.dbbox()
die_area = die.width() * die.height()
activ_area = filled_area(feol_fill, 1, 22)
gatpoly_area = filled_area(feol_fill, 5, 22)
lines = [
    f"tile             {tile_um:.0f} um",
    f"Activ:filler     {activ_area:9.0f} um2  {100 * activ_area / die_area:5.2f}% of die  {feol_tiles} tiles",
    f"GatPoly:filler   {gatpoly_area:9.0f} um2  {100 * gatpoly_area / die_area:5.2f}% of die",
]
for layer, fill, tiles in metal_fills:
    area = filled_area(fill, layer, 22)
    lines.append(f"{metal_layers[layer]}:filler  {area:9.0f} um2  {100 * area / die_area:5.2f}% of die  {tiles} tiles")
lines.append(f"run time         {time.time() - start:.0f} s")
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))

if activ_area < min_fill_um2:
    print(f"[ERROR] Activ fill {activ_area:.0f} um2 is below {min_fill_um2:.0f} um2")
    sys.exit(1)

layout.write(output)
