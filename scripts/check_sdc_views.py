#!/usr/bin/env python3
# ============================================================================
# check_sdc_views.py : SDC views against their speed grade
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CORE_PERIODS = {"133": 7.5, "117": 8.503}
VIEW_NAME = re.compile(r"_(func|shift|capture)(?:_(133|117))?\.\w+$")
TCL_COMMANDS = {"set", "if", "foreach", "proc", "source", "expr", "dict", "puts"}
DECIMAL = re.compile(r"-?\b\d+\.\d+\b")


def commands(path):
    """Commands of a file with their line and brace depth, continuations joined"""
    joined, start, depth, text = [], None, 0, ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start, text = number, ""
        text += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        joined.append((start, depth, " ".join(text.split())))
        depth += text.count("{") - text.count("}")
        start = None
    return joined


def without(pattern, text):
    while True:
        stripped = re.sub(pattern, "", text)
        if stripped == text:
            return text
        text = stripped


def clock_names(text):
    names = []
    for group in re.findall(r"get_clocks\s+(\{[^}]*\}|\S+?)\]", text):
        names += group.strip("{}").split()
    return names


def value(text):
    words = without(r"\[[^\[\]]*\]", text).split()[1:]
    found = [word for word in words if not word.startswith("-") or DECIMAL.fullmatch(word)]
    return found[0] if found else "none"


def check(path, grade):
    problems, tcl = [], []
    clocks, propagated, all_propagated = [], set(), False
    core_clock_period, crossing_bound = None, None
    for line, depth, text in commands(path):
        # Braces keep a $ from substitution, as in an escaped name
        word = text.split()[0]
        if "$" in without(r"\{[^{}]*\}", text) or word in TCL_COMMANDS:
            tcl.append(f"line {line}: {text[:50]}")
        if depth:
            continue
        name = re.search(r"-name\s+(\S+)", text)
        if word in ("create_clock", "create_generated_clock") and name:
            clocks.append(name.group(1))
            period = re.search(r"-period\s+(\S+)", text)
            if name.group(1) == "CORE_CLK" and period:
                core_clock_period = period.group(1)
        if word == "set_propagated_clock":
            all_propagated |= "all_clocks" in text
            propagated.update(clock_names(text))
        crossing = re.search(r"-from \[get_clocks \{?PCLK_IN\}?\] -to \[get_clocks \{?CORE_CLK\}?\]", text)
        if word == "set_max_delay" and crossing:
            crossing_bound = value(text)

    if tcl:
        problems.append(f"{len(tcl)} commands are Tcl, not plain SDC, the first at {tcl[0]}")
    for clock in clocks:
        if not all_propagated and clock not in propagated:
            problems.append(f"clock {clock} is not propagated")
    if not clocks:
        problems.append("no clock")

    if grade:
        period = CORE_PERIODS[grade]
        bounds = [("PCLK_IN to CORE_CLK bound", crossing_bound)]
        if "_func_" in path.name:
            bounds.append(("CORE_CLK period", core_clock_period))
        for label, found in bounds:
            if found is None or not DECIMAL.fullmatch(found) or abs(float(found) - period) > 0.0005:
                problems.append(f"{label} is {found}, not speed grade {grade}'s {period:.3f} ns")
    return problems


def grade_pairs(paths):
    """Views of one mode at both grades must differ in their values alone"""
    problems = []
    by_mode = {}
    for path in paths:
        mode, grade = VIEW_NAME.search(path.name).groups()
        if grade:
            by_mode.setdefault(mode, {})[grade] = path
    for mode, views in sorted(by_mode.items()):
        if len(views) != 2:
            continue
        masked = {grade: [DECIMAL.sub("N", text) for _, _, text in commands(path)] for grade, path in views.items()}
        for number, (at_133, at_117) in enumerate(zip(masked["133"], masked["117"]), 1):
            if at_133 != at_117:
                problems.append(f"{mode}: command {number} differs beyond its values: {at_133[:60]}")
                break
        if len(masked["133"]) != len(masked["117"]):
            problems.append(f"{mode}: {len(masked['133'])} commands at 133 and {len(masked['117'])} at 117")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", type=Path)
    paths = parser.parse_args().views

    failed = False
    for path in paths:
        match = VIEW_NAME.search(path.name)
        if not path.is_file() or not match:
            print(f"check_sdc_views: {path}: missing, or not named for a mode")
            failed = True
            continue
        problems = check(path, match.group(2))
        for problem in problems:
            print(f"check_sdc_views: {path}: {problem}")
        if not problems:
            print(f"check_sdc_views: {path}: plain, every clock propagated"
                  + (f", speed grade {match.group(2)}" if match.group(2) else ""))
        failed |= bool(problems)

    if not failed:
        for problem in grade_pairs(paths):
            print(f"check_sdc_views: {problem}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
