#!/usr/bin/env python3
# ============================================================================
# datasheet.py : interface timing tables from the check reports
# ============================================================================

import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

CORNERS = {"slow": "1.08 V and 125 C", "fast": "1.32 V and -40 C"}
LOG_NAMES = [f"{script}_{corner}" for corner in CORNERS for script in ("clock_checks", "port_checks")]

SENSOR_PINS = [f"sen_data[{bit}]" for bit in range(12)] + ["sen_lv", "sen_fv"]
SERIALIZER_PINS = [f"ser_data[{bit}]" for bit in range(12)] + ["ser_lv", "ser_fv"]

NUMBER = r"-?\d+\.\d+"
TOOL_LINE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\]")
STATUS_LINE = re.compile(r"^(PASS|FAIL|IDEAL) +(\w+) +(.*)$")
LIMIT_TEXT = re.compile(rf"^({NUMBER}) ns\b.*, at most (\d+(?:\.\d+)?)$")


class DatasheetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def sdc_value(text, pattern, what, path):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise DatasheetError(f"{path}: no {what}")
    if len(set(found)) != 1:
        raise DatasheetError(f"{path}: {what} differs between lines: {sorted(set(found))}")
    return found[0]


def read_constraints(path):
    """Windows, load, drive and derates that the checks were timed against."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DatasheetError(f"cannot read {path}: {error.strerror}")
    sensor_ports = r"\$sensor_inputs\s*$"
    serializer_ports = r"(?:-clock_fall -add_delay )?\$serializer_outputs\s*$"
    return {
        "sensor_setup": float(sdc_value(
            text, rf"^set_input_delay -clock PCLK_IN -max \[expr \{{\$pclk_period - ([\d.]+)\}}\] +{sensor_ports}",
            "sensor input delay -max", path)),
        "sensor_hold": float(sdc_value(
            text, rf"^set_input_delay -clock PCLK_IN -min ([\d.]+) +{sensor_ports}",
            "sensor input delay -min", path)),
        "serializer_setup": float(sdc_value(
            text, rf"^set_output_delay -clock OCLK -max +([\d.]+) +{serializer_ports}",
            "serializer output delay -max", path)),
        "serializer_hold": -float(sdc_value(
            text, rf"^set_output_delay -clock OCLK -min +(-?[\d.]+) +{serializer_ports}",
            "serializer output delay -min", path)),
        "load": float(sdc_value(text, r"^set_load ([\d.]+) \[all_outputs\]", "output load", path)),
        "drive": sdc_value(text, r"^set_driving_cell -lib_cell (\S+) .*\[all_inputs\]", "input driving cell", path),
        "early": float(sdc_value(text, r"^set_timing_derate -early ([\d.]+) -cell_delay", "early derate", path)),
        "late": float(sdc_value(text, r"^set_timing_derate -late +([\d.]+) -cell_delay", "late derate", path)),
    }


# ----------------------------------------------------------------------------
# Check logs
# ----------------------------------------------------------------------------

class CheckLog:
    def __init__(self, name, path):
        self.name = name
        self.path = Path(path)
        try:
            self.lines = self.path.read_text().splitlines()
        except OSError as error:
            raise DatasheetError(f"{name}: cannot read {path}: {error.strerror}")
        self.script, self.corner = name.rsplit("_", 1)

    def fail(self, index, message):
        raise DatasheetError(f"{self.path}:{index + 1}: {message}")

    def find(self, pattern, what):
        """Index and match of the one line that matches."""
        found = [(index, match) for index, line in enumerate(self.lines)
                 if (match := re.match(pattern, line))]
        if not found:
            raise DatasheetError(f"{self.path}: {what} is missing")
        if len(found) > 1:
            self.fail(found[1][0], f"{what} appears more than once")
        return found[0]

    def header(self):
        index, match = self.find(rf"^{self.script} on (\S+), corner (\w+)$", "the header line")
        database, corner = match.groups()
        if corner != self.corner:
            self.fail(index, f"corner {corner}, expected {self.corner}")
        if any(re.match(r"^case: ", line) for line in self.lines):
            raise DatasheetError(f"{self.path}: the checks ran with a case edit")
        index, match = self.find(r"^parasitics (.*), clocks (.*), functional mode$", "the parasitics line")
        parasitics, clocks = match.groups()
        if clocks != "propagated":
            self.fail(index, f"clocks {clocks}, the figures need propagated clocks")
        kind = "SPEF" if parasitics.startswith("SPEF ") else parasitics
        return database, kind

    def complete(self):
        self.find(rf"^{self.script}: \d+ passed, \d+ failed, \d+ on ideal clocks$", "the summary line")

    def status(self, item):
        """Status and text of a check's result line."""
        index, match = self.find(rf"^(PASS|FAIL|IDEAL) +{item} +(.*)$", f"the {item} result")
        status, text = match.groups()
        if status == "IDEAL":
            self.fail(index, f"{item} rests on ideal clocks")
        if text.startswith("not computed"):
            self.fail(index, f"{item} {text}")
        return index, status, text

    def limited(self, item):
        """Value and limit of a result line such as '0.380 ns ..., at most 0.8'."""
        index, status, text = self.status(item)
        match = LIMIT_TEXT.match(text)
        if not match:
            self.fail(index, f"cannot read a value and limit from '{text}'")
        return float(match.group(1)), float(match.group(2)), status

    def table(self, title, columns, pins, values, item):
        """Rows of a pin table, from its title to its result line."""
        index, _ = self.find(rf"^{re.escape(title)}$", f"table '{title}'")
        index += 1
        if index >= len(self.lines) or self.lines[index].split() != columns:
            self.fail(index, f"expected the column line '{' '.join(columns)}'")
        row_pattern = re.compile(rf"^  (\S+)((?: +{NUMBER}){{{values}}})$")
        rows = {}
        for index in range(index + 1, len(self.lines)):
            line = self.lines[index]
            if TOOL_LINE.match(line):
                continue
            if STATUS_LINE.match(line):
                break
            match = row_pattern.match(line)
            if not match:
                self.fail(index, f"cannot read '{line}' in table '{title}'")
            pin = match.group(1)
            if pin in rows:
                self.fail(index, f"{pin} twice in table '{title}'")
            rows[pin] = [float(value) for value in match.group(2).split()]
        else:
            raise DatasheetError(f"{self.path}: table '{title}' ends without its result line")
        self.status(item)
        if list(rows) != pins:
            missing = [pin for pin in pins if pin not in rows]
            extra = [pin for pin in rows if pin not in pins]
            raise DatasheetError(f"{self.path}: table '{title}' has pins out of place "
                                 f"(missing {missing}, unexpected {extra})")
        return rows

    def misses(self, item, rows):
        """Pins with negative slack, which must agree with the result line."""
        index, status, _ = self.status(item)
        negative = [pin for pin, slacks in rows.items() if min(slacks) < 0.0]
        if status == "PASS" and negative:
            self.fail(index, f"{item} passes with negative slack at {', '.join(negative)}")
        if status == "FAIL":
            negative = [pin for pin, slacks in rows.items() if min(slacks) <= 0.0]
            if not negative:
                self.fail(index, f"{item} fails with no negative slack in its table")
        return negative

    def oclk(self):
        """Period, high times, duty and edge delays of OCLK at the oclk pin,
        with the allowed range and the check's verdict."""
        _, match = self.find(
            rf"^  OCLK at the oclk pin, period ({NUMBER}) ns, high time ({NUMBER}) to ({NUMBER}) ns allowed "
            rf"\(({NUMBER}) \+- ({NUMBER})\)$", "the OCLK duty range line")
        period, shortest, longest = (float(value) for value in match.groups()[:3])
        figures = {"period": period}
        for min_max in ("max", "min"):
            _, match = self.find(
                rf"^  oclk pin \({min_max}\) +OCLK +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER})%$",
                f"the oclk pin ({min_max}) line")
            rise, fall, _, high, duty = (float(value) for value in match.groups())
            figures[min_max] = {"rise": rise, "fall": fall, "high": high, "duty": duty}

        index, status, text = self.status("oclk_duty")
        match = re.match(rf"^({NUMBER})% \(late edges\) and ({NUMBER})% \(early edges\), "
                         rf"({NUMBER})% to ({NUMBER})%$", text)
        if not match:
            self.fail(index, f"cannot read the duty cycles and their range from '{text}'")
        late, early, lowest, highest = (float(value) for value in match.groups())
        if (late, early) != (figures["max"]["duty"], figures["min"]["duty"]):
            self.fail(index, "oclk_duty gives other duty cycles than the oclk pin lines")
        if status == "PASS" and not all(lowest <= duty <= highest for duty in (late, early)):
            self.fail(index, "oclk_duty passes with a duty cycle outside its range")
        if status == "FAIL" and all(lowest < duty < highest for duty in (late, early)):
            self.fail(index, "oclk_duty fails with both duty cycles inside its range")
        figures["range"] = (shortest, longest, lowest, highest)
        figures["status"] = status
        return figures

    def window_edges(self):
        """Driving cell and stated edge at which the sensor window was timed."""
        _, match = self.find(
            rf"^Sensor window edges: driving cell (\S+) and ({NUMBER}) ns at the pins, worse slack of the two$",
            "the sensor window's edges")
        return match.group(1), float(match.group(2))

    def sensor_edge(self):
        _, match = self.find(
            rf"^Sensor inputs, data minus clock at the capture register \(ns\), ({NUMBER}) ns edges at the pins$",
            "the sensor spread table")
        return float(match.group(1))


def read_logs(checks, overrides):
    paths = {name: Path(checks) / f"{name}.log" for name in LOG_NAMES}
    for name, path in overrides.items():
        if name not in paths:
            raise DatasheetError(f"--log {name}: the logs are {', '.join(LOG_NAMES)}")
        paths[name] = Path(path)
    missing = [str(path) for path in paths.values() if not path.is_file()]
    if missing:
        raise DatasheetError(f"missing check log: {', '.join(missing)}")
    return {name: CheckLog(name, path) for name, path in paths.items()}


def gather(logs, constraints):
    """Every figure of the datasheet, by corner. Each log is read on its own
    before the logs are compared, so that a damaged log names its own line."""
    sources = {name: log.header() for name, log in logs.items()}
    figures = {"corners": {}}
    for corner in CORNERS:
        port = logs[f"port_checks_{corner}"]
        clock = logs[f"clock_checks_{corner}"]
        sensor = port.table("Sensor window, PCLK_IN rise at pclk_in (slack, ns)",
                            ["pin", "setup", "hold"], SENSOR_PINS, 2, "sensor_window")
        serializer = port.table("Serializer window, OCLK at oclk, each edge (slack, ns)",
                                ["pin", "setup^", "hold^", "setupv", "holdv"], SERIALIZER_PINS, 4,
                                "serializer_window")
        oclk = port.oclk()
        high = oclk["min"]["high"]
        low = oclk["period"] - high

        # The input delays place the data edges at the ends of the window,
        # so the time that an input needs is the window less its slack.
        inputs = {pin: (constraints["sensor_setup"] - setup, constraints["sensor_hold"] - hold)
                  for pin, (setup, hold) in sensor.items()}

        # An output changes once between two OCLK edges. It holds for the
        # hold window plus the hold slack after one edge and settles the
        # setup window plus the setup slack before the next. setup^ and
        # hold^ are the checks at the rising edge, setupv and holdv those at
        # the falling edge. The setup checks take the early clock, so the
        # time between the edges is the high or low time of the early edges.
        outputs = {}
        for pin, (setup_rise, hold_rise, setup_fall, hold_fall) in serializer.items():
            outputs[pin] = (
                constraints["serializer_hold"] + hold_rise,
                high - constraints["serializer_setup"] - setup_fall,
                constraints["serializer_hold"] + hold_fall,
                low - constraints["serializer_setup"] - setup_rise,
            )

        figures["corners"][corner] = {
            "inputs": inputs,
            "outputs": outputs,
            "sensor_misses": port.misses("sensor_window", sensor),
            "serializer_misses": port.misses("serializer_window", serializer),
            "oclk": oclk,
            "edge": port.sensor_edge(),
            "window_edges": port.window_edges(),
            "limited": {
                "sensor_spread": port.limited("sensor_spread"),
                "switch_spread_rise": port.limited("switch_spread_rise"),
                "switch_spread_fall": port.limited("switch_spread_fall"),
                "capture_skew": clock.limited("capture_skew"),
                "core_skew_rise": clock.limited("core_skew_rise"),
                "core_insertion": clock.limited("core_insertion"),
            },
        }

    # Checked last, so that a cut log names the line where it ends
    for log in logs.values():
        log.complete()

    databases = {database for database, _ in sources.values()}
    kinds = {kind for _, kind in sources.values()}
    if len(databases) != 1 or len(kinds) != 1:
        raise DatasheetError("the logs come from different checks: "
                             + ", ".join(f"{name} on {database} ({kind})"
                                         for name, (database, kind) in sources.items()))
    figures["database"] = databases.pop()
    figures["parasitics"] = kinds.pop()

    edges = {figures["corners"][corner]["edge"] for corner in CORNERS}
    if len(edges) != 1:
        raise DatasheetError(f"the sensor spread was timed at different input edges: {sorted(edges)}")
    figures["edge"] = edges.pop()
    window_edges = {figures["corners"][corner]["window_edges"] for corner in CORNERS}
    if len(window_edges) != 1:
        raise DatasheetError(f"the sensor window was timed at different input edges: {sorted(window_edges)}")
    figures["window_edges"] = window_edges.pop()
    if figures["window_edges"][0] != constraints["drive"]:
        raise DatasheetError(f"the sensor window was timed with driving cell {figures['window_edges'][0]}, "
                             f"the constraints give {constraints['drive']}")
    return figures


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def simple_table(groups, header, rows, align):
    """RST simple table. groups is a list of (title, column count) spanning
    the header, or empty. align holds '<' or '>' for each column."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    start = 0
    for title, count in groups:
        span = sum(widths[start:start + count]) + 2 * (count - 1)
        if len(title) > span:
            widths[start + count - 1] += len(title) - span
        start += count
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        text = "  ".join(f"{cell:{mark}{width}}" for cell, mark, width in zip(cells, align, widths))
        return text.rstrip()

    lines = [border]
    if groups:
        cells = []
        underline = []
        start = 0
        for title, count in groups:
            span = sum(widths[start:start + count]) + 2 * (count - 1)
            cells.append(f"{title:<{span}}")
            underline.append("-" * span)
            start += count
        lines.append("  ".join(cells).rstrip())
        lines.append("  ".join(underline))
    lines.append(line(header))
    lines.append(border)
    lines.extend(line(row) for row in rows)
    lines.append(border)
    return lines


def ns(value):
    return f"{value:.3f}"


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def join_phrases(phrases):
    return phrases[0] if len(phrases) == 1 else ", ".join(phrases[:-1]) + " and " + phrases[-1]


def window_sentence(kind, corners, key, section):
    if not any(corners[corner][key] for corner in CORNERS):
        return paragraph(f"Every {kind} meets the window of section {section} at both corners.")
    text = []
    for corner in CORNERS:
        pins = corners[corner][key]
        if pins:
            verb = "misses" if len(pins) == 1 else "miss"
            names = join_phrases([f"``{pin}``" for pin in pins])
            text += paragraph(f"At the {corner} corner {names} {verb} the window of section {section}.")
    return text


def write_document(figures, constraints, run, commit):
    corners = figures["corners"]
    parasitics = ("extracted parasitics" if figures["parasitics"] == "SPEF"
                  else f"parasitics {figures['parasitics']}")
    stage = Path(figures["database"]).stem
    load = f"{constraints['load']:g} pF"

    text = [
        ".. ============================================================================",
        ".. interface_timing.rst : timing at the pins, generated",
        ".. ============================================================================",
        "..",
        f".. Generated by scripts/datasheet.py from the check reports of run {run}",
        f".. (commit {commit}). It must not be edited by hand, because make datasheet",
        ".. rewrites it from the next run's reports.",
        "",
    ]
    text += heading("3.5 Timing at the pins", "-")
    text += paragraph(
        f"The figures in this section were measured by the chip's own timing checks on "
        f"the {stage} database of run {run} (commit {commit}), with {parasitics}, in "
        f"functional mode. The slow corner is {CORNERS['slow']}, the fast corner "
        f"{CORNERS['fast']}. The setup, hold and change times keep the clock uncertainty "
        f"of section 3.1 as margin, and every cell and wire delay carries the on-chip "
        f"variation derate of the constraints ({constraints['early']:.2f} early, {constraints['late']:.2f} late).")
    text += paragraph("The conditions at the pins are given in the table.")
    text += simple_table([], ["Condition", "Value"], [
        ["Load on every output", load],
        ["Sensor input edges, for setup and hold (the worse of the two)",
         f"``{constraints['drive']}`` driving the pin, and {figures['window_edges'][1]:.1f} ns"],
        ["Sensor input edge (10% to 90%), for the spread", f"{figures['edge']:.1f} ns"],
        ["Driving cell on the other inputs", f"``{constraints['drive']}``"],
    ], "<<")

    # Sensor port
    text += [""] + heading("3.5.1 Sensor port", "~")
    text += paragraph(
        "The table gives the setup and hold time that each sensor input needs at its pin "
        "against the rising edge of ``pclk_in``, in ns.")
    text += paragraph(
        f"Setup is the window's {constraints['sensor_setup']:.1f} ns before the edge less the setup "
        f"slack of the window check, and hold is the window's {constraints['sensor_hold']:.1f} ns "
        f"after the edge less the hold slack, so a negative hold would allow the input to "
        f"change before the edge.")
    rows = [[f"``{pin}``"] + [ns(value) for corner in CORNERS for value in corners[corner]["inputs"][pin]]
            for pin in SENSOR_PINS]
    rows.append(["all pins"] + [ns(max(corners[corner]["inputs"][pin][index] for pin in SENSOR_PINS))
                             for corner in CORNERS for index in (0, 1)])
    text += simple_table([("Pin", 1), ("Slow corner", 2), ("Fast corner", 2)],
                         ["..", "Setup", "Hold", "Setup", "Hold"], rows, "<>>>>")
    text += [""] + window_sentence("input", corners, "sensor_misses", "3.2")

    # Serializer port
    text += heading("3.5.2 Serializer port", "~")
    text += paragraph(
        f"The tables give the earliest and the latest change of each serializer output "
        f"into {load} after each edge of OCLK at the ``oclk`` pin, in ns.")
    text += paragraph(
        f"The earliest change is the window's {constraints['serializer_hold']:.1f} ns after the edge "
        f"plus the hold slack at that edge. The latest change is the time to the next edge, "
        f"which is the high or low time of OCLK with its earliest edges (section 3.5.3), less "
        f"the window's {constraints['serializer_setup']:.1f} ns before that edge and the setup "
        f"slack there. An output is therefore valid from its latest change after one edge to "
        f"its earliest change after the next.")
    for corner in CORNERS:
        outputs = corners[corner]["outputs"]
        rows = [[f"``{pin}``"] + [ns(value) for value in outputs[pin]] for pin in SERIALIZER_PINS]
        rows.append(["all pins"] + [ns(function(outputs[pin][index] for pin in SERIALIZER_PINS))
                                    for index, function in enumerate((min, max, min, max))])
        text += paragraph(f"At the {corner} corner the outputs change as follows.")
        text += simple_table([("Pin", 1), ("After a rising edge", 2), ("After a falling edge", 2)],
                             ["..", "Earliest", "Latest", "Earliest", "Latest"], rows, "<>>>>")
        text += [""]
    text += window_sentence("output", corners, "serializer_misses", "3.3")

    # OCLK
    text += heading("3.5.3 OCLK at the pin", "~")
    text += paragraph(
        "The table gives the period, high time and edge delays of OCLK at the ``oclk`` "
        "pin, in ns. The high time is given for the latest and for the earliest arrival "
        "of both edges, with the duty cycle in parentheses, beside the range that section "
        "3.1 guarantees at every corner. The edge delays run from the matching "
        "``core_clk`` edge at its pin.")

    ranges = {corners[corner]["oclk"]["range"] for corner in CORNERS}
    if len(ranges) != 1:
        raise DatasheetError(f"the OCLK high time has different ranges at the two corners: {sorted(ranges)}")
    shortest, longest, lowest, highest = ranges.pop()
    guaranteed = f"{shortest:.4f} to {longest:.4f} ({lowest:.2f}% to {highest:.2f}%)"

    def oclk_row(title, cell, limit=""):
        return [title] + [cell(corners[corner]["oclk"]) for corner in CORNERS] + [limit]

    text += simple_table([], ["Figure", "Slow", "Fast", "Guaranteed"], [
        oclk_row("Period", lambda oclk: ns(oclk["period"])),
        oclk_row("High time, late edges",
                 lambda oclk: f"{ns(oclk['max']['high'])} ({oclk['max']['duty']:.2f}%)", guaranteed),
        oclk_row("High time, early edges",
                 lambda oclk: f"{ns(oclk['min']['high'])} ({oclk['min']['duty']:.2f}%)", guaranteed),
        oclk_row("Rising edge after ``core_clk`` rising",
                 lambda oclk: f"{ns(oclk['min']['rise'])} to {ns(oclk['max']['rise'])}"),
        oclk_row("Falling edge after ``core_clk`` falling",
                 lambda oclk: f"{ns(oclk['min']['fall'])} to {ns(oclk['max']['fall'])}"),
    ], "<>>>")
    text += [""]
    outside = [corner for corner in CORNERS if corners[corner]["oclk"]["status"] != "PASS"]
    if outside:
        where = "both corners" if len(outside) == len(CORNERS) else f"the {outside[0]} corner"
        text += paragraph(f"In run {run} the high time of OCLK at {where} is outside the guaranteed range.")
    else:
        text += paragraph("The high time of OCLK is within the guaranteed range at both corners, "
                          "for the late and the early edges.")
    text.pop()

    # Spreads and clocks
    text += [""] + heading("3.5.4 Spreads, skew and insertion delay", "~")
    text += paragraph(
        "The table gives the spreads of sections 3.2 and 3.3 and the chip's own clock "
        "skew and insertion delay against their limits, in ns.")
    titles = [
        ("sensor_spread", f"Sensor data-minus-clock spread, {figures['edge']:.1f} ns edges",
         "sensor data-minus-clock spread"),
        ("switch_spread_rise", "Serializer switching spread, rising-edge bank",
         "switching spread of the rising-edge bank"),
        ("switch_spread_fall", "Serializer switching spread, falling-edge bank",
         "switching spread of the falling-edge bank"),
        ("capture_skew", "PCLK_IN skew among the capture registers", "PCLK_IN capture skew"),
        ("core_skew_rise", "CORE_CLK skew among the rising-edge sinks", "CORE_CLK skew"),
        ("core_insertion", "CORE_CLK insertion delay from ``core_clk``", "CORE_CLK insertion delay"),
    ]
    rows = []
    misses = []
    for item, title, phrase in titles:
        limits = {corners[corner]["limited"][item][1] for corner in CORNERS}
        if len(limits) != 1:
            raise DatasheetError(f"{item} has different limits at the two corners: {sorted(limits)}")
        rows.append([title, f"{limits.pop():.1f}"]
                    + [ns(corners[corner]["limited"][item][0]) for corner in CORNERS])
        over = [corner for corner in CORNERS if corners[corner]["limited"][item][2] != "PASS"]
        if over:
            where = "both corners" if len(over) == len(CORNERS) else f"the {over[0]} corner"
            misses.append(f"the {phrase} at {where}")
    text += simple_table([], ["Figure", "Limit", "Slow", "Fast"], rows, "<>>>")
    text += [""]
    if misses:
        verb = "is" if len(misses) == 1 else "are"
        text += paragraph(f"In run {run} {join_phrases(misses)} {verb} over the limit.")
    else:
        text += paragraph("Every figure in the table is within its limit at both corners.")
    while text[-1] == "":
        text.pop()
    return "\n".join(text) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="interface timing tables from the check reports")
    parser.add_argument("--checks", default="build/checks", help="folder of the check logs")
    parser.add_argument("--log", action="append", default=[], metavar="NAME=FILE",
                        help="take one log from elsewhere, e.g. port_checks_slow=build/fp3/port_slow.log")
    parser.add_argument("--run", required=True, help="run name written in the document, e.g. full-4")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="doc/interface_timing.rst")
    args = parser.parse_args()

    try:
        if not args.run.strip() or not args.commit.strip():
            raise DatasheetError("--run and --commit must name the run and its commit")
        overrides = {}
        for entry in args.log:
            name, separator, path = entry.partition("=")
            if not separator or not path:
                raise DatasheetError(f"--log {entry}: expected NAME=FILE")
            overrides[name] = path
        constraints = read_constraints(args.sdc)
        figures = gather(read_logs(args.checks, overrides), constraints)
        document = write_document(figures, constraints, args.run.strip(), args.commit.strip())
    except DatasheetError as error:
        print(f"datasheet: FAIL {error}, nothing written", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    scratch = out.with_name(out.name + ".new")
    scratch.write_text(document)
    os.replace(scratch, out)
    print(f"datasheet: wrote {out} from {figures['database']} ({figures['parasitics']}), run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
