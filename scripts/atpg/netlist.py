# ============================================================================
# netlist.py : final netlist and kit cell functions for pattern scripts
# ============================================================================

import os
import re
from pathlib import Path

from nl2bench.cell import Cell

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_LIBS = KIT / "sg13g2_sram/lib"

TOP = "ribwort_rmsc"
CLOCKS = ["core_clk", "pclk_in"]
DOMAINS = {"core_clk": "core", "pclk_in": "pclk"}
SENSOR_PINS = [f"sen_data[{bit}]" for bit in range(12)] + ["sen_lv", "sen_fv"]
SERIAL_PINS = ["oclk"] + [f"ser_data[{bit}]" for bit in range(12)] + ["ser_lv", "ser_fv"]
CHAINS = 5
SCAN_IN = [f"scan_in[{chain}]" for chain in range(CHAINS)]
SCAN_OUT = [f"scan_out[{chain}]" for chain in range(CHAINS)]
RESETS = ["rst_n", "pclk_rst_n"]
CONTROLS = ["test_mode", "scan_en"] + RESETS

# Pin values in capture
CAPTURE = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "pclk_rst_n": 1}

SCAN_REGISTERS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
CLOCK_GATES = ("sg13g2_slgcp_1",)
PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|tap|antenna|Filler|Corner)\w*|bondpad_\w+|"
                      r"sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss))$")
MACRO = re.compile(r"^RM_IHPSG13_\w+$")
SPARE = re.compile(r"^spare_[^_]+_")


class NetlistError(Exception):
    pass


def plain(name):
    """Identifier without the Verilog escape and its closing space."""
    return name[1:].rstrip() if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, masters):
        self.cells = {}
        for path in [STDCELL_LIB, IO_LIB]:
            if not path.exists():
                raise NetlistError(f"Liberty file {path} is missing")
            self.cells.update(Cell.from_lib_file(str(path)))
        self.macros = {}
        for master in sorted(masters):
            if MACRO.match(master):
                path = SRAM_LIBS / f"{master}_typ_1p20V_25C.lib"
                if not path.exists():
                    raise NetlistError(f"Liberty file {path} is missing")
                self.macros.update(Cell.from_lib_file(str(path)))
                if master not in self.macros:
                    raise NetlistError(f"{path} does not define {master}")

    def outputs(self, master):
        """Output pins and buses of a cell."""
        cell = self.cells.get(master) or self.macros.get(master)
        if cell is None:
            return set()
        buses = {bus["args"][0] for bus in cell.raw.get("bus", ()) if bus.get("direction") == "output"}
        return set(cell.outputs) | buses

    def function(self, master, pin):
        return self.cells[master].outputs[pin]


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    """Flat gate netlist: instances, top ports, and each net's driver and loads."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.exists():
            raise NetlistError(f"netlist {path} is missing")
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self._parse(self.path.read_text())

    def _parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise NetlistError(f"{self.path}: module {TOP} not found")
        body = match[1]
        statements = re.split(r";", body)
        ports = {}
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                decl = re.fullmatch(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                if not decl:
                    raise NetlistError(f"unparsed port declaration '{statement}'")
                bits = [plain(decl[5])]
                if decl[2]:
                    high, low = int(decl[3]), int(decl[4])
                    bits = [f"{plain(decl[5])}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if decl[1] == "input" else self.outputs).extend(bits)
                ports[plain(decl[5])] = bool(decl[2])
            elif head == "wire":
                if statement.split()[1].startswith("["):
                    raise NetlistError(f"bus wire '{statement}' is not handled")
            elif head == "assign":
                raise NetlistError(f"assign statement '{statement}' is not handled")
            else:
                self._instance(statement)

    def _instance(self, statement):
        match = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed statement '{statement[:120]}'")
        master, name = match[1], plain(match[2])
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", match[3]):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                items = [item.strip() for item in expression.strip("{}").split(",")]
                for bit, item in enumerate(reversed(items)):
                    pins[f"{pin}[{bit}]"] = self._net(item)
            else:
                pins[pin] = self._net(expression)
        if name in self.instances:
            raise NetlistError(f"instance {name} is defined twice")
        self.instances[name] = Instance(name, master, pins)

    @staticmethod
    def _net(expression):
        if re.fullmatch(r"1'b[01]", expression):
            return "1'b" + expression[-1]
        if expression.startswith("\\"):
            return plain(expression + " ")
        if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", expression):
            return expression
        raise NetlistError(f"unparsed connection '{expression}'")

    def connect(self, library):
        """Driver (instance, pin) and loads [(instance, pin)] of every net."""
        self.library = library
        self.driver = {}
        self.loads = {}
        for net in self.inputs:
            self.driver[net] = (None, net)
        for instance in self.instances.values():
            outputs = library.outputs(instance.master)
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in outputs:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers: {self.driver[net][0]} and {instance.name}")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))


# ----------------------------------------------------------------------------
# Three-valued evaluation of Liberty functions (None is unknown)
# ----------------------------------------------------------------------------

def evaluate(function, values):
    if isinstance(function, str):
        if function in ("0", "1"):
            return int(function)
        return values.get(function)
    operator = function[0]
    if operator in ("!", "~"):
        value = evaluate(function[1], values)
        return None if value is None else 1 - value
    left = evaluate(function[1], values)
    right = evaluate(function[2], values)
    if operator in ("*", "&"):
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if operator in ("+", "|"):
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if operator == "^":
        return None if left is None or right is None else left ^ right
    raise NetlistError(f"unknown operator {operator} in a cell function")


def support(function):
    if isinstance(function, str):
        return set() if function in ("0", "1") else {function}
    return set().union(*(support(argument) for argument in function[1:]))


def constant_nets(netlist, pins):
    """Nets of constant value with the given chip pins fixed, by propagation."""
    library = netlist.library
    values = {"1'b0": 0, "1'b1": 1}
    values.update(pins)
    for instance in netlist.instances.values():
        cell = library.cells.get(instance.master)
        if cell and not cell.inputs:
            for pin, function in cell.outputs.items():
                if pin in instance.pins and function in ("0", "1"):
                    values[instance.pins[pin]] = int(function)

    pending = list(values)
    while pending:
        net = pending.pop()
        for name, _ in netlist.loads.get(net, []):
            instance = netlist.instances[name]
            cell = library.cells.get(instance.master)
            if cell is None or cell.register_info or instance.master in CLOCK_GATES:
                continue
            pin_values = {pin: values.get(connected) for pin, connected in instance.pins.items()}
            for pin, function in cell.outputs.items():
                out = instance.pins.get(pin)
                if out is None or function is None or out in values:
                    continue
                value = evaluate(function, pin_values)
                if value is not None:
                    values[out] = value
                    pending.append(out)
    return values
