#!/usr/bin/env python3
# ============================================================================
# view.py : combinational test view of the final netlist
# ============================================================================

import argparse
import hashlib
import itertools
import json
import os
import sys
import time
from pathlib import Path

from nl2bench.nl2bench import verilog_netlist_to_bench

from netlist import (STDCELL_LIB, CAPTURE, CLOCK_GATES, CLOCKS, CONTROLS, DOMAINS, MACRO, PHYSICAL, SCAN_IN,
                     SCAN_REGISTERS, SENSOR_PINS, SERIAL_PINS, SPARE, Library, Netlist,
                     NetlistError, constant_nets, evaluate, support)

DATA_PINS = ("D", "SCD", "SCE", "RESET_B")


# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

def classify(netlist):
    library = netlist.library
    kinds = {}
    for instance in netlist.instances.values():
        master = instance.master
        cell = library.cells.get(master)
        if PHYSICAL.match(master) or (cell is not None and not cell.outputs):
            kind = "physical"
        elif SPARE.match(instance.name):
            kind = "spare"
        elif MACRO.match(master):
            kind = "macro"
        elif master in SCAN_REGISTERS:
            kind = "register"
        elif master in CLOCK_GATES:
            kind = "clock_gate"
        elif cell is None:
            raise NetlistError(f"{instance.name}: cell {master} has no Liberty model")
        elif cell.register_info:
            raise NetlistError(f"{instance.name}: sequential cell {master} is not a scan register")
        elif not cell.inputs:
            kind = "tie"
        else:
            kind = "logic"
        kinds[instance.name] = kind

    # Spare cells must stay off the design's nets
    for name, kind in kinds.items():
        if kind != "spare":
            continue
        instance = netlist.instances[name]
        for pin, net in instance.pins.items():
            if pin not in library.outputs(instance.master):
                continue
            for load, load_pin in netlist.loads.get(net, []):
                if kinds[load] not in ("spare", "physical"):
                    raise NetlistError(f"spare {name} drives {load}/{load_pin}")
    return kinds


def pad_nets(netlist):
    """Core-side net of every chip pin, through its pad."""
    core = {}
    for net in netlist.inputs:
        loads = [(name, pin) for name, pin in netlist.loads.get(net, [])
                 if netlist.instances[name].master.startswith("sg13g2_IOPadIn")]
        if len(loads) != 1:
            raise NetlistError(f"input {net} reaches {len(loads)} input pads")
        core[net] = netlist.instances[loads[0][0]].pins["p2c"]
    for net in netlist.outputs:
        name, pin = netlist.driver.get(net, (None, None))
        if name is None or not netlist.instances[name].master.startswith("sg13g2_IOPadOut"):
            raise NetlistError(f"output {net} is not driven by an output pad")
        core[net] = netlist.instances[name].pins["c2p"]
    return core


# ----------------------------------------------------------------------------
# Capture clocks
# ----------------------------------------------------------------------------

def sensitized_input(cell, instance, pin, constants):
    """The one net that passes through a clock path cell, and its inversion."""
    function = cell.outputs[pin]
    values = {}
    free = {}
    for name in support(function):
        net = instance.pins.get(name)
        if net in constants:
            values[name] = constants[net]
        else:
            free.setdefault(net, []).append(name)
    live = [net for net, names in free.items()
            if observable(function, names, values)]
    if len(live) != 1:
        return None, None
    names = free[live[0]]
    others = {name: 0 for net, group in free.items() if net != live[0] for name in group}
    low = evaluate(function, dict(values, **others, **{name: 0 for name in names}))
    high = evaluate(function, dict(values, **others, **{name: 1 for name in names}))
    if (low, high) == (0, 1):
        return live[0], 0
    if (low, high) == (1, 0):
        return live[0], 1
    return None, None


def trace_clock(netlist, kinds, pads, constants, net, start):
    """Clock pin of a register back to its clock pad: (clock, clock gates)."""
    library = netlist.library
    clock_pads = {pads[clock]: clock for clock in CLOCKS}
    gates = []
    inverted = 0
    seen = set()
    while net not in clock_pads:
        if net in seen:
            raise NetlistError(f"{start}: clock path loops at net {net}")
        seen.add(net)
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            raise NetlistError(f"{start}: clock path reaches {net}, not a clock pad")
        instance = netlist.instances[name]
        if kinds[name] == "clock_gate":
            gates.append(name)
            net = instance.pins["CLK"]
            continue
        if kinds[name] != "logic":
            raise NetlistError(f"{start}: clock path reaches {instance.master} {name}")
        net, inversion = sensitized_input(library.cells[instance.master], instance, pin, constants)
        if net is None:
            raise NetlistError(f"{start}: clock path through {instance.master} {name} "
                               "is not a buffer, inverter or selected mux input with test_mode=1")
        inverted ^= inversion
    if inverted:
        raise NetlistError(f"{start}: clock path from {clock_pads[net]} is inverted")
    return clock_pads[net], gates


# ----------------------------------------------------------------------------
# Unknown values
# ----------------------------------------------------------------------------

def x_nets(netlist, kinds, sources, constants):
    """Nets whose value can depend on an unknown source, given the constants."""
    library = netlist.library
    cache = {}
    unknown = set(sources)
    pending = list(sources)
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            if kinds[name] != "logic":
                continue
            instance = netlist.instances[name]
            cell = library.cells[instance.master]
            for out_pin, function in cell.outputs.items():
                out = instance.pins.get(out_pin)
                if out is None or out in unknown or out in constants:
                    continue
                fixed = tuple(sorted((p, constants[n]) for p, n in instance.pins.items() if n in constants))
                key = (instance.master, out_pin, pin, fixed)
                if key not in cache:
                    cache[key] = observable(function, pin, dict(fixed))
                if cache[key]:
                    unknown.add(out)
                    pending.append(out)
    return unknown


def observable(function, pins, fixed):
    """Whether toggling the pins together can change the function's value."""
    if isinstance(pins, str):
        pins = [pins]
    others = [name for name in sorted(support(function)) if name not in pins and name not in fixed]
    for values in itertools.product((0, 1), repeat=len(others)):
        assignment = dict(fixed, **dict(zip(others, values)))
        low = evaluate(function, dict(assignment, **{pin: 0 for pin in pins}))
        high = evaluate(function, dict(assignment, **{pin: 1 for pin in pins}))
        if low != high:
            return True
    return False


# ----------------------------------------------------------------------------
# Combinational netlist
# ----------------------------------------------------------------------------

def cone(netlist, kinds, roots, stops, reached=None):
    """Logic instances in the fan-in of the root nets, up to the stop nets."""
    cells = set()
    pending = [net for net in roots if net not in stops]
    seen = set(pending)
    if reached is not None:
        reached.update(net for net in roots if net in stops)
    while pending:
        net = pending.pop()
        name, _ = netlist.driver.get(net, (None, None))
        if name is None:
            raise NetlistError(f"net {net} in the capture logic has no driver")
        if kinds[name] != "logic":
            raise NetlistError(f"net {net} in the capture logic comes from {kinds[name]} {name}")
        if name in cells:
            continue
        cells.add(name)
        for pin, source in netlist.instances[name].pins.items():
            if pin not in netlist.library.cells[netlist.instances[name].master].inputs:
                continue
            if source in stops:
                if reached is not None:
                    reached.add(source)
            elif source not in seen:
                seen.add(source)
                pending.append(source)
    return cells


def write_comb(path, netlist, cells, inputs, outputs, constants):
    """Verilog of the capture logic: inputs and outputs by role, nets renamed."""
    names = dict(inputs)
    internal = itertools.count()

    def name(net):
        if net in constants:
            return f"1'b{constants[net]}"
        if net not in names:
            names[net] = f"n{next(internal)}"
        return names[net]

    lines = []
    for instance in sorted(cells, key=lambda cell: cell.name):
        cell = netlist.library.cells[instance.master]
        pins = [f".{pin}({name(instance.pins[pin])})" for pin in cell.inputs + sorted(cell.outputs)
                if pin in instance.pins]
        missing = [pin for pin in cell.inputs if pin not in instance.pins]
        if missing:
            raise NetlistError(f"{instance.name}: input {', '.join(missing)} unconnected")
        lines.append(f"  {instance.master} c{len(lines)} ({', '.join(pins)});")
    assigns = [f"  assign {role} = {name(net)};" for role, net in outputs.items()]

    ports = list(inputs.values()) + list(outputs)
    with open(path, "w") as out:
        out.write(f"module view ({', '.join(ports)});\n")
        for port in inputs.values():
            out.write(f"  input {port};\n")
        for port in outputs:
            out.write(f"  output {port};\n")
        for net in sorted(set(names.values()) - set(inputs.values()), key=lambda n: int(n[1:])):
            out.write(f"  wire {net};\n")
        out.write("\n".join(lines + assigns) + "\nendmodule\n")


def read_bench(path):
    inputs, outputs, statements = [], [], {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if "=" not in line:
            keyword, _, rest = line.partition("(")
            (inputs if keyword == "INPUT" else outputs).append(rest.rstrip(")").strip())
            continue
        target, _, expression = line.partition("=")
        operator, _, arguments = expression.strip().partition("(")
        arguments = [argument.strip() for argument in arguments.rstrip(")").split(",") if argument.strip()]
        statements[target.strip()] = (operator.strip(), arguments)
    return inputs, outputs, statements


def partition(statements, outputs, limit):
    """Outputs in groups whose joint fan-in stays under a gate count."""
    groups = []
    group, needed = [], set()
    for output in outputs:
        added = set()
        pending = [output]
        while pending:
            signal = pending.pop()
            if signal in needed or signal in added or signal not in statements:
                continue
            added.add(signal)
            pending.extend(statements[signal][1])
        if group and len(needed) + len(added) > limit:
            groups.append((group, needed))
            group, needed = [], set()
            added = set()
            pending = [output]
            while pending:
                signal = pending.pop()
                if signal in added or signal not in statements:
                    continue
                added.add(signal)
                pending.extend(statements[signal][1])
        group.append(output)
        needed |= added
    if group:
        groups.append((group, needed))
    return groups


def write_bench(path, inputs, outputs, statements, needed):
    with open(path, "w") as out:
        for signal in inputs:
            out.write(f"INPUT({signal})\n")
        for signal in outputs:
            out.write(f"OUTPUT({signal})\n")
        for signal, (operator, arguments) in statements.items():
            if signal in needed:
                out.write(f"{signal} = {operator}({', '.join(arguments)})\n")


def write_domain(out, domain, inputs, statements, capture, observed, limit):
    """Generator views of one capture domain, split so that each run stays small.

    quaigh keeps a flag for every fault and every pattern it has tried, and
    the whole core domain (117k faults, 200k patterns before compression)
    runs out of memory, so the outputs are grouped by name into parts of at
    most the given number of gates.
    """
    extra = {}
    outputs = list(observed)
    for register, (data, enable, hold) in capture.items():
        target = f"c{register}"
        extra[target] = ("BUF", [data]) if enable is None else ("MUX", [enable, data, hold])
        outputs.append(target)
    every = dict(statements, **extra)
    parts = []
    for index, (group, needed) in enumerate(partition(every, outputs, limit)):
        name = f"{domain}_{index:02d}.bench"
        write_bench(out / name, inputs, group, every, needed)
        parts.append({"bench": name, "outputs": len(group), "gates": len(needed)})
    return outputs, parts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def build(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    netlist = Netlist(args.netlist)
    netlist.connect(Library({instance.master for instance in netlist.instances.values()}))
    kinds = classify(netlist)
    pads = pad_nets(netlist)
    for pin in SENSOR_PINS + SERIAL_PINS + SCAN_IN + CONTROLS + CLOCKS:
        if pin not in pads:
            raise NetlistError(f"chip pin {pin} is missing")

    # Capture domains with test_mode=1
    test_constants = constant_nets(netlist, {pads["test_mode"]: 1})
    registers = sorted(name for name, kind in kinds.items() if kind == "register")
    gates = {}
    domains = {}
    for name in registers:
        clock, path = trace_clock(netlist, kinds, pads, test_constants,
                                  netlist.instances[name].pins["CLK"], name)
        domains[name] = DOMAINS[clock]
        gates[name] = path

    # Capture values: test_mode=1, scan_en=0, resets high, clocks low at the strobe
    fixed = {pads[pin]: value for pin, value in CAPTURE.items()}
    fixed.update({pads[clock]: 0 for clock in CLOCKS})
    constants = constant_nets(netlist, fixed)

    inputs = {}
    for index, pin in enumerate(SENSOR_PINS):
        inputs[pads[pin]] = f"pi{index}"
    for index, name in enumerate(registers):
        inputs[netlist.instances[name].pins["Q"]] = f"q{index}"
    macro_outputs = []
    for name in sorted(n for n, kind in kinds.items() if kind == "macro"):
        instance = netlist.instances[name]
        outputs = netlist.library.outputs(instance.master)
        for pin, net in sorted(instance.pins.items()):
            if pin.split("[")[0] in outputs and net not in inputs:
                macro_outputs.append(net)
    x_sources = macro_outputs + [pads[pin] for pin in SCAN_IN]
    for index, net in enumerate(x_sources):
        inputs[net] = f"x{index}"
    unknown = x_nets(netlist, kinds, x_sources, constants)

    # Observed nets: outputs of the view
    outputs = {}
    register_records = []
    for index, name in enumerate(registers):
        pins = netlist.instances[name].pins
        reset = constants.get(pins["RESET_B"])
        if reset != 1:
            raise NetlistError(f"{name}: RESET_B is not held high in capture")
        enable_select = constants.get(pins["SCE"])
        if enable_select is None:
            raise NetlistError(f"{name}: SCE is not constant in capture")
        data = pins["SCD"] if enable_select else pins["D"]
        outputs[f"d{index}"] = data
        register_records.append({"name": name, "master": netlist.instances[name].master,
                                 "q": pins["Q"], "domain": domains[name], "gates": gates[name],
                                 "x": data in unknown})
    gate_names = sorted({gate for path in gates.values() for gate in path})
    gate_index = {gate: index for index, gate in enumerate(gate_names)}
    gate_records = []
    for gate in gate_names:
        pins = netlist.instances[gate].pins
        test = constants.get(pins["SCE"])
        if test is None:
            raise NetlistError(f"{gate}: SCE is not constant in capture")
        enable = "1'b1" if test else pins["GATE"]
        if enable != "1'b1":
            outputs[f"g{gate_index[gate]}"] = enable
        gate_records.append({"name": gate, "enable": enable, "x": enable in unknown})

    # A register whose capture can depend on an unknown value is unknown after it
    for record in register_records:
        record["x"] = record["x"] or any(gate_records[gate_index[gate]]["x"] for gate in record["gates"])
    for index, pin in enumerate(SERIAL_PINS):
        outputs[f"po{index}"] = pads[pin]

    stops = set(inputs) | set(constants)
    cells = cone(netlist, kinds, list(outputs.values()), stops)

    # The clocks are low only at the strobe, so no register may capture them
    clockless = constant_nets(netlist, {pads[pin]: value for pin, value in CAPTURE.items()})
    clocked = set(constants) - set(clockless)
    reached = set()
    cone(netlist, kinds, [net for role, net in outputs.items() if not role.startswith("po")], stops, reached)
    if reached & clocked:
        raise NetlistError(f"a register captures clock net {sorted(reached & clocked)[0]}")
    write_comb(out / "comb.v", netlist, [netlist.instances[name] for name in cells],
               inputs, outputs, constants)
    with open(out / "comb.bench", "w") as bench, open(out / "nl2bench.log", "w") as log:
        saved = os.dup(1)
        os.dup2(log.fileno(), 1)
        try:
            verilog_netlist_to_bench(out / "comb.v", [str(STDCELL_LIB)], bench)
        finally:
            sys.stdout.flush()
            os.dup2(saved, 1)
            os.close(saved)
    bench_inputs, _, statements = read_bench(out / "comb.bench")
    order = list(inputs.values())
    if sorted(bench_inputs) != sorted(order):
        raise NetlistError("nl2bench changed the inputs of the view")

    # One generator view per capture domain
    views = {}
    for domain in DOMAINS.values():
        capture = {}
        for index, record in enumerate(register_records):
            if record["domain"] != domain or record["x"]:
                continue
            enables = [f"g{gate_index[gate]}" for gate in record["gates"]
                       if gate_records[gate_index[gate]]["enable"] != "1'b1"]
            enable = None
            if len(enables) == 1:
                enable = enables[0]
            elif enables:
                enable = f"e{index}"
                statements[enable] = ("AND", enables)
            capture[index] = (f"d{index}", enable, f"q{index}")
        observed = [f"po{index}" for index, pin in enumerate(SERIAL_PINS) if pads[pin] not in unknown]
        bench_outputs, parts = write_domain(out, domain, order, statements, capture, observed, args.part_gates)
        views[domain] = {"parts": parts, "outputs": len(bench_outputs),
                         "registers": sum(record["domain"] == domain for record in register_records)}

    counts = {}
    for kind in kinds.values():
        counts[kind] = counts.get(kind, 0) + 1
    design = {
        "netlist": str(args.netlist),
        "netlist_sha256": hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest(),
        "instances": counts,
        "view_cells": len(cells),
        "inputs": order,
        "sensor_inputs": [inputs[pads[pin]] for pin in SENSOR_PINS],
        "x_inputs": [inputs[net] for net in x_sources],
        "registers": register_records,
        "clock_gates": gate_records,
        "serial_outputs": [{"pin": pin, "x": pads[pin] in unknown} for pin in SERIAL_PINS],
        "views": views,
        "seconds": round(time.monotonic() - start, 1),
    }
    (out / "design.json").write_text(json.dumps(design, indent=1) + "\n")
    for domain, view in views.items():
        print(f"view: {domain} {view['registers']} registers, {view['outputs']} outputs, "
              f"{len(view['parts'])} parts of {', '.join(str(part['gates']) for part in view['parts'])} gates")
    print(f"view: {len(cells)} cells, {len(x_sources)} unknown sources, {design['seconds']} s")


def main():
    parser = argparse.ArgumentParser(description="combinational test view of the final netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--part-gates", type=int, default=8000)
    args = parser.parse_args()
    try:
        build(args)
    except NetlistError as error:
        print(f"view: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
