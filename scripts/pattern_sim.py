#!/usr/bin/env python3
# ============================================================================
# pattern_sim.py : gate-level simulation of the scan pattern file
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import KIT, SimError, cell_models

# Pin order of the bench's vector and strobe lines
INPUTS = ["core_clk", "pclk_in", "rst_n", "pclk_rst_n", "test_mode", "scan_en"] \
    + [f"sen_data[{bit}]" for bit in range(12)] + ["sen_lv", "sen_fv"] \
    + [f"scan_in[{chain}]" for chain in range(5)]
OUTPUTS = ["oclk"] + [f"ser_data[{bit}]" for bit in range(12)] + ["ser_lv", "ser_fv"] \
    + [f"scan_out[{chain}]" for chain in range(5)]
CLOCKS = ["core_clk", "pclk_in"]
CONTROLS = ["scan_en", "test_mode", "rst_n", "pclk_rst_n"]
BENCH = Path("tb/pattern_sim_tb.sv")
TEST_GATE = re.compile(r"sg13g2_and2_\d+$")


# ============================================================================
# Netlist
# ============================================================================

IDENT = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
TOKEN = re.compile(rf"\s*({IDENT}|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{{}},()])")


def verilog_name(name, vectors=()):
    """Source text of a name, escaped unless plain or a bit of a vector port."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    bit = re.fullmatch(r"([A-Za-z_][\w$]*)\[\d+\]", name)
    if bit and bit[1] in vectors:
        return name
    return "\\" + name + " "


def split_expression(text):
    """Bits of a port connection, most significant first."""
    tokens = [match[1] for match in TOKEN.finditer(text)]
    if "".join(tokens).replace(" ", "") != re.sub(r"\s+", "", text):
        raise SimError(f"netlist: unparsed connection '{text.strip()}'")
    bits = [token.rstrip() for token in tokens if token not in "{},()"]
    return [bit[1:] if bit.startswith("\\") else bit for bit in bits]


class Netlist:
    """Instances, pins and nets of the flat final netlist."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", self.text, re.S | re.M)
        if not header:
            raise SimError(f"{path}: no module header")
        self.body_start = header.end()
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.directions = kit_directions(self.text)
        self.drivers = {}
        self.loads = {}

        statement = re.compile(
            rf"\s*({IDENT})\s+({IDENT})\s*\((.*?)\)\s*;", re.S)
        for match in re.finditer(r"[^;]*;", self.text[self.body_start:]):
            body = match[0]
            start = self.body_start + match.start()
            stripped = body.strip()
            if not stripped or stripped == ";":
                continue
            if stripped.startswith(("wire ", "wire[", "input ", "output ", "inout ")):
                words = re.fullmatch(r"(wire|input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;", stripped)
                if not words:
                    raise SimError(f"{path}: unparsed declaration '{stripped[:80]}'")
                if words[1] != "wire":
                    self.ports[words[5]] = (words[1], int(words[3]) if words[2] else None,
                                            int(words[4]) if words[2] else None)
                continue
            if stripped.startswith("endmodule"):
                break
            found = statement.fullmatch(body)
            if not found:
                raise SimError(f"{path}: unparsed statement '{stripped[:100]}'")
            cell, name = found[1], found[2].rstrip().lstrip("\\")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found[3]):
                pins[pin[1]] = split_expression(pin[2])
            self.instances[name] = (cell, pins)
            self.spans[name] = (start, start + len(body))
        if not self.instances:
            raise SimError(f"{path}: no instance found")

        for name, (cell, pins) in self.instances.items():
            directions = self.directions.get(cell)
            if directions is None:
                raise SimError(f"{path}: no model gives the pins of {cell}")
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise SimError(f"{path}: {cell} has no pin {pin}")
                for index, net in enumerate(bits):
                    if re.fullmatch(r"\d+'[bB][01]", net):
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def cell(self, name):
        return self.instances[name][0]

    def ref(self, net):
        """Source text of a net of the top module."""
        return verilog_name(net, [port for port, (_, msb, _) in self.ports.items() if msb is not None])

    def net(self, name, pin):
        """Net on one pin (or pin bit, A_DIN[3])."""
        cell, pins = self.instances[name]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match and match[1] in pins:
            bits = pins[match[1]]
            return bits[len(bits) - 1 - int(match[2])]
        bits = pins.get(pin)
        if bits is None or len(bits) != 1:
            return None
        return bits[0]

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def registers(self):
        return [name for name, (cell, _) in self.instances.items() if re.match(r"sg13g2_s?df", cell)]


def kit_directions(netlist_text):
    """Pin directions of every cell the netlist uses, from the kit's models."""
    files = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_io/verilog/sg13g2_io.v"]
    files += [KIT / f"sg13g2_sram/verilog/{memory}.v"
              for memory in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))]
    directions = {"bondpad_70x70": {"pad": "inout"}}
    for path in files:
        if not path.exists():
            raise SimError(f"model {path} is missing")
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", path.read_text(), re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?([^;]+);",
                                           module[2], re.M):
                for pin in declaration[3].split(","):
                    pins[pin.strip()] = declaration[1]
            directions[module[1]] = pins
    # The pad cells declare the pad inout; it is an input of the input pad
    # and the output of an output pad
    for cell, pins in directions.items():
        if cell.startswith("sg13g2_IOPadIn") and "pad" in pins:
            pins["pad"] = "input"
        elif cell.startswith("sg13g2_IOPadOut") and "pad" in pins:
            pins["pad"] = "output"
    return directions


def buffered_source(netlist, net):
    """Net ahead of the buffers and delay cells that drive a net."""
    seen = set()
    while True:
        driver = netlist.driver(net)
        if driver is None or driver[0] in seen or not re.match(r"sg13g2_(buf|dlygate)", netlist.cell(driver[0])):
            return net
        seen.add(driver[0])
        net = netlist.net(driver[0], "A")


def from_test_mode(netlist, net):
    """Whether a net is the test_mode pad's output through buffers only."""
    driver = netlist.driver(buffered_source(netlist, net))
    return driver is not None and netlist.cell(driver[0]).startswith("sg13g2_IOPadIn") \
        and netlist.net(driver[0], "pad") == "test_mode"


def test_gate_data(netlist, name):
    """Chain input of a scan output's test-mode gate, or None if the gate is not one.

    The gate is a two-input AND with one input from the test_mode pad, which
    is 1 in shift, so the other input passes.
    """
    if not TEST_GATE.match(netlist.cell(name)):
        return None
    inputs = [netlist.net(name, pin) for pin in ("A", "B")]
    gated = [net for net in inputs if net is not None and from_test_mode(netlist, net)]
    if None in inputs or len(gated) != 1:
        return None
    return inputs[1 - inputs.index(gated[0])]


def trace_chain(netlist, scan_in, scan_out):
    """Registers of one chain from scan-in to scan-out, traced through the netlist.

    Only buffers, delay cells and the pads stand between the registers, and
    between the last register and the scan-out pad one test-mode gate may.
    """
    cells = []
    net = scan_out
    seen = set()
    gate = None
    while True:
        driver = netlist.driver(net)
        if driver is None:
            raise SimError(f"chain {scan_out}: net {net} has {len(netlist.drivers.get(net, []))} drivers")
        name, pin = driver
        cell = netlist.cell(name)
        if name in seen:
            raise SimError(f"chain {scan_out}: loop at {name}")
        seen.add(name)
        if cell.startswith("sg13g2_IOPadIn"):
            if netlist.net(name, "pad") != scan_in:
                raise SimError(f"chain {scan_out}: starts at {netlist.net(name, 'pad')}, not {scan_in}")
            break
        if re.match(r"sg13g2_sdf", cell) and pin == "Q":
            cells.append(name)
            net = netlist.net(name, "SCD")
        elif re.match(r"sg13g2_(buf|dlygate)", cell) or cell.startswith("sg13g2_IOPadOut"):
            net = netlist.net(name, "A" if "A" in netlist.instances[name][1] else "c2p")
        elif TEST_GATE.match(cell) and not cells and gate is None:
            net = test_gate_data(netlist, name)
            if net is None:
                raise SimError(f"chain {scan_out}: shift path through {cell} {name}, not gated by test_mode")
            gate = name
        else:
            raise SimError(f"chain {scan_out}: shift path through {cell} {name}")
    return cells[::-1]


# ============================================================================
# STIL reader
# ============================================================================

class Token:
    __slots__ = ("kind", "text", "start", "end", "line")

    def __init__(self, kind, text, start, end, line):
        self.kind, self.text, self.start, self.end, self.line = kind, text, start, end, line


STIL_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.S | re.X)


def tokenize(text, source):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = STIL_TOKEN.match(text, position)
        if not match:
            raise SimError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment", "ann"):
            value = match[0]
            if kind in ("string", "expr"):
                value = value[1:-1]
            tokens.append(Token(kind, value, match.start(), match.end(), line))
        line += match[0].count("\n")
        position = match.end()
    return tokens


class Statement:
    """Tokens up to ';' or a block, with the block's statements."""

    def __init__(self, tokens, block):
        self.tokens = tokens
        self.block = block

    @property
    def line(self):
        return self.tokens[0].line if self.tokens else 0

    def words(self):
        return [token.text for token in self.tokens]


def parse_block(tokens, index, source, top=False):
    statements = []
    current = []
    while index < len(tokens):
        token = tokens[index]
        if token.kind == "punct" and token.text == "}":
            if top:
                raise SimError(f"{source}:{token.line}: unmatched '}}'")
            if current:
                raise SimError(f"{source}:{token.line}: statement without ';' before '}}'")
            return statements, index + 1
        if token.kind == "punct" and token.text == ";":
            if current:
                statements.append(Statement(current, None))
            current = []
            index += 1
            continue
        if token.kind == "punct" and token.text == "{":
            block, index = parse_block(tokens, index + 1, source)
            statements.append(Statement(current, block))
            current = []
            continue
        current.append(token)
        index += 1
    if not top:
        raise SimError(f"{source}: file ends inside a block")
    if current:
        raise SimError(f"{source}:{current[0].line}: file ends inside a statement")
    return statements, index


def expand_range(name):
    """Names of a bus written name[first..last]."""
    match = re.fullmatch(r"(.*)\[(\d+)\.\.(\d+)\]", name)
    if not match:
        return [name]
    first, last = int(match[2]), int(match[3])
    step = 1 if last >= first else -1
    return [f"{match[1]}[{index}]" for index in range(first, last + step, step)]


def group_members(expression, groups, signals, source, line):
    members = []
    for part in expression.split("+"):
        name = part.strip().strip('"')
        if name in groups:
            members += groups[name]
            continue
        for member in expand_range(name):
            if member not in signals:
                raise SimError(f"{source}:{line}: unknown signal '{member}'")
            members.append(member)
    return members


def time_ns(text, source, line):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(ns|ps)?\s*", text)
    if not match:
        raise SimError(f"{source}:{line}: unparsed time '{text}'")
    value = float(match[1])
    return value / 1000.0 if match[2] == "ps" else value


def data_string(tokens, source):
    """WFC string of an assignment's value tokens, with its source spans."""
    text = ""
    spans = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        repeat = re.fullmatch(r"\\r(\d+)", token.text)
        if repeat:
            if index + 1 >= len(tokens):
                raise SimError(f"{source}:{token.line}: \\r without data")
            text += tokens[index + 1].text * int(repeat[1])
            spans.append(None)
            index += 2
            continue
        if token.kind != "word" or "\\" in token.text:
            raise SimError(f"{source}:{token.line}: unparsed data '{token.text[:40]}'")
        text += token.text
        spans.append((token.start, token.end))
        index += 1
    return text, spans


def assignments(statements, source):
    """Signal or group assignments of a V, C or Call block."""
    result = []
    for statement in statements:
        words = statement.tokens
        if statement.block is not None or len(words) < 3 or words[1].text != "=":
            raise SimError(f"{source}:{statement.line}: unparsed assignment")
        value, spans = data_string(words[2:], source)
        result.append((words[0].text, value, spans, statement.line))
    return result


class Stil:
    """The parts of the pattern file that the simulation needs."""

    def __init__(self, path):
        self.path = Path(path)
        source = str(path)
        self.text = self.path.read_text()
        tokens = tokenize(self.text, source)
        statements, _ = parse_block(tokens, 0, source, top=True)
        self.source = source
        self.signals = {}
        self.groups = {}
        self.chains = {}
        self.procedures = {}
        self.waveforms = {}
        self.period = None
        self.calls = []
        order = []
        for statement in statements:
            words = statement.words()
            keyword = words[0] if words else ""
            order.append(keyword)
            if keyword == "STIL":
                if words[1:] != ["1.0"] or statement.block:
                    raise SimError(f"{source}:{statement.line}: not STIL 1.0")
            elif keyword in ("Header", "PatternBurst", "PatternExec"):
                pass
            elif keyword == "Signals":
                self.read_signals(statement)
            elif keyword == "SignalGroups":
                self.read_groups(statement)
            elif keyword == "ScanStructures":
                self.read_chains(statement)
            elif keyword == "Timing":
                self.read_timing(statement)
            elif keyword == "Procedures":
                for procedure in statement.block or []:
                    if len(procedure.tokens) != 1 or procedure.block is None:
                        raise SimError(f"{source}:{procedure.line}: unparsed procedure")
                    self.procedures[procedure.tokens[0].text] = self.read_steps(procedure.block)
            elif keyword == "Pattern":
                self.read_pattern(statement)
            else:
                raise SimError(f"{source}:{statement.line}: unknown block '{keyword}'")
        wanted = ["STIL", "Header", "Signals", "SignalGroups", "ScanStructures", "Timing",
                  "PatternBurst", "PatternExec", "Procedures", "Pattern"]
        if order != wanted:
            raise SimError(f"{source}: blocks {' '.join(order)}, not {' '.join(wanted)}")
        self.check_groups()

    # ------------------------------------------------------------------------
    # Declarations
    # ------------------------------------------------------------------------

    def read_signals(self, statement):
        for signal in statement.block or []:
            words = signal.words()
            if len(words) != 2 or words[1] not in ("In", "Out", "InOut"):
                raise SimError(f"{self.source}:{signal.line}: unparsed signal")
            for name in expand_range(words[0]):
                self.signals[name] = words[1]

    def read_groups(self, statement):
        for group in statement.block or []:
            words = group.tokens
            if len(words) != 3 or words[1].text != "=" or words[2].kind != "expr":
                raise SimError(f"{self.source}:{group.line}: unparsed signal group")
            self.groups[words[0].text] = group_members(words[2].text, self.groups, self.signals,
                                                       self.source, group.line)

    def check_groups(self):
        wanted = {"_pi": [f"sen_data[{bit}]" for bit in range(12)] + ["sen_lv", "sen_fv"],
                  "_po": ["oclk"] + [f"ser_data[{bit}]" for bit in range(12)] + ["ser_lv", "ser_fv"],
                  "_clk": CLOCKS,
                  "_si": [f"scan_in[{chain}]" for chain in range(5)],
                  "_so": [f"scan_out[{chain}]" for chain in range(5)]}
        for name, members in wanted.items():
            if self.groups.get(name) != members:
                raise SimError(f"{self.source}: group {name} is {self.groups.get(name)}, not {members}")
        for name in INPUTS:
            if self.signals.get(name) != "In":
                raise SimError(f"{self.source}: input {name} not declared In")
        for name in OUTPUTS:
            if self.signals.get(name) != "Out":
                raise SimError(f"{self.source}: output {name} not declared Out")

    def read_chains(self, statement):
        for chain in statement.block or []:
            words = chain.words()
            if len(words) != 2 or words[0] != "ScanChain" or chain.block is None:
                raise SimError(f"{self.source}:{chain.line}: unparsed scan chain")
            fields = {}
            for item in chain.block:
                key = item.words()[0] if item.tokens else ""
                fields[key] = item.words()[1:]
            for key in ("ScanLength", "ScanIn", "ScanOut", "ScanMasterClock", "ScanInversion", "ScanCells"):
                if key not in fields:
                    raise SimError(f"{self.source}:{chain.line}: chain {words[1]} without {key}")
            if fields["ScanInversion"] != ["0"]:
                raise SimError(f"{self.source}:{chain.line}: chain {words[1]} ScanInversion is not 0")
            cells = fields["ScanCells"]
            if any(cell.startswith("!") for cell in cells):
                raise SimError(f"{self.source}:{chain.line}: inverted scan cell in {words[1]}")
            length = int(fields["ScanLength"][0])
            if length != len(cells):
                raise SimError(f"{self.source}:{chain.line}: {words[1]} ScanLength {length}, "
                               f"{len(cells)} ScanCells")
            self.chains[words[1]] = {"length": length, "scan_in": fields["ScanIn"][0],
                                     "scan_out": fields["ScanOut"][0],
                                     "clock": fields["ScanMasterClock"][0], "cells": cells}

    def read_timing(self, statement):
        tables = statement.block or []
        if len(tables) != 1 or tables[0].words()[0] != "WaveformTable":
            raise SimError(f"{self.source}:{statement.line}: Timing holds not one WaveformTable")
        self.table = tables[0].words()[1]
        for item in tables[0].block or []:
            words = item.words()
            if words[0] == "Period":
                self.period = time_ns(words[1], self.source, item.line)
            elif words[0] == "Waveforms":
                for waveform in item.block or []:
                    members = group_members(waveform.words()[0], self.groups, self.signals,
                                            self.source, waveform.line)
                    for table in waveform.block or []:
                        codes = table.words()[0]
                        events = []
                        for event in table.block or []:
                            event_words = event.words()
                            if len(event_words) != 2:
                                raise SimError(f"{self.source}:{event.line}: unparsed waveform event")
                            moment = time_ns(event_words[0], self.source, event.line)
                            kinds = event_words[1].split("/")
                            if len(kinds) == 1:
                                kinds *= len(codes)
                            if len(kinds) != len(codes):
                                raise SimError(f"{self.source}:{event.line}: {len(kinds)} events for "
                                               f"{len(codes)} codes")
                            events.append((moment, kinds))
                        for position, code in enumerate(codes):
                            for member in members:
                                self.waveforms[(member, code)] = [(moment, kinds[position])
                                                                  for moment, kinds in events]
            else:
                raise SimError(f"{self.source}:{item.line}: unknown timing item '{words[0]}'")
        if self.period is None:
            raise SimError(f"{self.source}: WaveformTable without Period")

    # ------------------------------------------------------------------------
    # Procedures and patterns
    # ------------------------------------------------------------------------

    def read_steps(self, statements):
        steps = []
        for statement in statements:
            words = statement.words()
            if len(words) >= 2 and words[1] == ":":
                words = words[2:]
            if not words:
                raise SimError(f"{self.source}:{statement.line}: empty statement")
            if words[0] == "W":
                if words[1:] != [self.table]:
                    raise SimError(f"{self.source}:{statement.line}: unknown waveform table {words[1:]}")
            elif words[0] in ("V", "C") and statement.block is not None:
                steps.append((words[0], assignments(statement.block, self.source)))
            elif words[0] == "Shift" and statement.block is not None:
                steps.append(("Shift", self.read_steps(statement.block)))
            else:
                raise SimError(f"{self.source}:{statement.line}: unsupported statement '{words[0]}'")
        return steps

    def read_pattern(self, statement):
        for item in statement.block or []:
            tokens = item.tokens
            label = None
            if len(tokens) >= 2 and tokens[1].text == ":":
                label = tokens[0].text
                tokens = tokens[2:]
            words = [token.text for token in tokens]
            if words and words[0] == "W":
                continue
            if len(words) != 2 or words[0] != "Call":
                raise SimError(f"{self.source}:{item.line}: unsupported pattern statement {' '.join(words)[:60]}")
            if words[1] not in self.procedures:
                raise SimError(f"{self.source}:{item.line}: call of unknown procedure {words[1]}")
            parameters = {}
            for name, value, spans, line in assignments(item.block or [], self.source):
                parameters[name] = (value, spans)
            self.calls.append({"label": label, "procedure": words[1], "parameters": parameters,
                               "line": item.line})


# ============================================================================
# Pattern structure
# ============================================================================

class Patterns:
    """Chains, patterns and the bench's timing of one pattern file."""

    def __init__(self, stil):
        self.stil = stil
        source = stil.source
        self.chains = []
        for name in sorted(stil.chains, key=lambda text: int(re.sub(r"\D", "", text) or 0)):
            chain = stil.chains[name]
            self.chains.append({"name": name, **chain})
        self.shifts = max(chain["length"] for chain in self.chains)
        self.cells = [cell for chain in self.chains for cell in chain["cells"]]
        if len(set(self.cells)) != len(self.cells):
            raise SimError(f"{source}: a register is listed in two chains or twice")
        self.offsets = {}
        position = 0
        for chain in self.chains:
            self.offsets[chain["name"]] = position
            position += chain["length"]
        self.timing = self.bench_timing()
        self.patterns = self.read_patterns()

    def bench_timing(self):
        stil = self.stil
        input_times, strobe_times, pulses = set(), set(), set()
        self.codes = {}
        for (signal, code), events in stil.waveforms.items():
            kinds = [kind for _, kind in events]
            moments = [moment for moment, _ in events]
            if moments != sorted(moments) or any(moment >= stil.period for moment in moments):
                raise SimError(f"{stil.source}: waveform {signal} {code} out of order or past the period")
            if stil.signals.get(signal) == "In":
                if set(kinds) <= {"D"}:
                    value = "0"
                elif set(kinds) <= {"U"}:
                    value = "1"
                elif kinds == ["D", "U", "D"] and signal in CLOCKS:
                    value = "P"
                    pulses.add((moments[1], moments[2]))
                else:
                    raise SimError(f"{stil.source}: unsupported waveform {signal} {code} {kinds}")
                if value != "P":
                    if signal in CLOCKS:
                        input_times.add(("clock", moments[0]))
                    else:
                        input_times.add(("data", moments[0]))
            else:
                if kinds[0] != "X" or len(kinds) not in (1, 2):
                    raise SimError(f"{stil.source}: unsupported waveform {signal} {code} {kinds}")
                value = {"X": "X", "L": "0", "H": "1", "T": "z"}.get(kinds[-1])
                if value is None:
                    raise SimError(f"{stil.source}: unsupported strobe {signal} {code} {kinds}")
                if value != "X":
                    strobe_times.add(moments[-1])
            self.codes[(signal, code)] = value
        data_times = {moment for kind, moment in input_times if kind == "data"}
        if len(data_times) != 1 or len(strobe_times) != 1 or len(pulses) != 1:
            raise SimError(f"{stil.source}: inputs at {sorted(data_times)} ns, strobes at "
                           f"{sorted(strobe_times)} ns, pulses {sorted(pulses)}: one of each is supported")
        applied, strobe, (rise, fall) = data_times.pop(), strobe_times.pop(), pulses.pop()
        if not applied <= strobe < rise < fall < stil.period:
            raise SimError(f"{stil.source}: input {applied}, strobe {strobe}, pulse {rise} to {fall} ns "
                           f"in a period of {stil.period} ns are not in that order")
        return {"period": stil.period, "input": applied, "strobe": strobe, "rise": rise, "fall": fall}

    def code(self, signal, wfc, line):
        value = self.codes.get((signal, wfc))
        if value is None:
            raise SimError(f"{self.stil.source}:{line}: no waveform for {signal} '{wfc}'")
        return value

    def read_patterns(self):
        """Patterns in file order: label, procedure, load call, unload call."""
        source = self.stil.source
        calls = self.stil.calls
        patterns = []
        index = 0
        if not calls or calls[0]["procedure"] != "load_unload":
            raise SimError(f"{source}: the pattern block does not start with a load_unload call")
        while index < len(calls):
            call = calls[index]
            if call["procedure"] != "load_unload":
                raise SimError(f"{source}:{call['line']}: {call['procedure']} without a load before it")
            if index == len(calls) - 1:
                if call["label"] is not None:
                    raise SimError(f"{source}:{call['line']}: the last load_unload is labelled")
                break
            if call["label"] is None:
                raise SimError(f"{source}:{call['line']}: load_unload without a label")
            procedure = None
            following = index + 1
            if calls[following]["procedure"] != "load_unload":
                procedure = calls[following]
                following += 1
            if following >= len(calls):
                raise SimError(f"{source}:{call['line']}: pattern {call['label']} is never unloaded")
            patterns.append({"label": call["label"], "load": call, "procedure": procedure,
                             "unload": calls[following], "index": len(patterns)})
            index = following
        labels = [pattern["label"] for pattern in patterns]
        if len(set(labels)) != len(labels):
            raise SimError(f"{source}: a pattern label is used twice")
        wanted = {"chain_test": None, "reset_rst_n": "reset_rst_n", "reset_pclk_rst_n": "reset_pclk_rst_n"}
        for pattern in patterns:
            label = pattern["label"]
            procedure = pattern["procedure"]["procedure"] if pattern["procedure"] else None
            if label in wanted:
                expected = wanted[label]
            elif re.fullmatch(r"core_\d+", label):
                expected = "capture_core_clk"
            elif re.fullmatch(r"pclk_\d+", label):
                expected = "capture_pclk_in"
            else:
                raise SimError(f"{source}: unknown pattern label {label}")
            if procedure != expected:
                raise SimError(f"{source}: pattern {label} calls {procedure}, not {expected}")
        for call in [pattern["load"] for pattern in patterns] + [calls[-1]]:
            self.check_strings(call)
        return patterns

    def check_strings(self, call):
        for chain in self.chains:
            padding = self.shifts - chain["length"]
            for signal, allowed, pad in ((chain["scan_in"], "01", "0"), (chain["scan_out"], "LHX", "X")):
                if signal not in call["parameters"]:
                    raise SimError(f"{self.stil.source}:{call['line']}: load_unload without {signal}")
                value = call["parameters"][signal][0]
                if len(value) != self.shifts or set(value) - set(allowed):
                    raise SimError(f"{self.stil.source}:{call['line']}: {signal} holds {len(value)} "
                                   f"characters, or others than {allowed}")
                padded = value[:padding] if signal == chain["scan_in"] else value[len(value) - padding:]
                if padded != pad * padding:
                    raise SimError(f"{self.stil.source}:{call['line']}: {signal} padding is not {pad}")

    # ------------------------------------------------------------------------
    # Cell values
    # ------------------------------------------------------------------------

    def loaded(self, call):
        """Register values after a load, in the order of self.cells."""
        bits = []
        for chain in self.chains:
            value = call["parameters"][chain["scan_in"]][0]
            bits += [value[self.shifts - 1 - position] for position in range(chain["length"])]
        return "".join(bits)

    def unloaded(self, call):
        """Expected register values before an unload (L, H or X)."""
        bits = []
        for chain in self.chains:
            value = call["parameters"][chain["scan_out"]][0]
            length = chain["length"]
            bits += [value[length - 1 - position] for position in range(length)]
        return "".join(bits)


# ============================================================================
# Vectors
# ============================================================================

class Vectors:
    """Operations for the bench and what each strobe and dump must show."""

    def __init__(self, patterns):
        self.patterns = patterns
        self.state = {name: "0" for name in INPUTS}
        self.lines = []
        self.strobes = []
        self.dumps = []

    def vector(self, assigned, line, compare, tag):
        """One V: inputs persist, outputs are strobed in this vector only."""
        expect = {}
        before = dict(self.state)
        outputs = [signal for signal in assigned if self.patterns.stil.signals[signal] != "In"]
        for signal, value in assigned.items():
            if self.patterns.stil.signals[signal] == "In":
                self.state[signal] = self.patterns.code(signal, value, line)
            elif compare:
                level = self.patterns.code(signal, value, line)
                if level != "X":
                    expect[signal] = level
        self.check_protocol(before, line, tag)
        self.lines.append("V " + "".join(self.state[name] for name in INPUTS) + " "
                          + "".join(expect.get(name, ".") for name in OUTPUTS))
        self.strobes.append((tag, expect, outputs))

    def check_protocol(self, before, line, tag):
        """The capture protocol that the crossing and reset exceptions rest on.

        The control pins change only in vectors without a pulse, a vector
        with scan_en low pulses one clock pin at most, and no clock pulses
        while a reset pin is low.
        """
        pulses = [clock for clock in CLOCKS if self.state[clock] == "P"]
        if not pulses:
            return
        source = self.patterns.stil.source
        changed = [pin for pin in CONTROLS if self.state[pin] != before[pin]]
        if changed:
            raise SimError(f"{source}:{line}: {tag}: {changed[0]} changes in a vector in which {pulses[0]} pulses")
        if self.state["scan_en"] == "0" and len(pulses) > 1:
            raise SimError(f"{source}:{line}: {tag}: both clock pins pulse with scan_en low")
        if self.state["test_mode"] != "1":
            raise SimError(f"{source}:{line}: {tag}: a clock pulses with test_mode low")
        held = [pin for pin in ("rst_n", "pclk_rst_n") if self.state[pin] != "1"]
        if held:
            raise SimError(f"{source}:{line}: {tag}: a clock pulses with {held[0]} low")

    def expand(self, assigns, parameters, cursor, line):
        """Signal to WFC of one V or C, with '#' taken from the call's parameters."""
        groups = self.patterns.stil.groups
        result = {}
        for target, value, _, statement_line in assigns:
            members = groups.get(target, [target])
            if target not in groups and target not in self.patterns.stil.signals:
                raise SimError(f"{self.patterns.stil.source}:{statement_line}: unknown signal {target}")
            if value == "#" and len(members) > 1 and target in parameters:
                value = parameters[target][0]
                if len(value) != len(members):
                    raise SimError(f"{self.patterns.stil.source}:{line}: {target} given {len(value)} "
                                   f"characters for {len(members)} signals")
                for member, code in zip(members, value):
                    result[member] = code
                continue
            if len(value) != len(members):
                raise SimError(f"{self.patterns.stil.source}:{statement_line}: {target} given "
                               f"{len(value)} characters for {len(members)} signals")
            for member, code in zip(members, value):
                if code in "#%":
                    key = member if member in parameters else target
                    if key not in parameters:
                        raise SimError(f"{self.patterns.stil.source}:{line}: no parameter for {member}")
                    position = cursor.get(key, 0)
                    data = parameters[key][0]
                    if position >= len(data):
                        raise SimError(f"{self.patterns.stil.source}:{line}: {key} runs out of data")
                    code = data[position]
                    cursor[key] = position + 1
                result[member] = code
        return result

    def run_steps(self, steps, call, compare, tag):
        parameters = call["parameters"]
        cursor = {}
        for kind, content in steps:
            if kind == "V":
                self.vector(self.expand(content, parameters, cursor, call["line"]), call["line"], compare, tag)
            elif kind == "C":
                for signal, code in self.expand(content, parameters, cursor, call["line"]).items():
                    if self.patterns.stil.signals[signal] == "In":
                        self.state[signal] = self.patterns.code(signal, code, call["line"])
                    elif self.patterns.code(signal, code, call["line"]) != "X":
                        raise SimError(f"{self.patterns.stil.source}: output expected in a C statement")
            elif kind == "Shift":
                shifts = self.patterns.shifts
                for _ in range(shifts):
                    self.run_shift(content, parameters, cursor, call, compare, tag)
                unused = [key for key, value in parameters.items()
                          if cursor.get(key, 0) not in (0, len(value[0]))]
                if unused:
                    raise SimError(f"{self.patterns.stil.source}:{call['line']}: {unused[0]} has "
                                   f"{len(parameters[unused[0]][0])} characters for {shifts} shifts")

    def run_shift(self, steps, parameters, cursor, call, compare, tag):
        for kind, content in steps:
            if kind != "V":
                raise SimError(f"{self.patterns.stil.source}:{call['line']}: only V inside Shift")
            self.vector(self.expand(content, parameters, cursor, call["line"]), call["line"], compare, tag)

    def parallel(self, pattern):
        """Load through the SCD nets, the pattern's procedure, then every register's Q."""
        steps = self.patterns.stil.procedures["load_unload"]
        shift_positions = [position for position, (kind, _) in enumerate(steps) if kind == "Shift"]
        if len(shift_positions) != 1 or shift_positions[0] != len(steps) - 1:
            raise SimError(f"{self.patterns.stil.source}: load_unload must end in its one Shift")
        load = pattern["load"]
        self.run_steps(steps[:-1], load, False, None)

        # The last shift vector alone, with the SCD nets forced, so the pins
        # are left as the serial load leaves them
        last = {key: self.patterns.shifts - 1 for key in load["parameters"]}
        self.lines.append("F " + self.patterns.loaded(load))
        self.run_shift(steps[-1][1], load["parameters"], last, load, False, None)
        self.lines.append("R")

        if pattern["procedure"]:
            procedure = pattern["procedure"]
            self.run_steps(self.patterns.stil.procedures[procedure["procedure"]], procedure, True,
                           pattern["label"])
        self.lines.append(f"D {pattern['label']}")
        self.dumps.append((pattern["label"], self.patterns.unloaded(pattern["unload"])))

    def serial(self, first, last):
        """Patterns first to last through the pins, with the unload after the last."""
        steps = self.patterns.stil.procedures["load_unload"]
        chosen = self.patterns.patterns[first:last + 1]
        for position, pattern in enumerate(chosen):
            unloading = self.patterns.patterns[pattern["index"] - 1]["label"] if pattern["index"] else None
            self.run_steps(steps, pattern["load"], position > 0, unloading)
            if pattern["procedure"]:
                procedure = pattern["procedure"]
                self.run_steps(self.patterns.stil.procedures[procedure["procedure"]], procedure, True,
                               pattern["label"])
        self.run_steps(steps, chosen[-1]["unload"], True, chosen[-1]["label"])

    def write(self, path):
        path.write_text("\n".join(self.lines + ["E"]) + "\n")


# ============================================================================
# Bench and runs
# ============================================================================

def cells_include(netlist, patterns, path):
    """Forces on every register's SCD net and reads of its Q, in chain order."""
    count = len(patterns.cells)
    forces, releases, samples = [], [], []
    scd_nets = {}
    for position, cell in enumerate(patterns.cells):
        if cell not in netlist.instances:
            raise SimError(f"scan cell {cell} is not in {netlist.path}")
        if not re.match(r"sg13g2_sdf", netlist.cell(cell)):
            raise SimError(f"scan cell {cell} is a {netlist.cell(cell)}")
        net = netlist.net(cell, "SCD")
        if net is None or re.fullmatch(r"\d+'[bB][01]", net):
            raise SimError(f"scan cell {cell} has no SCD net")
        if net in scd_nets:
            raise SimError(f"{cell} and {scd_nets[net]} share the SCD net {net}")
        scd_nets[net] = cell
        target = "dut." + netlist.ref(net)
        forces.append(f"    force {target} = load_bits[{count - 1 - position}];")
        releases.append(f"    release {target};")
        samples.append(f"    dump_bits[{count - 1 - position}] = dut.{verilog_name(cell)}.Q;")
    path.write_text(
        "// Generated by scripts/pattern_sim.py from the pattern file's scan cells\n"
        f"localparam int CELLS = {count};\n"
        "logic [CELLS-1:0] load_bits;\n"
        "logic [CELLS-1:0] dump_bits;\n\n"
        "task force_cells;\n  begin\n" + "\n".join(forces) + "\n  end\nendtask\n\n"
        "task release_cells;\n  begin\n" + "\n".join(releases) + "\n  end\nendtask\n\n"
        "task sample_cells;\n  begin\n" + "\n".join(samples) + "\n  end\nendtask\n")


def compile_bench(netlist_path, models, include, out_dir):
    image = out_dir / "pattern_sim_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "pattern_sim_tb", "-o", str(image),
               f"-I{include.parent}", f"-DCELLS_INCLUDE=\"{include.name}\""]
    command += [str(BENCH), str(netlist_path)] + [str(path) for path in models]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    (out_dir / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        # The kit's specify blocks give one 'sorry' line each, which hide the error
        errors = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
        raise SimError("iverilog failed:\n" + "\n".join(errors[:20]))
    return image, time.monotonic() - start


def run_bench(image, vectors_path, trace_path, timing, timeout, extra=()):
    command = ["vvp", "-n", str(image), f"+vectors={vectors_path}", f"+trace={trace_path}"]
    command += [f"+{name}_ns={value}" for name, value in timing.items()] + list(extra)
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"vvp ran longer than {timeout} s on {vectors_path}")
    log = result.stdout + result.stderr
    trace_path.with_suffix(".log").write_text(log)
    if result.returncode != 0 or re.search(r"FATAL|ERROR", log):
        raise SimError(f"vvp failed on {vectors_path}:\n" + log.strip()[-1500:])
    return time.monotonic() - start


def read_trace(path):
    """Strobes, register dumps and the vector a fault run stopped at."""
    strobes, dumps = [], {}
    ended = False
    stopped = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "S" and len(fields) == 6:
            oclk, data, valid, frame, scan = fields[1:]
            values = [oclk] + list(data[::-1]) + [valid, frame] + list(scan[::-1])
            strobes.append(dict(zip(OUTPUTS, values)))
        elif fields[0] == "D" and len(fields) == 3:
            dumps[fields[1]] = fields[2]
        elif fields[0] == "M" and len(fields) == 2:
            stopped = int(fields[1])
        elif fields == ["E"]:
            ended = True
        else:
            raise SimError(f"{path}: unparsed trace line '{line[:60]}'")
    if not ended:
        raise SimError(f"{path} ends before the last vector")
    return strobes, dumps, stopped


def compare(vectors, trace_path, cells, limit=20):
    """(bits compared, mismatches, unknown bits, first problems)."""
    strobes, dumps, stopped = read_trace(trace_path)
    compared = mismatches = unknown = 0
    problems = []
    if len(strobes) != len(vectors.strobes) and (stopped is None or len(strobes) != stopped + 1):
        raise SimError(f"{trace_path}: {len(strobes)} strobes for {len(vectors.strobes)} vectors")
    shift_count = {}
    for number, ((tag, expect, _), seen) in enumerate(zip(vectors.strobes, strobes)):
        for signal, level in expect.items():
            compared += 1
            value = seen[signal]
            if value == level:
                continue
            if value in "xz" and level in "01":
                unknown += 1
            mismatches += 1
            if len(problems) < limit:
                problems.append(f"{tag}: {signal} {value} at vector {number}, expected {level}")
    for tag, expected in vectors.dumps:
        seen = dumps.get(tag)
        if seen is None and stopped is not None:
            continue
        if seen is None or len(seen) != len(expected):
            raise SimError(f"{trace_path}: no register dump of {tag}")
        for position, (level, value) in enumerate(zip(expected, seen)):
            if level == "X":
                continue
            compared += 1
            wanted = "0" if level == "L" else "1"
            if value == wanted:
                continue
            if value in "xz":
                unknown += 1
            mismatches += 1
            if len(problems) < limit:
                problems.append(f"{tag}: {cells[position]} Q {value}, expected {level}")
    return compared, mismatches, unknown, problems


def prepare(netlist_path, out_dir, q_delay, patterns):
    """Netlist, models and the generated include of one pattern file."""
    netlist = Netlist(netlist_path)
    models = cell_models(netlist.text, out_dir, q_delay)
    include = out_dir / "pattern_cells.svh"
    cells_include(netlist, patterns, include)
    return netlist, models, include


def check_chains(netlist, patterns):
    """ScanCells of every chain against the chain traced from its pins."""
    for chain in patterns.chains:
        traced = trace_chain(netlist, chain["scan_in"], chain["scan_out"])
        if traced != chain["cells"]:
            first = next((position for position, (one, other) in enumerate(zip(traced, chain["cells"]))
                          if one != other), min(len(traced), len(chain["cells"])))
            raise SimError(f"{chain['name']}: ScanCells differ from the netlist's chain at position "
                           f"{first} ({len(chain['cells'])} listed, {len(traced)} traced)")


def serial_segments(patterns):
    """Runs of consecutive patterns for the serial mode, as (first, last) indexes."""
    labels = [pattern["label"] for pattern in patterns.patterns]
    segments = []

    def first_of(prefix):
        return [index for index, label in enumerate(labels) if re.fullmatch(prefix + r"\d+", label)]

    cores, pclks = first_of("core_"), first_of("pclk_")
    if "chain_test" not in labels or len(cores) < 2 or len(pclks) < 2 \
            or "reset_rst_n" not in labels or "reset_pclk_rst_n" not in labels:
        raise SimError("the file lacks the chain test, two core or pclk patterns or a reset pattern")
    chain = labels.index("chain_test")
    if cores[:2] == [chain + 1, chain + 2]:
        segments.append((chain, cores[1]))
    else:
        segments += [(chain, chain), (cores[0], cores[1])]
    segments.append((pclks[0], pclks[1]))
    resets = sorted([labels.index("reset_rst_n"), labels.index("reset_pclk_rst_n")])
    if resets[1] == resets[0] + 1:
        segments.append((resets[0], resets[1]))
    else:
        segments += [(resets[0], resets[0]), (resets[1], resets[1])]
    return segments


# ============================================================================
# Bad input
# ============================================================================

def flipped_file(stil_path, case_path, out_dir):
    """Copy of the pattern file with the expected bits of the case flipped."""
    stil = Stil(stil_path)
    patterns = Patterns(stil)
    text = stil.text
    edits = []
    for number, line in enumerate(Path(case_path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[2].isdigit():
            raise SimError(f"{case_path}:{number}: unparsed line '{line}'")
        label, signal, position = fields[0], fields[1], int(fields[2])
        found = [pattern for pattern in patterns.patterns if pattern["label"] == label]
        if not found:
            raise SimError(f"{case_path}:{number}: no pattern {label}")
        pattern = found[0]
        call = pattern["procedure"] if signal == "_po" else pattern["unload"]
        if call is None or signal not in call["parameters"]:
            raise SimError(f"{case_path}:{number}: pattern {label} gives no {signal}")
        value, spans = call["parameters"][signal]
        if position >= len(value) or value[position] not in "LH":
            raise SimError(f"{case_path}:{number}: {signal} character {position} of {label} is not L or H")
        offset = None
        counted = 0
        for span in spans:
            if span is None:
                raise SimError(f"{case_path}:{number}: {signal} of {label} is written with \\r")
            width = span[1] - span[0]
            if position < counted + width:
                offset = span[0] + position - counted
                break
            counted += width
        edits.append((offset, "H" if text[offset] == "L" else "L", f"{label} {signal} {position}"))
    if not edits:
        raise SimError(f"{case_path} names no bit")
    for offset, character, _ in sorted(edits, reverse=True):
        text = text[:offset] + character + text[offset + 1:]
    target = out_dir / "flipped.stil"
    target.write_text(text)
    return target, [name for _, _, name in edits]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="scan patterns on the final netlist, gate level")
    parser.add_argument("--stil", default="build/patterns/ribwort_rmsc.stil")
    parser.add_argument("--netlist", default=os.environ.get("SIM_NETLIST", "build/flow/8_final.v"))
    parser.add_argument("--out", default="build/sim/pattern_sim")
    parser.add_argument("--flip", help="case file naming expected bits to flip in a copy of the file")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--chunks", type=int, default=0, help="parallel-mode runs, default the thread count")
    parser.add_argument("--no-serial", action="store_true", help="parallel mode only")
    parser.add_argument("--q-delay", default="0.1", help="flop and latch output delay in ns")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    lines = []
    failed = False
    try:
        if not Path(args.stil).exists():
            raise SimError(f"{args.stil} is missing")
        if not Path(args.netlist).exists():
            raise SimError(f"{args.netlist} is missing")
        stil_path = Path(args.stil)
        flipped = []
        if args.flip:
            if not Path(args.flip).exists():
                raise SimError(f"{args.flip} is missing")
            stil_path, flipped = flipped_file(stil_path, args.flip, out_dir)
        patterns = Patterns(Stil(stil_path))
        netlist, models, include = prepare(args.netlist, out_dir, args.q_delay, patterns)
        check_chains(netlist, patterns)
        image, compile_time = compile_bench(args.netlist, models, include, out_dir)

        # Jobs: the long serial segments first, then the parallel chunks
        jobs = []
        every = patterns.patterns
        if not args.no_serial:
            for first, last in serial_segments(patterns):
                vectors = Vectors(patterns)
                vectors.serial(first, last)
                labels = [pattern["label"] for pattern in every[first:last + 1]]
                jobs.append((f"serial_{labels[0]}", "serial", labels, vectors))
        chunks = args.chunks or args.threads
        for number in range(chunks):
            chosen = every[number::chunks]
            if not chosen:
                continue
            vectors = Vectors(patterns)
            for pattern in chosen:
                vectors.parallel(pattern)
            jobs.append((f"parallel_{number}", "parallel", [pattern["label"] for pattern in chosen], vectors))

        def run(job):
            name, _, _, vectors = job
            vectors_path = out_dir / f"{name}.vec"
            vectors.write(vectors_path)
            trace = out_dir / f"{name}.trace"
            seconds = run_bench(image, vectors_path, trace, patterns.timing, args.timeout)
            return seconds, compare(vectors, trace, patterns.cells)

        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = list(pool.map(run, jobs))
    except (SimError, OSError) as error:
        print(f"pattern_sim: FAIL: {error}")
        (out_dir / "report.txt").write_text(f"pattern_sim: FAIL: {error}\n")
        return 1

    serial_labels = [label for job in jobs if job[1] == "serial" for label in job[2]]
    digest = hashlib.sha256(Path(args.stil).read_bytes()).hexdigest()[:16]
    lines += [f"netlist   {args.netlist}",
              f"patterns  {args.stil} (sha256 {digest}...)"
              + (f", flipped by {args.flip}: {', '.join(flipped)}" if flipped else ""),
              f"chains    {len(patterns.chains)}, {len(patterns.cells)} registers, "
              f"{patterns.shifts} shifts, ScanCells equal to the netlist's chains",
              f"timing    period {patterns.timing['period']} ns, inputs {patterns.timing['input']} ns, "
              f"strobe {patterns.timing['strobe']} ns, pulse {patterns.timing['rise']} to "
              f"{patterns.timing['fall']} ns",
              f"parallel  {len(patterns.patterns)} patterns (every pattern of the file)",
              f"serial    {len(serial_labels)} patterns through the pins: {', '.join(serial_labels)}"
              if not args.no_serial else "serial    not run (--no-serial)",
              "",
              f"{'Run':<24} {'Mode':<9} {'Patterns':>8} {'Compared':>10} {'Mismatch':>8} {'Unknown':>8} "
              f"{'Time':>8}  Result"]
    problems = []
    total_mismatches = 0
    for (name, mode, labels, _), (seconds, (compared, mismatches, unknown, found)) in zip(jobs, results):
        ok = mismatches == 0 and compared > 0
        failed |= not ok
        total_mismatches += mismatches
        lines.append(f"{name:<24} {mode:<9} {len(labels):>8} {compared:>10} {mismatches:>8} {unknown:>8} "
                     f"{seconds:>6.1f} s  {'PASS' if ok else 'FAIL'}")
        problems += [f"{name}: {problem}" for problem in found]
    if problems:
        lines += [""] + problems
    lines += ["",
              f"mismatches {total_mismatches}",
              f"compile {compile_time:.1f} s, all {time.monotonic() - started:.1f} s, {args.threads} threads",
              f"pattern_sim: {'FAIL' if failed else 'PASS'}"]
    text = "\n".join(lines) + "\n"
    (out_dir / "report.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
