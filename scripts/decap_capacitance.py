#!/usr/bin/env python3
# ============================================================================
# decap_capacitance.py : decap cell capacitance from the kit's models
# ============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]

# Sign-off corners: name, MOS section, supply V, temperature C
CORNERS = [
    ("slow", "mos_ss", 1.08, 125.0),
    ("typical", "mos_tt", 1.20, 25.0),
    ("fast", "mos_ff", 1.32, -40.0),
]

# AC sweep
SWEEP_START_HZ = 1e6
SWEEP_STOP_HZ = 1e8
POINTS_PER_DECADE = 10
REPORT_HZ = 1e7
AC_VOLTS = 1.0

# Largest relative spread over the sweep still taken as flat
FLATNESS = 1e-3

OSDI_MODELS = ["psp103.osdi", "psp103_nqs.osdi"]

TABLE_NAME = "decap_capacitance.txt"
COLUMNS = ["cell", "corner", "supply V", "temp C", "cap fF", "leak nA", "fF/um2"]


class DecapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

def kit_files(pdk_root):
    kit = Path(pdk_root) / "ihp-sg13g2"
    files = {
        "corners": kit / "libs.tech/ngspice/models/cornerMOSlv.lib",
        "netlist": kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
        "lef": kit / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    }
    for name in OSDI_MODELS:
        files[name] = kit / "libs.tech/ngspice/osdi" / name
    for path in files.values():
        if not path.is_file():
            raise DecapError(f"kit file {path} is missing")
    return files


def corner_sections(path):
    text = path.read_text()
    return set(re.findall(r"^\.LIB\s+(\S+)", text, re.IGNORECASE | re.MULTILINE))


def read_subcircuits(path):
    cells = {}
    name = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0].lower()
        if key == ".subckt":
            name = fields[1]
            cells[name] = {"ports": fields[2:], "devices": []}
        elif key == ".ends":
            name = None
        elif name and key[0] in "xm":
            cells[name]["devices"].append(line.strip())
    return cells


def cell_area(path, cell):
    macro = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            macro = fields[1]
        elif macro == cell and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
            return float(fields[1]) * float(fields[3])
    raise DecapError(f"{cell} has no SIZE in {path}")


def check_cells(cells, subcircuits):
    for cell in cells:
        if cell not in subcircuits:
            raise DecapError(f"cell {cell} is not a subcircuit of the kit's netlist")
        ports = subcircuits[cell]["ports"]
        if [port.upper() for port in ports] != ["VDD", "VSS"]:
            raise DecapError(f"cell {cell} has pins {' '.join(ports)}, not VDD VSS")
        if not subcircuits[cell]["devices"]:
            raise DecapError(f"cell {cell} has no devices in the kit's netlist")


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

def deck_text(cell, corner, files, data_name):
    name, section, supply, temperature = corner
    osdi = "\n".join(f"pre_osdi {files[model]}" for model in OSDI_MODELS)
    return f"""* {cell} at {name}: {section}, {supply:.2f} V, {temperature:g} C
.lib {files['corners']} {section}
.include {files['netlist']}
.temp {temperature:g}

Vsupply vdd 0 dc {supply:.4f} ac {AC_VOLTS:g}
Xcell vdd 0 {cell}

.control
{osdi}
op
let supply = v(vdd)
let leakage = -i(vsupply)
echo "result supply_v $&supply"
echo "result leakage_a $&leakage"
ac dec {POINTS_PER_DECADE} {SWEEP_START_HZ:g} {SWEEP_STOP_HZ:g}
let capacitance = imag(-i(vsupply)) / (2 * pi * real(frequency) * {AC_VOLTS:g})
wrdata {data_name} capacitance
.endc
.end
"""


def run_deck(out, stem, cell, corner, files):
    deck = out / f"{stem}.sp"
    log = out / f"{stem}.log"
    data = out / f"{stem}_ac.txt"
    for path in (log, data):
        path.unlink(missing_ok=True)
    deck.write_text(deck_text(cell, corner, files, data.name))
    # The kit's .spiceinit builds its model paths from $PDK, which can name
    # another kit; -n skips it and the deck loads the models by full path.
    result = subprocess.run(["ngspice", "-n", "-b", deck.name], cwd=out,
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise DecapError(f"ngspice failed on {deck} (exit {result.returncode}), "
                         f"see {log}:\n{tail(log)}")
    return log, data


def tail(path, lines=12):
    return "\n".join("    " + line for line in path.read_text().splitlines()[-lines:])


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def parse_run(log, data, corner):
    name, section, supply, temperature = corner
    text = log.read_text()
    errors = [line for line in text.splitlines() if re.match(r"\s*(error|fatal)", line, re.IGNORECASE)]
    if errors:
        raise DecapError(f"ngspice reported errors in {log}:\n" + "\n".join("    " + line for line in errors[:8]))

    values = {}
    for key, value in re.findall(r"^result (\w+) (\S+)\s*$", text, re.MULTILINE):
        values[key] = number(value, log)
    for key in ("supply_v", "leakage_a"):
        if key not in values:
            raise DecapError(f"no '{key}' result line in {log}")
    if abs(values["supply_v"] - supply) > 1e-6:
        raise DecapError(f"{log}: supply came out {values['supply_v']} V, not {supply} V")

    temperatures = {float(t) for t in re.findall(r"Doing analysis at TEMP = (\S+)", text)}
    if temperatures != {temperature}:
        raise DecapError(f"{log}: analysis temperatures {sorted(temperatures)}, not {temperature} C")

    if not data.is_file():
        raise DecapError(f"ngspice wrote no AC data {data}")
    points = []
    for line in data.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 2:
            raise DecapError(f"{data}: cannot read line '{line}'")
        points.append((number(fields[0], data), number(fields[1], data)))
    decades = math.log10(SWEEP_STOP_HZ / SWEEP_START_HZ)
    expected = round(decades * POINTS_PER_DECADE) + 1
    if len(points) != expected:
        raise DecapError(f"{data}: {len(points)} AC points, expected {expected}")

    capacitances = [capacitance for _, capacitance in points]
    low, high = min(capacitances), max(capacitances)
    if low <= 0:
        raise DecapError(f"{data}: capacitance {low} F is not positive")
    if (high - low) / low > FLATNESS:
        raise DecapError(f"{data}: capacitance moves from {low:.4e} to {high:.4e} F "
                         f"between {SWEEP_START_HZ:g} and {SWEEP_STOP_HZ:g} Hz")
    at_report = [capacitance for frequency, capacitance in points
                 if abs(frequency - REPORT_HZ) <= 1e-6 * REPORT_HZ]
    if len(at_report) != 1:
        raise DecapError(f"{data}: no single point at {REPORT_HZ:g} Hz")
    return {"capacitance_f": at_report[0], "leakage_a": values["leakage_a"]}


def number(text, source):
    try:
        value = float(text)
    except ValueError:
        raise DecapError(f"{source}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise DecapError(f"{source}: '{text}' is not finite")
    return value


def table(rows, files, areas):
    lines = [
        "Generated by scripts/decap_capacitance.py from the kit's netlists and models.",
        f"Netlist: {files['netlist']}",
        f"Models: {files['corners']} (mos_ss, mos_tt, mos_ff), PSP 103 OSDI",
        f"Capacitance: Im(I)/(2 pi f V) between VDD and VSS at {REPORT_HZ / 1e6:g} MHz, cell biased "
        f"at the supply; flat within {FLATNESS:.1%} from {SWEEP_START_HZ / 1e6:g} to {SWEEP_STOP_HZ / 1e6:g} MHz",
        "Leakage: supply current at the operating point",
        "Area: " + ", ".join(f"{cell} {area:.4f} um2" for cell, area in areas.items()),
        "",
    ]
    body = [COLUMNS] + [[
        row["cell"], row["corner"], f"{row['supply']:.2f}", f"{row['temperature']:g}",
        f"{row['capacitance_f'] * 1e15:.2f}", f"{row['leakage_a'] * 1e9:.3f}",
        f"{row['capacitance_f'] * 1e15 / areas[row['cell']]:.3f}",
    ] for row in rows]
    widths = [max(len(line[i]) for line in body) for i in range(len(COLUMNS))]
    for index, line in enumerate(body):
        lines.append("  ".join(field.ljust(width) if column < 2 else field.rjust(width)
                               for column, (field, width) in enumerate(zip(line, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="decap cell capacitance and leakage with ngspice")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    args = parser.parse_args()

    out = Path(args.out)
    try:
        out.mkdir(parents=True, exist_ok=True)
        (out / TABLE_NAME).unlink(missing_ok=True)
        if not args.pdk_root:
            raise DecapError("PDK_ROOT is not set and --pdk-root was not given")
        if shutil.which("ngspice") is None:
            raise DecapError("ngspice is not on PATH")
        files = kit_files(args.pdk_root)
        sections = corner_sections(files["corners"])
        for corner in CORNERS:
            if corner[1] not in sections:
                raise DecapError(f"{files['corners']} has no section {corner[1]}")
        check_cells(args.cells, read_subcircuits(files["netlist"]))
        areas = {cell: cell_area(files["lef"], cell) for cell in args.cells}

        rows = []
        for cell in args.cells:
            for corner in CORNERS:
                log, data = run_deck(out, f"{cell}_{corner[0]}", cell, corner, files)
                result = parse_run(log, data, corner)
                rows.append(dict(result, cell=cell, corner=corner[0], supply=corner[2], temperature=corner[3]))

        report = table(rows, files, areas)
        (out / TABLE_NAME).write_text(report)
        print(report, end="")
        return 0
    except (DecapError, OSError) as error:
        print(f"decap_capacitance: FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
