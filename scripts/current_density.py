#!/usr/bin/env python3
# ============================================================================
# current_density.py : power grid currents against DCCURRENTDENSITY
# ============================================================================

import argparse
import collections
import csv
import glob
import math
import os
import subprocess
import sys

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Node positions move by up to a node pitch when the solver merges nodes
VIA_REACH_UM = 2.0
GRID_UM = 20.0
EDGE_UM = 0.005

GEOMETRY_TCL = r"""
read_lef {tech_lef}
foreach lef {{{cell_lefs}}} {{
  read_lef $lef
}}
read_db {odb}
if {{"{case}" ne ""}} {{
  source {case}
}}
set block [ord::get_db_block]
set out [open {geometry} w]

proc microns {{value}} {{
  return [ord::dbu_to_microns $value]
}}

foreach name {{{nets}}} {{
  set net [$block findNet $name]
  if {{$net eq "NULL"}} {{
    error "no net $name in the database"
  }}

  # Wires, and the metal of each via
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{![$box isVia]}} {{
        puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]"
        continue
      }}
      lassign [$box getViaXY] x y
      set via [$box getTechVia]
      if {{$via eq "NULL"}} {{
        set via [$box getBlockVia]
      }}
      set cuts 0
      set cut_box {{}}
      foreach shape [$via getBoxes] {{
        set layer [$shape getTechLayer]
        set x0 [microns [expr {{$x + [$shape xMin]}}]]
        set y0 [microns [expr {{$y + [$shape yMin]}}]]
        set x1 [microns [expr {{$x + [$shape xMax]}}]]
        set y1 [microns [expr {{$y + [$shape yMax]}}]]
        if {{[$layer getRoutingLevel] != 0}} {{
          puts $out "wire\t$name\t[$layer getName]\t$x0\t$y0\t$x1\t$y1"
          continue
        }}
        incr cuts
        set cut_layer [$layer getName]
        if {{$cut_box eq ""}} {{
          set cut_box [list $x0 $y0 $x1 $y1]
        }}
        lassign $cut_box a0 b0 a1 b1
        set cut_box [list [expr {{min($a0, $x0)}}] [expr {{min($b0, $y0)}}] [expr {{max($a1, $x1)}}] [expr {{max($b1, $y1)}}]]
      }}
      puts $out "via\t$name\t$cut_layer\t[join $cut_box \t]\t$cuts"
    }}
  }}

  # Pins of pads, macros and cells, which the solver merges with the wires
  foreach iterm [$net getITerms] {{
    foreach shape [$iterm getGeometries] {{
      lassign $shape layer rect
      if {{[$layer getRoutingLevel] != 0}} {{
        puts $out "wire\t$name\t[$layer getName]\t[microns [$rect xMin]]\t[microns [$rect yMin]]\t[microns [$rect xMax]]\t[microns [$rect yMax]]"
      }}
    }}
  }}
}}
close $out
"""


class CheckError(Exception):
    pass


# Layer order, DC current limit (mA per um or per cut) and least width
def read_lef_limits(path):
    layers = []
    limits = {}
    widths = {}
    kinds = {}
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if layer is None:
                continue
            if words[:2] == ["END", layer]:
                layer = None
            elif words[0] == "TYPE":
                kinds[layer] = words[1]
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(layer)
            elif words[0] == "WIDTH" and len(words) == 3:
                widths[layer] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                # Only the plain form is read. A table by width or cut area
                # would need its own lookup.
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{path}:{number}: DCCURRENTDENSITY form not read: {line.strip()}")
                limits[layer] = float(words[2])
    if not limits:
        raise CheckError(f"{path}: no DCCURRENTDENSITY found")
    return layers, limits, widths, kinds


def dump_geometry(odb, nets, out_dir, case):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cell_lefs = [os.path.join(platform, "lef", name) for name in (
        "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
    cell_lefs.append(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"))
    geometry = os.path.join(out_dir, "grid_geometry.tsv")
    script = os.path.join(out_dir, "grid_geometry.tcl")
    with open(script, "w") as handle:
        handle.write(GEOMETRY_TCL.format(
            tech_lef=os.path.join(platform, "lef", "sg13g2_tech.lef"),
            cell_lefs=" ".join(cell_lefs), odb=odb, geometry=geometry, nets=" ".join(nets), case=case))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(geometry):
        raise CheckError(f"geometry dump failed: {result.stdout[-500:]} {result.stderr[-500:]}")
    return geometry


def cells_of(x0, y0, x1, y1):
    for i in range(int(x0 // GRID_UM), int(x1 // GRID_UM) + 1):
        for j in range(int(y0 // GRID_UM), int(y1 // GRID_UM) + 1):
            yield i, j


def read_geometry(path):
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = collections.defaultdict(lambda: collections.defaultdict(list))
    with open(path) as handle:
        for line in handle:
            kind, net, layer, *values = line.rstrip("\n").split("\t")
            x0, y0, x1, y1 = map(float, values[:4])
            if kind == "wire":
                for cell in cells_of(x0, y0, x1, y1):
                    wires[net, layer][cell].append((x0, y0, x1, y1))
            else:
                via = {"box": (x0, y0, x1, y1), "cuts": int(values[4]), "milliamps": 0.0, "rows": 0}
                for cell in cells_of(x0 - VIA_REACH_UM, y0 - VIA_REACH_UM, x1 + VIA_REACH_UM, y1 + VIA_REACH_UM):
                    vias[net, layer][cell].append(via)
    return wires, vias


def inside(box, x, y):
    return box[0] - EDGE_UM <= x <= box[2] + EDGE_UM and box[1] - EDGE_UM <= y <= box[3] + EDGE_UM


# Width across the segment of the widest drawn shape that holds it, or that
# holds its middle. The solver merges overlapping shapes, so a single shape
# is never wider than the metal it models.
def wire_width(boxes, x0, y0, x1, y1):
    def across(box):
        if abs(y1 - y0) < EDGE_UM:
            return box[3] - box[1]
        if abs(x1 - x0) < EDGE_UM:
            return box[2] - box[0]
        return min(box[2] - box[0], box[3] - box[1])

    cell = (int((x0 + x1) / 2 // GRID_UM), int((y0 + y1) / 2 // GRID_UM))
    whole = [across(box) for box in boxes[cell] if inside(box, x0, y0) and inside(box, x1, y1)]
    if whole:
        return max(whole)
    middle = [across(box) for box in boxes[cell] if inside(box, (x0 + x1) / 2, (y0 + y1) / 2)]
    return max(middle) if middle else None


def nearest_via(candidates, x, y):
    best = None
    for via in candidates:
        x0, y0, x1, y1 = via["box"]
        distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
        if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
            best = (distance, via)
    return best[1] if best else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="*",
                        help="NET.current.csv files or folders holding them (default: the newest build/signoff/*/ir)")
    parser.add_argument("--odb", default="build/flow/8_final.odb")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--case", default="", help="Tcl file sourced on the database before its grid is read")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--elements", default="",
                        help="TSV of every wire and via at 1%% of its limit or more, for a map")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "current_density.txt")
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        for name in ("FLOW_HOME", "PDK_ROOT"):
            if name not in os.environ:
                raise CheckError(f"{name} is not set")
        inputs = args.inputs or sorted(glob.glob("build/signoff/*/ir"), key=os.path.getmtime)[-1:]
        files = []
        for item in inputs:
            files += sorted(glob.glob(os.path.join(item, "*.current.csv"))) if os.path.isdir(item) else [item]
        if not files:
            raise CheckError("no NET.current.csv found: run signoff with the ir check first")
        for path in files + [args.odb, args.lef] + ([args.case] if args.case else []):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")

        # The net is the name before .current.csv
        nets = {path: os.path.basename(path).split(".")[-3] for path in files
                if os.path.basename(path).endswith(".current.csv")}
        if len(nets) != len(files):
            raise CheckError("each input must be named NET.current.csv")

        for path in files:
            with open(path, newline="") as handle:
                header = [name.strip() for name in next(csv.reader(handle), [])]
            if header != COLUMNS:
                raise CheckError(f"{path}: columns {header}, expected {COLUMNS}")

        layers, limits, widths, kinds = read_lef_limits(args.lef)
        say(f"current_density on {args.odb}, limits from {args.lef}")
        if args.case:
            say(f"case: {args.case}")
        geometry = dump_geometry(os.path.abspath(args.odb), sorted(set(nets.values())), args.out,
                                 os.path.abspath(args.case) if args.case else "")
        wires, vias = read_geometry(geometry)

        verdicts = []
        worst = []
        elements = []
        for path in files:
            net = nets[path]
            per_layer = collections.defaultdict(lambda: [0, 0.0, ""])
            used = []
            narrowest = 0
            with open(path, newline="") as handle:
                reader = csv.reader(handle)
                next(reader)
                for number, row in enumerate(reader, 2):
                    if len(row) != len(COLUMNS):
                        raise CheckError(f"{path}:{number}: {len(row)} fields")
                    layer0, layer1 = row[0].strip(), row[3].strip()
                    try:
                        x0, y0, x1, y1, amps = (float(row[index]) for index in (1, 2, 4, 5, 6))
                    except ValueError:
                        raise CheckError(f"{path}:{number}: not a number in {row}")
                    if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amps)):
                        raise CheckError(f"{path}:{number}: not a finite number in {row}")
                    milliamps = abs(amps) * 1e3
                    if layer0 == layer1:
                        if layer0 not in limits or kinds.get(layer0) != "ROUTING":
                            raise CheckError(f"{path}:{number}: no current limit for wire layer {layer0}")
                        width = wire_width(wires[net, layer0], x0, y0, x1, y1)
                        if width is None:
                            # No drawn shape found: judged at the layer's least width
                            width = widths[layer0]
                            narrowest += 1
                        ratio = milliamps / (limits[layer0] * width)
                        place = f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide"
                        entry = per_layer[layer0]
                        entry[0] += 1
                        if ratio > entry[1]:
                            entry[1:] = [ratio, place]
                        worst.append((ratio, net, place, milliamps))
                        if ratio >= 0.01:
                            elements.append((net, layer0, (x0 + x1) / 2, (y0 + y1) / 2, ratio))
                        continue
                    try:
                        cut = layers[layers.index(layer0) + 1]
                        if layers.index(layer1) != layers.index(layer0) + 2:
                            raise ValueError
                    except (ValueError, IndexError):
                        raise CheckError(f"{path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
                    if cut not in limits:
                        raise CheckError(f"{path}:{number}: no current limit for cut layer {cut}")
                    via = nearest_via(vias[net, cut][int(x0 // GRID_UM), int(y0 // GRID_UM)], x0, y0)
                    if via is None:
                        # No via found: judged as a single cut
                        via = {"box": (x0, y0, x0, y0), "cuts": 1, "milliamps": 0.0, "rows": 0}
                        narrowest += 1
                    if not via["rows"]:
                        used.append(via)
                    via["milliamps"] += milliamps
                    via["rows"] += 1
                    via["layer"] = cut

            # A via's rows share its current, which is spread evenly over its cuts
            for via in used:
                cut = via["layer"]
                ratio = via["milliamps"] / (limits[cut] * via["cuts"])
                place = f"{cut} at ({via['box'][0]:g}, {via['box'][1]:g}), {via['cuts']} cuts"
                entry = per_layer[cut]
                entry[0] += via["rows"]
                if ratio > entry[1]:
                    entry[1:] = [ratio, place]
                worst.append((ratio, net, place, via["milliamps"]))
                if ratio >= 0.01:
                    box = via["box"]
                    elements.append((net, cut, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, ratio))

            say()
            say(f"{net}: {os.path.basename(path)}, {narrowest} rows with no drawn shape, judged at the least width or one cut")
            say(f"  {'layer':<10} {'limit':>10} {'rows':>8} {'worst':>7}  where")
            for layer in layers:
                if layer in per_layer:
                    rows, ratio, place = per_layer[layer]
                    unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
                    say(f"  {layer:<10} {limits[layer]:>4g} {unit:<6} {rows:>8} {ratio:>6.1%}  {place}")
            verdicts.append(max(entry[1] for entry in per_layer.values()) if per_layer else None)

        if any(verdict is None for verdict in verdicts):
            raise CheckError("a current file holds no rows")
        worst.sort(reverse=True)
        say()
        say(f"Worst {args.worst} of {len(worst)} wires and vias (share of the limit)")
        for ratio, net, place, milliamps in worst[:args.worst]:
            say(f"  {ratio:7.1%}  {net:<4} {milliamps:8.3f} mA  {place}")
        say()
        if args.elements:
            with open(args.elements, "w") as handle:
                handle.write("net\tlayer\tx\ty\tratio\n")
                for net, layer, x, y, ratio in elements:
                    handle.write(f"{net}\t{layer}\t{x:.3f}\t{y:.3f}\t{ratio:.4f}\n")
        top = worst[0][0]
        status = "PASS" if top <= 1.0 else "FAIL"
        say(f"{status}  current_density        worst {top:.1%} of DCCURRENTDENSITY")
        code = 0 if top <= 1.0 else 1
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL  current_density        {error}")
        code = 1

    say(f"current_density: {'1 passed, 0 failed' if code == 0 else '0 passed, 1 failed'}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
