#!/usr/bin/env python3
# ============================================================================
# pinout.py : pinout table and pad ring picture from a database
# ============================================================================

import argparse
import math
import os
import subprocess
import sys
import textwrap
import time
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy

# Longest matching prefix of the signal or supply net wins
FUNCTIONS = {
    "sen_data":   "sensor pixel",
    "sen_lv":     "sensor line valid",
    "sen_fv":     "sensor frame valid",
    "pclk_in":    "sensor pixel clock (PCLK_IN)",
    "pclk_rst_n": "PCLK_IN domain reset, active low",
    "core_clk":   "core clock (CORE_CLK)",
    "rst_n":      "CORE_CLK domain reset, active low",
    "ser_data":   "output pixel",
    "ser_lv":     "output line valid",
    "ser_fv":     "output frame valid",
    "oclk":       "forwarded clock (OCLK)",
    "test_mode":  "scan control, test mode",
    "scan_en":    "scan control, shift enable",
    "scan_in":    "scan data in",
    "scan_out":   "scan data out, 0 while test_mode is 0",
    "VDD":        "core supply",
    "VSS":        "core ground",
    "IOVDD":      "I/O supply",
    "IOVSS":      "I/O ground",
}

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLY_TYPES = {"POWER", "GROUND"}
EDGES = ["north", "east", "south", "west"]


class PinoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def dump_database(odb, case, work, threads):
    """Records written by scripts/pinout.tcl, with the case edit sourced first."""
    for path in [odb, case]:
        if path and not Path(path).exists():
            raise PinoutError(f"{path} is missing")
    dump = work / "pinout.dump"
    dump.unlink(missing_ok=True)
    env = dict(os.environ, PINOUT_ODB=str(odb), PINOUT_CASE=case or "", PINOUT_DUMP=str(dump),
               NUM_CORES=str(threads))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads),
                             "scripts/pinout.tcl"], env=env, capture_output=True, text=True)
    log = work / "pinout_tcl.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "[ERROR" in result.stdout or not dump.exists():
        raise PinoutError(f"openroad could not read {odb}, see {log}")
    return dump


def parse_dump(dump):
    design = {"macros": [], "corners": [], "bonds": [], "pads": {}, "ports": []}
    ended = False
    for number, line in enumerate(dump.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "dbu":
                design["dbu"] = int(fields[1])
            elif kind in ("die", "core"):
                design[kind] = tuple(int(value) for value in fields[1:5])
            elif kind in ("macro", "corner"):
                design[kind + "s"].append((fields[1], fields[2], tuple(int(v) for v in fields[3:7])))
            elif kind == "bond":
                design["bonds"].append((fields[1], tuple(int(v) for v in fields[3:7]), fields[7]))
            elif kind == "pad":
                design["pads"][fields[1]] = {"name": fields[1], "cell": fields[2], "type": fields[3],
                                             "box": tuple(int(v) for v in fields[4:8]), "pins": {}}
            elif kind == "padpin":
                design["pads"][fields[1]]["pins"][fields[2]] = fields[3]
            elif kind == "port":
                design["ports"].append({"name": fields[1], "io": fields[2], "sig": fields[3],
                                        "net": fields[4]})
            elif kind == "end":
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise PinoutError(f"{dump}:{number}: cannot read '{line}'")
    if not ended:
        raise PinoutError(f"{dump} stops before its end record")
    for key in ("dbu", "die", "core"):
        if key not in design:
            raise PinoutError(f"{dump} has no {key} record")
    if not design["pads"]:
        raise PinoutError(f"{dump} holds no sg13g2_IOPad instance")
    return design


# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pad_edge(box, die):
    gaps = {"west": box[0] - die[0], "south": box[1] - die[1],
            "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def along(edge, point):
    return point[0] if edge in ("north", "south") else point[1]


def site_grids(design):
    """First site and site count on each edge, from the corner cells.

    Sites are centred between the corners at the pad cell width, as the
    floorplan places them, so on the short edges they start at the corners.
    """
    die = design["die"]
    middle = centre(die)
    quarters = {}
    for _, _, box in design["corners"]:
        x, y = centre(box)
        quarter = ("south" if y < middle[1] else "north") + ("west" if x < middle[0] else "east")
        quarters[quarter] = box
    corners = len(design["corners"])
    if corners != 4 or len(quarters) != 4:
        raise PinoutError(f"expected one corner cell in each corner, found {corners} cells")

    widths = set()
    for pad in design["pads"].values():
        box = pad["box"]
        edge = pad_edge(box, die)
        widths.add(box[2] - box[0] if edge in ("north", "south") else box[3] - box[1])
    pitch = min(widths)

    spans = {
        "north": (quarters["northwest"][2], quarters["northeast"][0]),
        "south": (quarters["southwest"][2], quarters["southeast"][0]),
        "west":  (quarters["southwest"][3], quarters["northwest"][1]),
        "east":  (quarters["southeast"][3], quarters["northeast"][1]),
    }
    grids = {}
    for edge, (low, high) in spans.items():
        count = int(math.floor((high - low) / pitch + 1e-9))
        grids[edge] = (low + ((high - low) - count * pitch) / 2, count)
    return pitch, grids


def bond_pads_in_front(pad_box, edge, bonds):
    found = []
    for name, box, net in bonds:
        x, y = centre(box)
        if edge == "north":
            inside = box[1] >= pad_box[3] and pad_box[0] <= x <= pad_box[2]
        elif edge == "south":
            inside = box[3] <= pad_box[1] and pad_box[0] <= x <= pad_box[2]
        elif edge == "east":
            inside = box[0] >= pad_box[2] and pad_box[1] <= y <= pad_box[3]
        else:
            inside = box[2] <= pad_box[0] and pad_box[1] <= y <= pad_box[3]
        if inside:
            found.append((name, box, net))
    return found


def function_of(signal):
    matches = [prefix for prefix in FUNCTIONS if signal.startswith(prefix)]
    if not matches:
        return None
    return FUNCTIONS[max(matches, key=len)]


def build_pinout(design):
    """Pads in clockwise order from the north-west corner, and the problems found."""
    die = design["die"]
    pitch, grids = site_grids(design)
    ports_by_net = defaultdict(list)
    for port in design["ports"]:
        ports_by_net[port["net"]].append(port)
    problems = []
    pads = []

    for pad in design["pads"].values():
        box = pad["box"]
        edge = pad_edge(box, die)
        first, _ = grids[edge]
        site = int(math.floor((along(edge, centre(box)) - first) / pitch))

        # A supply pad carries its net on the pin of the same name (vdd, iovss)
        supply = pad["type"] == "PAD_POWER"
        pin = pad["cell"].removeprefix("sg13g2_IOPad").lower() if supply else "pad"
        net = pad["pins"].get(pin, "-")
        ports = ports_by_net.get(net, []) if net != "-" else []
        signal, direction = net, ""
        if len(ports) != 1:
            count = "no port" if not ports else f"{len(ports)} ports"
            problems.append(f"pad {pad['name']} has {count} on its {pin} pin")
        elif supply:
            signal, direction = ports[0]["name"], "supply"
        else:
            signal = ports[0]["name"]
            direction = DIRECTIONS.get(ports[0]["io"], ports[0]["io"].lower())

        bonds = bond_pads_in_front(box, edge, design["bonds"])
        if len(bonds) != 1:
            count = "no bond pad" if not bonds else f"{len(bonds)} bond pads"
            problems.append(f"pad {pad['name']} ({signal}) has {count} in front of it")
        bond = centre(bonds[0][1]) if bonds else None

        function = function_of(signal) if direction else ""
        if function is None:
            problems.append(f"port {signal} has no entry in the function table of scripts/pinout.py")

        pads.append({"name": pad["name"], "cell": pad["cell"], "box": box, "edge": edge,
                     "site": site, "net": net, "signal": signal, "direction": direction,
                     "bond": bond, "function": function or ""})

    # Ports and their pads
    signal_nets = defaultdict(list)
    supply_nets = defaultdict(list)
    for pad in pads:
        (supply_nets if pad["direction"] == "supply" else signal_nets)[pad["net"]].append(pad)
    for port in design["ports"]:
        found = (supply_nets if port["sig"] in SUPPLY_TYPES else signal_nets).get(port["net"], [])
        if not found:
            problems.append(f"port {port['name']} has no pad")
        elif port["sig"] not in SUPPLY_TYPES and len(found) > 1:
            names = ", ".join(pad["name"] for pad in found)
            problems.append(f"port {port['name']} has {len(found)} pads ({names})")

    # One pad a site
    by_site = defaultdict(list)
    for pad in pads:
        by_site[(pad["edge"], pad["site"])].append(pad)
    for (edge, site), shared in sorted(by_site.items()):
        if len(shared) > 1:
            names = " and ".join(f"{pad['name']} ({pad['signal']})" for pad in shared)
            problems.append(f"{edge} site {site} holds {names}")

    # Clockwise from the north-west corner
    def order(pad):
        x, y = centre(pad["box"])
        key = {"north": x, "east": -y, "south": -x, "west": y}[pad["edge"]]
        return (EDGES.index(pad["edge"]), key)

    pads.sort(key=order)
    for number, pad in enumerate(pads, 1):
        pad["pin"] = number

    bond_centres = defaultdict(list)
    for pad in pads:
        if pad["bond"]:
            bond_centres[pad["edge"]].append(along(pad["edge"], pad["bond"]))
    spacings = [b - a for values in bond_centres.values()
                for a, b in zip(sorted(values), sorted(values)[1:])]
    bond_boxes = [box for _, box, _ in design["bonds"]]
    ring = {
        "pitch": pitch,
        "grids": grids,
        "bond_pitch": min(spacings) if spacings else None,
        "bond_size": (bond_boxes[0][2] - bond_boxes[0][0], bond_boxes[0][3] - bond_boxes[0][1])
                     if bond_boxes else None,
    }
    return pads, ring, problems


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def um(value, dbu):
    return value / dbu


def grid_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(row):
        return "| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |"

    lines = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        lines += [line(row), rule]
    return lines + [""]


def paragraph(text, indent=""):
    return textwrap.wrap(text, 78, initial_indent=indent, subsequent_indent=indent) + [""]


def write_rst(path, png, design, pads, ring, run):
    dbu = design["dbu"]
    die = design["die"]
    core = design["core"]
    signals = [pad for pad in pads if pad["direction"] != "supply"]
    supplies = [pad for pad in pads if pad["direction"] == "supply"]

    def size(x, y):
        return f"{um(x, dbu):g} x {um(y, dbu):g} um"

    die_size = size(die[2] - die[0], die[3] - die[1])
    bond_size = size(*ring["bond_size"])
    core_text = (f"{size(core[2] - core[0], core[3] - core[1])}, lower left corner at "
                 f"({um(core[0] - die[0], dbu):g}, {um(core[1] - die[1], dbu):g}) um")

    lines = [
        ".. " + "=" * 76,
        ".. pinout.rst : pads, bond pads and pin functions",
        ".. " + "=" * 76,
        "",
        "1 Pinout",
        "========",
        "",
    ]
    lines += paragraph(f"This section is generated by ``scripts/pinout.py`` from the final "
                       f"database of run {run} and must not be edited by hand.")
    lines += paragraph(f"The die of ``ribwort_rmsc`` is {die_size}. Its pad ring holds "
                       f"{len(pads)} pads of the IHP SG13G2 I/O library, {len(signals)} for "
                       f"signals and {len(supplies)} for the supplies, each with a {bond_size} "
                       "bond pad between the pad and the die edge.")

    lines += ["1.1 Pad ring", "------------", ""]
    lines += paragraph("The ring dimensions are read from the database.")
    lines += grid_table(
        ["Item", "Value"],
        [["Die size", die_size],
         ["Core area", core_text],
         ["Pad site pitch", f"{um(ring['pitch'], dbu):g} um"],
         ["Minimum bond pad pitch", f"{um(ring['bond_pitch'], dbu):g} um"],
         ["Bond pad size", bond_size],
         ["Pads", f"{len(pads)} ({len(signals)} signal, {len(supplies)} supply)"]])

    lines += paragraph("Every edge has the sites and pads given below.")
    rows = []
    for edge in EDGES:
        on_edge = [pad for pad in pads if pad["edge"] == edge]
        sites = ring["grids"][edge][1]
        counts = [sum(1 for pad in on_edge if pad["direction"] == direction)
                  for direction in ("in", "out", "supply")]
        rows.append([edge, str(sites)] + [str(count) for count in counts]
                    + [str(sites - len(on_edge))])
    lines += grid_table(["Edge", "Sites", "Inputs", "Outputs", "Supply", "Empty"], rows)

    lines += paragraph("The picture shows the die outline, the core area, the SRAM macros in "
                       "grey and every pad with its bond pad, input pads in blue, output pads "
                       "in orange and supply pads in tan, each labelled with its signal or "
                       "supply net.")
    lines += [f".. figure:: {os.path.relpath(png, path.parent)}", "   :width: 600px", ""]
    lines += paragraph(f"Pad ring of run {run}, north up.", "   ")

    lines += ["1.2 Pins", "--------", ""]
    lines += paragraph("Pins are numbered clockwise from the north-west corner, along the "
                       "north edge from west to east, the east edge from north to south, the "
                       "south edge from east to west and the west edge from south to north. "
                       "Sites are counted from 0 at the west end of the north and south edges "
                       "and at the south end of the east and west edges, as the floorplan "
                       "places the pads. Bond pad centres are given from the lower left corner "
                       "of the die.")
    lines += paragraph("Every pad of the chip is listed below.")
    rows = []
    for pad in pads:
        x, y = pad["bond"]
        rows.append([str(pad["pin"]), pad["edge"], str(pad["site"]),
                     f"{um(x - die[0], dbu):.1f}", f"{um(y - die[1], dbu):.1f}",
                     f"``{pad['cell']}``", pad["direction"], f"``{pad['signal']}``",
                     pad["function"]])
    lines += grid_table(["Pin", "Edge", "Site", "Bond x (um)", "Bond y (um)", "Pad cell", "Dir",
                         "Signal", "Function"], rows)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines).rstrip() + "\n")


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# kind: (fill colour, frame colour, dither pattern)
STYLES = {
    "die":    (0xffffff, 0x000000, 1),
    "core":   (0xf4f4f4, 0x909090, 0),
    "macro":  (0xb4b4b4, 0x6e6e6e, 0),
    "corner": (0xe8dcc4, 0x9a8a68, 0),
    "in":     (0x9ec5e8, 0x2f6fa8, 0),
    "out":    (0xf5bf8a, 0xb8651c, 0),
    "supply": (0xd8c8a0, 0x7a6a48, 0),
    "bond":   (0x707070, 0x404040, 0),
}

# Three times oversampled at resolution 0.6, the default font is drawn
# smoothed at about 5 px a character, which fits the pad pitch at 600 px.
OVERSAMPLING = 3
RESOLUTION = 0.6
CHAR_PX = 5
LABEL_GAP_PX = 4


def render(layout, styles, width_px, height_px, target, text=False):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true" if text else "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for order, (kind, (fill, frame, dither)) in enumerate(styles.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{order}/0@{index + 1}"
        properties.name = kind
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    pixels = view.get_pixels_with_options(width_px, height_px, 1, OVERSAMPLING, RESOLUTION, target)
    data = pixels.to_bytes()
    return numpy.frombuffer(data[8:], dtype=numpy.uint32).reshape(height_px, width_px).copy()


def draw_ring(png, design, pads, width_px):
    """Die, core, macros and pads, labels outside the die.

    The default text font is not rotated with the text, so the north and
    south labels are drawn level in a second image and turned into place.
    """
    dbu = design["dbu"]
    die = design["die"]
    longest = max(len(pad["signal"]) for pad in pads)
    margin_px = LABEL_GAP_PX * 2 + CHAR_PX * longest
    scale = (width_px - 2 * margin_px) / (die[2] - die[0])
    height_px = int(round((die[3] - die[1]) * scale)) + 2 * margin_px
    margin = margin_px / scale
    gap = LABEL_GAP_PX / scale
    target = db.DBox((die[0] - margin) / dbu, (die[1] - margin) / dbu,
                     (die[2] + margin) / dbu, (die[3] + margin) / dbu)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("ring")
    layers = {kind: layout.layer(order, 0) for order, kind in enumerate(STYLES)}
    text_layer = layout.layer(len(STYLES), 0)

    top.shapes(layers["die"]).insert(db.Box(*die))
    top.shapes(layers["core"]).insert(db.Box(*design["core"]))
    for _, _, box in design["macros"]:
        top.shapes(layers["macro"]).insert(db.Box(*box))
    for _, _, box in design["corners"]:
        top.shapes(layers["corner"]).insert(db.Box(*box))
    for pad in pads:
        kind = pad["direction"] if pad["direction"] in ("in", "out") else "supply"
        top.shapes(layers[kind]).insert(db.Box(*pad["box"]))
    for _, box, _ in design["bonds"]:
        top.shapes(layers["bond"]).insert(db.Box(*box))

    # West and east labels, level
    for pad in pads:
        if pad["edge"] not in ("west", "east") or not pad["bond"]:
            continue
        y = pad["bond"][1]
        if pad["edge"] == "west":
            x, align = die[0] - gap, db.Text.HAlignRight
        else:
            x, align = die[2] + gap, db.Text.HAlignLeft
        text = db.Text(pad["signal"], db.Trans(db.Vector(int(x), int(y))))
        text.halign = align
        text.valign = db.Text.VAlignCenter
        top.shapes(text_layer).insert(text)
    styles = dict(STYLES, text=(0x000000, 0x000000, 0))
    image = render(layout, styles, width_px, height_px, target, text=True)

    # North and south labels are placed in a frame turned a quarter clockwise,
    # a point (x, y) going to (y, -x), so that they read upwards once turned back.
    turned = db.Layout()
    turned.dbu = 1.0 / dbu
    turned_top = turned.create_cell("labels")
    turned_layer = turned.layer(0, 0)
    for pad in pads:
        if pad["edge"] not in ("north", "south") or not pad["bond"]:
            continue
        x = pad["bond"][0]
        if pad["edge"] == "north":
            y, align = die[3] + gap, db.Text.HAlignLeft
        else:
            y, align = die[1] - gap, db.Text.HAlignRight
        text = db.Text(pad["signal"], db.Trans(db.Vector(int(y), int(-x))))
        text.halign = align
        text.valign = db.Text.VAlignCenter
        turned_top.shapes(turned_layer).insert(text)
    turned_target = db.DBox(target.bottom, -target.right, target.top, -target.left)
    labels = render(turned, {"text": (0x000000, 0x000000, 0)}, height_px, width_px,
                    turned_target, text=True)
    labels = numpy.rot90(labels, 1)

    ink = (labels & 0xffffff) != 0xffffff
    image[ink] = labels[ink]
    header = numpy.array([width_px, height_px], dtype=numpy.uint32).tobytes()
    buffer = lay.PixelBuffer.from_bytes(header + image.tobytes())
    png.parent.mkdir(parents=True, exist_ok=True)
    buffer.write_png(str(png))
    return width_px, height_px


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pinout table and pad ring picture")
    parser.add_argument("--odb", default=os.environ.get("PINOUT_ODB") or "build/flow/8_final.odb")
    parser.add_argument("--run", required=True, help="run name written in the document, e.g. full-4")
    parser.add_argument("--case", default="", help="Tcl edit sourced after the database is read")
    parser.add_argument("--work", default="build/pinout")
    parser.add_argument("--rst", default="doc/pinout.rst")
    parser.add_argument("--png", default="runs/pinout-ring.png")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if not args.run.strip():
        parser.error("--run must name the run of the database, for example full-4")

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = parse_dump(dump_database(args.odb, args.case, work, args.threads))
        pads, ring, problems = build_pinout(design)
    except PinoutError as error:
        print(f"pinout: FAIL {error}")
        return 1
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        edit = f" with {args.case}" if args.case else ""
        count = "1 problem" if len(problems) == 1 else f"{len(problems)} problems"
        print(f"pinout: FAIL, {count} in {args.odb}{edit}, nothing written")
        return 1

    rst = Path(args.rst)
    png = Path(args.png)
    size = draw_ring(png, design, pads, args.width)
    write_rst(rst, png, design, pads, ring, args.run)
    signals = sum(1 for pad in pads if pad["direction"] != "supply")
    print(f"pinout: {len(pads)} pads ({signals} signal), {len(design['ports'])} ports, "
          f"{len(design['bonds'])} bond pads in {args.odb}")
    print(f"pinout: wrote {rst} and {png} ({size[0]} x {size[1]} px) "
          f"in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
