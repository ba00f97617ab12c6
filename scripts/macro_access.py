#!/usr/bin/env python3
# ============================================================================
# macro_access.py : SRAM macro accesses and energy over the workload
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
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The sign-off power run's workload simulation
TEST_NAME      = "workload"
CASE_DIR       = "tests/cases/release_1_4"
CORE_PERIOD_NS = 7.5
WORKLOAD_ARGS  = [f"+test={TEST_NAME}", f"+cases={CASE_DIR}", f"+period_ns={CORE_PERIOD_NS}"]


def set_period(period_ns):
    """The grade's core period, which the bench scales PCLK_IN with."""
    global CORE_PERIOD_NS, WORKLOAD_ARGS
    CORE_PERIOD_NS = period_ns
    WORKLOAD_ARGS = [f"+test={TEST_NAME}", f"+cases={CASE_DIR}", f"+period_ns={CORE_PERIOD_NS}"]
BUILD_SECONDS  = 1800
RUN_SECONDS    = 1800
CORNER         = "typ_1p20V_25C"

# Pin states of each event kind of tb/macro_access.sv: enable, write, read
KIND_STATES = {
    "read":           (1, 0, 1),
    "write":          (1, 1, 0),
    "write_read":     (1, 1, 1),
    "enable":         (1, 0, 0),
    "off_write":      (0, 1, 0),
    "off_read":       (0, 0, 1),
    "off_write_read": (0, 1, 1),
}
PORTS = {
    "":      ("A_CLK", ("A_MEN", "A_WEN", "A_REN")),
    "bist_": ("A_BIST_CLK", ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")),
}
READ_KINDS = {"read", "bist_read"}
WRITE_KINDS = {"write", "write_read", "bist_write", "bist_write_read"}
EDGE_KINDS = {"sen_lv_rise", "sen_lv_fall", "sen_fv_rise", "sen_fv_fall",
              "ser_lv_rise", "ser_lv_fall", "ser_fv_rise", "ser_fv_fall", "end"}

# Macro groups of the specification's memory table: pixels a word, macros
GROUPS = {
    "raw":    (5, 4),
    "fused":  (4, 4),
    "weight": (8, 2),
}
MACRO_NAME = re.compile(r"(?:^|\.)u_(raw|fused|weight)(\d)\.u_mem$")

# Stimulus and expected-output encoding of tb/ribwort_rmsc_tb.sv
OP_WORD, OP_IDLE, OP_BLANK, OP_END = 0x0, 0x1, 0x2, 0xF
EXP_PIXEL, EXP_FRAME, EXP_ROW, EXP_END = 0x0, 0x1, 0x2, 0xF
SIGNATURE = 0xC5A
WINDOW_REGISTERS = {0x000: "WIN_WIDTH", 0x001: "WIN_HEIGHT"}

# The kit's pad models declare the pad inout, which Verilator refuses on a
# chip input, so plain functional pads stand in for them.
PADS = """\
module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
"""


class AccessError(Exception):
    pass


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise AccessError(f"{what} {path} is missing")
    return path


def chip_name(path, top):
    """u_core.u_linebuf.u_raw0.u_mem under the chip top, as the power report names it."""
    if top and path.startswith(top + "."):
        path = path[len(top) + 1:]
    return path.replace(".", "/")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(root, kit, work, jobs):
    design = json.loads(existing(root / "design_133.json", "design file").read_text())
    bench = design.get("bench", {})
    rtl = [existing(root / name, "RTL file") for name in design["files"]]
    bench_files = [existing(root / name, "bench file") for name in bench.get("files", [])]
    if not bench_files or not bench.get("top"):
        raise AccessError(f"{root / 'design_133.json'} names no bench")
    models = [existing(kit / name, "kit model") for name in (
        "sg13g2_stdcell/verilog/sg13g2_udp.v",
        "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")]
    recorder = existing(ROOT / "tb" / "macro_access.sv", "bind module")

    work.mkdir(parents=True, exist_ok=True)
    pads = work / "pads.sv"
    pads.write_text(PADS)
    obj = work / "obj"
    binary = obj / "macro_access_tb"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O3",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--top-module", bench["top"], "--Mdir", str(obj), "-o", binary.name,
               "-j", str(jobs), str(pads), *map(str, models), *map(str, rtl), str(recorder),
               *map(str, bench_files)]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    with open(work / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
        except FileNotFoundError:
            raise AccessError("verilator is not installed")
        except subprocess.TimeoutExpired:
            raise AccessError(f"the Verilator build ran past {BUILD_SECONDS} s")
    if result.returncode != 0 or not binary.is_file():
        tail = (work / "build.log").read_text().splitlines()[-15:]
        raise AccessError("the Verilator build failed:\n  " + "\n  ".join(tail))
    print(f"build {time.monotonic() - start:.0f} s")

    # The bench reads its cases relative to the checkout, so it runs there
    events = work / "events.txt"
    events.unlink(missing_ok=True)
    command = [str(binary), *WORKLOAD_ARGS, f"+macro_access={events}"]
    (work / "run.cmd").write_text(f"cd {root} && " + " ".join(command) + "\n")
    start = time.monotonic()
    with open(work / "run.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise AccessError(f"the workload ran past {RUN_SECONDS} s")
    text = (work / "run.log").read_text()
    if result.returncode != 0 or "BENCH PASS" not in text.splitlines():
        tail = text.splitlines()[-10:]
        raise AccessError(f"the workload did not pass (exit {result.returncode}):\n  " + "\n  ".join(tail))
    print(f"workload {time.monotonic() - start:.0f} s, BENCH PASS")
    return events


# ----------------------------------------------------------------------------
# Event file
# ----------------------------------------------------------------------------

class Events:
    def __init__(self):
        self.cells = {}
        self.accesses = defaultdict(list)
        self.edges = []
        self.top = None
        self.end_ns = None


def read_events(path):
    events = Events()
    known = {prefix + kind for prefix in PORTS for kind in KIND_STATES}
    with open(existing(path, "event file")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 3:
                    raise ValueError
                at = float(fields[0])
            except ValueError:
                raise AccessError(f"{path}:{number}: not 'time_ns instance kind': {line.strip()}")
            where, kind = fields[1], fields[2]
            if kind.startswith("cell="):
                events.cells[where] = kind[len("cell="):]
            elif kind in known:
                events.accesses[where].append((at, kind))
            elif kind in EDGE_KINDS:
                if events.top not in (None, where):
                    raise AccessError(f"{path}:{number}: line edges from {where} and {events.top}")
                events.top = where
                if kind == "end":
                    events.end_ns = at
                else:
                    events.edges.append((at, kind))
            else:
                raise AccessError(f"{path}:{number}: unknown kind {kind}")
    if events.end_ns is None:
        raise AccessError(f"{path} has no end line: the run did not finish")
    if not events.cells:
        raise AccessError(f"{path} names no macro")
    for where in events.accesses:
        if where not in events.cells:
            raise AccessError(f"{path}: accesses of {where}, which has no cell line")
    # A frame edge at the time of a line edge opens before it and closes after it
    order = {"sen_fv_rise": 0, "ser_fv_rise": 0, "sen_fv_fall": 2, "ser_fv_fall": 2}
    events.edges.sort(key=lambda edge: (edge[0], order.get(edge[1], 1)))
    return events


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def block_after(text, match, what):
    """The text inside the braces that the match opens."""
    start = text.find("{", match.start())
    if start < 0:
        raise AccessError(f"no body for {what}")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise AccessError(f"unbalanced braces in {what}")


def groups_named(text, name, argument=None):
    pattern = r"\b" + name + r"\s*\(\s*" + (r'"?' + re.escape(argument) + r'"?' if argument else "") + r"\s*\)\s*\{"
    for match in re.finditer(pattern, text):
        yield block_after(text, match, f"{name}({argument or ''})")


class BooleanWhen:
    """A Liberty when expression: ! ' & * | + ^, parentheses and juxtaposition."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in self.TOKEN.finditer(text):
            if match.group(0).strip() == "":
                continue
            self.tokens.append(match.group(1) or match.group(2) or match.group(3))
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise AccessError(f"when expression not understood: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        tree = self.exclusive()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("or", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.both())
        return tree

    def both(self):
        tree = self.factor()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in ("|", "+", "^", ")"):
                return tree
            tree = ("and", tree, self.factor())

    def factor(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.factor())
        elif token == "(":
            tree = self.either()
            if self.take() != ")":
                raise AccessError(f"when expression not understood: {self.text}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise AccessError(f"when expression not understood: {self.text}")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def value(self, state, tree=None):
        tree = self.tree if tree is None else tree
        operator = tree[0]
        if operator == "pin":
            if tree[1] not in state:
                raise AccessError(f"when expression {self.text} uses {tree[1]}, which no event kind sets")
            return state[tree[1]]
        if operator == "const":
            return tree[1]
        if operator == "not":
            return 1 - self.value(state, tree[1])
        left, right = self.value(state, tree[1]), self.value(state, tree[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[operator]


    def chance(self, duties, tree=None):
        """Probability of the condition with the pins taken as independent, as the power check has it."""
        tree = self.tree if tree is None else tree
        operator = tree[0]
        if operator == "pin":
            if tree[1] not in duties:
                raise AccessError(f"no duty of {tree[1]} for the when expression {self.text}")
            return duties[tree[1]]
        if operator == "const":
            return float(tree[1])
        if operator == "not":
            return 1.0 - self.chance(duties, tree[1])
        left, right = self.chance(duties, tree[1]), self.chance(duties, tree[2])
        return {"and": left * right, "or": left + right - left * right,
                "xor": left * (1.0 - right) + right * (1.0 - left)}[operator]


def scalar_power(group, which, where):
    tables = list(re.finditer(r"\b" + which + r'\s*\(\s*"?([A-Za-z0-9_]*)"?\s*\)\s*\{', group))
    if len(tables) != 1:
        raise AccessError(f"{where}: {len(tables)} {which} tables")
    if tables[0].group(1) != "scalar":
        raise AccessError(f"{where}: {which} table {tables[0].group(1)} is not scalar")
    body = block_after(group, tables[0], which)
    values = re.search(r'values\s*\(\s*"?\s*([-+0-9.eE]+)\s*"?\s*\)', body)
    if not values:
        raise AccessError(f"{where}: {which} holds no single value")
    return float(values.group(1))


class MacroEnergy:
    """Energies of one cell's clock pins by event kind, in pJ."""

    def __init__(self, path, cell):
        self.path = path
        self.cell = cell
        text = re.sub(r"/\*.*?\*/", " ", existing(path, "Liberty").read_text(), flags=re.S)
        self.unit_pj = self.energy_unit(text)
        cells = list(groups_named(text, "cell", cell))
        if len(cells) != 1:
            raise AccessError(f"{path}: {len(cells)} cells named {cell}")
        self.groups = {}
        self.energy = {}
        for prefix, (clock, pins) in PORTS.items():
            blocks = list(groups_named(cells[0], "pin", clock))
            if len(blocks) != 1:
                raise AccessError(f"{path}: {len(blocks)} pins {clock} in {cell}")
            groups = []
            for group in groups_named(blocks[0], "internal_power"):
                when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
                where = f"{path.name} {clock} internal_power {when.group(1) if when else '(no when)'}"
                rise = scalar_power(group, "rise_power", where) * self.unit_pj
                fall = scalar_power(group, "fall_power", where) * self.unit_pj
                if fall != 0.0:
                    raise AccessError(f"{where}: fall_power {fall} pJ, which the event file does not hold")
                groups.append((BooleanWhen(when.group(1)) if when else None, rise))
            if not groups:
                raise AccessError(f"{path}: no internal_power on {clock}")
            self.groups[clock] = groups
            for kind, bits in {"idle": (0, 0, 0), **KIND_STATES}.items():
                state = dict(zip(pins, bits))
                self.energy[prefix + kind] = self.match(clock, state)
            # Edges with every enable low are not in the event file
            if self.energy[prefix + "idle"] != 0.0:
                raise AccessError(f"{path}: {clock} draws {self.energy[prefix + 'idle']} pJ with its "
                                  "enables low, and the event file holds no such edges")

    @staticmethod
    def energy_unit(text):
        load = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)", text)
        volt = re.search(r'voltage_unit\s*:\s*"?\s*([0-9.eE+-]*)\s*(m?V)"?', text)
        if not load or not volt:
            raise AccessError("no capacitive_load_unit or voltage_unit in the Liberty")
        farad = {"ff": 1e-15, "pf": 1e-12}.get(load.group(2).lower())
        if farad is None:
            raise AccessError(f"capacitive load unit {load.group(2)} not understood")
        volts = float(volt.group(1) or 1) * (1e-3 if volt.group(2) == "mV" else 1.0)
        return float(load.group(1)) * farad * volts * volts / 1e-12

    def product_mw(self, activity):
        """A_CLK power as the power check finds it: each condition's energy,
        averaged over both edges, times the clock's transitions and the
        product of the pins' duties."""
        rate = activity["A_CLK"][0]
        duties = {pin: duty for pin, (_, duty) in activity.items()}
        watts = sum(rise / 2.0 * 1e-12 * rate * when.chance(duties)
                    for when, rise in self.groups["A_CLK"] if when is not None)
        return watts * 1000.0

    def match(self, clock, state):
        chosen = [rise for when, rise in self.groups[clock] if when is not None and when.value(state)]
        plain = [rise for when, rise in self.groups[clock] if when is None]
        if len(chosen) > 1:
            raise AccessError(f"{self.path.name}: {clock} state {state} meets {len(chosen)} when conditions")
        if chosen:
            return chosen[0]
        return plain[0] if plain else 0.0


# ----------------------------------------------------------------------------
# Workload stimulus and expected counts
# ----------------------------------------------------------------------------

def hex_entries(path):
    entries = []
    with open(existing(path, "vector file")) as handle:
        for number, line in enumerate(handle, 1):
            for token in line.split("//")[0].split():
                if not re.fullmatch(r"[0-9a-fA-F]+", token):
                    raise AccessError(f"{path}:{number}: entry {token} not understood")
                entries.append(int(token, 16))
    return entries


def crc16(words):
    crc = 0xFFFF
    for word in words:
        for bit in range(11, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((word >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def register_resets(root):
    """Reset values of the window registers from the interface datasheet's map."""
    path = existing(root / "doc" / "interface.rst", "interface datasheet")
    resets = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(0x[0-9a-fA-F]+)\s+(\w+)\s+\d+:\d+\s+(\d+)\s", line)
        if match and match.group(2) in WINDOW_REGISTERS.values():
            resets[int(match.group(1), 16)] = int(match.group(3))
    if set(resets) != set(WINDOW_REGISTERS):
        raise AccessError(f"{path}: no reset value of {', '.join(WINDOW_REGISTERS.values())}")
    return resets


def stimulus_frames(root):
    """Frames of the stimulus: their lines and the window the packets set."""
    path = root / CASE_DIR / f"{TEST_NAME}.stim.hex"
    registers = register_resets(root)
    frames = []
    fv = lv = 0
    packet = None

    def edge(new_fv, new_lv):
        nonlocal fv, lv, packet
        if packet is not None and not (new_lv and not new_fv):
            apply_packet(packet)
            packet = None
        if new_fv and not fv:
            frames.append({"lines": [], "window": dict(registers)})
        if new_fv and new_lv and not lv:
            frames[-1]["lines"].append(0)
        if new_lv and not new_fv and not lv:
            packet = []
        fv, lv = new_fv, new_lv

    def apply_packet(words):
        if len(words) < 4 or words[0] != SIGNATURE or not 1 <= words[1] <= 8 or len(words) != 4 + 3 * words[1]:
            return
        crc = crc16(words[:2 + 3 * words[1]])
        if words[-2] != crc >> 8 or words[-1] != crc & 0xFF:
            return
        for k in range(words[1]):
            address, high, low = words[2 + 3 * k:5 + 3 * k]
            if address in WINDOW_REGISTERS:
                registers[address] = ((high << 12) | low) & 0xFFC

    for entry in hex_entries(path):
        op = (entry >> 16) & 0x1F
        if op == OP_WORD:
            edge((entry >> 13) & 1, (entry >> 12) & 1)
            if fv and lv:
                frames[-1]["lines"][-1] += 1
            if packet is not None:
                packet.append(entry & 0xFFF)
        elif op in (OP_IDLE, OP_BLANK):
            edge(int(op == OP_BLANK), 0)
        elif op == OP_END:
            edge(0, 0)
            return frames
        else:
            raise AccessError(f"{path}: stimulus entry 0x{entry:05x} (resets, tails) is not modelled here")
    raise AccessError(f"{path} has no end entry")


def expected_windows(root):
    """WIN_WIDTH and WIN_HEIGHT of each status line in the expected output."""
    path = root / CASE_DIR / f"{TEST_NAME}.expect.hex"
    entries = hex_entries(path)
    windows = []
    for index, entry in enumerate(entries):
        kind = (entry >> 16) & 0x1F
        if kind == EXP_FRAME:
            windows.append((entry & 0x7FFF, entries[index + 5] & 0xFFF, entries[index + 6] & 0xFFF))
        elif kind not in (EXP_PIXEL, EXP_ROW, EXP_END):
            raise AccessError(f"{path}: entry 0x{entry:05x} (resets, outcomes, memory tests) is not modelled here")
    return windows


class Plan:
    """Expected accesses by the specification's row geometry (sections 4.1 and 5)."""

    def __init__(self, root):
        frames = stimulus_frames(root)
        windows = expected_windows(root)
        self.frames = []
        if len(windows) != len(frames):
            raise AccessError(f"{len(frames)} frames in the stimulus, {len(windows)} status lines expected")
        for ordinal, (frame, (number, width, height)) in enumerate(zip(frames, windows)):
            window = frame["window"]
            if number != ordinal or (window[0x000], window[0x001]) != (width, height):
                raise AccessError(f"frame {ordinal}: the stimulus's packets set {window[0x000]} x "
                                  f"{window[0x001]}, the expected status line {width} x {height}")
            lines = frame["lines"]
            if len(lines) < height:
                raise AccessError(f"frame {ordinal} holds {len(lines)} lines, fewer than WIN_HEIGHT {height}")
            if height < len(lines) < height + 4:
                raise AccessError(f"frame {ordinal} holds {len(lines) - height} lines past WIN_HEIGHT, "
                                  "neither none nor the four flush rows")
            short = [row for row, length in enumerate(lines[:height]) if length < width]
            if short:
                raise AccessError(f"frame {ordinal}: rows {short[:4]} are shorter than WIN_WIDTH {width}")
            self.frames.append({"width": width, "height": height, "lines": len(lines),
                                "flush": "sensor" if len(lines) > height else "timer"})

    @staticmethod
    def words(width, group):
        return math.ceil(width / GROUPS[group][0])

    def passes(self, frame):
        """Per pass of one frame: {(group, macro): [reads, writes]}."""
        height = frame["height"]
        table = []
        for r in range(height + 4):
            counts = defaultdict(lambda: [0, 0])
            raw, fused, weight = (self.words(frame["width"], group) for group in ("raw", "fused", "weight"))

            # Raw window centred on r-2, wanted for the weights of row r-1
            # and the blend of row r-2: passes 1 to H+1 read all four rows
            if r <= height - 1:
                counts[("raw", r % 4)][1] += raw
            if 1 <= r <= height + 1:
                for m in range(4):
                    counts[("raw", m)][0] += raw

            # Word 0 of every raw macro is read at each row start, window or
            # not, so the passes without a raw window read it alone
            if r == 0 or r >= height + 2:
                for m in range(4):
                    counts[("raw", m)][0] += 1

            # Weight rows r-1 written, r-3 and r-2 read
            if 1 <= r <= height:
                counts[("weight", (r - 1) % 2)][1] += weight
            if 1 <= r <= height + 1:
                for m in range(2):
                    counts[("weight", m)][0] += weight

            # Fused row r-2 written, four read for output row r-4
            if 2 <= r <= height + 1:
                counts[("fused", (r - 2) % 4)][1] += fused
            if 4 <= r <= height + 3:
                for m in range(4):
                    counts[("fused", m)][0] += fused
            table.append(counts)
        return table

    def per_macro(self):
        totals = defaultdict(lambda: [0, 0])
        for frame in self.frames:
            for counts in self.passes(frame):
                for key, (reads, writes) in counts.items():
                    totals[key][0] += reads
                    totals[key][1] += writes
        return totals

    def row_rule(self):
        """Each row written once and read four times (weights twice), by group."""
        rule = {}
        reads_per_row = {"raw": 4, "fused": 4, "weight": 2}
        for group in GROUPS:
            words = sum(self.words(frame["width"], group) * frame["height"] for frame in self.frames)
            rule[group] = (reads_per_row[group] * words, words)
        return rule


# ----------------------------------------------------------------------------
# Timeline
# ----------------------------------------------------------------------------

def timeline(events, plan):
    """Sensor line starts by frame and row, flush passes, output line starts."""
    fv = 0
    sensor = []
    packets = []
    for at, kind in events.edges:
        if kind == "sen_fv_rise":
            fv = 1
            sensor.append([])
        elif kind == "sen_fv_fall":
            fv = 0
        elif kind == "sen_lv_rise":
            (sensor[-1] if fv else packets).append(at)
    if len(sensor) != len(plan.frames):
        raise AccessError(f"{len(sensor)} sensor frames in the event file, {len(plan.frames)} in the stimulus")

    frames = []
    for ordinal, (starts, frame) in enumerate(zip(sensor, plan.frames)):
        if len(starts) != frame["lines"]:
            raise AccessError(f"frame {ordinal}: {len(starts)} sensor line starts in the event file, "
                              f"{frame['lines']} in the stimulus")
        height = frame["height"]
        passes = [(at, "sensor") for at in starts[:height + 4]]
        if frame["flush"] == "timer":
            period = starts[1] - starts[0]
            passes += [(starts[height - 1] + k * period, "flush") for k in range(1, 5)]
        frames.append({"starts": starts, "passes": passes})

    output = []
    in_frame = 0
    for at, kind in events.edges:
        if kind == "ser_fv_rise":
            output.append([])
            in_frame = 1
        elif kind == "ser_fv_fall":
            in_frame = 0
        elif kind == "ser_lv_rise":
            if not in_frame or not output:
                raise AccessError(f"output line start at {at:.3f} ns outside ser_fv")
            output[-1].append(at)
    for ordinal, (starts, frame) in enumerate(zip(output, plan.frames)):
        if len(starts) != frame["height"] + 1:
            raise AccessError(f"output frame {ordinal}: {len(starts)} line starts, "
                              f"{frame['height'] + 1} expected (status line and rows)")
    if len(output) != len(plan.frames):
        raise AccessError(f"{len(output)} output frames, {len(plan.frames)} expected")
    return frames, output, packets


# ----------------------------------------------------------------------------
# Accounting
# ----------------------------------------------------------------------------

def macro_key(where):
    match = MACRO_NAME.search(where)
    if not match or int(match.group(2)) >= GROUPS[match.group(1)][1]:
        raise AccessError(f"{where} is not a macro of the specification's memory table")
    return match.group(1), int(match.group(2))


def account(events, energies, span):
    """Per instance: reads, writes, other edges, energy in nJ over [from, to)."""
    rows = {}
    for where, cell in sorted(events.cells.items()):
        energy = energies[cell]
        kinds = Counter(kind for at, kind in events.accesses.get(where, []) if span[0] <= at < span[1])
        reads = sum(count for kind, count in kinds.items() if kind in READ_KINDS)
        writes = sum(count for kind, count in kinds.items() if kind in WRITE_KINDS)
        picojoules = sum(count * energy.energy[kind] for kind, count in kinds.items())
        rows[where] = {"cell": cell, "reads": reads, "writes": writes, "other": sum(kinds.values()) - reads - writes,
                       "energy_nj": picojoules / 1000.0,
                       "mw": picojoules / 1000.0 / (span[1] - span[0]) * 1000.0}
    return rows


def check(events, plan, frames):
    """Counted against expected, per macro and frame, with the passes that differ."""
    failures = []

    # A pass's first access comes five or more core cycles after its sensor
    # edge, so its boundary sits two cycles after the edge
    boundaries = []
    for ordinal, frame in enumerate(frames):
        for r, (at, _) in enumerate(frame["passes"]):
            boundaries.append((at + 2 * CORE_PERIOD_NS, ordinal, r, at))
    boundaries.sort()
    times = [boundary[0] for boundary in boundaries]

    counted = defaultdict(lambda: [0, 0])
    by_pass = defaultdict(lambda: [0, 0])
    first = {}
    stray = Counter()
    for where, accesses in events.accesses.items():
        key = macro_key(where)
        for at, kind in accesses:
            if kind not in READ_KINDS and kind not in WRITE_KINDS:
                stray[(key, f"{kind} edges")] += 1
                continue
            column = 0 if kind in READ_KINDS else 1
            counted[key][column] += 1
            slot = _position(times, at)
            if slot < 0:
                stray[(key, "accesses before the first line start")] += 1
                continue
            _, ordinal, r, start = boundaries[slot]
            by_pass[(key, ordinal, r)][column] += 1
            first.setdefault((key, ordinal, r, column), at - start)

    expected = plan.per_macro()
    for ((group, macro), what), count in sorted(stray.items()):
        failures.append((f"u_{group}{macro}", f"{count} {what}, which the workload never makes"))
    for key in sorted(set(expected) | set(counted)):
        for column, name in ((0, "reads"), (1, "writes")):
            if counted[key][column] == expected[key][column]:
                continue
            details = []
            surplus_at_start = True
            for ordinal, frame in enumerate(plan.frames):
                for r, counts in enumerate(plan.passes(frame)):
                    want = counts.get(key, [0, 0])[column]
                    got = by_pass[(key, ordinal, r)][column]
                    if want == got:
                        continue
                    row = f"row {r}" if r < frame["height"] else f"flush row {r - frame['height'] + 1}"
                    text = f"frame {ordinal} pass {r} ({row}): {got}, not {want}"
                    if (key, ordinal, r, column) in first:
                        text += f", from +{first[(key, ordinal, r, column)]:.1f} ns"
                    details.append(text)
                    if not (want == 0 and got == 1 and first[(key, ordinal, r, column)] < 20 * CORE_PERIOD_NS):
                        surplus_at_start = False
            text = f"{counted[key][column]} {name} counted, {expected[key][column]} expected"
            if details:
                text += "; " + ", ".join(details[:8]) + (" ..." if len(details) > 8 else "")
            if details and surplus_at_start:
                text += (f". Cause: one word {name[:-1]} at the line start of each pass that runs no window, "
                         "which section 4.1 of the specification does not give")
            failures.append((f"u_{key[0]}{key[1]}", text))

    # Macros that differ alike
    merged = defaultdict(list)
    for name, text in failures:
        merged[text].append(name)
    return counted, expected, [f"{', '.join(names)}: {text}" for text, names in merged.items()]


def _position(times, at):
    low, high = 0, len(times)
    while low < high:
        middle = (low + high) // 2
        if times[middle] <= at:
            low = middle + 1
        else:
            high = middle
    return low - 1


# ----------------------------------------------------------------------------
# Small case: the sign-off's when evaluation on one instance
# ----------------------------------------------------------------------------

def when_case(signoff, kit, tsv, span_ns, instance, work):
    script = existing(ROOT / "tests" / "cases" / "macro_when" / "macro_when.tcl", "small case")
    env = dict(os.environ,
               MACRO_WHEN_LIB=str(kit / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_512x64_c2_bm_bist_{CORNER}.lib"),
               MACRO_WHEN_NETLIST=str(script.with_suffix(".v")),
               MACRO_WHEN_ACTIVITY=str(existing(signoff / "activity" / "activity.tcl", "sign-off activity")),
               MACRO_WHEN_POWER=str(existing(signoff / "power" / "instances.tsv", "sign-off power")),
               MACRO_WHEN_ACCESS=str(tsv),
               MACRO_WHEN_SPAN_NS=f"{span_ns:.3f}",
               MACRO_WHEN_INSTANCE=instance)
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", str(script)], cwd=ROOT, env=env,
                                capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        raise AccessError("sta is not installed, so the small case cannot run")
    except subprocess.TimeoutExpired:
        raise AccessError("the small case ran past 300 s")
    (work / "macro_when.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("macro_when:")]
    verdict = [line for line in lines if line.startswith("macro_when: verdict")]
    if result.returncode != 0 or not verdict:
        raise AccessError("the small case failed:\n  " + "\n  ".join((result.stdout + result.stderr).splitlines()[-8:]))
    return lines


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

class Result:
    pass


def rst_table(header, rows, align=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):{side}{width}}" for cell, side, width in zip(row, align, widths)).rstrip())
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def heading(text, mark="-"):
    return [text, mark * len(text), ""]


def commit_of(root):
    """Commit and state of a checkout, without writing to it."""
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, timeout=30).stdout.strip()
        changed = subprocess.run(["git", "--no-optional-locks", "-C", str(root), "status", "--porcelain",
                                  "--untracked-files=no"], capture_output=True, text=True, timeout=60).stdout
    except (OSError, subprocess.TimeoutExpired):
        return "an unknown commit"
    return (head or "an unknown commit") + (" with local changes" if changed.strip() else "")


def group_totals(values):
    totals = defaultdict(lambda: [0, 0])
    for (group, _), (reads, writes) in values.items():
        totals[group][0] += reads
        totals[group][1] += writes
    return totals


def case_figure(case, label):
    for line in case:
        match = re.match(r"macro_when: " + re.escape(label) + r"\s+([-0-9.]+) uW", line)
        if match:
            return float(match.group(1))
    raise AccessError(f"the small case printed no '{label}' line")


def instance_rows(result):
    rows = []
    for where, row in result.rows.items():
        rows.append([chip_name(where, result.events.top), row["reads"], row["writes"], row["other"],
                     f"{row['energy_nj']:.1f}", f"{row['mw']:.4f}"])
    total = result.rows.values()
    rows.append(["total", sum(r["reads"] for r in total), sum(r["writes"] for r in total),
                 sum(r["other"] for r in total), f"{sum(r['energy_nj'] for r in total):.1f}",
                 f"{sum(r['mw'] for r in total):.4f}"])
    return ["instance", "reads", "writes", "other", "energy nJ", "mW"], rows


def signoff_rows(result):
    """Counts beside the sign-off's enable duties, and power beside its figures."""
    signoff = result.signoff
    span = result.events.end_ns
    rows = []
    sums = [0.0, 0.0, 0.0]
    for where, row in result.rows.items():
        name = chip_name(where, result.events.top)
        product = result.energies[row["cell"]].product_mw(signoff.activity[name])
        rows.append([name, row["reads"], f"{signoff.high_cycles(name, 'A_REN', span):.1f}", row["writes"],
                     f"{signoff.high_cycles(name, 'A_WEN', span):.1f}", f"{row['mw']:.4f}", f"{product:.4f}",
                     f"{signoff.total_mw[name]:.4f}"])
        sums = [sums[0] + row["mw"], sums[1] + product, sums[2] + signoff.total_mw[name]]
    rows.append(["total", "", "", "", "", *(f"{value:.4f}" for value in sums)])
    header = ["instance", "reads", "A_REN high", "writes", "A_WEN high", "access mW", "duty product mW",
              "sign-off mW"]
    return header, rows, sums


def check_rows(result):
    rule = result.plan.row_rule()
    counted, expected = group_totals(result.counted), group_totals(result.expected)
    header = ["macros", "reads, rule", "reads, passes", "reads", "writes, rule", "writes, passes", "writes"]
    return header, [[group, rule[group][0], expected[group][0], counted[group][0],
                     rule[group][1], expected[group][1], counted[group][1]] for group in GROUPS]


def window_table(result):
    header = ["window", "instance", "reads", "writes", "energy nJ", "mW"]
    rows = []
    for name, start, stop in result.windows:
        window = account(result.events, result.energies, (start, stop))
        label = f"{name} {start:.3f} to {stop:.3f} ns"
        for where, row in window.items():
            rows.append([label, chip_name(where, result.events.top), row["reads"], row["writes"],
                         f"{row['energy_nj']:.1f}", f"{row['mw']:.4f}"])
            label = ""
        rows.append(["", "total", sum(r["reads"] for r in window.values()),
                     sum(r["writes"] for r in window.values()),
                     f"{sum(r['energy_nj'] for r in window.values()):.1f}",
                     f"{sum(r['mw'] for r in window.values()):.4f}"])
    return header, rows


def timeline_rows(result):
    rows = []
    for at in result.packets:
        rows.append(["packet", "", f"{at:.3f}"])
    for ordinal, frame in enumerate(result.frames):
        height = result.plan.frames[ordinal]["height"]
        for r, (at, source) in enumerate(frame["passes"]):
            line = f"row {r}" if r < height else f"flush {r - height + 1}" + (", timer" if source == "flush" else "")
            rows.append([f"sensor {ordinal}", line, f"{at:.3f}"])
        for r, at in enumerate(frame["starts"][height + 4:]):
            rows.append([f"sensor {ordinal}", f"line {height + 4 + r}, ignored", f"{at:.3f}"])
    for ordinal, starts in enumerate(result.output):
        for r, at in enumerate(starts):
            rows.append([f"output {ordinal}", "status" if r == 0 else f"row {r - 1}", f"{at:.3f}"])
    return ["stream", "line", "start ns"], rows


def print_summary(result):
    signoff = result.signoff
    print(f"workload 0 to {result.events.end_ns:.3f} ns"
          + (f", sign-off workload_ns {signoff.figures['workload_ns']:.3f} ns" if signoff else ""))
    tables = [instance_rows(result), check_rows(result)]
    if signoff:
        tables.append(signoff_rows(result)[:2])
    if result.windows:
        tables.append(window_table(result))
    for header, rows in tables:
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        for row in [header] + rows:
            print("  ".join(f"{cell:<{width}}" if isinstance(cell, str) and not re.fullmatch(r"[-0-9.]+", cell)
                            else f"{cell:>{width}}" for cell, width in zip(row, widths)).rstrip())
    if signoff:
        print(f"sign-off macro_power_mw {signoff.figures['macro_power_mw']:.4f}")
    for failure in result.failures:
        print(f"MISMATCH {failure}")
    for ordinal, frame in enumerate(result.frames):
        print(f"sensor {ordinal} line starts ns (f: flush timer): " + " ".join(
            f"{at:.3f}" + ("f" if source == "flush" else "") for at, source in frame["passes"]))
    for ordinal, starts in enumerate(result.output):
        print(f"output {ordinal} line starts ns (status first): " + " ".join(f"{at:.3f}" for at in starts))
    for line in result.case:
        print(line)


def write_report(result, path):
    signoff = result.signoff
    title = "SRAM macro accesses over the workload"
    text = [f".. {'=' * 76}", f".. {Path(path).name} : SRAM macro accesses and energy over the workload",
            f".. {'=' * 76}", "", "=" * len(title), title, "=" * len(title), ""]
    text += paragraph(
        f"Checkout at {commit_of(result.root)}, workload {' '.join(WORKLOAD_ARGS)}, "
        f"events {result.events_path.name}. The run spans 0 to {result.events.end_ns:.3f} ns"
        + (f" and the sign-off's workload_ns is {signoff.figures['workload_ns']:.3f} ns." if signoff else "."))

    text += heading("Energies")
    text += paragraph(f"Rise energy of A_CLK under the access conditions of the kit's typical Liberty ({CORNER}); "
                      "its fall energies are 0 and so is its energy with every enable low.")
    text += rst_table(["cell", "read pJ", "write pJ", "write and read pJ"],
                      [[cell, f"{energy.energy['read']:.4f}", f"{energy.energy['write']:.4f}",
                        f"{energy.energy['write_read']:.4f}"] for cell, energy in result.energies.items()])

    text += heading("Per instance")
    text += paragraph("Accesses on A_CLK at their Liberty energies and their mean power over the run. Other "
                      "counts edges with an enable high that are neither a read nor a write.")
    text += rst_table(*instance_rows(result))

    if signoff:
        header, rows, (access_mw, product_mw, signoff_mw) = signoff_rows(result)
        text += heading("Against the sign-off")
        text += paragraph(
            "The sign-off's enable duties, as cycles high over the run, beside the counted accesses; the "
            "A_CLK power that the power check's evaluation gives from those duties (each condition's energy "
            "times the clock's rate times the product of the pins' duties, taken as independent); and the "
            "sign-off's total power of each macro, every pin and leakage included.")
        text += rst_table(header, rows)
        text += paragraph(
            f"The accesses draw {access_mw:.3f} mW, where the duty product gives {product_mw:.3f} mW of A_CLK "
            f"power, {access_mw / product_mw:.1f} times less, and the sign-off's macro_power_mw is "
            f"{signoff.figures['macro_power_mw']:.3f} mW with every other pin and leakage. With the accesses in "
            f"place of the duty product the macros draw {signoff_mw - product_mw + access_mw:.3f} mW.")

    text += heading("Expected against counted")
    shapes = ", ".join(f"{f['width']} x {f['height']} in {f['lines']} lines ({f['flush']} flush rows)"
                       for f in result.plan.frames)
    text += paragraph(
        f"Frames of the stimulus: {shapes}. The row rule writes each row once and reads it four times "
        "(weight rows twice). The passes follow section 4.1 of the specification: in pass r the raw window is "
        "centred on row r-2 and runs in passes 1 to H+1, where it serves the ghost weights of row r-1 or the "
        "blend of row r-2. Each such pass reads all four raw macros and both weight macros, so pass 1 also "
        "reads rows -3 to -1 and pass H+1 the filled row H, while rows H-2 and H-1 are read three and two "
        "times: one raw row more per raw macro and one weight row more per weight macro than the row rule. "
        "The fused window runs in passes 4 to H+3 and keeps to the row rule.")
    text += rst_table(*check_rows(result))
    if result.failures:
        text += paragraph("Counts that the geometry does not explain:")
        for failure in result.failures:
            text += textwrap.wrap(failure, 78, initial_indent="* ", subsequent_indent="  ") + [""]
    else:
        text += paragraph("Every macro's reads and writes equal the passes' counts, frame by frame.")

    if result.windows:
        text += heading("Windows")
        text += rst_table(*window_table(result), align=["<", "<", ">", ">", ">", ">"])

    text += heading("Timeline")
    text += paragraph("Sensor line starts are rising edges of sen_lv at the pin. A frame without further lines "
                      "gets its flush rows from the chip's timer, one to four measured line periods after its "
                      "last line start. Output line starts are rising edges of ser_lv, the status line first.")
    text += rst_table(*timeline_rows(result), align=["<", "<", ">"])

    if result.case:
        clock = case_figure(result.case, "tool, A_CLK alone")
        product = case_figure(result.case, "(a) duty product")
        joint = case_figure(result.case, "(b) counted accesses")
        verdict = next(line for line in result.case if line.startswith("macro_when: verdict"))
        text += heading("Small case")
        text += paragraph(
            f"tests/cases/macro_when/macro_when.tcl puts the sign-off activities of {result.when_instance} on a lone "
            f"macro. The tool gives its A_CLK {clock:.3f} uW, the product of independent duties predicts "
            f"{product:.3f} uW and the counted accesses draw {joint:.3f} uW. "
            + verdict[len("macro_when: verdict "):] + ".")
        text += ["::", ""] + [f"  {line}" for line in result.case] + [""]
    path.write_text("\n".join(text).rstrip() + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def parse_windows(texts, end_ns):
    windows = []
    for text in texts:
        match = re.fullmatch(r"([A-Za-z0-9_.-]+):([0-9.eE+-]+):([0-9.eE+-]+)", text)
        if not match:
            raise AccessError(f"window {text} is not NAME:FROM_NS:TO_NS")
        start, stop = float(match.group(2)), float(match.group(3))
        if not 0.0 <= start < stop <= end_ns:
            raise AccessError(f"window {text} is not within 0 to {end_ns:.3f} ns")
        windows.append((match.group(1), start, stop))
    return windows


class SignOff:
    """Figures, macro power and macro pin activity of a sign-off output folder."""

    def __init__(self, folder, instances):
        report = json.loads(existing(folder / "report.json", "sign-off report").read_text())
        self.figures = report.get("figures", {})
        for key in ("workload_ns", "macro_power_mw"):
            if key not in self.figures:
                raise AccessError(f"{folder / 'report.json'} has no figure {key}")
        self.total_mw = {}
        table = existing(folder / "power" / "instances.tsv", "sign-off power table")
        with open(table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if "total_w" not in header or "cell" not in header:
                raise AccessError(f"{table} has no cell and total_w columns")
            for line in handle:
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                if fields["cell"].startswith("RM_IHPSG13_1P_"):
                    self.total_mw[fields["instance"]] = float(fields["total_w"]) * 1000.0

        # Macro clock and enable pins
        wanted = {name.replace("/", ".") + "." + pin: (name, pin)
                  for name in instances for pin in ("A_CLK", "A_MEN", "A_WEN", "A_REN")}
        self.activity = defaultdict(dict)
        path = existing(folder / "activity" / "activity.tcl", "sign-off activity")
        pattern = re.compile(r'set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}')
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match and match.group(1) in wanted:
                    name, pin = wanted[match.group(1)]
                    self.activity[name][pin] = (float(match.group(2)), float(match.group(3)))
        for name in instances:
            if len(self.activity[name]) != 4 or name not in self.total_mw:
                raise AccessError(f"the sign-off has no power or no clock and enable activity of {name}")

    def high_cycles(self, name, pin, span_ns):
        rate, duty = self.activity[name]["A_CLK"][0], self.activity[name][pin][1]
        return duty * span_ns * 1e-9 * rate / 2.0


def run(args, root, work, out, report):
    result = Result()
    result.root = root
    result.when_instance = args.when_instance
    kit = args.kit
    result.events_path = args.events.resolve() if args.events else simulate(root, kit, work, args.jobs)
    events = result.events = read_events(result.events_path)
    result.energies = {cell: MacroEnergy(kit / "sg13g2_sram" / "lib" / f"{cell}_{CORNER}.lib", cell)
                       for cell in sorted(set(events.cells.values()))}
    result.plan = Plan(root)
    result.frames, result.output, result.packets = timeline(events, result.plan)
    result.windows = parse_windows(args.window, events.end_ns)
    result.rows = account(events, result.energies, (0.0, events.end_ns))
    result.counted, result.expected, result.failures = check(events, result.plan, result.frames)

    with open(out, "w") as handle:
        handle.write("instance\tkind\treads\twrites\tread_pj\twrite_pj\tenergy_nj\tmw\n")
        for where, row in result.rows.items():
            group, _ = macro_key(where)
            energy = result.energies[row["cell"]].energy
            handle.write(f"{chip_name(where, events.top)}\t{group}\t{row['reads']}\t{row['writes']}\t"
                         f"{energy['read']:.4f}\t{energy['write']:.4f}\t{row['energy_nj']:.3f}\t{row['mw']:.6f}\n")

    names = [chip_name(where, events.top) for where in result.rows]
    result.signoff = SignOff(args.signoff.resolve(), names) if args.signoff else None
    result.case = (when_case(args.signoff.resolve(), kit, out, events.end_ns, args.when_instance, work)
                   if args.signoff else [])

    write_report(result, report)
    print_summary(result)
    print(f"table {out}")
    print(f"report {report}")
    if result.failures:
        print("macro_access: FAIL, counts differ from the row geometry")
        return 1
    print("macro_access: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="SRAM macro accesses and energy over the workload")
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout whose RTL, bench and stimulus are used")
    parser.add_argument("--events", type=Path, help="event file of an earlier run, in place of a simulation")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "macro_access",
                        help="build, run and output folder")
    parser.add_argument("--out", type=Path, help="per-instance TSV, WORK/macro_access.tsv by default")
    parser.add_argument("--report", type=Path, help="reStructuredText report, WORK/macro_access.rst by default")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref")
    parser.add_argument("--window", action="append", default=[], metavar="NAME:FROM_NS:TO_NS")
    parser.add_argument("--signoff", type=Path, help="sign-off output folder to compare with and run the small case on")
    parser.add_argument("--when-instance", default="u_core/u_linebuf/u_raw0/u_mem")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period-ns", type=float, default=CORE_PERIOD_NS, help="core period of the grade")
    args = parser.parse_args()
    set_period(args.period_ns)

    root = args.root.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    out = (args.out or work / "macro_access.tsv").resolve()
    report = (args.report or work / "macro_access.rst").resolve()
    try:
        return run(args, root, work, out, report)
    except AccessError as error:
        print(f"macro_access: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
