#!/usr/bin/env python3
# ============================================================================
# clock_power.py : clock network power by kind and clock gate use
# ============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys
import textwrap
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Kinds in table order
KINDS = {
    "trunk":         "trunk, root, branch and repeater buffers",
    "tap":           "tap buffers",
    "delay":         "tap delay buffers",
    "builder":       "builder buffers above the gates",
    "builder_gated": "builder buffers below gate copies",
    "capture":       "PCLK_IN capture tree",
    "load":          "builder dummy loads",
    "trim":          "leaf trim buffers",
    "gate":          "RTL clock gates",
    "gate_copy":     "clock gate copies",
    "gate_buffer":   "buffers behind the gates",
    "leaf":          "leaf buffers to registers",
    "leaf_sram":     "leaf buffers to SRAMs",
    "leaf_spare":    "leaf buffers to spare registers",
    "divider":       "OCLK divider clock cells",
    "spine":         "OCLK spine buffers",
    "pad_buffer":    "OCLK pad buffer",
}
OUTSIDE = {
    "pad":     "clock pads",
    "sram":    "SRAM macros",
    "antenna": "antenna diodes on clock nets",
}
CLOCKS = ["CORE_CLK", "PCLK_IN", "OCLK_DIV", "OCLK_Q"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal_w", "switching_w", "leakage_w", "total_w"]

# The statements after the values in the sign-off activity script
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


class ClockPowerError(Exception):
    pass


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise ClockPowerError(f"{what} {path} is missing")
    return path


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def dump_cells(odb, work, threads):
    cells = work / "clock_power_cells.tsv"
    cells.unlink(missing_ok=True)
    env = dict(os.environ, CLOCK_POWER_ODB=str(odb), CLOCK_POWER_CELLS=str(cells), NUM_CORES=str(threads))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), "scripts/clock_power.tcl"],
                            env=env, cwd=ROOT, capture_output=True, text=True)
    log = work / "clock_power_tcl.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "[ERROR" in result.stdout or not cells.exists():
        raise ClockPowerError(f"openroad could not walk the clock nets of {odb}, see {log}")
    return cells


def parse_cells(path):
    design = {"cells": {}, "gates": {}, "registers": defaultdict(list), "tied": [], "spares": [], "held": [],
              "held_pins": []}
    problems = []
    fields_of = {"cell": 10, "gate": 3, "register": 3, "spare": 3, "tied": 2, "unreached": 2, "odd": 2, "held": 3,
                 "held_pin": 2, "end": 1}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in fields_of or len(fields) != fields_of[fields[0]]:
            raise ClockPowerError(f"{path} line {number} not understood: {line[:80]}")
        kind = fields[0]
        if kind == "cell":
            name, master, area, cell_kind, clock, gate, tap, registers, srams = fields[1:]
            design["cells"][name] = {"master": master, "area": float(area), "kind": cell_kind, "clock": clock,
                                     "gate": gate, "tap": tap, "registers": int(registers), "srams": int(srams)}
            if cell_kind == "unclassified":
                problems.append(f"clock cell {name} ({master}, {clock}) fits no kind")
        elif kind == "gate":
            design["gates"][fields[1]] = fields[2]
        elif kind == "register":
            design["registers"][fields[1]].append(fields[2])
        elif kind == "spare":
            design["spares"].append((fields[1], fields[2]))
        elif kind == "tied":
            design["tied"].append(fields[1])
        elif kind == "held":
            design["held"].append((fields[1], fields[2]))
        elif kind == "held_pin":
            design["held_pins"].append(fields[1])
        elif kind == "unreached":
            problems.append(f"clock pin {fields[1]} is reached from no clock source")
        elif kind == "odd":
            problems.append(fields[1])
        else:
            ended = True
    if not ended:
        raise ClockPowerError(f"{path} ends early")
    return design, problems


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------

def macro_entries(path):
    """[power] macro_mw entries of a sign-off configuration, by cell."""
    if not path.is_file():
        raise ClockPowerError(f"sign-off configuration {path} is missing")
    data = tomllib.loads(path.read_text())
    return {cell: float(value) for cell, value in data.get("power", {}).get("macro_mw", {}).items()}


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise ClockPowerError(f"{path} is empty")
    header = lines[0].split("\t")
    if missing := [column for column in POWER_COLUMNS if column not in header]:
        raise ClockPowerError(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in POWER_COLUMNS}
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ClockPowerError(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
        try:
            values = {part: float(fields[index[part]]) for part in PARTS}
        except ValueError:
            raise ClockPowerError(f"{path} line {number} holds a power that is no number")
        if not all(math.isfinite(value) for value in values.values()):
            raise ClockPowerError(f"{path} line {number} holds a power that is not finite")
        values["cell"] = fields[index["cell"]]
        power[fields[index["instance"]]] = values
    return power


# The timer's warnings on the SDC come before the data and are passed on
STA_WARNING = re.compile(r"\[WARNING STA-\d+\] .+")


def read_groups(path):
    """Sign-off groups by instance, and (source, period ns, registers) of each clock."""
    groups = {}
    clocks = []
    warnings = []
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.fullmatch(r"GROUP (\w+) (\S+)", line):
            groups[match[2]] = match[1]
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks.append((match[1], float(match[2]) * 1e9, int(match[3])))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif STA_WARNING.fullmatch(line) and not groups and not clocks:
            warnings.append(line)
        elif line.strip():
            raise ClockPowerError(f"{path} line {number} not understood: {line[:80]}")
    if not finished:
        raise ClockPowerError(f"{path} has no SCRIPT FINISHED, the sign-off grouping did not end")
    for line in warnings:
        print(f"clock_power: note: {path.name}: {line}")
    return groups, clocks


def read_figures(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        raise ClockPowerError(f"{path} holds no figures ({error})")
    wanted = ["power_mw", "clock_power_mw"]
    if missing := [name for name in wanted if not isinstance(figures.get(name), (int, float))]:
        raise ClockPowerError(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_activity(path):
    """(transitions per second, fraction of time high) by pin, named instance.pin."""
    activity = {}
    tail = []
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := pattern.fullmatch(line):
            if tail:
                raise ClockPowerError(f"{path} line {tail[0][0]} not understood: {tail[0][1][:80]}")
            try:
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except ValueError:
                raise ClockPowerError(f"{path} line {number} holds an activity that is no number")
        elif line.strip():
            tail.append((number, line.strip()))
    for index, (number, line) in enumerate(tail):
        if index >= len(ACTIVITY_TAIL) or line != ACTIVITY_TAIL[index]:
            raise ClockPowerError(f"{path} line {number} not understood: {line[:80]}")
    if len(tail) != len(ACTIVITY_TAIL):
        raise ClockPowerError(f"{path} ends before the statements that apply the values")
    return activity


def pin_activity(activity, instance, pin, path):
    key = instance.replace("/", ".") + "." + pin
    if key not in activity:
        raise ClockPowerError(f"{path} has no activity for {instance}/{pin}")
    return activity[key]


# ----------------------------------------------------------------------------
# Clock network by kind
# ----------------------------------------------------------------------------

def by_kind(design, power, groups, instances_path):
    problems = []
    cells = design["cells"]
    if missing := sorted(name for name in cells if name not in power):
        raise ClockPowerError(f"{instances_path} has no power for {len(missing)} clock cells, first {missing[0]}")
    clock_group = {name for name, group in groups.items() if group == "clock"}
    outside_kinds = set(OUTSIDE)
    if unknown := sorted(clock_group - cells.keys()):
        problems += [f"sign-off counts {name} ({power.get(name, {}).get('cell', '?')}) as clock, "
                     f"and no clock source reaches it" for name in unknown]
    if extra := sorted(name for name, cell in cells.items()
                       if cell["kind"] not in outside_kinds and name not in clock_group):
        problems += [f"{name} ({cells[name]['kind']}) is on a clock net, and sign-off does not count it as clock"
                     for name in extra]

    rows = defaultdict(lambda: {"count": 0, "area": 0.0, **{part: 0.0 for part in PARTS}})
    for name, cell in cells.items():
        row = rows[(cell["kind"], cell["clock"])]
        row["count"] += 1
        row["area"] += cell["area"]
        for part in PARTS:
            row[part] += power[name][part]
    return rows, clock_group, problems


def signoff_clock_total(clock_group, cells, power):
    """The clock figure as the sign-off command sums it: its clock group less macros and pads."""
    return sum(power[name]["total_w"] for name in clock_group
               if name in power and cells.get(name, {}).get("kind") not in ("pad", "sram"))


# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

def module_of(registers):
    """The module that holds most of a gate's registers. Registers that kept a
    synthesis number have no module in their name and do not vote."""
    modules = Counter(name.rsplit("/", 1)[0] for name in registers if "/" in name)
    return modules.most_common(1)[0][0] if modules else "(registers named by number only)"


def gate_use(design, activity, activity_path):
    cells = design["cells"]
    gates = design["gates"]
    # Gates held off by test_mode carry no clock in the workload
    held = {name for name, _ in design["held"]}
    gates = {name: original for name, original in gates.items() if original not in held}
    originals = sorted(name for name, original in gates.items() if original == name)
    if missing := sorted(set(gates.values()) - set(originals)):
        raise ClockPowerError(f"clock gate copies of {missing[0]} stand without their RTL gate")
    found = []
    differing = []
    for name in originals:
        if name not in cells:
            raise ClockPowerError(f"clock gate {name} is reached from no clock source")
        copies = [copy for copy, original in gates.items() if original == name and copy != name]
        registers = [register for member in [name] + copies for register in design["registers"].get(member, [])]
        clock_density, _ = pin_activity(activity, name, "CLK", activity_path)
        _, open_fraction = pin_activity(activity, name, "GATE", activity_path)
        pulse_density, _ = pin_activity(activity, name, "GCLK", activity_path)
        if clock_density <= 0:
            raise ClockPowerError(f"{activity_path}: the clock at {name}/CLK stands still")
        for copy in copies:
            if abs(pin_activity(activity, copy, "GATE", activity_path)[1] - open_fraction) > 1e-3:
                differing.append(copy)
        found.append({"name": name, "clock": cells[name]["clock"], "copies": len(copies), "registers": registers,
                      "open": open_fraction, "pulses": pulse_density / clock_density,
                      "module": module_of(registers)})
    return found, differing


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def simple_table(header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:{mark}{width}}" for cell, mark, width in zip(cells, align, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border, ""]


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def kind_rows(rows, total):
    table = []
    for kind, label in KINDS.items():
        for clock in CLOCKS:
            if (kind, clock) in rows:
                row = rows[(kind, clock)]
                table.append([label, clock, str(row["count"]), f"{row['area']:.1f}",
                              *[mw(row[part]) for part in PARTS], percent(row["total_w"], total)])
    return table


def write_report(path, signoff, design, power, rows, clock_group, gates, differing, figures, clocks):
    cells = design["cells"]
    network = {key: row for key, row in rows.items() if key[0] in KINDS}
    sums = {part: sum(row[part] for row in network.values()) for part in PARTS}
    total = sums["total_w"]
    count = sum(row["count"] for row in network.values())
    area = sum(row["area"] for row in network.values())

    lines = [
        ".. " + "=" * 76,
        f".. {Path(path).name} : clock network power by kind and clock gate use",
        ".. " + "=" * 76,
        "",
    ]
    lines += heading("Clock network power", "=")
    lines += paragraph(
        f"This report is generated by ``scripts/clock_power.py`` from the sign-off outputs in "
        f"``{signoff}`` and must not be edited by hand. Power is the sign-off power run's: "
        f"typical corner, extracted parasitics and the activity of the simulated workload.")

    # Kinds
    lines += heading("Cells by kind", "-")
    lines += paragraph(
        "A clock cell is a cell that a clock reaches from its source: the ``core_clk`` and "
        "``pclk_in`` pads, and the OR gates behind the OCLK divider registers where "
        "``func.sdc`` defines OCLK_DIV and OCLK_Q. The walk passes a clock mux through its "
        "functional input only, as the functional mode holds ``test_mode`` low. Each cell goes "
        "to a kind by the name that the flow gives it, checked against its connections. These "
        "are exactly the cells that the sign-off command counts as clock, those with a clock "
        "on an output pin, less the pads, which it counts in its pad group.")
    lines += paragraph("The table gives each kind of clock cell with its standard-cell area and "
                       "its power in mW, and its share of the clock network total.")
    lines += simple_table(
        ["Kind", "Clock", "Cells", "Area um2", "Internal", "Switching", "Leakage", "Total", "Share %"],
        kind_rows(network, total)
        + [["all clock cells", "", str(count), f"{area:.1f}", *[mw(sums[part]) for part in PARTS], "100.0"]],
        "<<>>>>>>>")

    by_clock = defaultdict(float)
    for (kind, clock), row in network.items():
        by_clock[clock] += row["total_w"]
    spare_clocks = sorted({clock for _, clock in design["spares"]})
    spare_leaves = sum(1 for cell in cells.values() if cell["kind"] == "leaf_spare")
    lines += paragraph(
        f"The spare groups add {len(design['spares'])} spare registers as clock sinks "
        f"({', '.join(spare_clocks) or 'no clock'}). {spare_leaves} leaf buffers clock spare registers only, "
        "and the other spare registers share a leaf buffer with the design's registers. Spare gates, "
        "decap and fill cells carry no clock.")
    lines += paragraph("The clock network total splits by clock as follows.")
    lines += simple_table(["Clock", "Total mW", "Share %"],
                          [[clock, mw(by_clock[clock]), percent(by_clock[clock], total)]
                           for clock in CLOCKS if clock in by_clock], "<>>")

    ranked = sorted(((row["total_w"], KINDS[kind], clock) for (kind, clock), row in network.items()), reverse=True)
    top = ranked[:3]
    lines += paragraph(
        "The largest kinds are " + ", ".join(f"the {label} of {clock} with {mw(watts)} mW "
                                             f"({percent(watts, total)} %)" for watts, label, clock in top)
        + f". Together they take {percent(sum(item[0] for item in top), total)} % of the clock network.")
    if not any(kind == "builder_gated" for kind, _ in network):
        lines += paragraph("No builder buffer stands below a clock gate: the builder is given the tap, "
                           "pad and divider nets, and each gate copy drives its registers through its "
                           "own buffer.")

    # Taps
    taps = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, cell in cells.items():
        if cell["tap"] != "-" and cell["kind"] in KINDS:
            for key in ("all", cell["kind"]):
                taps[cell["tap"]][key][0] += 1
                taps[cell["tap"]][key][1] += power[name]["total_w"]
            taps[cell["tap"]]["registers"][0] += cell["registers"] + cell["srams"]
    lines += paragraph(
        "Below each CORE_CLK tap, the tap included, the clock cells, builder buffers, dummy "
        "loads and leaf trim buffers and their power in mW split as follows, with the "
        "registers and SRAMs that the tap clocks.")
    tap_kinds = ["builder", "load", "trim"]
    lines += simple_table(
        ["Tap", "Registers", "Cells", "Total", "Builder", "mW", "Loads", "mW", "Trim", "mW"],
        [[tap, str(taps[tap]["registers"][0]), str(taps[tap]["all"][0]), mw(taps[tap]["all"][1]),
          *[item for kind in tap_kinds for item in (str(taps[tap][kind][0]), mw(taps[tap][kind][1]))]]
         for tap in sorted(taps)],
        "<>>>>>>>>>")

    # Counted elsewhere
    outside = [[label, clock, str(row["count"]), f"{row['area']:.1f}", *[mw(row[part]) for part in PARTS]]
               for kind, label in OUTSIDE.items() for clock in CLOCKS
               if (row := rows.get((kind, clock)))]
    lines += heading("Clock pins counted elsewhere", "-")
    lines += paragraph(
        "The sign-off command counts pads and SRAM macros in its pad and macro groups, whatever "
        "their pins carry, and registers in its sequential group. The table gives the pads, "
        "SRAM macros and antenna diodes on clock nets, whole, in mW. The power report gives one "
        "line for each instance and no split by pin, so the clock pin share of a macro is not "
        "known here; by the SRAM Liberty, almost all of a macro's internal power is access "
        "energy tied to its ``A_CLK`` edges while it is enabled. The switching power of a net "
        "counts with its driver, so the load of every register, gate and SRAM clock pin on a "
        "net is in the clock cell that drives it. The internal power of the register clock "
        "pins is in the sequential group.")
    lines += simple_table(["Cells", "Clock", "Count", "Area um2", "Internal", "Switching", "Leakage", "Total"],
                          outside, "<<>>>>>>")

    # Cross-check
    signoff_sum = signoff_clock_total(clock_group, cells, power)
    lines += heading("Cross-check with the sign-off figures", "-")
    lines += paragraph("The clock total of this report is compared with the figures of the sign-off "
                       "report, in mW.")
    all_total = sum(values["total_w"] for values in power.values())
    registers = defaultdict(int)
    for cell in cells.values():
        registers[cell["clock"]] += cell["registers"] + cell["srams"]
    lines += simple_table(
        ["Figure", "This report", "Sign-off", "Difference"],
        [["clock network", mw(total), f"{figures['clock_power_mw']:.3f}",
          f"{total * 1e3 - figures['clock_power_mw']:+.4f}"],
         ["clock group summed as the sign-off command does", mw(signoff_sum), f"{figures['clock_power_mw']:.3f}",
          f"{signoff_sum * 1e3 - figures['clock_power_mw']:+.4f}"],
         ["chip, every instance", mw(all_total), f"{figures['power_mw']:.3f}",
          f"{all_total * 1e3 - figures['power_mw']:+.4f}"]],
        "<>>>")
    agree = abs(total - signoff_sum) < 1e-6 and abs(total * 1e3 - figures["clock_power_mw"]) < 1e-3
    lines += paragraph(
        f"The clock network of this report and the sign-off clock figure "
        f"{'agree to within 0.001 mW' if agree else 'differ'}. The clock network is "
        f"{percent(total * 1e3, figures['power_mw'])} % of the chip's {figures['power_mw']:.2f} mW.")
    # The sign-off counts by source port, and a divided clock's registers with its source's
    walked = {"core_clk": sum(registers[clock] for clock in ("CORE_CLK", "OCLK_DIV", "OCLK_Q")),
              "pclk_in": registers["PCLK_IN"]}
    lines += paragraph("The registers and SRAMs on each clock source, as the sign-off command counts "
                       "them and as the walk finds them (CORE_CLK with the clocks divided from it), are "
                       "compared below.")
    lines += simple_table(["Source", "Sign-off", "Walk"],
                          [[f"``{source}``", str(count), str(walked.get(source, "-"))]
                           for source, _, count in clocks], "<>>")
    if design["held"]:
        lines += paragraph(f"{len(design['held'])} clock gates take ``test_mode`` as their enable, which "
                           "``func.sdc`` holds low, so they pass no clock in the workload, and neither they "
                           f"nor the {len(design['held_pins'])} register clock pins below them count as clock "
                           "here or in the sign-off command's clock group: "
                           + ", ".join(f"``{name}``" for name, _ in design["held"][:3])
                           + (" and more." if len(design["held"]) > 3 else "."))
    if design["tied"]:
        lines += paragraph(f"{len(design['tied'])} clock pins are held by tie cells and carry no clock: "
                           + ", ".join(f"``{pin}``" for pin in design["tied"][:3])
                           + (" and more." if len(design["tied"]) > 3 else "."))

    # Gates
    lines += heading("Clock gate use", "-")
    copies = sum(gate["copies"] for gate in gates)
    lines += paragraph(
        f"Synthesis puts in {len(gates)} clock gates, and the flow splits them into "
        f"{copies} copies more, all on the same enable. A gate is open for the fraction of "
        "time that its ``GATE`` pin is high on the workload, which is the fraction of its "
        "clock's cycles that pass, since the enable changes on the clock edges. The pulses "
        "that pass at ``GCLK``, counted against those at ``CLK``, differ from it by at most "
        f"{max(abs(gate['open'] - gate['pulses']) for gate in gates):.1e}.")
    lines += paragraph(
        "The table groups the gates by the module that holds most of their registers, with "
        "the open fraction of the gates (mean, least, most) and weighted by their registers.")
    groups = defaultdict(list)
    for gate in gates:
        groups[(gate["module"], gate["clock"])].append(gate)

    def gate_row(label, clock, members):
        weights = [len(gate["registers"]) for gate in members]
        opens = [gate["open"] for gate in members]
        weighted = sum(w * o for w, o in zip(weights, opens)) / sum(weights) if sum(weights) else float("nan")
        return [label, clock, str(len(members)), str(sum(gate["copies"] for gate in members)), str(sum(weights)),
                f"{sum(opens) / len(opens):.3f}", f"{min(opens):.3f}", f"{max(opens):.3f}", f"{weighted:.3f}"]

    table = [gate_row(f"``{module}``", clock, members) for (module, clock), members in sorted(groups.items())]
    for clock in CLOCKS:
        members = [gate for gate in gates if gate["clock"] == clock]
        if members:
            table.append(gate_row(f"all {clock} gates", clock, members))
    lines += simple_table(["Module", "Clock", "Gates", "Copies", "Registers", "Mean", "Least", "Most", "Weighted"],
                          table, "<<>>>>>>>")

    core_gates = [gate for gate in gates if gate["clock"] == "CORE_CLK"]
    gated = sum(len(gate["registers"]) for gate in core_gates)
    passed = sum(len(gate["registers"]) * gate["open"] for gate in core_gates)
    core_registers = sum(cell["registers"] for cell in cells.values() if cell["clock"] == "CORE_CLK")
    lines += paragraph(
        f"Of the {core_registers} registers on CORE_CLK, {gated} ({percent(gated, core_registers)} %) sit "
        f"behind a clock gate, and these see {percent(passed, gated)} % of the CORE_CLK edges. "
        f"Counting the ungated registers as always clocked, the CORE_CLK registers see "
        f"{percent(passed + core_registers - gated, core_registers)} % of the edges.")
    if differing:
        lines += paragraph(f"{len(differing)} gate copies have an enable activity unlike their RTL gate's, "
                           f"first ``{differing[0]}``.")

    path.parent.mkdir(parents=True, exist_ok=True)
    scratch = path.with_name(path.name + ".new")
    scratch.write_text("\n".join(lines).rstrip() + "\n")
    os.replace(scratch, path)
    return total, signoff_sum, all_total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock network power by kind and clock gate use")
    parser.add_argument("--signoff", default="build/signoff/ribwort_rmsc_133", help="sign-off output folder")
    parser.add_argument("--instances", default="", help="power by instance, by default power/instances.tsv there")
    parser.add_argument("--config", default="signoff/ribwort_rmsc_133.toml",
                        help="sign-off configuration, for its macro_mw entries")
    parser.add_argument("--odb", default="", help="database, by default layout/final.odb there")
    parser.add_argument("--out", default="build/flow/reports/clock_power.rst")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--limit-mw", type=float, default=None, help="clock network power allowed, in mW")
    args = parser.parse_args()

    start = time.monotonic()
    signoff = Path(args.signoff).resolve()
    out = Path(args.out).resolve()
    work = out.parent
    try:
        odb = existing(args.odb or signoff / "layout/final.odb", "database")
        instances = existing(args.instances or signoff / "power/instances.tsv", "power by instance")
        clocks_log = existing(signoff / "power/clocks.log", "sign-off clock grouping")
        activity_path = existing(signoff / "activity/activity.tcl", "workload activity")
        report = existing(signoff / "report.json", "sign-off report")

        power = read_instances(instances)
        groups, clocks = read_groups(clocks_log)
        figures = read_figures(report)
        activity = read_activity(activity_path)
        work.mkdir(parents=True, exist_ok=True)
        design, problems = parse_cells(dump_cells(odb, work, args.threads))
        rows, clock_group, more = by_kind(design, power, groups, instances)
        problems += more
        if problems:
            for problem in problems:
                print(f"FAIL  {problem}")
            raise ClockPowerError(f"{len(problems)} problems with the clock cells and pins")
        # The configuration's macro entries are in the command's total but
        # in no instance's row
        entries = macro_entries(Path(args.config))
        entries_mw = sum(entries.get(values["cell"], 0.0) for values in power.values())
        chip = sum(values["total_w"] for values in power.values()) * 1e3 + entries_mw
        if abs(chip - figures["power_mw"]) > 0.01:
            raise ClockPowerError(f"{instances} sums to {chip:.3f} mW, and {report} gives {figures['power_mw']:.3f} mW: "
                                  "they are not from one run")
        gates, differing = gate_use(design, activity, activity_path)
        total, signoff_sum, all_total = write_report(out, args.signoff, design, power, rows, clock_group, gates,
                                                     differing, figures, clocks)
    except ClockPowerError as error:
        print(f"clock_power: FAIL {error}, nothing written")
        return 1

    print(f"clock_power: clock network {total * 1e3:.3f} mW, sign-off {figures['clock_power_mw']:.3f} mW; "
          f"chip {all_total * 1e3 + entries_mw:.3f} mW with {entries_mw:.3f} mW of macro entries, "
          f"sign-off {figures['power_mw']:.3f} mW")
    print(f"clock_power: wrote {out} in {time.monotonic() - start:.1f} s")
    if args.limit_mw is not None:
        if total * 1e3 > args.limit_mw:
            print(f"FAIL  clock_power: clock network {total * 1e3:.3f} mW, at most {args.limit_mw:.1f} mW")
            return 1
        print(f"PASS  clock_power: clock network {total * 1e3:.3f} mW, at most {args.limit_mw:.1f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
