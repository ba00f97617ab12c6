#!/usr/bin/env python3
# ============================================================================
# coverage.py : stuck-at fault coverage of the scan patterns
# ============================================================================

import argparse
import collections
import itertools
import os
import platform
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_LIB_DIR = KIT / "sg13g2_sram/lib"

PYSAT_VERSION = "1.8.dev30"
CONFLICT_LIMIT = 20000
FRAME_VARIABLE_LIMIT = 400000

# Cells outside both coverage figures, by master name
NC_MASTERS = re.compile(r"^sg13g2_(fill|decap|tap|antenna|tie)\w*$")
# Pad-ring and bond cells with no core-side pin, not in the fault list
PHYSICAL_MASTERS = re.compile(r"^(sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")
SPARE_PREFIX = "spare_"
MACRO_MASTERS = re.compile(r"^RM_IHPSG13_\w+$")

# Signals the capture constraints hold, and the X sources they imply
CONSTRAINED = ("test_mode", "scan_en", "rst_n", "pclk_rst_n")


class CoverageError(Exception):
    pass


class FrameTooLarge(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[^\s(){}:;,"]+|[(){}:;,]', re.S)


class LibGroup:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = [token for token in LIB_TOKEN.findall(text) if not token.startswith("/*")]
    position = 0

    def unquote(token):
        return token[1:-1].replace("\\\n", "") if token.startswith('"') else token

    def parse_group(kind, args):
        nonlocal position
        group = LibGroup(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                # One value, the semicolon being optional at a line end
                group.attrs[name] = unquote(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, arguments))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise CoverageError(f"{path}: unparsed Liberty text near '{name} {tokens[position]}'")
        return group

    top = parse_group("file", [])
    libraries = top.children("library")
    if not libraries:
        raise CoverageError(f"{path}: no library group")
    return libraries[0]


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def truth_table(expression, inputs):
    """Truth table of a Liberty function as an integer over 2**len(inputs) rows."""
    count = len(inputs)
    rows = 1 << count
    full = (1 << rows) - 1
    columns = {}
    for index, name in enumerate(inputs):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        columns[name] = column
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise CoverageError(f"unparsed function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value |= parse_xor()
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            value &= parse_not()
        return value

    def parse_not():
        if peek() == "!":
            take()
            return full & ~parse_not()
        value = parse_atom()
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise CoverageError(f"unbalanced function '{expression}'")
            return value
        if token == "0":
            return 0
        if token == "1":
            return full
        if token in columns:
            return columns[token]
        raise CoverageError(f"function '{expression}' names unknown pin {token}")

    value = parse_or()
    if peek() is not None:
        raise CoverageError(f"unparsed function '{expression}'")
    return value


def prime_cover(table, count):
    """Prime implicants of a truth table as (ones mask, zeros mask) pairs."""
    rows = 1 << count
    cubes = []
    for literals in itertools.product((0, 1, 2), repeat=count):
        ones = sum(1 << i for i, literal in enumerate(literals) if literal == 1)
        zeros = sum(1 << i for i, literal in enumerate(literals) if literal == 0)
        covered = 0
        for row in range(rows):
            if row & ones == ones and row & zeros == 0:
                covered |= 1 << row
        if covered & ~table == 0 and covered:
            cubes.append((ones, zeros, covered))
    primes = []
    for ones, zeros, covered in cubes:
        larger = any(other != covered and other & covered == covered and o & ones == o and z & zeros == z
                     for o, z, other in cubes)
        if not larger:
            primes.append((ones, zeros))
    return primes


class Function:
    """A cell output as prime covers of its on-set and off-set."""

    def __init__(self, expression, inputs):
        self.inputs = list(inputs)
        if len(self.inputs) > 6:
            raise CoverageError(f"function '{expression}' has more than six inputs")
        self.table = truth_table(expression, self.inputs)
        full = (1 << (1 << len(self.inputs))) - 1
        self.one = prime_cover(self.table, len(self.inputs))
        self.zero = prime_cover(full & ~self.table, len(self.inputs))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.pins = []
        self.direction = {}
        self.pad_side = set()
        self.output = None
        self.function = None
        self.clock = None
        self.clock_inverted = False
        self.clear = None
        self.preset = None
        self.enables = []
        self.reason = ""
        self.roles = {}

    def signal_pins(self):
        return [pin for pin in self.pins if pin not in self.pad_side]


def pin_polarity(expression, cell):
    """Pin name and active-low flag of a one-literal expression."""
    text = expression.replace(" ", "")
    match = re.fullmatch(r"(!?)(\w+)('?)", text)
    if not match:
        raise CoverageError(f"{cell}: unsupported control expression '{expression}'")
    return match[2], bool(match[1]) != bool(match[3])


def build_cell(group):
    cell = Cell(group.args[0])
    for pin in group.children("pin"):
        name = pin.args[0]
        direction = pin.attrs.get("direction", "")
        if direction == "internal":
            continue
        cell.pins.append(name)
        cell.direction[name] = direction
        if pin.attrs.get("is_pad") == "true":
            cell.pad_side.add(name)
        for attribute, role in (("nextstate_type", None), ("clock_gate_test_pin", "gate_test"),
                                ("clock_gate_enable_pin", "gate_enable"), ("clock_gate_clock_pin", "clock")):
            value = pin.attrs.get(attribute)
            if value and role is None:
                cell.roles[name] = value
            elif value == "true":
                cell.roles[name] = role
    for bus in group.children("bus"):
        cell.pins.append(bus.args[0])
        cell.direction[bus.args[0]] = bus.attrs.get("direction", "")
    inputs = [pin for pin in cell.pins if cell.direction[pin] == "input"]
    outputs = [pin for pin in cell.pins if cell.direction[pin] in ("output", "inout")]
    flops = group.children("ff")
    tables = group.children("statetable")
    latches = group.children("latch")
    pins = {pin.args[0]: pin for pin in group.children("pin")}

    if not cell.pins:
        cell.kind = "empty"
    elif flops:
        ff = flops[0]
        state, _ = ff.args[0], ff.args[1] if len(ff.args) > 1 else None
        data_inputs = [pin for pin in inputs if not pins[pin].attrs.get("clock") == "true"]
        clock, inverted = pin_polarity(ff.attrs["clocked_on"], cell.name)
        cell.clock, cell.clock_inverted = clock, inverted
        if "clear" in ff.attrs:
            cell.clear = pin_polarity(ff.attrs["clear"], cell.name)
        if "preset" in ff.attrs:
            cell.preset = pin_polarity(ff.attrs["preset"], cell.name)
        controls = {clock} | {pin for pin, _ in filter(None, [cell.clear, cell.preset])}
        next_inputs = [pin for pin in data_inputs if pin not in controls]
        cell.function = Function(ff.attrs["next_state"], next_inputs)
        state_outputs = [pin for pin in outputs if pins[pin].attrs.get("function", "").strip() == state]
        cell.output = state_outputs[0] if state_outputs else None
        cell.kind = "flop" if len(outputs) == 1 and len(state_outputs) == 1 else "unsupported"
    elif tables:
        table = tables[0]
        outputs_with_state = [pin for pin in outputs if "state_function" in pins[pin].attrs]
        if len(outputs_with_state) != 1:
            cell.kind = "unsupported"
            return cell
        output = outputs_with_state[0]
        clock_terms = re.fullmatch(r"\s*(\w+)\s*[*&]\s*(\w+)\s*", pins[output].attrs["state_function"])
        columns = table.args[0].split()
        if not clock_terms or clock_terms[1] not in columns:
            raise CoverageError(f"{cell.name}: statetable is not a clock gate")
        clock = clock_terms[1]
        enables = [column for column in columns if column != clock]
        # The latch must follow the OR of the enables while the clock is low
        rows = [row.strip() for row in table.attrs.get("table", "").replace("\\", "").split(",")]
        for row in rows:
            fields = row.replace(":", " ").split()
            if len(fields) != len(columns) + 2 or fields[0] != "L":
                continue
            values = fields[1:len(columns)]
            expected = "H" if "H" in values else "L"
            if fields[-1] != expected:
                raise CoverageError(f"{cell.name}: clock gate table row '{row}' is not an OR of the enables")
        cell.kind = "clock_gate"
        cell.output = output
        cell.clock = clock
        cell.enables = enables
    elif latches:
        cell.kind = "unsupported"
    elif len(outputs) == 1 and "function" in pins[outputs[0]].attrs:
        cell.output = outputs[0]
        if pins[outputs[0]].attrs.get("three_state"):
            cell.kind = "unsupported"
        else:
            function_inputs = [pin for pin in inputs]
            cell.function = Function(pins[outputs[0]].attrs["function"], function_inputs)
            cell.kind = "comb"
    elif not outputs:
        cell.kind = "sink"
    else:
        cell.kind = "unsupported"
    return cell


def load_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).exists():
            raise CoverageError(f"Liberty file {path} is missing")
        library = parse_liberty(path)
        for group in library.children("cell"):
            cells[group.args[0]] = build_cell(group)
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*:\s*\d+\s*\]|\S")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


class Instance:
    __slots__ = ("name", "master", "pins", "index")

    def __init__(self, name, master, pins, index):
        self.name = name
        self.master = master
        self.pins = pins
        self.index = index


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = []


def parse_netlist(path):
    if not Path(path).exists():
        raise CoverageError(f"netlist {path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise CoverageError(f"{path}: expected one flat module, found {len(modules)}")
    netlist = Netlist()
    netlist.module = modules[0]
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        tokens = VERILOG_TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width = None
            names = []
            for token in tokens[1:]:
                if token.startswith("["):
                    high, low = map(int, re.findall(r"\d+", token))
                    width = (high, low)
                elif token not in (",", "wire"):
                    names.append(plain(token))
            for name in names:
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                if head == "input":
                    netlist.inputs += bits
                elif head == "output":
                    netlist.outputs += bits
                else:
                    raise CoverageError(f"{path}: inout port {name} is not modelled")
            continue
        if head in ("wire", "supply0", "supply1"):
            continue
        if head == "assign":
            raise CoverageError(f"{path}: assign statements are not modelled: {statement.strip()[:80]}")
        if len(tokens) < 3 or tokens[2] != "(":
            raise CoverageError(f"{path}: unparsed statement '{statement.strip()[:80]}'")
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CoverageError(f"{path}: {name}: positional connections are not modelled")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise CoverageError(f"{path}: {name}: unparsed connection of {pin}")
            position += 3
            nets = []
            depth = 0
            while True:
                token = tokens[position]
                position += 1
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ")" and depth == 0:
                    break
                elif token != ",":
                    if "'" in token:
                        raise CoverageError(f"{path}: {name}.{pin}: constant connections are not modelled")
                    nets.append(plain(token))
            if len(nets) == 1:
                pins[pin] = nets[0]
            elif nets:
                # Bus bits listed from the most significant one
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        netlist.instances.append(Instance(name, master, pins, len(netlist.instances)))
    return netlist


# ----------------------------------------------------------------------------
# Design model
# ----------------------------------------------------------------------------

class Element:
    """A simulated cell: comb gate, clock gate or flop."""
    __slots__ = ("kind", "instance", "cell", "output", "inputs", "pins", "type", "flop_pins")

    def __init__(self, kind, instance, cell):
        self.kind = kind
        self.instance = instance
        self.cell = cell
        self.output = -1
        self.inputs = []
        self.pins = []
        self.type = -1


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.net_index = {}
        self.net_names = []
        self.elements = []
        self.types = []
        self.type_index = {}
        self.x_nets = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.faults = []
        self.nc_instances = set()
        self.spares_in_use = []
        self.physical = collections.Counter()
        self.macros = []
        self.macro_inputs = set()
        self.macro_outputs = set()
        self.build()

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def type_of(self, function):
        key = (len(function.inputs), function.table)
        if key not in self.type_index:
            self.type_index[key] = len(self.types)
            self.types.append(function)
        return self.type_index[key]

    def build(self):
        netlist = self.netlist
        self.inputs = [self.net(name) for name in netlist.inputs]
        self.outputs = [self.net(name) for name in netlist.outputs]
        for net in self.inputs:
            self.driver[net] = ("input", net)
        macro_cells = {}

        # Instances by kind
        spare_outputs = {}
        for instance in netlist.instances:
            master = instance.master
            cell = self.cells.get(master)
            if cell is None:
                if MACRO_MASTERS.match(master):
                    if master not in macro_cells:
                        macro_cells[master] = load_macro(master)
                    self.add_macro(instance, macro_cells[master])
                    continue
                if PHYSICAL_MASTERS.match(master):
                    self.physical[master] += 1
                    continue
                raise CoverageError(f"{instance.name}: cell {master} is in no Liberty file of the kit")
            if cell.kind == "unsupported":
                raise CoverageError(f"{instance.name}: cell {master} is not modelled by the fault simulation")
            if cell.kind == "empty":
                if instance.pins:
                    raise CoverageError(f"{instance.name}: {master} has no signal pin in Liberty but is connected")
                continue
            unknown = [pin for pin in instance.pins if pin not in cell.direction]
            if unknown:
                raise CoverageError(f"{instance.name}: pins {unknown} are not pins of {master}")
            if NC_MASTERS.match(master) or instance.name.startswith(SPARE_PREFIX):
                self.nc_instances.add(instance.index)
                if instance.name.startswith(SPARE_PREFIX) and cell.output and cell.output in instance.pins:
                    spare_outputs[instance.index] = instance.pins[cell.output]
            self.add_cell(instance, cell)

        # A spare whose output reaches logic outside the spares was taken by an ECO
        for index, name in spare_outputs.items():
            net = self.net_index[name]
            if any(not self.netlist.instances[self.elements[element].instance].name.startswith(SPARE_PREFIX)
                   for kind, element, _ in self.loads.get(net, []) if kind == "element"):
                self.nc_instances.discard(index)
                self.spares_in_use.append(self.netlist.instances[index].name)

        # Nets that nothing drives read as X
        for net in range(len(self.net_names)):
            if net not in self.driver:
                self.x_nets.add(net)
        self.build_faults()

    def add_macro(self, instance, directions):
        self.macros.append(instance.name)
        for pin, name in instance.pins.items():
            base = pin.split("[")[0]
            if base not in directions:
                raise CoverageError(f"{instance.name}: pin {pin} is not a pin of {instance.master}")
            net = self.net(name)
            if directions[base] == "output":
                self.claim(net, ("macro", instance.name))
                self.x_nets.add(net)
                self.macro_outputs.add(net)
            else:
                self.macro_inputs.add(net)
                self.loads[net].append(("macro", instance.index, pin))

    def claim(self, net, driver):
        if net in self.driver:
            raise CoverageError(f"net {self.net_names[net]} has two drivers")
        self.driver[net] = driver

    def add_cell(self, instance, cell):
        connected = lambda pin: self.net(instance.pins[pin]) if pin in instance.pins else -1
        if cell.kind == "sink":
            for pin in cell.pins:
                if pin in instance.pins:
                    self.loads[self.net(instance.pins[pin])].append(("sink", instance.index, pin))
            return
        element = Element(cell.kind, instance.index, cell)
        number = len(self.elements)
        if cell.kind == "comb":
            element.inputs = [connected(pin) for pin in cell.function.inputs]
            element.pins = list(cell.function.inputs)
            element.type = self.type_of(cell.function)
        elif cell.kind == "clock_gate":
            element.pins = [cell.clock] + cell.enables
            element.inputs = [connected(pin) for pin in element.pins]
        elif cell.kind == "flop":
            element.pins = list(cell.function.inputs) + [cell.clock,
                                                         cell.clear[0] if cell.clear else None,
                                                         cell.preset[0] if cell.preset else None]
            element.inputs = [connected(pin) if pin else -2 for pin in element.pins]
            element.type = self.type_of(cell.function)
        element.output = connected(cell.output)
        if element.output >= 0:
            self.claim(element.output, ("element", number))
        for position, net in enumerate(element.inputs):
            if net >= 0:
                self.loads[net].append(("element", number, position))
        self.elements.append(element)
        instance_elements = getattr(self, "instance_element", None)
        if instance_elements is None:
            self.instance_element = instance_elements = {}
        instance_elements[instance.index] = number

    def build_faults(self):
        """Stuck-at faults on every signal pin, as (instance, pin, stuck, site)."""
        for instance in self.netlist.instances:
            cell = self.cells.get(instance.master)
            if cell is None or cell.kind == "empty":
                continue
            number = self.instance_element.get(instance.index)
            for pin in cell.signal_pins():
                site = None
                if number is not None:
                    element = self.elements[number]
                    if pin == cell.output:
                        site = {"comb": 1, "clock_gate": 3, "flop": 5}[element.kind], number, 0
                    else:
                        position = element.pins.index(pin)
                        site = {"comb": 0, "clock_gate": 2, "flop": 4}[element.kind], number, position
                for stuck in (0, 1):
                    self.faults.append((instance.index, pin, stuck, site))


def load_macro(master):
    path = SRAM_LIB_DIR / f"{master}_typ_1p20V_25C.lib"
    if not path.exists():
        raise CoverageError(f"macro Liberty {path} is missing")
    library = parse_liberty(path)
    groups = [group for group in library.children("cell") if group.args[0] == master]
    if not groups:
        raise CoverageError(f"{path} has no cell {master}")
    directions = {}
    for group in groups[0].groups:
        if group.kind in ("pin", "bus"):
            directions[group.args[0]] = group.attrs.get("direction", "")
    return directions


# ----------------------------------------------------------------------------
# STIL
# ----------------------------------------------------------------------------

STIL_TOKEN = re.compile(r"Ann\s*\{\*.*?\*\}|//[^\n]*|\"[^\"]*\"|'[^']*'|\\r\d+|[{}();=:]|[^\s{}();=:\"']+", re.S)


class Statement:
    __slots__ = ("words", "block", "label")

    def __init__(self, words, block, label):
        self.words = words
        self.block = block
        self.label = label

    def head(self):
        return self.words[0] if self.words else ""


def stil_statements(tokens, position, path):
    """Statements up to the closing brace: words, an optional block, a label."""
    statements = []
    words = []
    label = None
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "}":
            if words:
                raise CoverageError(f"{path}: statement '{' '.join(words)}' has no semicolon")
            return statements, position
        if token == ";":
            if words:
                statements.append(Statement(words, None, label))
                label = None
            words = []
        elif token == "{":
            block, position = stil_statements(tokens, position, path)
            statements.append(Statement(words, block, label))
            label = None
            words = []
        elif token == ":" and len(words) == 1 and words[0].startswith('"'):
            label = words[0].strip('"')
            words = []
        else:
            words.append(token)
    if words:
        raise CoverageError(f"{path}: file ends inside a statement")
    return statements, position


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] and word[0] in "\"'" else word


def wfc_data(words, path):
    """Waveform characters of an assignment, with \\rN repeats expanded."""
    text = []
    repeat = 1
    for word in words:
        if word.startswith("\\r"):
            repeat = int(word[2:])
            continue
        text.append(word * repeat)
        repeat = 1
    data = "".join(text)
    if not re.fullmatch(r"[01LHXNPZTD#%]*", data):
        raise CoverageError(f"{path}: unexpected waveform characters '{data[:40]}'")
    return data


def assignments(block, path):
    """Signal or group assignments of a V or a Call block, in order."""
    result = []
    for statement in block or []:
        words = statement.words
        if statement.block is not None or "=" not in words:
            raise CoverageError(f"{path}: unparsed assignment '{' '.join(words)}'")
        split = words.index("=")
        if split != 1:
            raise CoverageError(f"{path}: unparsed assignment '{' '.join(words)}'")
        result.append((unquote(words[0]), wfc_data(words[2:], path)))
    return result


class Stil:
    """The parts of a pattern file the coverage needs."""

    def __init__(self, path):
        self.path = path
        if not Path(path).exists():
            raise CoverageError(f"pattern file {path} is missing")
        tokens = [token for token in STIL_TOKEN.findall(Path(path).read_text())
                  if not token.startswith(("Ann", "//"))]
        top, position = stil_statements(tokens, 0, path)
        if position != len(tokens):
            raise CoverageError(f"{path}: unbalanced braces")
        blocks = [statement.head() for statement in top]
        if not top or top[0].words[:2] != ["STIL", "1.0"]:
            raise CoverageError(f"{path}: first statement is not 'STIL 1.0'")
        self.signals = {}
        self.groups = {}
        self.chains = {}
        self.procedures = {}
        self.calls = []
        for statement in top[1:]:
            head = statement.head()
            if head == "Signals":
                for item in statement.block:
                    self.signals[unquote(item.words[0])] = item.words[1]
            elif head == "SignalGroups":
                for item in statement.block:
                    if len(item.words) < 3 or item.words[1] != "=":
                        raise CoverageError(f"{path}: unparsed group '{' '.join(item.words)}'")
                    members = [unquote(name.strip()) for name in unquote(" ".join(item.words[2:])).split("+")]
                    self.groups[unquote(item.words[0])] = [name.strip().strip('"') for name in members]
            elif head == "ScanStructures":
                for chain in statement.block:
                    self.read_chain(chain)
            elif head == "Timing":
                self.read_timing(statement)
            elif head == "Procedures":
                for procedure in statement.block:
                    self.procedures[unquote(procedure.words[0])] = procedure.block
            elif head == "Pattern":
                self.read_pattern(statement.block)
            elif head in ("Header", "PatternBurst", "PatternExec", "UserKeywords", "Include"):
                continue
            else:
                raise CoverageError(f"{path}: block '{head}' is not expected")
        for required in ("Signals", "SignalGroups", "ScanStructures", "Timing", "Procedures", "Pattern"):
            if required not in blocks:
                raise CoverageError(f"{path}: block {required} is missing")
        for group, members in self.groups.items():
            for name in members:
                if name not in self.signals:
                    raise CoverageError(f"{path}: group {group} names unknown signal {name}")

    def read_chain(self, chain):
        if chain.head() != "ScanChain":
            raise CoverageError(f"{self.path}: unexpected '{chain.head()}' in ScanStructures")
        name = unquote(chain.words[1])
        fields = {}
        for item in chain.block:
            fields[item.head()] = [unquote(word) for word in item.words[1:]]
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanCells", "ScanMasterClock"):
            if key not in fields:
                raise CoverageError(f"{self.path}: chain {name} has no {key}")
        cells = fields["ScanCells"]
        if int(fields["ScanLength"][0]) != len(cells):
            raise CoverageError(f"{self.path}: chain {name} lists {len(cells)} cells, ScanLength {fields['ScanLength'][0]}")
        if fields.get("ScanInversion", ["0"])[0] != "0":
            raise CoverageError(f"{self.path}: chain {name} is inverting")
        self.chains[name] = {"in": fields["ScanIn"][0], "out": fields["ScanOut"][0],
                             "clock": fields["ScanMasterClock"][0], "cells": cells}

    def read_timing(self, statement):
        tables = [item for item in statement.block if item.head() == "WaveformTable"]
        if len(tables) != 1:
            raise CoverageError(f"{self.path}: expected one WaveformTable")
        period = [item for item in tables[0].block if item.head() == "Period"]
        if not period or unquote(period[0].words[1]) != "40ns":
            raise CoverageError(f"{self.path}: waveform table period is not 40ns")
        self.wft = unquote(tables[0].words[1])

    def read_pattern(self, block):
        for statement in block:
            head = statement.head()
            if head == "W":
                continue
            if head == "Call":
                self.calls.append((statement.label, unquote(statement.words[1]),
                                   dict(assignments(statement.block, self.path))))
            else:
                raise CoverageError(f"{self.path}: pattern statement '{' '.join(statement.words)}' is not a Call")


# ----------------------------------------------------------------------------
# Patterns from the STIL calls
# ----------------------------------------------------------------------------

INPUT_VALUE = {"0": "0", "1": "1", "D": "0", "U": "1", "P": "P", "N": "X", "X": "X", "Z": "X"}
STROBE_VALUE = {"L": "L", "H": "H", "X": "X", "T": "X"}


class Pattern:
    def __init__(self, label, index):
        self.label = label
        self.index = index
        self.load = {}
        self.unload = None
        self.procedures = []
        self.vectors = []
        self.frames = []


class PatternSet:
    """Loads, unloads and capture frames of every pattern."""

    def __init__(self, stil, inputs, outputs):
        self.stil = stil
        self.inputs = inputs
        self.outputs = outputs
        signals = set(stil.signals)
        ports = set(inputs) | set(outputs)
        if signals != ports:
            raise CoverageError(f"{stil.path}: signals and netlist ports differ: "
                                f"{sorted(signals - ports)[:5]} / {sorted(ports - signals)[:5]}")
        for name in inputs:
            if stil.signals[name] != "In":
                raise CoverageError(f"{stil.path}: {name} is an input of the netlist but not In")
        for name in outputs:
            if stil.signals[name] != "Out":
                raise CoverageError(f"{stil.path}: {name} is an output of the netlist but not Out")
        self.shift_procedures = {name for name, body in stil.procedures.items()
                                 if any(item.head() == "Shift" for item in body)}
        for _, name, _ in stil.calls:
            if name not in stil.procedures:
                raise CoverageError(f"{stil.path}: call of undefined procedure {name}")
        self.build()

    # Procedure bodies as vectors of signal values
    def vector_values(self, block, params, shift_index):
        values = {}
        for target, data in assignments(block, self.stil.path):
            members = self.stil.groups.get(target, [target])
            if "#" in data or "%" in data:
                if shift_index is None and target in params:
                    data = params[target]
                else:
                    chars = []
                    for member, char in zip(members, data):
                        if char in "#%":
                            if member not in params:
                                raise CoverageError(f"{self.stil.path}: no parameter for {member}")
                            source = params[member]
                            position = 0 if shift_index is None else shift_index
                            if shift_index is None and len(source) != 1:
                                raise CoverageError(f"{self.stil.path}: parameter {member} is not one character")
                            chars.append(source[position])
                        else:
                            chars.append(char)
                    data = "".join(chars)
            if len(data) != len(members):
                raise CoverageError(f"{self.stil.path}: {target} gets {len(data)} characters for "
                                    f"{len(members)} signals")
            for member, char in zip(members, data):
                if member not in self.stil.signals:
                    raise CoverageError(f"{self.stil.path}: assignment to unknown signal {member}")
                values[member] = char
        return values

    def shift_count(self, params):
        lengths = {len(value) for name, value in params.items()}
        if len(lengths) != 1:
            raise CoverageError(f"{self.stil.path}: scan parameters of unequal length")
        return lengths.pop()

    def expand(self, name, params, last_shift_only=False):
        """Vectors of one call; with last_shift_only, one shift vector stands for the loop."""
        vectors = []
        for item in self.stil.procedures[name]:
            head = item.head()
            if head == "W":
                continue
            if head == "V":
                vectors.append((self.vector_values(item.block, params, None), False))
            elif head == "Shift":
                inner = [statement for statement in item.block if statement.head() == "V"]
                if len(inner) != 1 or len(item.block) != 1:
                    raise CoverageError(f"{self.stil.path}: Shift of {name} must hold one V")
                count = self.shift_count(params)
                first = count - 1 if last_shift_only else 0
                for index in range(first, count):
                    vectors.append((self.vector_values(inner[0].block, params, index), True))
            else:
                raise CoverageError(f"{self.stil.path}: statement '{head}' in procedure {name} is not modelled")
        return vectors

    def build(self):
        stil = self.stil
        self.patterns = []
        current = None
        calls = stil.calls
        for position, (label, name, params) in enumerate(calls):
            if name in self.shift_procedures:
                scan_in = {chain: params.get(info["in"]) for chain, info in stil.chains.items()}
                scan_out = {chain: params.get(info["out"]) for chain, info in stil.chains.items()}
                for chain in stil.chains:
                    if scan_in[chain] is None or scan_out[chain] is None:
                        raise CoverageError(f"{stil.path}: call {position} of {name} lacks the data of {chain}")
                if current is not None:
                    current.unload = scan_out
                elif any(set(data) - {"X"} for data in scan_out.values()):
                    raise CoverageError(f"{stil.path}: the first unload expects values")
                last = position == len(calls) - 1
                if last and label is None:
                    current = None
                    continue
                if label is None:
                    raise CoverageError(f"{stil.path}: load call {position} has no pattern label")
                current = Pattern(label, len(self.patterns))
                current.load = scan_in
                current.load_call = position
                self.patterns.append(current)
            else:
                if current is None:
                    raise CoverageError(f"{stil.path}: procedure {name} before any load")
                current.procedures.append(name)
        if current is not None:
            raise CoverageError(f"{stil.path}: the last pattern {current.label} is never unloaded")
        labels = [pattern.label for pattern in self.patterns]
        if len(set(labels)) != len(labels):
            raise CoverageError(f"{stil.path}: pattern labels repeat")
        self.build_frames()

    def input_state(self, state, values):
        for name, char in values.items():
            state[name] = char

    def build_frames(self):
        stil = self.stil
        state = {name: "X" for name in self.inputs}
        for pattern in self.patterns:
            label, name, params = stil.calls[pattern.load_call]
            for values, _ in self.expand(name, params, last_shift_only=True):
                self.input_state(state, {key: value for key, value in values.items() if key in state})
            vectors = []
            for call in range(pattern.load_call + 1, pattern.load_call + 1 + len(pattern.procedures)):
                _, name, params = stil.calls[call]
                for values, _ in self.expand(name, params):
                    self.input_state(state, {key: value for key, value in values.items() if key in state})
                    strobes = {key: value for key, value in values.items() if key in self.outputs}
                    vectors.append((dict(state), strobes))
            pattern.frames = self.frames_of(vectors, pattern.label)

    def frames_of(self, vectors, label):
        frames = []
        for state, strobes in vectors:
            inputs = "".join(self.input_char(state[name], name) for name in self.inputs)
            steady = inputs.replace("P", "0")
            strobe = "".join(self.strobe_char(strobes.get(name), name) for name in self.outputs)
            if frames and "P" not in frames[-1][0] and frames[-1][0].replace("P", "0") == steady:
                previous_inputs, previous_strobe = frames[-1]
                merged = []
                for old, new in zip(previous_strobe, strobe):
                    if old not in "-X" and new not in "-X" and old != new:
                        raise CoverageError(f"{self.stil.path}: {label} strobes one output twice with "
                                            f"different values in one state")
                    merged.append(new if old == "-" or (old == "X" and new != "-") else old)
                frames[-1] = (inputs, "".join(merged))
            else:
                frames.append((inputs, strobe))
        return frames

    def input_char(self, char, name):
        if char not in INPUT_VALUE:
            raise CoverageError(f"{self.stil.path}: input {name} gets '{char}'")
        return INPUT_VALUE[char]

    def strobe_char(self, char, name):
        if char is None:
            return "-"
        if char not in STROBE_VALUE:
            raise CoverageError(f"{self.stil.path}: output {name} gets '{char}'")
        return STROBE_VALUE[char]

    def segment(self, first, last):
        """Every vector of patterns first..last, with the unload after last."""
        stil = self.stil
        state = {name: "X" for name in self.inputs}
        vectors = []
        start = self.patterns[first].load_call
        end = self.patterns[last + 1].load_call if last + 1 < len(self.patterns) else len(stil.calls) - 1
        owner = first
        for call in range(start, end + 1):
            label, name, params = stil.calls[call]
            shift = name in self.shift_procedures
            if shift:
                owner = next((pattern.index for pattern in self.patterns if pattern.load_call == call), None)
                owner_of_unload = None if call == start else owner_before
            for values, _ in self.expand(name, params):
                self.input_state(state, {key: value for key, value in values.items() if key in state})
                inputs = "".join(self.input_char(state[key], key) for key in self.inputs)
                strobes = "".join(self.strobe_char(values.get(key), key) for key in self.outputs)
                who = owner_of_unload if shift else owner
                if who is None:
                    strobes = strobes.replace("L", "X").replace("H", "X") if call == start else strobes
                vectors.append((-1 if who is None else who, inputs, strobes))
            if shift:
                owner_before = owner
        return vectors


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def pin_role(design, element, position):
    pin = element.pins[position]
    if element.kind == "flop":
        cell = element.cell
        if pin == cell.clock:
            return "clock"
        if cell.clear and pin == cell.clear[0]:
            return "clear"
        if cell.preset and pin == cell.preset[0]:
            return "preset"
        return cell.roles.get(pin, "data")
    if element.kind == "clock_gate":
        return "clock" if position == 0 else element.cell.roles.get(pin, "gate_enable")
    return "logic"


def backward_closure(design, seeds, through_gate_enable=True):
    """Nets reaching the seeds through comb cells and clock gates, not through flops."""
    seen = set(seeds)
    stack = list(seeds)
    while stack:
        net = stack.pop()
        driver = design.driver.get(net)
        if not driver or driver[0] != "element":
            continue
        element = design.elements[driver[1]]
        if element.kind == "flop":
            continue
        for position, source in enumerate(element.inputs):
            if source < 0 or source in seen:
                continue
            if element.kind == "clock_gate" and not through_gate_enable and \
                    pin_role(design, element, position) == "gate_enable":
                continue
            seen.add(source)
            stack.append(source)
    return seen


def is_buffer(element):
    return element.kind == "comb" and len(element.inputs) == 1 and element.cell.function.table == 0b10


def is_and2(element):
    return element.kind == "comb" and len(element.inputs) == 2 and element.cell.function.table == 0b1000


def past_test_gate(design, net):
    """Chain input of a scan output's test-mode gate that drives a net, else the net.

    The gate is a two-input AND with one input from the test_mode pin
    through buffers, which is 1 in shift, so the other input passes.
    """
    driver = design.driver.get(net)
    if not driver or driver[0] != "element" or not is_and2(design.elements[driver[1]]):
        return net
    test_mode = design.net_index.get("test_mode")
    inputs = design.elements[driver[1]].inputs
    gated = [position for position, source in enumerate(inputs) if trace_back(design, source) == test_mode]
    if len(gated) != 1:
        return net
    return trace_back(design, inputs[1 - gated[0]])


def trace_back(design, net):
    """Source net of a net through buffers."""
    for _ in range(10000):
        driver = design.driver.get(net)
        if not driver or driver[0] != "element":
            return net
        element = design.elements[driver[1]]
        if not is_buffer(element):
            return net
        net = element.inputs[0]
    raise CoverageError("buffer loop in the scan path")


class Structure:
    """Scan cells, shift cone and seed sets of the design."""

    def __init__(self, design, stil):
        self.design = design
        instance_by_name = {instance.name: instance.index for instance in design.netlist.instances}
        self.cells = []
        self.chain_of_cell = []
        self.chains = []
        for name, chain in stil.chains.items():
            elements = []
            for cell_name in chain["cells"]:
                index = instance_by_name.get(cell_name)
                element = design.instance_element.get(index) if index is not None else None
                if element is None or design.elements[element].kind != "flop":
                    raise CoverageError(f"{stil.path}: scan cell {cell_name} of {name} is not a register of the netlist")
                elements.append(element)
            self.check_chain(name, chain, elements)
            self.chains.append((name, len(self.cells), len(elements)))
            self.cells += elements
        if len(set(self.cells)) != len(self.cells):
            raise CoverageError(f"{stil.path}: a scan cell is listed twice")

        # Shift cone: everything the shift reads apart from the functional data
        targets = set()
        enables = set()
        for element in design.elements:
            if element.kind == "comb":
                continue
            for position, net in enumerate(element.inputs):
                if net < 0:
                    continue
                role = pin_role(design, element, position)
                if role in ("scan_in", "scan_enable", "clock", "clear", "preset", "gate_test"):
                    targets.add(net)
                if role in ("scan_enable", "gate_test"):
                    enables.add(net)
        for name, chain in stil.chains.items():
            targets.add(design.net_index[chain["out"]])
        self.shift_nets = backward_closure(design, targets, through_gate_enable=False)
        self.enable_nets = backward_closure(design, enables, through_gate_enable=False)
        self.shift_elements = [number for number, element in enumerate(design.elements)
                               if element.kind != "flop" and element.output in self.shift_nets]

    def check_chain(self, name, chain, elements):
        design = self.design
        for position, element in enumerate(elements):
            cell = design.elements[element]
            scan_in = [p for p in range(len(cell.pins)) if pin_role(design, cell, p) == "scan_in"]
            if len(scan_in) != 1:
                raise CoverageError(f"scan cell {design.netlist.instances[cell.instance].name} has no scan input")
            source = trace_back(design, cell.inputs[scan_in[0]])
            if position == 0:
                expected = design.net_index.get(chain["in"])
                expected_name = chain["in"]
            else:
                expected = design.elements[elements[position - 1]].output
                expected_name = design.netlist.instances[design.elements[elements[position - 1]].instance].name
            if source != expected:
                raise CoverageError(f"chain {name}: cell {position} "
                                    f"({design.netlist.instances[cell.instance].name}) is not fed by {expected_name}")
        out_net = design.net_index.get(chain["out"])
        if out_net is None or past_test_gate(design, trace_back(design, out_net)) != \
                design.elements[elements[-1]].output:
            raise CoverageError(f"chain {name}: {chain['out']} is not fed by its last cell")

    def seq_mode(self, site):
        """0: capture only, 1: shift cone, 2: shift cone reaching a scan enable."""
        kind, number, position = site
        element = self.design.elements[number]
        if kind in (0, 1, 2, 3):
            if element.output not in self.shift_nets:
                if kind == 2 and pin_role(self.design, element, position) == "gate_test":
                    return 2
                return 0
            if kind == 2 and pin_role(self.design, element, position) == "gate_enable":
                return 0
            return 2 if element.output in self.enable_nets else 1
        if kind == 5:
            return 1
        role = pin_role(self.design, element, position)
        if role == "scan_enable":
            return 2
        if role in ("scan_in", "clock", "clear", "preset"):
            return 1
        return 0


# ----------------------------------------------------------------------------
# Fault simulation
# ----------------------------------------------------------------------------

def build_faultsim(tools):
    source = HERE / "faultsim.cpp"
    binary = tools / "faultsim"
    if binary.exists() and binary.stat().st_mtime >= source.stat().st_mtime:
        return binary
    tools.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["g++", "-O2", "-std=c++17", "-pthread", "-o", str(binary), str(source)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError("g++ could not build faultsim:\n" + result.stderr[-2000:])
    return binary


def write_model(design, structure, clocks, path):
    lines = ["faultsim-model 1", f"nets {len(design.net_names)}", f"inputs {len(design.inputs)}"]
    lines += [f"{net} {design.net_names[net]}" for net in design.inputs]
    lines.append(f"outputs {len(design.outputs)}")
    lines += [f"{net} {design.net_names[net]}" for net in design.outputs]
    lines.append(f"types {len(design.types)}")
    for function in design.types:
        cubes = " ".join(f"{ones} {zeros}" for ones, zeros in function.one + function.zero)
        lines.append(f"{len(function.inputs)} {len(function.one)} {len(function.zero)} {cubes}")
    lines.append(f"elements {len(design.elements)}")
    kinds = {"comb": 0, "clock_gate": 1, "flop": 2}
    for element in design.elements:
        line = f"{kinds[element.kind]} {element.type} {element.output} {len(element.inputs)} " + \
            " ".join(map(str, element.inputs))
        if element.kind == "flop":
            cell = element.cell
            count = len(cell.function.inputs)
            roles = [pin_role(design, element, position) for position in range(count)]
            enable = roles.index("scan_enable") if "scan_enable" in roles else -1
            functional = sum(1 << position for position, role in enumerate(roles) if role == "data")
            line += f" {count} {int(cell.clock_inverted)} " \
                    f"{int(cell.clear[1]) if cell.clear else 1} {int(cell.preset[1]) if cell.preset else 1}" \
                    f" {enable} {functional}"
        elif element.kind == "clock_gate":
            functional = sum(1 << position for position in range(1, len(element.inputs))
                             if pin_role(design, element, position) == "gate_enable")
            tests = sum(1 << position for position in range(1, len(element.inputs))
                        if pin_role(design, element, position) == "gate_test")
            line += f" {functional} {tests}"
        lines.append(line)
    lines.append(f"xnets {len(design.x_nets)}")
    lines += [str(net) for net in sorted(design.x_nets)]
    lines.append(f"clocks {len(clocks)} " + " ".join(map(str, clocks)))
    lines.append("end")
    lines.append(f"shift {len(structure.shift_elements)} " + " ".join(map(str, structure.shift_elements)))
    Path(path).write_text("\n".join(lines) + "\n")


def write_patterns(structure, patterns, path):
    design = structure.design
    stil = patterns.stil
    lines = [f"cells {len(structure.cells)} " + " ".join(map(str, structure.cells))]
    chain_info = list(stil.chains.items())
    lines.append(f"patterns {len(patterns.patterns)}")
    for pattern in patterns.patterns:
        load = []
        unload = []
        for name, chain in chain_info:
            length = len(chain["cells"])
            data = pattern.load[name]
            expected = pattern.unload[name]
            if len(data) < length or len(expected) != len(data):
                raise CoverageError(f"{stil.path}: {pattern.label}: data of {name} shorter than the chain")
            if set(data) - set("01"):
                raise CoverageError(f"{stil.path}: {pattern.label}: load of {name} is not 0/1")
            if set(expected) - set("LHX"):
                raise CoverageError(f"{stil.path}: {pattern.label}: unload of {name} is not L/H/X")
            if set(expected[length:]) - {"X"}:
                raise CoverageError(f"{stil.path}: {pattern.label}: unload of {name} expects values past the chain")
            shifts = len(data)
            load += [data[shifts - 1 - position] for position in range(length)]
            unload += [expected[length - 1 - position] for position in range(length)]
        frames = pattern.frames
        reset = int(bool(frames) and all("P" not in inputs for inputs, _ in frames))
        pattern.reset = reset
        lines.append(f"pattern {pattern.label} {reset} {len(frames)}")
        lines += [f"frame {inputs} {strobes}" for inputs, strobes in frames]
        lines.append("load " + "".join(load))
        lines.append("unload " + "".join(unload))

    # Load with unknown scan data, for the registers off the chains
    first = patterns.patterns[0]
    label, name, params = stil.calls[first.load_call]
    unknown = {key: "X" * len(value) if key in stil.signals and stil.signals[key] == "In" else value
               for key, value in params.items()}
    xload = []
    state = {key: "X" for key in patterns.inputs}
    for values, _ in patterns.expand(name, unknown):
        for key, value in values.items():
            if key in state:
                state[key] = value
        xload.append("vec -1 " + "".join(patterns.input_char(state[key], key) for key in patterns.inputs) +
                     " " + "-" * len(patterns.outputs))
    lines.append(f"xload {len(xload)}")
    lines += xload

    # Chain test first, the reset patterns last
    segments = []
    leading = 0
    while leading < len(patterns.patterns) and not patterns.patterns[leading].frames:
        leading += 1
    if leading:
        segments.append((0, leading - 1))
    trailing = len(patterns.patterns)
    while trailing > leading and patterns.patterns[trailing - 1].reset:
        trailing -= 1
    if trailing < len(patterns.patterns):
        segments.append((trailing, len(patterns.patterns) - 1))
    lines.append(f"segments {len(segments)}")
    for first_index, last_index in segments:
        vectors = patterns.segment(first_index, last_index)
        lines.append(f"segment {first_index} {len(vectors)}")
        lines += [f"vec {owner} {inputs} {strobes}" for owner, inputs, strobes in vectors]
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")
    return segments


def run_faultsim(design, structure, patterns, work, tools, threads):
    binary = build_faultsim(tools)
    work.mkdir(parents=True, exist_ok=True)
    clocks = sorted({index for pattern in patterns.patterns for inputs, _ in pattern.frames
                     for index, char in enumerate(inputs) if char == "P"} |
                    {index for _, inputs, _ in patterns.segment(0, 0) for index, char in enumerate(inputs)
                     if char == "P"})
    write_model(design, structure, clocks, work / "model.txt")
    simulated = [number for number, fault in enumerate(design.faults)
                 if fault[3] is not None and fault[0] not in design.nc_instances]
    lines = [f"faults {len(simulated)}"]
    for number in simulated:
        kind, element, position = design.faults[number][3]
        lines.append(f"{kind} {element} {position} {design.faults[number][2]} {structure.seq_mode(design.faults[number][3])}")
    lines.append("end")
    (work / "faults.txt").write_text("\n".join(lines) + "\n")
    segments = write_patterns(structure, patterns, work / "patterns.txt")
    results = work / "results.txt"
    results.unlink(missing_ok=True)
    start = time.monotonic()
    log = work / "faultsim.log"
    with log.open("w") as handle:
        run = subprocess.run([str(binary), str(work / "model.txt"), str(work / "faults.txt"),
                              str(work / "patterns.txt"), str(results), str(threads)],
                             stdout=handle, stderr=subprocess.STDOUT, text=True)
    elapsed = time.monotonic() - start
    tail = log.read_text().strip()[-500:]
    if not results.exists():
        raise CoverageError(f"faultsim wrote no results (exit {run.returncode}): {tail}")
    text = results.read_text().splitlines()
    if not text or text[-1] != "end":
        raise CoverageError(f"faultsim results are incomplete (exit {run.returncode}): {tail}")
    stats = {}
    detections = {}
    mismatches = []
    for line in text[:-1]:
        fields = line.split()
        if fields[0] == "det":
            detections[simulated[int(fields[1])]] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "latch":
            stats.setdefault("latch", {})[int(fields[1])] = fields[2]
        elif fields[0] == "mismatch":
            mismatches.append(line[len("mismatch "):])
        else:
            for key, value in zip(fields[0::2], fields[1::2]):
                stats[key] = value
    if run.returncode == 3 or mismatches:
        raise CoverageError("the good machine disagrees with the pattern file at "
                            f"{stats.get('good_mismatches', '?')} strobes:\n  " + "\n  ".join(mismatches[:20]))
    if run.returncode != 0:
        raise CoverageError(f"faultsim failed (exit {run.returncode}): {tail}")
    stats["wall_seconds"] = f"{elapsed:.1f}"
    stats.setdefault("latch", {})
    return detections, stats, segments


# ----------------------------------------------------------------------------
# Classification of undetected faults
# ----------------------------------------------------------------------------

def ensure_pysat(tools):
    """python-sat in a venv under the build tools; returns its python."""
    venv = tools / "venv"
    python = venv / "bin" / "python3"
    probe = [str(python), "-c", "import pysat, sys; print(pysat.__version__)"]
    if python.exists():
        result = subprocess.run(probe, capture_output=True, text=True)
        if result.returncode == 0 and result.stdout.strip() == PYSAT_VERSION:
            return python
    tools.mkdir(parents=True, exist_ok=True)
    if not python.exists():
        result = subprocess.run([sys.executable, "-m", "venv", str(venv)], capture_output=True, text=True)
        if result.returncode != 0:
            raise CoverageError("could not make the venv: " + result.stderr[-500:])
    result = subprocess.run([str(python), "-m", "pip", "install", "--quiet", f"python-sat=={PYSAT_VERSION}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"pip could not install python-sat=={PYSAT_VERSION}: " + result.stderr[-800:])
    result = subprocess.run(probe, capture_output=True, text=True)
    if result.returncode != 0 or result.stdout.strip() != PYSAT_VERSION:
        raise CoverageError("python-sat did not import from the venv: " + result.stderr[-500:])
    return python


def constant_nets(design, held=None):
    """Nets that hold one value whatever the other inputs and the state."""
    value = dict(held or {})
    order = topological(design)
    for number in order:
        element = design.elements[number]
        if element.kind != "comb" or element.output < 0:
            continue
        rails = [(value.get(net) == 1, value.get(net) == 0) for net in element.inputs]
        one = any(all(rails[i][0] for i in range(len(rails)) if ones >> i & 1) and
                  all(rails[i][1] for i in range(len(rails)) if zeros >> i & 1)
                  for ones, zeros in element.cell.function.one)
        zero = any(all(rails[i][0] for i in range(len(rails)) if ones >> i & 1) and
                   all(rails[i][1] for i in range(len(rails)) if zeros >> i & 1)
                   for ones, zeros in element.cell.function.zero)
        if one:
            value[element.output] = 1
        elif zero:
            value[element.output] = 0
    return value


def topological(design):
    cached = getattr(design, "_order", None)
    if cached is not None:
        return cached
    pending = {}
    ready = []
    users = collections.defaultdict(list)
    for number, element in enumerate(design.elements):
        if element.kind == "flop":
            continue
        count = 0
        for net in element.inputs:
            driver = design.driver.get(net) if net >= 0 else None
            if driver and driver[0] == "element" and design.elements[driver[1]].kind != "flop":
                count += 1
                users[net].append(number)
        pending[number] = count
        if not count:
            ready.append(number)
    order = []
    while ready:
        number = ready.pop()
        order.append(number)
        output = design.elements[number].output
        for user in users.get(output, []):
            pending[user] -= 1
            if not pending[user]:
                ready.append(user)
    if len(order) != len(pending):
        raise CoverageError("combinational loop in the netlist")
    design._order = order
    return order


class Frame:
    """The capture frame as rails of literals, built on demand for one fault."""

    def __init__(self, design, context, fault_site, mode):
        self.design = design
        self.context = context
        self.site = fault_site
        self.mode = mode
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([1])
        self.good = {}
        self.bad = {}
        self.good_b = {}
        self.bad_b = {}
        self.inputs = {}

    def var(self):
        self.count += 1
        if self.count > FRAME_VARIABLE_LIMIT:
            raise FrameTooLarge()
        return self.count

    def AND(self, literals):
        literals = [literal for literal in literals if literal != self.true]
        if any(literal == -self.true for literal in literals):
            return -self.true
        literals = list(dict.fromkeys(literals))
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        if any(-literal in literals for literal in literals):
            return -self.true
        out = self.var()
        for literal in literals:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in literals])
        return out

    def OR(self, literals):
        return -self.AND([-literal for literal in literals])

    # Sources
    def source(self, net):
        """Rails of a frame source: a free bit, a constant or X."""
        context = self.context
        if net in self.inputs:
            return self.inputs[net]
        kind = context.source_kind(net, self.mode)
        if kind == "free":
            bit = self.var()
            rails = (bit, -bit)
        elif kind == "X":
            rails = (-self.true, -self.true)
        elif kind in (0, 1):
            rails = (self.true, -self.true) if kind == 1 else (-self.true, self.true)
        else:
            raise CoverageError(f"unknown source kind {kind}")
        self.inputs[net] = rails
        return rails

    def rails(self, net, faulty, phase_b=False):
        if net < 0:
            return self.source_unconnected()
        design = self.design
        if phase_b and not self.context.cone.get(net):
            phase_b = False
        table = (self.bad_b if faulty else self.good_b) if phase_b else (self.bad if faulty else self.good)
        if net in table:
            return table[net]
        if faulty and net not in self.context.affected_a and not (phase_b and net in self.context.affected_b):
            return self.rails(net, False, phase_b)
        if phase_b and net in self.context.clock_inputs:
            rails = (self.context.pulse_literal(self, net), -self.context.pulse_literal(self, net))
            table[net] = rails
            return rails
        driver = design.driver.get(net)
        if driver is None or driver[0] != "element" or design.elements[driver[1]].kind == "flop":
            rails = self.source(net)
            if faulty and driver and driver[0] == "element" and self.site[0] == 5 and self.site[1] == driver[1]:
                rails = self.stuck_rails()
            table[net] = rails
            return rails
        number = driver[1]
        element = design.elements[number]
        inputs = [self.pin_rails(number, position, faulty, phase_b) for position in range(len(element.inputs))]
        if element.kind == "comb":
            rails = self.function(element.cell.function, inputs)
        else:
            rails = self.clock_gate(number, inputs, faulty, phase_b)
        if faulty and self.site[0] in (1, 3) and self.site[1] == number:
            rails = self.stuck_rails()
        table[net] = rails
        return rails

    def source_unconnected(self):
        if self.mode == "free":
            bit = self.var()
            return (bit, -bit)
        return (-self.true, -self.true)

    def stuck_rails(self):
        return (self.true, -self.true) if self.context.stuck else (-self.true, self.true)

    def pin_rails(self, number, position, faulty, phase_b=False):
        net = self.design.elements[number].inputs[position]
        if faulty and self.site[0] in (0, 2, 4) and self.site[1] == number and self.site[2] == position:
            return self.stuck_rails()
        if net == -2:
            return (-self.true, -self.true)
        return self.rails(net, faulty, phase_b)

    def function(self, function, inputs):
        def cover(cubes):
            terms = []
            for ones, zeros in cubes:
                literals = [inputs[i][0] for i in range(len(inputs)) if ones >> i & 1] + \
                           [inputs[i][1] for i in range(len(inputs)) if zeros >> i & 1]
                terms.append(self.AND(literals))
            return self.OR(terms) if terms else -self.true
        one = cover(function.one)
        if all(rail[1] == -rail[0] for rail in inputs):
            return (one, -one)
        return (one, cover(function.zero))

    def latch_after(self, clock, enable, held):
        low, high = clock[1], clock[0]
        unknown = self.AND([-low, -high])
        one = self.OR([self.AND([low, enable[0]]), self.AND([high, held[0]]),
                       self.AND([unknown, enable[0], held[0]])])
        zero = self.OR([self.AND([low, enable[1]]), self.AND([high, held[1]]),
                        self.AND([unknown, enable[1], held[1]])])
        return (one, zero)

    def clock_gate(self, number, inputs, faulty, phase_b):
        clock = inputs[0]
        enable = (self.OR([rail[0] for rail in inputs[1:]]), self.AND([rail[1] for rail in inputs[1:]]))
        held = self.context.latch_after_load.get(number, "X")
        unknown = {"1": (self.true, -self.true), "0": (-self.true, self.true)}.get(held, (-self.true, -self.true))
        if not phase_b:
            latch = self.latch_after(clock, enable, unknown)
        else:
            clock_a = self.pin_rails(number, 0, faulty, False)
            enable_a = [self.pin_rails(number, position, faulty, False)
                        for position in range(1, len(self.design.elements[number].inputs))]
            enable = (self.OR([rail[0] for rail in enable_a]), self.AND([rail[1] for rail in enable_a]))
            latch = self.latch_after(clock, enable, self.latch_after(clock_a, enable, unknown))
        return (self.AND([clock[0], latch[0]]), self.OR([clock[1], latch[1]]))

    def captured(self, number, faulty):
        element = self.design.elements[number]
        cell = element.cell
        count = len(cell.function.inputs)
        data = [self.pin_rails(number, position, faulty) for position in range(count)]
        next_state = self.function(cell.function, data)
        clock_a = self.pin_rails(number, count, faulty, False)
        clock_b = self.pin_rails(number, count, faulty, True)
        if cell.clock_inverted:
            clock_a, clock_b = clock_a[::-1], clock_b[::-1]
        state = self.rails(element.output, False) if element.output >= 0 else self.source(("q", number))
        if faulty and self.site[0] == 5 and self.site[1] == number:
            return self.stuck_rails()
        rise = self.AND([clock_a[1], clock_b[0]])
        rise_possible = self.AND([-clock_a[0], -clock_b[1]])
        late_possible = self.AND([-clock_b[0], -clock_a[1]])
        hold = self.AND([-rise_possible, -late_possible])
        unknown = self.AND([-rise, -hold])
        one = self.OR([self.AND([rise, next_state[0]]), self.AND([hold, state[0]]),
                       self.AND([unknown, next_state[0], state[0]])])
        zero = self.OR([self.AND([rise, next_state[1]]), self.AND([hold, state[1]]),
                        self.AND([unknown, next_state[1], state[1]])])
        if cell.clear:
            clear = self.pin_rails(number, count + 1, faulty)
            asserted, released = (clear[1], clear[0]) if cell.clear[1] else (clear[0], clear[1])
            one, zero = self.AND([one, released]), self.OR([zero, asserted])
        if cell.preset:
            preset = self.pin_rails(number, count + 2, faulty)
            asserted, released = (preset[1], preset[0]) if cell.preset[1] else (preset[0], preset[1])
            one, zero = self.OR([one, asserted]), self.AND([zero, released])
        return (one, zero)

    def differs(self, good, bad):
        return self.OR([self.AND([good[0], bad[1]]), self.AND([good[1], bad[0]])])


class Classifier:
    """Cone analysis and SAT calls for the faults left undetected."""

    def __init__(self, design, structure, patterns, conflict_limit, latch_after_load):
        self.design = design
        self.latch_after_load = latch_after_load
        self.structure = structure
        self.conflict_limit = conflict_limit
        self.cells = set(structure.cells)
        # Constraint values and clocks as the capture frames apply them
        self.constraint = {}
        self.clock_inputs = set()
        capture_frames = [frame for pattern in patterns.patterns for frame in pattern.frames if "P" in frame[0]]
        if not capture_frames:
            raise CoverageError("the pattern file has no capture frame")
        for index, name in enumerate(design.netlist.inputs):
            values = {frame[0][index] for frame in capture_frames}
            net = design.inputs[index]
            if "P" in values:
                self.clock_inputs.add(net)
            elif name in CONSTRAINED:
                if len(values) != 1 or values & {"X"}:
                    raise CoverageError(f"{name} is not held at one value in every capture")
                self.constraint[net] = int(values.pop())
        missing = [name for name in CONSTRAINED if design.net_index.get(name) not in self.constraint]
        if missing:
            raise CoverageError(f"capture constraints on {', '.join(missing)} not found in the pattern file")
        self.strobed = {design.outputs[index] for pattern in patterns.patterns for frame in pattern.frames
                        for index, char in enumerate(frame[1]) if char in "LH"}
        self.cone = self.clock_cone()
        self.constants = constant_nets(design)
        # Pins held by each capture constraint alone, and by all of them
        self.held_by = {net: constant_nets(design, {net: value}) for net, value in self.constraint.items()}
        self.held_all = constant_nets(design, dict(self.constraint))
        self.constraint_reach = {net: set(held) for net, held in self.held_by.items()}
        self.users = collections.defaultdict(list)
        for number, element in enumerate(design.elements):
            for position, net in enumerate(element.inputs):
                if net >= 0:
                    self.users[net].append((number, position))
        self.observable = self.observable_nets()

    def clock_cone(self):
        design = self.design
        forward = set(self.clock_inputs)
        stack = list(forward)
        while stack:
            net = stack.pop()
            for number, _ in [(n, p) for n, p in self.users_of(net)]:
                element = design.elements[number]
                if element.kind != "flop" and element.output >= 0 and element.output not in forward:
                    forward.add(element.output)
                    stack.append(element.output)
        clocks = [element.inputs[len(element.cell.function.inputs)] if element.kind == "flop" else element.inputs[0]
                  for element in design.elements if element.kind in ("flop", "clock_gate")]
        backward = backward_closure(design, [net for net in clocks if net >= 0])
        return {net: True for net in forward & backward}

    def users_of(self, net):
        if not hasattr(self, "_users"):
            self._users = collections.defaultdict(list)
            for number, element in enumerate(self.design.elements):
                for position, source in enumerate(element.inputs):
                    if source >= 0:
                        self._users[source].append((number, position))
        return self._users.get(net, [])

    def observable_nets(self):
        """Nets with a structural path to any pin that a test could see."""
        design = self.design
        seeds = set(design.outputs) | set(design.macro_inputs)
        for number, element in enumerate(design.elements):
            if element.kind == "flop" and (number in self.cells or design.loads.get(element.output)):
                seeds.update(net for net in element.inputs if net >= 0)
        return backward_closure(design, seeds)

    def source_kind(self, net, mode):
        design = self.design
        if isinstance(net, tuple):
            return "free" if mode == "free" else "X"
        if net in self.clock_inputs:
            return 0
        if net in self.constraint and net not in self.freed:
            return self.constraint[net]
        driver = design.driver.get(net)
        if driver is None:
            return "free" if self.freed_all else "X"
        if driver[0] == "input":
            return "free"
        if driver[0] == "macro":
            return "free" if self.freed_macros else "X"
        element = design.elements[driver[1]]
        if element.kind == "flop":
            if driver[1] in self.cells:
                return "free"
            return "free" if self.freed_all else "X"
        raise CoverageError(f"net {design.net_names[net]} is not a frame source")

    def pulse_literal(self, frame, net):
        if not hasattr(frame, "pulse"):
            clocks = sorted(self.clock_inputs)
            bits = [frame.var() for _ in clocks]
            frame.clauses.append(bits)
            for first, second in itertools.combinations(bits, 2):
                frame.clauses.append([-first, -second])
            frame.pulse = dict(zip(clocks, bits))
        return frame.pulse[net]

    def site_net(self, site):
        kind, number, position = site
        element = self.design.elements[number]
        if kind in (1, 3, 5):
            return element.output
        return element.inputs[position]

    def static_class(self, fault):
        """UT for a tied pin or a pin without any observable load, else None."""
        instance, pin, stuck, site = fault
        if site is None:
            return "UT", "unused"
        net = self.site_net(site)
        kind, number, _ = site
        if net is not None and net >= 0 and self.constants.get(net) == stuck:
            return "UT", "tied"
        element = self.design.elements[number]
        if element.kind == "flop" and kind == 4:
            if number in self.cells or self.design.loads.get(element.output):
                return None
            return "UT", "unused"
        output = element.output
        if output < 0 or output not in self.observable:
            return "UT", "unused"
        return None

    def affected(self, site):
        """Nets whose phase-A and phase-B values the fault can change, and flops it reaches."""
        design = self.design
        kind, number, position = site
        element = design.elements[number]
        a_nets = set()
        flops = set()
        stack = []
        if element.kind == "flop":
            flops.add(number)
            if kind == 5 and element.output >= 0:
                a_nets.add(element.output)
                stack.append(element.output)
        elif element.output >= 0:
            a_nets.add(element.output)
            stack.append(element.output)
        while stack:
            net = stack.pop()
            for user, _ in self.users_of(net):
                other = design.elements[user]
                if other.kind == "flop":
                    flops.add(user)
                elif other.output >= 0 and other.output not in a_nets:
                    a_nets.add(other.output)
                    stack.append(other.output)
        b_nets = {net for net in a_nets if self.cone.get(net)}
        stack = list(b_nets)
        for net in list(a_nets):
            for user, _ in self.users_of(net):
                other = design.elements[user]
                if other.kind != "flop" and other.output >= 0 and self.cone.get(other.output):
                    if other.output not in b_nets:
                        b_nets.add(other.output)
                        stack.append(other.output)
        while stack:
            net = stack.pop()
            for user, _ in self.users_of(net):
                other = design.elements[user]
                if other.kind == "flop":
                    flops.add(user)
                elif other.output >= 0 and self.cone.get(other.output) and other.output not in b_nets:
                    b_nets.add(other.output)
                    stack.append(other.output)
        return a_nets, b_nets, flops

    def nearest(self, site, points):
        """Observation points in breadth-first order from the fault site."""
        design = self.design
        kind, number, _ = site
        element = design.elements[number]
        ordered = []
        if element.kind == "flop":
            ordered.append(("flop", number))
        start = element.output if element.output >= 0 else None
        seen = {start}
        frontier = [start] if start is not None else []
        while frontier and len(ordered) < points:
            following = []
            for net in frontier:
                if net in self.strobed or net in self.design.macro_inputs or net in self.design.outputs:
                    ordered.append(("net", net))
                for user, _ in self.users_of(net):
                    other = design.elements[user]
                    if other.kind == "flop":
                        if user in self.cells:
                            ordered.append(("flop", user))
                    elif other.output >= 0 and other.output not in seen:
                        seen.add(other.output)
                        following.append(other.output)
            frontier = following
        return ordered[:points]

    def solve(self, fault, mode, freed=(), points=None):
        """True if a frame exists that shows the fault, False if none, None when aborted."""
        from pysat.solvers import Solver
        self.freed = set(freed)
        self.freed_macros = mode == "free" or "macros" in freed
        self.freed_all = mode == "free"
        if mode == "free":
            self.freed = set(self.constraint)
        instance, pin, stuck, site = fault
        self.stuck = stuck
        a_nets, b_nets, flops = self.affected(site)
        self.affected_a, self.affected_b = a_nets, b_nets
        frame = Frame(self.design, self, site, "free" if mode == "free" else "capture")
        differences = []
        observed = set(self.strobed)
        if self.freed_all or self.freed_macros:
            observed |= self.design.macro_inputs
        if mode == "free":
            observed |= set(self.design.outputs)
        chosen = None
        if points is not None:
            chosen = set(self.nearest(site, points))
        for net in a_nets & observed:
            if chosen is None or ("net", net) in chosen:
                differences.append(frame.differs(frame.rails(net, False), frame.rails(net, True)))
        for number in flops:
            if number in self.cells and (chosen is None or ("flop", number) in chosen):
                differences.append(frame.differs(frame.captured(number, False), frame.captured(number, True)))
        differences = [literal for literal in differences if literal != -frame.true]
        if not differences:
            return False
        frame.clauses.append(differences)
        with Solver(name="minisat22", bootstrap_with=frame.clauses) as solver:
            solver.conf_budget(self.conflict_limit)
            answer = solver.solve_limited()
        return answer

    def classify(self, fault):
        """Class and reason of one undetected fault."""
        static = self.static_class(fault)
        if static:
            return static
        try:
            return self.classify_by_sat(fault)
        except FrameTooLarge:
            return "AB", f"frame over {FRAME_VARIABLE_LIMIT} variables"
        except RecursionError:
            return "AB", "frame too deep"

    def solve_near_first(self, fault, mode, freed=()):
        """SAT on the nearest observation points first, the whole cone only when that fails."""
        answer = self.solve(fault, mode, freed, points=32)
        if answer:
            return True
        return self.solve(fault, mode, freed)

    def classify_by_sat(self, fault):
        instance, pin, stuck, site = fault
        net = self.site_net(site)
        held = net is not None and net >= 0 and self.held_all.get(net) == stuck
        if not held:
            answer = self.solve_near_first(fault, "capture")
            if answer is None:
                return "AB", "capture frame"
            if answer:
                return "UD", "testable in capture"
        answer = self.solve_near_first(fault, "free")
        if answer is None:
            return "AB", "free frame"
        if not answer:
            return "UT", "redundant"
        if held:
            for constraint, constants in self.held_by.items():
                if constants.get(net) == stuck:
                    return "AU", f"held by {self.design.net_names[constraint]}"
            return "AU", "held by several constraints"
        # Constraints whose tree reaches the cell are tried first
        element = self.design.elements[site[1]]
        near = set(element.inputs) | {element.output}
        candidates = sorted(self.constraint, key=lambda c: not (near & self.constraint_reach[c]))
        # The reason looks at the nearest observation points only, so it stays cheap on wide cones
        for name, freed in (("macro", ("macros",)),) + tuple(
                (self.design.net_names[c], (c,)) for c in candidates):
            if self.solve(fault, "capture", freed, points=64):
                return "AU", f"blocked by {name}"
        return "AU", "blocked by several constraints or far from one"


_CLASSIFIER = None


def classify_chunk(chunk):
    return [(number, *_CLASSIFIER.classify(_CLASSIFIER.design.faults[number])) for number in chunk]


def classify_all(classifier, numbers, threads):
    global _CLASSIFIER
    _CLASSIFIER = classifier
    chunks = [numbers[start:start + 16] for start in range(0, len(numbers), 16)]
    results = []
    start = time.monotonic()
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    def progress(done):
        if done % 200 == 0 or done == len(chunks):
            print(f"coverage: classified {len(results)} of {len(numbers)} faults, "
                  f"{time.monotonic() - start:.0f} s", file=sys.stderr, flush=True)

    if threads > 1 and len(chunks) > 1:
        import multiprocessing
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            for done, part in enumerate(pool.imap_unordered(classify_chunk, chunks), 1):
                results += part
                progress(done)
    else:
        for done, chunk in enumerate(chunks, 1):
            results += classify_chunk(chunk)
            progress(done)
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

CLASSES = ("DT", "DC", "UD", "AU", "AB", "UT", "NC")


def unit_of(design, instance):
    """First two levels of the nearest hierarchical name around a cell."""
    def unit(name):
        parts = name.split("/")
        return "/".join(parts[:-1][:2]) if len(parts) > 1 else None

    found = unit(instance.name)
    if found:
        return found
    number = design.instance_element.get(instance.index)
    if number is None:
        return "(top)"
    start = design.elements[number].output
    seen = {start}
    frontier = [start] if start >= 0 else []
    for _ in range(12):
        following = []
        for net in frontier:
            found = unit(design.net_names[net])
            if found:
                return found
            for kind, user, _ in design.loads.get(net, []):
                if kind == "element" and design.elements[user].output >= 0:
                    output = design.elements[user].output
                    if output not in seen:
                        seen.add(output)
                        following.append(output)
        frontier = following[:200]
    for net in design.elements[number].inputs:
        if net >= 0:
            found = unit(design.net_names[net])
            if found:
                return found
    return "(top)"


def pattern_domain(label):
    return re.sub(r"_\d+$", "", label)


def tool_versions(python):
    versions = {}
    result = subprocess.run(["g++", "--version"], capture_output=True, text=True)
    versions["g++"] = result.stdout.splitlines()[0] if result.returncode == 0 else "not found"
    versions["python"] = platform.python_version()
    result = subprocess.run([str(python), "-c", "import pysat; print(pysat.__version__)"],
                            capture_output=True, text=True)
    versions["python-sat"] = result.stdout.strip() if result.returncode == 0 else "not found"
    return versions


def write_outputs(design, patterns, classes, detail, stats, out_dir, args, timing, versions, notes):
    netlist = design.netlist
    rows = ["instance,cell,pin,stuck,class,pattern"]
    for number, (instance_index, pin, stuck, _) in enumerate(design.faults):
        instance = netlist.instances[instance_index]
        klass = classes[number]
        label = detail[number] if klass in ("DT", "DC") else ""
        rows.append(f"{instance.name},{instance.master},{pin},{stuck},{klass},{label}")
    (out_dir / "faults.csv").write_text("\n".join(rows) + "\n")

    counts = collections.Counter(classes)
    total = sum(counts[klass] for klass in CLASSES if klass != "NC")
    detected = counts["DT"] + counts["DC"]
    testable = total - counts["UT"]
    test_coverage = 100.0 * detected / testable if testable else 0.0
    fault_coverage = 100.0 * detected / total if total else 0.0

    lines = []
    rule = "=" * 78
    lines += [rule, "coverage.rpt : stuck-at coverage of the scan patterns", rule, ""]
    lines.append(f"netlist        {args.netlist} (module {netlist.module})")
    lines.append(f"patterns       {args.stil}")
    lines.append(f"cells          {len(design.elements)} simulated, {len(design.macros)} macros as black boxes, "
                 f"{len(design.nc_instances)} NC instances, {sum(design.physical.values())} pad-ring and bond cells")
    domains = collections.Counter(pattern_domain(pattern.label) for pattern in patterns.patterns)
    lines.append("pattern sets   " + ", ".join(f"{name} {count}" for name, count in domains.items()))
    lines.append("")
    lines.append("Class  Faults    Share")
    for klass in CLASSES:
        share = 100.0 * counts[klass] / len(design.faults) if design.faults else 0.0
        lines.append(f"{klass:<6} {counts[klass]:>7}  {share:6.2f}%")
    lines.append(f"{'all':<6} {len(design.faults):>7}")
    lines.append("")
    lines.append(f"test coverage  (DT+DC)/(all-UT-NC) = {detected}/{testable} = {test_coverage:.2f}%")
    lines.append(f"fault coverage (DT+DC)/(all-NC)    = {detected}/{total} = {fault_coverage:.2f}%")
    lines.append(f"target         98.00% test coverage: {'met' if test_coverage >= 98.0 else 'NOT met'}")
    lines.append("")

    lines.append("Detections by pattern set (first detecting pattern)")
    by_domain = collections.Counter()
    for number, klass in enumerate(classes):
        if klass in ("DT", "DC"):
            by_domain[(pattern_domain(detail[number]), klass)] += 1
    lines.append(f"{'Set':<20} {'DT':>8} {'DC':>8}")
    for domain in domains:
        lines.append(f"{domain:<20} {by_domain[(domain, 'DT')]:>8} {by_domain[(domain, 'DC')]:>8}")
    lines.append("")

    lines.append("Reasons of UT, AU and AB faults")
    reasons = collections.Counter((classes[number], detail[number]) for number in range(len(classes))
                                  if classes[number] in ("UT", "AU", "AB"))
    for (klass, reason), count in sorted(reasons.items(), key=lambda item: (item[0][0], -item[1])):
        lines.append(f"{klass:<4} {reason:<40} {count:>8}")
    lines.append("")

    for klass in ("AU", "UD"):
        by_cell = collections.Counter()
        by_unit = collections.Counter()
        units = {}
        for number, fault_class in enumerate(classes):
            if fault_class != klass:
                continue
            instance = netlist.instances[design.faults[number][0]]
            by_cell[instance.master] += 1
            if instance.index not in units:
                units[instance.index] = unit_of(design, instance)
            by_unit[units[instance.index]] += 1
        lines.append(f"Largest {klass} contributors by cell type")
        for name, count in by_cell.most_common(8):
            lines.append(f"  {name:<36} {count:>8}")
        if not by_cell:
            lines.append("  none")
        lines.append(f"Largest {klass} contributors by unit")
        for name, count in by_unit.most_common(8):
            lines.append(f"  {name:<36} {count:>8}")
        if not by_unit:
            lines.append("  none")
        lines.append("")

    lines.append("Run")
    for key, value in timing.items():
        lines.append(f"  {key:<28} {value}")
    lines.append(f"  {'threads':<28} {args.threads}")
    for key in ("chain_groups", "chain_seconds", "capture_blocks", "capture_seconds", "later_groups",
                "later_seconds", "split_faults", "split_seconds", "clock_cone_gates", "nonscan_known_after_load"):
        if key in stats:
            lines.append(f"  {'faultsim ' + key:<28} {stats[key]}")
    for key, value in versions.items():
        lines.append(f"  {key:<28} {value}")
    lines.append(f"  {'SAT conflict limit':<28} {args.conflicts}")
    lines.append("")
    lines.append("Notes")
    for note in notes:
        lines.append(f"  {note}")
    (out_dir / "coverage.rpt").write_text("\n".join(lines) + "\n")
    return test_coverage, fault_coverage, counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="stuck-at coverage of the scan patterns")
    parser.add_argument("--netlist", default="build/flow/8_final.v")
    parser.add_argument("--stil", default="build/patterns/ribwort_rmsc.stil")
    parser.add_argument("--out", default="build/patterns")
    parser.add_argument("--tools", default="build/tools")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--conflicts", type=int, default=CONFLICT_LIMIT)
    args = parser.parse_args()

    start = time.monotonic()
    timing = {}
    tools = Path(args.tools).resolve()
    try:
        python = ensure_pysat(tools)
        if not os.environ.get("COVERAGE_IN_VENV"):
            try:
                import pysat  # noqa: F401
            except ImportError:
                os.environ["COVERAGE_IN_VENV"] = "1"
                os.execv(str(python), [str(python), str(Path(__file__).resolve())] + sys.argv[1:])
        out_dir = Path(args.out)
        out_dir.mkdir(parents=True, exist_ok=True)
        (out_dir / "faults.csv").unlink(missing_ok=True)
        (out_dir / "coverage.rpt").unlink(missing_ok=True)

        cells = load_cells([STDCELL_LIB] + sorted(IO_LIB.parent.glob(IO_LIB.name)))
        netlist = parse_netlist(args.netlist)
        design = Design(netlist, cells)
        stil = Stil(args.stil)
        patterns = PatternSet(stil, netlist.inputs, netlist.outputs)
        structure = Structure(design, stil)
        timing["read seconds"] = f"{time.monotonic() - start:.1f}"

        mark = time.monotonic()
        print(f"coverage: {len(design.faults)} faults, {len(patterns.patterns)} patterns, "
              f"fault simulation log in {out_dir / 'coverage_work' / 'faultsim.log'}", file=sys.stderr, flush=True)
        detections, stats, segments = run_faultsim(design, structure, patterns, out_dir / "coverage_work",
                                                   tools, args.threads)
        timing["fault simulation seconds"] = f"{time.monotonic() - mark:.1f}"

        # Classes from the simulation
        reset_nets = backward_closure(design, {net for element in design.elements if element.kind == "flop"
                                               for position, net in enumerate(element.inputs)
                                               if net >= 0 and pin_role(design, element, position)
                                               in ("clear", "preset")})
        classes = [None] * len(design.faults)
        detail = [""] * len(design.faults)
        for number, fault in enumerate(design.faults):
            if fault[0] in design.nc_instances:
                classes[number] = "NC"
        for number, (engine, pattern) in detections.items():
            label = patterns.patterns[pattern].label
            klass = {1: "DT", 2: "DC"}.get(engine)
            if engine == 3:
                site = design.faults[number][3]
                element = design.elements[site[1]]
                on_reset = (site[0] == 4 and pin_role(design, element, site[2]) in ("clear", "preset")) or \
                    (site[0] in (0, 1, 2, 3) and element.output in reset_nets)
                klass = "DT" if patterns.patterns[pattern].reset and on_reset else "DC"
            classes[number] = klass
            detail[number] = label

        mark = time.monotonic()
        classifier = Classifier(design, structure, patterns, args.conflicts, stats.pop("latch"))
        open_faults = [number for number in range(len(design.faults)) if classes[number] is None]
        for number, klass, reason in classify_all(classifier, open_faults, args.threads):
            classes[number] = klass
            detail[number] = reason
        timing["classification seconds"] = f"{time.monotonic() - mark:.1f}"
        timing["undetected faults classified"] = len(open_faults)
        timing["total seconds"] = f"{time.monotonic() - start:.1f}"

        notes = [
            "Capture and reset patterns are simulated from the file's loads, so a fault is assumed not",
            "to disturb its own load and unload. The chain test and the reset patterns' loads and",
            "unloads are simulated cycle by cycle from an unknown state. The shifts of the capture",
            "patterns are not simulated cycle by cycle, so they give no DC credit.",
            "A register that never takes a known value keeps X in the chain test. For faults on a",
            "register's own pins the chain test runs again with that register starting at 0 and at 1,",
            "and credits DC only when both runs detect the fault. A fault that holds a clock constant",
            "is run the same way, with every register after it starting at 0 and then at 1. Both chain",
            "test runs come before the capture patterns, so a fault that stops a register shifting is",
            "credited there.",
            "The SAT frame takes each register's loaded value in phase A, without the asynchronous",
            "clear. A clock gate's latch holds its value after the load until the capture.",
            "AU reasons come from SAT on the 64 nearest observation points, or from constant",
            "propagation of the capture constraints (held by).",
        ]
        if design.spares_in_use:
            notes.append(f"Spare cells driving logic, counted as logic: {', '.join(design.spares_in_use[:5])}")
        versions = tool_versions(Path(sys.executable))
        test_coverage, fault_coverage, counts = write_outputs(
            design, patterns, classes, detail, stats, out_dir, args, timing, versions, notes)
    except CoverageError as error:
        print(f"coverage: FAIL: {error}")
        return 1
    print(f"coverage: {len(design.faults)} faults, " +
          ", ".join(f"{klass} {counts[klass]}" for klass in CLASSES) +
          f"; test coverage {test_coverage:.2f}%, fault coverage {fault_coverage:.2f}%")
    print(f"coverage: report in {out_dir / 'coverage.rpt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
