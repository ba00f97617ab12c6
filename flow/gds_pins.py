# ============================================================================
# gds_pins.py : pins, labels, vias and die of a GDS against its DEF
# ============================================================================

import re
import sys

import pya

# klayout -zz -r gds_pins.py -rd def=IN.def -rd gds=IN.gds -rd lef="TECH.lef ..."
#   -rd report=PINS.txt

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The kit's layer properties give drawing 0, pin 2 and text 25. Its DRC
# (7_4_pin.drc) and LVS read pins from 2 and port names from 25.
metal_layers = {
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
drawing  = 0
pin      = 2
text     = 25
boundary = (39, 4)

for name in ("def", "gds", "lef", "report"):
    if name not in globals():
        print(f"[ERROR] missing -rd {name}=...")
        sys.exit(1)

errors = []

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

with open(globals()["def"]) as source:
    def_text = source.read()

def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", def_text, re.S | re.M)
    if match is None:
        print(f"[ERROR] DEF has no {name} section")
        sys.exit(1)
    return match.group(1)

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
die = pya.Box(*[int(value) for value in die_match.groups()])

ports = []
for statement in section("PINS").split(";"):
    name = re.search(r"-\s+(\S+)", statement)
    if name is None:
        continue
    name = name.group(1).replace("\\", "")
    for port in re.split(r"\+ PORT", statement):
        rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not rects:
            continue
        if place is None or place.group(3) != "N":
            errors.append(f"pin {name}: placement missing or not N, not checked")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in rects:
            box = pya.Box(int(x1) + x, int(y1) + y, int(x2) + x, int(y2) + y)
            ports.append((name, layer, box))

via_names = set(re.findall(r"^\s*-\s+(\S+)", section("VIAS"), re.M))
for lef in lef.split():
    with open(lef) as source:
        via_names |= set(re.findall(r"^\s*VIA\s+(\S+)", source.read(), re.M | re.I))

via_uses = {}
for name in ("SPECIALNETS", "NETS"):
    tokens = section(name).split()
    for index, token in enumerate(tokens):
        if token in via_names:
            count = 1
            if index + 4 < len(tokens) and tokens[index + 1] == "DO" and tokens[index + 3] == "BY":
                count = int(tokens[index + 2]) * int(tokens[index + 4])
            via_uses[token] = via_uses.get(token, 0) + count

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
scale = units * layout.dbu
if abs(scale - 1.0) > 1e-9:
    print(f"[ERROR] DEF units {units} per um do not match the GDS dbu {layout.dbu}")
    sys.exit(1)

def top_region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return pya.Region() if index is None else pya.Region(top.shapes(index))

def top_labels(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    return [shape.text for shape in top.shapes(index).each() if shape.is_text()]

# ----------------------------------------------------------------------------
# Pins and labels
# ----------------------------------------------------------------------------

labelled = set()
pin_names = set()
for name, layer, box in ports:
    pin_names.add(name)
    if layer not in metal_layers:
        errors.append(f"pin {name}: layer {layer} is not a metal")
        continue
    number = metal_layers[layer]
    for datatype in (drawing, pin):
        if not (pya.Region(box) - top_region(number, datatype)).is_empty():
            errors.append(f"pin {name}: {layer} {number}/{datatype} does not cover {box}")
    for label in top_labels(number, text):
        if label.string == name and box.contains(label.trans.disp.to_p()):
            labelled.add(name)

for name in sorted(pin_names - labelled):
    errors.append(f"pin {name}: no label of its name on datatype {text} over its shape")

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

placed = {}
for inst in top.each_inst():
    placed[inst.cell.name] = placed.get(inst.cell.name, 0) + inst.size()

for name, count in sorted(via_uses.items()):
    cell = layout.cell(f"VIA_{name}")
    if cell is None or cell.is_empty():
        errors.append(f"via {name}: no cell VIA_{name} in the GDS")
    elif placed.get(f"VIA_{name}", 0) != count:
        errors.append(f"via {name}: {placed.get(f'VIA_{name}', 0)} placed, DEF has {count}")

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# The seal ring is checked only once it is in place
index = layout.find_layer(*boundary)
edge = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
seal_box = "none"
if not edge.is_empty():
    seal_box = str(edge.bbox())
    if edge.count() != 1 or edge.bbox() != die:
        errors.append(f"EdgeSeal boundary {seal_box} is not the DEF die {die}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lines = [
    f"pins             {len(pin_names)} ({len(ports)} port shapes), {len(labelled)} labelled",
    f"vias             {len(via_uses)} kinds, {sum(via_uses.values())} placements in the DEF",
    f"die              {die}",
    f"seal boundary    {seal_box}",
    f"errors           {len(errors)}",
] + errors
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:5] + errors[:20]))
if not ports or not via_uses:
    print("[ERROR] DEF gave no pins or no vias to check")
    sys.exit(1)
sys.exit(1 if errors else 0)
