#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power by group, RTL unit and clock gating
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from clock_power import (KINDS, ClockPowerError, by_kind, dump_cells, existing, heading, macro_entries, paragraph,
                         parse_cells, percent, read_activity, read_figures, read_groups, read_instances, simple_table)

ROOT = Path(__file__).resolve().parent.parent

GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
PARTS = {"internal_w": "internal", "switching_w": "switching", "leakage_w": "leakage"}
TOLERANCE_MW = 0.01

# RTL units in table order, each with the module paths that it holds. A
# module that none names is a unit of its own two levels down, u_core/u_name.
UNITS = [
    ("u_capture",                        ["u_core/u_capture", "u_core/u_capture/*"]),
    ("u_config",                         ["u_core/u_config", "u_core/u_config/*"]),
    ("u_linebuf",                        ["u_core/u_linebuf"]),
    ("u_linebuf/u_raw_rows",             ["u_core/u_linebuf/u_raw_rows"]),
    ("u_linebuf/u_raw_rows/u_window",    ["u_core/u_linebuf/u_raw_rows/u_window"]),
    ("u_linebuf/u_raw[0-3]",             ["u_core/u_linebuf/u_raw[0-9]", "u_core/u_linebuf/u_raw[0-9]/u_observe_*"]),
    ("u_linebuf/u_raw[0-3]/u_collar",    ["u_core/u_linebuf/u_raw[0-9]/u_collar"]),
    ("u_linebuf/u_weight_rows",          ["u_core/u_linebuf/u_weight_rows"]),
    ("u_linebuf/u_weight_filter",        ["u_core/u_linebuf/u_weight_filter"]),
    ("u_linebuf/u_weight[0-1]",          ["u_core/u_linebuf/u_weight[0-9]",
                                          "u_core/u_linebuf/u_weight[0-9]/u_observe_*"]),
    ("u_linebuf/u_weight[0-1]/u_collar", ["u_core/u_linebuf/u_weight[0-9]/u_collar"]),
    ("u_linebuf/u_fused_rows",           ["u_core/u_linebuf/u_fused_rows"]),
    ("u_linebuf/u_fused_rows/u_window",  ["u_core/u_linebuf/u_fused_rows/u_window"]),
    ("u_linebuf/u_fused[0-3]",           ["u_core/u_linebuf/u_fused[0-9]",
                                          "u_core/u_linebuf/u_fused[0-9]/u_observe_*"]),
    ("u_linebuf/u_fused[0-3]/u_collar",  ["u_core/u_linebuf/u_fused[0-9]/u_collar"]),
    ("u_memtest",                        ["u_core/u_memtest", "u_core/u_memtest/*"]),
    ("u_fusion",                         ["u_core/u_fusion", "u_core/u_fusion/*"]),
    ("u_remosaic",                       ["u_core/u_remosaic", "u_core/u_remosaic/*"]),
    ("u_output",                         ["u_core/u_output", "u_core/u_output/u_*_rst_sync",
                                          "u_core/u_output/u_*_mux", "u_core/u_output/u_*_inv",
                                          "u_core/u_output/u_*_or"]),
    ("u_output/u_compand",               ["u_core/u_output/u_compand", "u_core/u_output/u_compand/*"]),
    ("u_output/u_fifo",                  ["u_core/u_output/u_fifo", "u_core/u_output/u_fifo/*"]),
    ("u_core reset synchronizers",       ["u_core/u_*_rst_sync"]),
    ("u_core",                           ["u_core"]),
    ("chip top rise delays",             ["u_rise_delay_*", "g_sen_delay[[]*[]].u_rise_delay"]),
]

# Classes outside the RTL units, in table order
CLASSES = {
    "scan":       "scan enable, test mode and scan port buffers",
    "observe":    "macro observe taps",
    "reset":      "reset tree buffers",
    "enable":     "clock gate enable buffers",
    "hold":       "hold buffers",
    "repair":     "repair buffers",
    "pad_drive":  "output pad drive buffers",
    "spare":      "spare cells",
    "tie":        "tie cells",
    "filler":     "filler, decap and tap cells",
    "antenna":    "antenna diodes",
    "pad_ring":   "pad ring",
    "idle_clock": "clock cells clocking no register",
    "held_gate":  "clock gates held by test_mode and their buffers",
    "dangling":   "logic reaching no register",
}

# Flow-added cells by the names that the flow gives them
FLOW_NAMES = [
    ("scan",      r"scan_en_tree_\w+|test_mode_chain_\d+|scan_(in|out)_buffer_\d+|bank_scan_tap_\d+"),
    ("observe",   r"observe_tap_\d+"),
    ("reset",     r"reset_tree_\w+"),
    ("enable",    r"clock_enable_\d+"),
    ("hold",      r"hold\d+|eco_hold_\d+"),
    ("repair",    r"(place|fanout|wire|load_slew|max_cap|rebuffer|split)\d+|eco_drive_\d+"),
    ("pad_drive", r"\w+_pad_drive"),
    ("held_gate", r"_\d+__split_\d+(_drive)?|_\d+__drive"),
]
SERVING = {CLASSES[key] for key, _ in FLOW_NAMES}

ANONYMOUS      = re.compile(r"_\d+_")
SCAN_PINS      = {"SCD", "SCE"}
CLOCK_PINS     = {"CLK", "GATE", "GATE_N"}
QUIET          = 0.01
SERVED_LEAST_W = 5e-6
MACRO_COLUMNS  = ["instance", "kind", "reads", "writes", "read_pj", "write_pj", "energy_nj", "mw"]


class PowerSplitError(ClockPowerError):
    pass


def mw(watts):
    return f"{watts * 1e3:.3f}" if abs(watts) >= 5e-7 else "0.000"


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def dump_netlist(odb, work, threads):
    netlist = work / "netlist.tsv"
    netlist.unlink(missing_ok=True)
    log = work / "power_split_tcl.log"
    env = dict(os.environ, POWER_SPLIT_ODB=str(odb), POWER_SPLIT_NETLIST=str(netlist), NUM_CORES=str(threads))
    try:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", str(threads),
                                 "scripts/power_split.tcl"],
                                env=env, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PowerSplitError(f"openroad did not run scripts/power_split.tcl ({error})")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "[ERROR" in result.stdout or not netlist.exists():
        raise PowerSplitError(f"openroad could not list the nets of {odb}, see {log}")
    return netlist


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.names = []
        self.master_of = []
        self.ports = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.driver = {}
        self.pad_port = {}
        fields_of = {"master": 5, "inst": 4, "port": 3, "net": 4, "end": 1}
        ended = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if ended or fields[0] not in fields_of or len(fields) != fields_of[fields[0]]:
                raise PowerSplitError(f"{path} line {number} not understood: {line[:80]}")
            kind = fields[0]
            if kind == "master":
                name, master_type, sequential, gate = fields[1:]
                self.masters[name] = {"type": master_type, "sequential": sequential == "1", "gate": gate == "1"}
            elif kind == "inst":
                if fields[1] != str(len(self.names)) or fields[3] not in self.masters:
                    raise PowerSplitError(f"{path} line {number} not understood: {line[:80]}")
                self.names.append(fields[2])
                self.master_of.append(fields[3])
            elif kind == "port":
                self.ports[fields[1]] = fields[2]
            elif kind == "net":
                try:
                    self.add_net([self.end(word) for word in fields[2].split()],
                                 [self.end(word) for word in fields[3].split()])
                except ValueError:
                    raise PowerSplitError(f"{path} line {number} not understood: {line[:80]}")
            else:
                ended = True
        if not ended:
            raise PowerSplitError(f"{path} ends early")
        if len(set(self.names)) != len(self.names):
            raise PowerSplitError(f"{path} names an instance twice")

    def end(self, word):
        owner, pin = word.split(":", 1)
        if owner == "port":
            return owner, pin
        if not owner.isdigit() or int(owner) >= len(self.names):
            raise ValueError(word)
        return int(owner), pin

    def add_net(self, drivers, loads):
        cells = [(owner, pin) for owner, pin in drivers if owner != "port"]
        for owner, pin in cells:
            self.outputs[owner].append(pin)
        for owner, pin in loads:
            if owner != "port" and drivers:
                self.driver[(owner, pin)] = drivers[0]
                self.inputs[owner].append(pin)
        for owner, pin in cells:
            for load in loads:
                if load[0] == "port":
                    self.pad_port[owner] = load[1]
                elif load != (owner, pin):
                    self.loads[owner].append(load)

    def master(self, number):
        return self.masters[self.master_of[number]]


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def signoff_groups(netlist, groups):
    """The sign-off command's group of every instance: its clock and
    sequential lists, then macros and pads by their master, the rest
    combinational."""
    found = []
    for number, name in enumerate(netlist.names):
        master_type = netlist.master(number)["type"]
        if master_type.startswith("BLOCK"):
            found.append("macro")
        elif master_type.startswith("PAD"):
            found.append("pad")
        else:
            found.append(groups.get(name, "combinational"))
    return found


def group_power(netlist, group_of, power):
    table = {group: {"cells": 0, **{part: 0.0 for part in PARTS}} for group in GROUPS}
    for number, name in enumerate(netlist.names):
        row = table[group_of[number]]
        row["cells"] += 1
        for part in PARTS:
            row[part] += power[name][part]
    return table


def compare_figures(table, figures, report, entries_mw=0.0):
    # The configuration's macro entries are in the command's macro group and
    # total, but in no instance's row and in none of the kinds
    extra = {group: entries_mw if group == "macro" else 0.0 for group in GROUPS}
    rows = [(f"{group} group", sum(table[group][part] for part in PARTS) * 1e3 + extra[group],
             figures.get(f"{group}_power_mw")) for group in GROUPS]
    rows += [(f"{label} power", sum(table[group][part] for group in GROUPS) * 1e3, figures.get(f"{label}_power_mw"))
             for part, label in PARTS.items()]
    rows.append(("chip", sum(table[group][part] for group in GROUPS for part in PARTS) * 1e3 + entries_mw,
                 figures["power_mw"]))
    problems = []
    for label, found, signoff in rows:
        if not isinstance(signoff, (int, float)):
            problems.append(f"{report} gives no figure for the {label}")
        elif abs(found - signoff) > TOLERANCE_MW:
            problems.append(f"the {label} sums to {found:.3f} mW and {report} gives {signoff:.3f} mW, "
                            f"{found - signoff:+.3f} mW apart")
    return rows, problems


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of(name):
    module = name.rsplit("/", 1)[0]
    for unit, patterns in UNITS:
        if any(fnmatch.fnmatchcase(module, pattern) for pattern in patterns):
            return unit
    parts = module.split("/")
    if parts[0] == "u_core" and len(parts) > 1:
        return "/".join(parts[1:3])
    return "chip top " + parts[0]


def class_by_name(name):
    for key, pattern in FLOW_NAMES:
        if re.fullmatch(pattern, name):
            return CLASSES[key]
    return None


def reach(nodes, successors, direct):
    """Endpoints reached from each node, by strongly connected component, so
    that a loop through a numbered register gives each member the same set."""
    index, low, result = {}, {}, {}
    stack, on_stack = [], set()
    for root in nodes:
        if root in index:
            continue
        index[root] = low[root] = len(index)
        stack.append(root)
        on_stack.add(root)
        work = [(root, iter(successors.get(root, ())))]
        while work:
            node, children = work[-1]
            for child in children:
                if child not in index:
                    index[child] = low[child] = len(index)
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(successors.get(child, ()))))
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            else:
                work.pop()
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])
                if low[node] != index[node]:
                    continue
                members = []
                while not members or members[-1] != node:
                    members.append(stack.pop())
                    on_stack.discard(members[-1])
                bits = 0
                for member in members:
                    bits |= direct.get(member, 0)
                    for child in successors.get(member, ()):
                        bits |= result.get(child, 0)
                for member in members:
                    result[member] = bits
    return result


class Split:
    """Every instance's unit or class."""

    def __init__(self, netlist, clock_cells):
        self.netlist = netlist
        self.label = [None] * len(netlist.names)
        self.order = [unit for unit, _ in UNITS] + list(CLASSES.values())
        self.port_unit = {}
        self.served = {}
        self.shares = {}
        self.sort_cells(clock_cells)
        self.label_by_name()

        self.endpoint = {}
        for number in self.registers + self.macros + self.clock + self.pads:
            self.endpoint[number] = len(self.endpoint)
        self.walk_data()

        # Numbered registers by the named registers and macros they feed
        masks = self.masks(self.registers + self.macros)
        for number in self.numbered:
            self.label[number] = self.majority(self.data.get(number, 0), masks) or CLASSES["dangling"]
            self.endpoint[number] = len(self.endpoint)

        self.walk_clock()

        # Output pads by the registers behind them
        for number in self.pads:
            if netlist.ports.get(netlist.pad_port.get(number)) == "OUTPUT":
                self.port_unit[number] = self.driving_unit(number)

        # Logic by what it reaches
        masks = self.masks(self.registers + self.macros + self.clock + self.pads)
        for number in self.logic:
            unit = self.majority(self.data.get(number, 0), masks)
            if self.label[number] is None:
                self.label[number] = unit or CLASSES["dangling"]
            elif self.label[number] in SERVING:
                self.served[number] = unit or CLASSES["dangling"]

    def sort_cells(self, clock_cells):
        netlist = self.netlist
        self.registers, self.numbered, self.clock, self.macros, self.pads, self.logic = [], [], [], [], [], []
        for number, name in enumerate(netlist.names):
            master = netlist.master(number)
            kind = master["type"]
            if kind.startswith("PAD") or kind == "COVER":
                self.pads.append(number)
            elif kind.startswith("BLOCK"):
                self.macros.append(number)
            elif name in clock_cells:
                self.clock.append(number)
            elif master["sequential"] and not master["gate"]:
                (self.numbered if ANONYMOUS.fullmatch(name) else self.registers).append(number)
            elif kind.startswith("CORE") and (not master["sequential"] or master["gate"]):
                # A clock gate off the clock nets is held by test_mode
                self.logic.append(number)
            else:
                raise PowerSplitError(f"{name} ({netlist.master_of[number]}, {kind}) fits no kind of cell")
        self.kind = {}
        for kind in ("registers", "numbered", "clock", "macros", "pads", "logic"):
            self.kind.update(dict.fromkeys(getattr(self, kind), kind))

    def label_by_name(self):
        names = self.netlist.names
        for number in self.pads:
            self.label[number] = CLASSES["pad_ring"]
        for number in self.macros:
            self.label[number] = self.unit(unit_of(names[number]))
        for number in self.registers:
            name = names[number]
            if name.startswith("spare_"):
                self.label[number] = CLASSES["spare"]
            elif "/" in name:
                self.label[number] = self.unit(unit_of(name))
            else:
                raise PowerSplitError(f"register {name} has neither a module nor a number in its name")
        for number in self.logic:
            name = names[number]
            master = self.netlist.master_of[number]
            kind = self.netlist.master(number)["type"]
            if name.startswith("spare_"):
                self.label[number] = CLASSES["spare"]
            elif master.startswith("sg13g2_tie"):
                self.label[number] = CLASSES["tie"]
            elif kind == "CORE_ANTENNACELL":
                self.label[number] = CLASSES["antenna"]
            elif kind.startswith("CORE_"):
                self.label[number] = CLASSES["filler"]
            elif label := class_by_name(name):
                self.label[number] = label
            elif "/" in name:
                self.label[number] = self.unit(unit_of(name))
            elif not ANONYMOUS.fullmatch(name):
                raise PowerSplitError(f"{name} ({master}) fits no unit or class by its name")

    # Logic and numbered registers pass the walk on. Scan data and enable pins
    # end it without a vote, as the chains join registers of any two units.
    def walk_data(self):
        successors, direct = defaultdict(list), defaultdict(int)
        for number in self.logic + self.numbered:
            for owner, pin in self.netlist.loads.get(number, ()):
                kind = self.kind.get(owner)
                if kind in ("registers", "numbered") and pin in SCAN_PINS:
                    continue
                if kind in ("logic", "numbered"):
                    successors[number].append(owner)
                elif owner in self.endpoint:
                    direct[number] |= 1 << self.endpoint[owner]
        self.data = reach(self.logic + self.numbered, successors, direct)

    def walk_clock(self):
        successors, clocked = defaultdict(list), defaultdict(int)
        for number in self.clock:
            for owner, pin in self.netlist.loads.get(number, ()):
                kind = self.kind.get(owner)
                if kind == "clock":
                    successors[number].append(owner)
                elif (kind == "macros" and pin.endswith("CLK")
                      or kind in ("registers", "numbered") and pin in CLOCK_PINS):
                    clocked[number] |= 1 << self.endpoint[owner]
        self.below = reach(self.clock, successors, clocked)
        masks = self.masks(self.registers + self.macros + self.numbered)
        for number in self.clock:
            bits = self.below.get(number, 0)
            counts = {label: (bits & mask).bit_count() for label, mask in masks.items()}
            total = sum(counts.values())
            if total:
                self.shares[number] = {label: count / total for label, count in counts.items() if count}
            name = self.netlist.names[number]
            self.label[number] = (self.majority(bits, masks)
                                  or (self.unit(unit_of(name)) if "/" in name else CLASSES["idle_clock"]))

    def unit(self, unit):
        if unit not in self.order:
            self.order.insert(len(self.order) - len(CLASSES), unit)
        return unit

    def masks(self, members):
        found = defaultdict(int)
        for number in members:
            label = self.port_unit.get(number) if self.kind[number] == "pads" else self.label[number]
            if label is not None:
                found[label] |= 1 << self.endpoint[number]
        return found

    def majority(self, bits, masks):
        """The label that holds most of the endpoints, the first in table order on a tie."""
        counts = {label: (bits & mask).bit_count() for label, mask in masks.items()}
        best = max(counts.values(), default=0)
        if best == 0:
            return None
        return min((label for label, count in counts.items() if count == best), key=self.order.index)

    def driving_unit(self, pad):
        netlist = self.netlist
        seen, pending, votes = {pad}, [pad], Counter()
        while pending:
            number = pending.pop()
            for pin in ["c2p"] if number == pad else netlist.inputs.get(number, []):
                source = netlist.driver.get((number, pin), ("port",))[0]
                if source == "port" or source in seen:
                    continue
                seen.add(source)
                if self.kind[source] in ("registers", "numbered"):
                    votes[self.label[source]] += 1
                elif self.kind[source] in ("clock", "logic"):
                    pending.append(source)
        if not votes:
            return None
        best = max(votes.values())
        return min((label for label, count in votes.items() if count == best), key=self.order.index)


# ----------------------------------------------------------------------------
# Clock gating of the registers
# ----------------------------------------------------------------------------

def activity_of(activity, name, pin):
    return activity.get(name.replace("/", ".") + "." + pin)


def gating(netlist, split, design, power, activity, activity_path):
    cells = design["cells"]
    tied = set(design["tied"]) | set(design["held_pins"])
    core_clock = activity.get("core_clk")
    if not core_clock or core_clock[0] <= 0:
        raise PowerSplitError(f"{activity_path} gives core_clk no activity")
    core_frequency = core_clock[0] / 2
    found = []
    problems = []
    for number in split.registers + split.numbered:
        name = netlist.names[number]
        pins = [pin for pin in netlist.inputs.get(number, []) if pin in CLOCK_PINS]
        if len(pins) != 1:
            problems.append(f"register {name} has {len(pins)} clock pins on a net")
            continue
        source = netlist.driver[(number, pins[0])]
        driver = source[1] if source[0] == "port" else netlist.names[source[0]]
        if driver not in cells:
            if f"{name}/{pins[0]}" not in tied:
                problems.append(f"the clock pin of {name} is driven by {driver}, no clock cell")
            continue

        # An unconnected output still has its activity
        changes = [activity_of(activity, name, pin) for pin in netlist.outputs.get(number) or ["Q"]]
        if None in changes:
            raise PowerSplitError(f"{activity_path} has no activity for the outputs of {name}")
        found.append({"name": name, "label": split.label[number], "clock": cells[driver]["clock"],
                      "gate": cells[driver]["gate"], "power": power[name]["total_w"],
                      "changes": max(density for density, _ in changes) / core_frequency})
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        raise PowerSplitError(f"{len(problems)} registers have no clock cell on their clock pin")

    # Against the clock walk's own count
    walked = sum(cell["registers"] for cell in cells.values() if cell["clock"] == "CORE_CLK")
    gated = sum(len(registers) for gate, registers in design["registers"].items()
                if cells.get(gate, {}).get("clock") == "CORE_CLK")
    core = [register for register in found if register["clock"] == "CORE_CLK"]
    here = sum(1 for register in core if register["gate"] != "-")
    if (len(core), here) != (walked, gated):
        raise PowerSplitError(f"{len(core)} CORE_CLK registers, {here} gated, by their clock pins; the clock walk "
                              f"counts {walked}, {gated} gated")
    return found, core_frequency


# ----------------------------------------------------------------------------
# Macro access energy
# ----------------------------------------------------------------------------

def read_macro_access(path, macros, figures):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise PowerSplitError(f"{path} is empty")
    header = lines[0].split("\t")
    if missing := [column for column in MACRO_COLUMNS if column not in header]:
        raise PowerSplitError(f"{path} has no column {', '.join(missing)}")
    workload = figures.get("workload_ns")
    if not isinstance(workload, (int, float)) or workload <= 0:
        raise PowerSplitError("the sign-off report gives no workload_ns to hold the macro access energy against")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise PowerSplitError(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
        row = dict(zip(header, fields))
        name = row["instance"] if row["instance"] in macros else row["instance"].replace(".", "/")
        if name not in macros:
            raise PowerSplitError(f"{path} line {number}: {row['instance']} is no macro of the design")
        if name in rows:
            raise PowerSplitError(f"{path} line {number}: {name} is given twice")
        try:
            values = {column: float(row[column]) for column in MACRO_COLUMNS[2:]}
        except ValueError:
            raise PowerSplitError(f"{path} line {number} holds a value that is no number")
        if not all(math.isfinite(value) and value >= 0 for value in values.values()):
            raise PowerSplitError(f"{path} line {number} holds a value that is negative or not finite")

        # Edges with an enable high but the macro off, and writes that read as
        # well, draw more than the plain accesses: the energy may only exceed them.
        plain = (values["reads"] * values["read_pj"] + values["writes"] * values["write_pj"]) / 1e3
        if values["energy_nj"] < plain - max(1e-3, 0.01 * plain):
            raise PowerSplitError(f"{path} line {number}: {values['energy_nj']:.3f} nJ, less than the "
                                  f"{plain:.3f} nJ of its reads and writes")
        if (values["mw"] > 0) != (values["energy_nj"] > 0):
            raise PowerSplitError(f"{path} line {number}: {values['energy_nj']:.3f} nJ give {values['mw']} mW")
        rows[name] = {"kind": row["kind"], **values}
    if missing := sorted(set(macros) - rows.keys()):
        raise PowerSplitError(f"{path} has no line for {len(missing)} macros, first {missing[0]}")

    # One run, as long as the sign-off's workload
    spans = sorted(row["energy_nj"] / row["mw"] * 1e3 for row in rows.values() if row["mw"] > 0)
    if spans and spans[-1] - spans[0] > 1e-3 * spans[-1]:
        raise PowerSplitError(f"{path} divides its energies by runs of {spans[0]:.0f} to {spans[-1]:.0f} ns")
    span = spans[0] if spans else workload
    if abs(span - workload) > 0.02 * workload:
        raise PowerSplitError(f"{path} averages over {span:.0f} ns, and the sign-off workload runs {workload:.0f} ns")
    return rows, span


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def new_row():
    return {"cells": 0, "registers": 0, "gated": 0, "gated_w": 0.0, "ungated": 0, "ungated_w": 0.0,
            "clock_shared_w": 0.0, **{(group, part): 0.0 for group in GROUPS for part in PARTS}}


def unit_table(netlist, split, group_of, power, registers):
    rows = defaultdict(new_row)
    for number, name in enumerate(netlist.names):
        group = group_of[number]
        row = rows[split.label[number]]
        row["cells"] += 1
        row["registers"] += group == "sequential"
        for part in PARTS:
            row[(group, part)] += power[name][part]
        if group == "clock":
            for label, fraction in split.shares.get(number, {split.label[number]: 1.0}).items():
                rows[label]["clock_shared_w"] += fraction * power[name]["total_w"]
    for register in registers:
        if register["clock"] == "CORE_CLK":
            row = rows[register["label"]]
            which = "gated" if register["gate"] != "-" else "ungated"
            row[which] += 1
            row[which + "_w"] += register["power"]
    return rows


def summed(rows, labels):
    found = new_row()
    for label in labels:
        for key, value in rows[label].items():
            found[key] += value
    return found


def total_of(row, groups=GROUPS, parts=PARTS):
    return sum(row[(group, part)] for group in groups for part in parts)


def write_tsv(path, rows, units, classes, chip):
    columns = ["unit", "kind", "cells", "registers"]
    columns += [f"{group}_{label}_mw" for group in GROUPS for label in PARTS.values()]
    columns += ["total_mw", "share_pct", "clock_shared_mw", "core_clk_gated", "core_clk_gated_mw",
                "core_clk_ungated", "core_clk_ungated_mw"]
    lines = ["\t".join(columns)]
    for kind, labels in (("unit", units), ("class", classes)):
        for label in labels:
            row = rows[label]
            total = total_of(row)
            lines.append("\t".join([label, kind, str(row["cells"]), str(row["registers"]),
                                    *[f"{row[(group, part)] * 1e3:.6f}" for group in GROUPS for part in PARTS],
                                    f"{total * 1e3:.6f}", f"{100 * total / chip:.3f}",
                                    f"{row['clock_shared_w'] * 1e3:.6f}",
                                    str(row["gated"]), f"{row['gated_w'] * 1e3:.6f}",
                                    str(row["ungated"]), f"{row['ungated_w'] * 1e3:.6f}"]))
    path.parent.mkdir(parents=True, exist_ok=True)
    scratch = path.with_name(path.name + ".new")
    scratch.write_text("\n".join(lines) + "\n")
    return scratch


def toggles(netlist, activity, number, core_frequency):
    densities = [found[0] for pin in netlist.outputs.get(number, [])
                 if (found := activity_of(activity, netlist.names[number], pin))]
    return max(densities) / core_frequency if densities else None


def mean_toggles(netlist, activity, members, core_frequency):
    values = [value for number in members if (value := toggles(netlist, activity, number, core_frequency)) is not None]
    return f"{sum(values) / len(values):.3f}" if values else "-"


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, signoff, netlist, split, group_of, power, design, registers, core_frequency, activity):
        self.signoff = signoff
        self.netlist = netlist
        self.split = split
        self.group_of = group_of
        self.power = power
        self.design = design
        self.registers = registers
        self.core_frequency = core_frequency
        self.activity = activity
        self.chip = sum(values["total_w"] for values in power.values())
        self.rows = unit_table(netlist, split, group_of, power, registers)
        self.units = [label for label in split.order if label in self.rows and label not in CLASSES.values()]
        self.classes = [label for label in CLASSES.values() if label in self.rows]
        self.lines = []

    def add(self, lines):
        self.lines += lines

    def watts(self, number):
        return self.power[self.netlist.names[number]]["total_w"]

    def groups(self, group_table, checks):
        self.add(heading("Power by group", "-"))
        self.add(paragraph(
            "The groups are the sign-off command's: clock holds the cells with a clock on an output pin, "
            "sequential the registers, macro the SRAMs and pad the pad ring, each by its master, and "
            "combinational the rest. The pads and SRAMs on clock nets count in their own group. The table "
            "gives each group by kind of power, in mW."))
        table = []
        for group in GROUPS:
            row = group_table[group]
            total = sum(row[part] for part in PARTS)
            table.append([group, str(row["cells"]), *[mw(row[part]) for part in PARTS], mw(total),
                          percent(total, self.chip)])
        sums = {part: sum(group_table[group][part] for group in GROUPS) for part in PARTS}
        table.append(["chip", str(len(self.netlist.names)), *[mw(sums[part]) for part in PARTS], mw(self.chip),
                      "100.0"])
        self.add(simple_table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share %"], table,
                              "<>>>>>>"))
        self.add(paragraph(f"The sums are compared with the figures of the sign-off report, in mW; they must "
                           f"agree to within {TOLERANCE_MW} mW."))
        self.add(simple_table(["Figure", "This report", "Sign-off", "Difference"],
                              [[label, f"{found:.3f}", f"{signoff:.3f}", f"{found - signoff:+.4f}"]
                               for label, found, signoff in checks], "<>>>"))

    def units_and_classes(self):
        rows, units, classes, chip = self.rows, self.units, self.classes, self.chip
        self.add(heading("Power by unit", "-"))
        self.add(paragraph(
            "A register belongs to the RTL unit in its name, and a macro to the wrapper that holds it. A "
            "combinational cell, which the netlist names by number, belongs to the unit that holds most of "
            "the registers, macros, clock cells and output ports that its output reaches through "
            "combinational logic, not counting scan data and scan enable pins; on a tie it goes to the unit "
            "first in the table. An output port counts for the unit of the registers behind it. Registers "
            "that synthesis named by number pass the walk on and take the unit of what they feed. A clock "
            "cell belongs to the unit that holds most of the registers and macros below it. Scan, repair, "
            "hold, spare, tie, filler and pad cells, and the other cells that the flow adds by name, form "
            "classes of their own."))
        self.add(paragraph("The table gives each unit and class with its cells and registers, its power by "
                           "group in mW and its share of the chip."))

        def group_row(label, row):
            total = total_of(row)
            return [label, str(row["cells"]), str(row["registers"]),
                    *[mw(total_of(row, groups=[group])) for group in GROUPS], mw(total), percent(total, chip)]

        table = [group_row(label, rows[label]) for label in units]
        table.append(group_row("all RTL units", summed(rows, units)))
        table += [group_row(label, rows[label]) for label in classes]
        table.append(group_row("all classes", summed(rows, classes)))
        table.append(group_row("chip", summed(rows, units + classes)))
        self.add(simple_table(["Unit or class", "Cells", "Registers", "Clock", "Sequential", "Combinational",
                               "Macro", "Pad", "Total", "Share %"], table, "<>>>>>>>>>"))

        self.add(paragraph("By kind of power, in mW, the units and classes split as follows."))

        def kind_row(label, row):
            return [label, *[mw(total_of(row, parts=[part])) for part in PARTS], mw(total_of(row))]

        table = [kind_row(label, rows[label]) for label in units]
        table.append(kind_row("all RTL units", summed(rows, units)))
        table += [kind_row(label, rows[label]) for label in classes]
        table.append(kind_row("all classes", summed(rows, classes)))
        self.add(simple_table(["Unit or class", "Internal", "Switching", "Leakage", "Total"], table, "<>>>>"))

    def shared_clock(self):
        rows = self.rows
        clock_total = sum(self.watts(number) for number in self.split.clock)
        single = sum(self.watts(number) for number in self.split.clock
                     if len(self.split.shares.get(number, {None: 1})) == 1)
        self.add(paragraph(
            f"A clock cell high in the tree clocks registers of many units and goes whole to the largest of "
            f"them. Of the {mw(clock_total)} mW in clock cells, {mw(single)} mW "
            f"({percent(single, clock_total)} %) is in cells whose registers and macros all belong to one unit "
            f"or class. The table sets the clock power by majority against the clock power shared out by the "
            f"registers and macros below each cell, in mW."))
        table = []
        for label in self.units + self.classes:
            majority = total_of(rows[label], groups=["clock"])
            shared = rows[label]["clock_shared_w"]
            if majority or shared:
                table.append([label, mw(majority), mw(shared), f"{(shared - majority) * 1e3:+.3f}"])
        self.add(simple_table(["Unit or class", "Majority", "Shared", "Difference"], table, "<>>>"))

    def served(self):
        served = defaultdict(lambda: [0, 0.0])
        for number, unit in self.split.served.items():
            served[(self.split.label[number], unit)][0] += 1
            served[(self.split.label[number], unit)][1] += self.watts(number)
        if not served:
            return
        self.add(paragraph(
            f"The buffers that the flow adds are walked like the combinational cells, too. The table gives "
            f"each class by the unit that its buffers serve, where they draw at least {mw(SERVED_LEAST_W)} mW, "
            f"in mW."))
        table = []
        for label in CLASSES.values():
            members = sorted(((watts, unit, count) for (owner, unit), (count, watts) in served.items()
                              if owner == label), reverse=True)
            rest = [0, 0.0]
            for watts, unit, count in members:
                if watts >= SERVED_LEAST_W:
                    table.append([label, unit, str(count), mw(watts)])
                else:
                    rest[0] += count
                    rest[1] += watts
            if rest[0]:
                table.append([label, "others", str(rest[0]), mw(rest[1])])
        self.add(simple_table(["Class", "Serves", "Cells", "Total"], table, "<<>>"))

    def gating(self):
        core = [register for register in self.registers if register["clock"] == "CORE_CLK"]
        gated = [register for register in core if register["gate"] != "-"]
        ungated = [register for register in core if register["gate"] == "-"]
        other = Counter(register["clock"] for register in self.registers if register["clock"] != "CORE_CLK")
        self.add(heading("Registers and clock gating", "-"))
        self.add(paragraph(
            f"Each register takes its clock and the clock gate above it from the clock cell on its clock pin, "
            f"as the clock power script's walk finds them. Of the {len(core)} registers on CORE_CLK, "
            f"{len(gated)} sit behind a clock gate and {len(ungated)} are reached by no gate, as the walk "
            f"counts them too. The other clocks hold "
            + ", ".join(f"{count} registers on {clock}" for clock, count in sorted(other.items()))
            + f". A register's changes are the transitions at its output per CORE_CLK cycle; an ungated "
            f"register is quiet if it changes in fewer than {QUIET:.0%} of the cycles."))
        self.add(paragraph("The table gives the CORE_CLK registers of each unit and class by clock gating, "
                           "with their sequential power in mW and the mean changes of the ungated ones."))

        def row(label, members):
            inside = [register for register in members if register["gate"] != "-"]
            outside = [register for register in members if register["gate"] == "-"]
            quiet = [register for register in outside if register["changes"] < QUIET]
            mean = f"{sum(register['changes'] for register in outside) / len(outside):.3f}" if outside else "-"
            return [label, str(len(inside)), mw(sum(register["power"] for register in inside)),
                    str(len(outside)), mw(sum(register["power"] for register in outside)),
                    str(len(quiet)), mw(sum(register["power"] for register in quiet)), mean]

        by_label = defaultdict(list)
        for register in core:
            by_label[register["label"]].append(register)
        table = [row(label, by_label[label]) for label in self.units + self.classes if by_label.get(label)]
        table.append(row("all CORE_CLK registers", core))
        self.add(simple_table(["Unit or class", "Gated", "mW", "Ungated", "mW", "Quiet", "mW", "Changes"], table,
                              "<>>>>>>>"))
        quiet = [register for register in ungated if register["changes"] < QUIET]
        if gated and ungated:
            self.add(paragraph(
                f"A gated register draws {1e6 * sum(r['power'] for r in gated) / len(gated):.2f} uW on average "
                f"and an ungated one {1e6 * sum(r['power'] for r in ungated) / len(ungated):.2f} uW. The "
                f"{len(quiet)} quiet ungated registers draw {mw(sum(r['power'] for r in quiet))} mW, nearly all "
                f"of it at their clock pins on edges that change nothing."))

    def core_power(self, macro_access, access_path, access_span):
        everything = summed(self.rows, self.units + self.classes)
        pad_total = total_of(everything, groups=["pad"])
        macro_total = total_of(everything, groups=["macro"])
        self.core = self.chip - pad_total - macro_total
        self.add(heading("Core power", "-"))
        self.add(paragraph(
            "Core power here is the chip's power less the pad and macro groups, plus the access energy that "
            "the macros were counted to draw on the workload, as an average power. The sign-off power run "
            "gives a macro only what its Liberty makes of the pin activity, so the counted energy stands in "
            "for it. This split takes the macros' other pins and leakage out with their group; the project's "
            "core power figure (make power-account) keeps them."))
        table = [["chip", mw(self.chip)], ["less the pad group", mw(-pad_total)],
                 ["less the macro group", mw(-macro_total)]]
        if macro_access is None:
            table.append(["core power without the macros", mw(self.core)])
            self.add(simple_table(["Figure", "mW"], table, "<>"))
            self.add(paragraph(
                f"No macro access table was given, so the core power above, {mw(self.core)} mW, holds no "
                f"energy of the {len(self.split.macros)} macros at all and is not the project's core power "
                f"figure."))
            return
        access = sum(row["mw"] for row in macro_access.values())
        self.core += access / 1e3
        table.append(["plus the macros' counted access energy", f"{access:.3f}"])
        table.append(["core power", mw(self.core)])
        self.add(simple_table(["Figure", "mW"], table, "<>"))
        self.add(paragraph(f"The access energy of each macro comes from ``{access_path}``, averaged over its run "
                           f"of {access_span:.0f} ns; the table sets it against the macro's power in the sign-off "
                           f"run, in mW."))
        self.add(simple_table(
            ["Macro", "Kind", "Reads", "Writes", "Energy nJ", "Counted", "Sign-off"],
            [[name, row["kind"], f"{row['reads']:.0f}", f"{row['writes']:.0f}", f"{row['energy_nj']:.3f}",
              f"{row['mw']:.3f}", mw(self.power[name]["total_w"])] for name, row in sorted(macro_access.items())],
            "<<>>>>>"))

    def largest(self):
        netlist, split, power = self.netlist, self.split, self.power
        self.add(heading("Largest consumers", "-"))
        self.add(paragraph(
            "The table gives the fifteen single cells that draw the most, in mW, with their output "
            "transitions per CORE_CLK cycle on the workload."))
        ranked = sorted(range(len(netlist.names)), key=lambda number: -self.watts(number))[:15]
        table = []
        for number in ranked:
            name = netlist.names[number]
            rate = toggles(netlist, self.activity, number, self.core_frequency)
            table.append([name, netlist.master_of[number], self.group_of[number], split.label[number],
                          mw(power[name]["internal_w"]), mw(power[name]["switching_w"]), mw(power[name]["total_w"]),
                          "-" if rate is None else f"{rate:.3f}"])
        self.add(simple_table(["Instance", "Cell", "Group", "Unit or class", "Internal", "Switching", "Total",
                               "Toggles"], table, "<<<<>>>>"))

        members = defaultdict(list)
        for number, name in enumerate(netlist.names):
            group = self.group_of[number]
            label = split.label[number]
            if group in ("pad", "macro"):
                key = (f"``{name}``", netlist.master_of[number])
            elif group == "clock":
                cell = self.design["cells"][name]
                key = (KINDS.get(cell["kind"], cell["kind"]), cell["clock"])
            elif group == "sequential":
                key = (f"registers of {label}", "")
            else:
                key = (label if label in CLASSES.values() else f"logic of {label}", "")
            members[key].append(number)
        items = sorted(((sum(self.watts(number) for number in numbers), label, detail, numbers)
                        for (label, detail), numbers in members.items()), key=lambda item: -item[0])
        self.add(paragraph(
            "Cells of a kind, clock cells by the kinds of the clock power report and the rest by unit or class, "
            "with the pads and macros one by one, rank as follows, in mW, with their mean output transitions "
            "per CORE_CLK cycle."))
        table = [[label, detail, str(len(numbers)), mw(watts), percent(watts, self.chip),
                  f"{1e6 * watts / len(numbers):.2f}",
                  mean_toggles(netlist, self.activity, numbers, self.core_frequency)]
                 for watts, label, detail, numbers in items[:15]]
        self.add(simple_table(["Cells", "Clock or master", "Count", "Total", "Share %", "uW each", "Toggles"],
                              table, "<<>>>>>"))

    def write(self, path, group_table, checks, macro_access, access_path, access_span):
        self.add([".. " + "=" * 76, f".. {path.name} : sign-off power by group, RTL unit and clock gating",
                  ".. " + "=" * 76, ""])
        self.add(heading("Power split", "="))
        self.add(paragraph(
            f"This report is generated by ``scripts/power_split.py`` from the sign-off outputs in "
            f"``{self.signoff}`` and must not be edited by hand. Power is the sign-off power run's: typical "
            f"corner, extracted parasitics and the activity of the simulated workload, one line for each "
            f"instance."))
        self.groups(group_table, checks)
        self.units_and_classes()
        self.shared_clock()
        self.served()
        self.gating()
        self.core_power(macro_access, access_path, access_span)
        self.largest()
        path.parent.mkdir(parents=True, exist_ok=True)
        scratch = path.with_name(path.name + ".new")
        scratch.write_text("\n".join(self.lines).rstrip() + "\n")
        return scratch


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, RTL unit and clock gating")
    parser.add_argument("--signoff", default="build/signoff/ribwort_rmsc_133", help="sign-off output folder")
    parser.add_argument("--instances", default="", help="power by instance, by default power/instances.tsv there")
    parser.add_argument("--odb", default="", help="database, by default layout/final.odb there")
    parser.add_argument("--macro-access", default="", help="counted macro access energy, a TSV")
    parser.add_argument("--config", default="signoff/ribwort_rmsc_133.toml",
                        help="sign-off configuration, for its macro_mw entries")
    parser.add_argument("--out", default="build/flow/reports/power_split.rst")
    parser.add_argument("--tsv", default="", help="power by unit, by default the report's name with .tsv")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    start = time.monotonic()
    signoff = Path(args.signoff).resolve()
    out = Path(args.out).resolve()
    tsv = Path(args.tsv).resolve() if args.tsv else out.with_suffix(".tsv")
    work = out.with_name(out.stem + "_work")
    try:
        odb = existing(args.odb or signoff / "layout/final.odb", "database")
        instances = existing(args.instances or signoff / "power/instances.tsv", "power by instance")
        clocks_log = existing(signoff / "power/clocks.log", "sign-off clock grouping")
        activity_path = existing(signoff / "activity/activity.tcl", "workload activity")
        report = existing(signoff / "report.json", "sign-off report")
        access_path = existing(args.macro_access, "macro access table") if args.macro_access else None

        power = read_instances(instances)
        groups, _ = read_groups(clocks_log)
        figures = read_figures(report)
        activity = read_activity(activity_path)
        work.mkdir(parents=True, exist_ok=True)
        try:
            cells_path = dump_cells(odb, work, args.threads)
        except OSError as error:
            raise PowerSplitError(f"openroad did not run scripts/clock_power.tcl ({error})")
        design, problems = parse_cells(cells_path)
        netlist = Netlist(dump_netlist(odb, work, args.threads))

        # Instances and groups
        names = set(netlist.names)
        if names != power.keys():
            unpowered = sorted(names - power.keys())
            unknown = sorted(power.keys() - names)
            raise PowerSplitError(f"{instances} gives no power for {len(unpowered)} of the {len(names)} instances "
                                  f"of the database and names {len(unknown)} that it does not hold, first "
                                  f"{(unpowered or unknown)[0]}")
        _, _, more = by_kind(design, power, groups, instances)
        if problems + more:
            for problem in problems + more:
                print(f"FAIL  {problem}")
            raise PowerSplitError(f"{len(problems + more)} problems with the clock cells and pins")
        group_of = signoff_groups(netlist, groups)
        group_table = group_power(netlist, group_of, power)
        entries = macro_entries(Path(args.config))
        entries_mw = sum(entries.get(values["cell"], 0.0) for values in power.values())
        checks, differences = compare_figures(group_table, figures, report, entries_mw)
        if differences:
            for difference in differences:
                print(f"FAIL  {difference}")
            raise PowerSplitError(f"{len(differences)} sums differ from the sign-off figures by more than "
                                  f"{TOLERANCE_MW} mW")
        clock_cells = {name for name, cell in design["cells"].items() if cell["kind"] in KINDS}
        if clock_cells != {name for number, name in enumerate(netlist.names) if group_of[number] == "clock"}:
            raise PowerSplitError("the clock walk's cells are not the sign-off clock group")

        # Units, gating and macros
        split = Split(netlist, clock_cells)
        registers, core_frequency = gating(netlist, split, design, power, activity, activity_path)
        macro_names = {netlist.names[number] for number in split.macros}
        macro_access, access_span = read_macro_access(access_path, macro_names, figures) if access_path else (None, 0)

        document = Report(args.signoff, netlist, split, group_of, power, design, registers, core_frequency,
                          activity)
        scratch_report = document.write(out, group_table, checks, macro_access, args.macro_access, access_span)
        scratch_tsv = write_tsv(tsv, document.rows, document.units, document.classes, document.chip)
        os.replace(scratch_report, out)
        os.replace(scratch_tsv, tsv)
    except ClockPowerError as error:
        print(f"power_split: FAIL {error}, nothing written")
        return 1

    core = [register for register in registers if register["clock"] == "CORE_CLK"]
    ungated = sum(1 for register in core if register["gate"] == "-")
    print(f"power_split: groups agree with {report.name} within {TOLERANCE_MW} mW; chip {document.chip * 1e3:.3f} mW")
    print(f"power_split: {len(core)} CORE_CLK registers, {len(core) - ungated} gated, {ungated} ungated")
    if macro_access is None:
        print(f"power_split: core power {document.core * 1e3:.3f} mW without the macros' access energy, "
              "as no --macro-access table was given")
    else:
        print(f"power_split: core power {document.core * 1e3:.3f} mW with "
              f"{sum(row['mw'] for row in macro_access.values()):.3f} mW of macro access")
    print(f"power_split: wrote {out} and {tsv} in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
