#!/usr/bin/env python3
# ============================================================================
# simulate.py : three-valued good-machine expected values of every pattern
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from netlist import (CLOCKS, SENSOR_PINS, SERIAL_PINS, Library, Netlist, NetlistError, constant_nets,
                     evaluate)
from view import classify, pad_nets, read_bench

VALUE = {(1, 0): "H", (0, 1): "L", (0, 0): "X"}


# ----------------------------------------------------------------------------
# Capture logic, all patterns at once
# ----------------------------------------------------------------------------

def ordered(statements, inputs):
    """Statements of the view in evaluation order."""
    order = []
    state = {name: 2 for name in inputs}
    for root in statements:
        stack = [(root, False)]
        while stack:
            signal, expanded = stack.pop()
            if state.get(signal) == 2:
                continue
            if expanded:
                state[signal] = 2
                order.append(signal)
                continue
            if state.get(signal) == 1:
                raise NetlistError(f"the view loops through {signal}")
            if signal not in statements:
                raise NetlistError(f"{signal} is used in the view but never defined")
            state[signal] = 1
            stack.append((signal, True))
            stack.extend((argument, False) for argument in statements[signal][1])
    return order


def evaluate_view(statements, order, values, full):
    """Each signal as a pair of masks (ones, zeros) over the patterns."""
    for signal in order:
        operator, arguments = statements[signal]
        pairs = [values[argument] for argument in arguments]
        if operator == "AND":
            one, zero = full, 0
            for a_one, a_zero in pairs:
                one &= a_one
                zero |= a_zero
        elif operator == "OR":
            one, zero = 0, full
            for a_one, a_zero in pairs:
                one |= a_one
                zero &= a_zero
        elif operator == "XOR":
            one, zero = 0, full
            for a_one, a_zero in pairs:
                one, zero = (one & a_zero) | (zero & a_one), (one & a_one) | (zero & a_zero)
        elif operator == "NOT":
            zero, one = pairs[0]
        elif operator == "BUF":
            one, zero = pairs[0]
        elif operator == "VDD":
            one, zero = full, 0
        elif operator in ("VSS", "GND"):
            one, zero = 0, full
        else:
            raise NetlistError(f"operator {operator} of {signal} is not simulated")
        values[signal] = (one, zero)
    return values


def capture(design, statements, order, patterns, domain):
    """Strobe values before the pulse and the registers after it."""
    count = len(patterns)
    full = (1 << count) - 1
    values = {}
    for position, name in enumerate(design["inputs"]):
        ones = 0
        for index, pattern in enumerate(patterns):
            if pattern[position] == "1":
                ones |= 1 << index
        values[name] = (ones, full & ~ones)
    for name in design["x_inputs"]:
        values[name] = (0, 0)
    evaluate_view(statements, order, values, full)

    gates = design["clock_gates"]
    strobes = [(0, 0) if output["x"] else values[f"po{index}"]
               for index, output in enumerate(design["serial_outputs"])]
    after = []
    for index, register in enumerate(design["registers"]):
        hold = values[f"q{index}"]
        if register["domain"] != domain:
            after.append(hold)
            continue
        # Left out of the generator's outputs, so unknown whatever the simulation gives
        if register["x"]:
            after.append((0, 0))
            continue
        enable = (full, 0)
        for gate in register["gates"]:
            record = gates[design["gate_index"][gate]]
            if record["enable"] == "1'b1":
                continue
            gate_one, gate_zero = values[f"g{design['gate_index'][gate]}"]
            enable = (enable[0] & gate_one, enable[1] | gate_zero)
        data = values[f"d{index}"]
        one = (enable[0] & data[0]) | (enable[1] & hold[0]) | (data[0] & hold[0])
        zero = (enable[0] & data[1]) | (enable[1] & hold[1]) | (data[1] & hold[1])
        after.append((one, zero))
    return strobes, after


def signal_strings(pairs, count):
    """Per-signal masks as strings of H, L and X, one character a pattern."""
    strings = []
    for one, zero in pairs:
        ones = format(one, f"0{count}b")[::-1]
        zeros = format(zero, f"0{count}b")[::-1]
        strings.append("".join(VALUE[(int(a), int(b))] for a, b in zip(ones, zeros)))
    return strings


def rows(strings):
    return ["".join(values) for values in zip(*strings)]


# ----------------------------------------------------------------------------
# Reset pulses
# ----------------------------------------------------------------------------

def reset_unload(netlist, pads, design, reset):
    """Registers after all ones are loaded and one reset pin pulses low."""
    fixed = {pads["test_mode"]: 1, pads["scan_en"]: 1, pads["rst_n"]: 1, pads["pclk_rst_n"]: 1}
    fixed.update({pads[clock]: 0 for clock in CLOCKS})
    fixed.update({pads[pin]: 0 for pin in SENSOR_PINS})
    fixed[pads[reset]] = 0
    state = {register["q"]: 1 for register in design["registers"]}
    resets = [netlist.instances[register["name"]].pins["RESET_B"] for register in design["registers"]]
    for _ in range(len(state) + 1):
        constants = constant_nets(netlist, dict(fixed, **state))
        changed = False
        for register, reset_net in zip(design["registers"], resets):
            value = constants.get(reset_net)
            current = state.get(register["q"])
            if value == 0 and current != 0:
                state[register["q"]] = 0
                changed = True
            elif value is None and current == 1:
                del state[register["q"]]
                changed = True
        if not changed:
            break
    return "".join({1: "H", 0: "L", None: "X"}[state.get(register["q"])] for register in design["registers"])


# ----------------------------------------------------------------------------
# Spot check on the netlist itself
# ----------------------------------------------------------------------------

def parse_function(text):
    """Liberty function string to a tree of ("!", x), ("&", x, y), ("|", x, y), ("^", x, y)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("!", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function '{text}'")
        else:
            node = token
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    def product():
        node = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("&", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("^", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("|", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise NetlistError(f"unparsed function '{text}'")
    return tree


def netlist_check(netlist, kinds, pads, design, lines, count):
    """Capture of the first patterns of each domain by the netlist's own cells."""
    library = netlist.library
    functions = {}
    for name, kind in kinds.items():
        master = netlist.instances[name].master
        if kind in ("logic", "tie") and master not in functions:
            cell = library.cells[master]
            functions[master] = {pin["args"][0]: parse_function(pin["function"])
                                 for pin in cell.raw["pin"] if "function" in pin}
        if kind == "register" and master not in functions:
            ff = library.cells[master].register_info[1][0]
            functions[master] = {"next": parse_function(ff["next_state"])}

    # Cells in evaluation order
    cells = [name for name, kind in kinds.items() if kind in ("logic", "tie")]
    driver = {}
    for name in cells:
        for pin, net in netlist.instances[name].pins.items():
            if pin in functions[netlist.instances[name].master]:
                driver[net] = name
    order, state = [], {}
    for root in cells:
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            instance = netlist.instances[name]
            for pin, net in instance.pins.items():
                source = driver.get(net)
                if pin not in functions[instance.master] and source and not state.get(source):
                    stack.append((source, False))

    registers = design["registers"]
    gate_pins = {gate["name"]: netlist.instances[gate["name"]].pins for gate in design["clock_gates"]}
    fixed = {pads[pin]: value for pin, value in {"test_mode": 1, "scan_en": 0, "rst_n": 1, "pclk_rst_n": 1,
                                                 "core_clk": 0, "pclk_in": 0}.items()}
    checked = compared = 0
    for domain in design["views"]:
        picked = [line for line in lines if line[0].startswith(domain + "_")][:count]
        for label, load, applied, strobe, unload in picked:
            values = dict(fixed)
            values.update({pads[pin]: int(bit) for pin, bit in zip(SENSOR_PINS, applied)})
            values.update({register["q"]: int(bit) for register, bit in zip(registers, load)})
            for name in order:
                instance = netlist.instances[name]
                inputs = {pin: values.get(net) for pin, net in instance.pins.items()}
                for pin, function in functions[instance.master].items():
                    if pin in instance.pins and instance.pins[pin] not in values:
                        values[instance.pins[pin]] = evaluate(function, inputs)
            seen = "".join({1: "H", 0: "L", None: "X"}[values.get(pads[pin])] for pin in SERIAL_PINS)
            after = []
            for register, bit in zip(registers, load):
                instance = netlist.instances[register["name"]]
                if register["domain"] != domain:
                    after.append(int(bit))
                    continue
                pins = {pin: values.get(net) for pin, net in instance.pins.items()}
                data = evaluate(functions[instance.master]["next"], pins)
                if pins["RESET_B"] != 1:
                    data = None if pins["RESET_B"] is None else 0
                enable = 1
                for gate in register["gates"]:
                    gate_values = {pin: values.get(net) for pin, net in gate_pins[gate].items()}
                    enable = evaluate(("&", ("|", "GATE", "SCE"), "E"), dict(gate_values, E=enable))
                if enable == 1:
                    after.append(data)
                elif enable == 0 or data == int(bit):
                    after.append(int(bit))
                else:
                    after.append(None)
            seen_unload = "".join({1: "H", 0: "L", None: "X"}[value] for value in after)
            for ours, theirs in zip(strobe + unload, seen + seen_unload):
                if ours == "X":
                    continue
                compared += 1
                if ours != theirs:
                    raise NetlistError(f"{label}: the netlist's cells give {theirs} where the view gives {ours}")
            checked += 1
    return checked, compared


# ----------------------------------------------------------------------------
# Cross-check against quaigh's own simulation
# ----------------------------------------------------------------------------

def quaigh_check(quaigh, view, part, patterns, known, work):
    """Outputs of one generator view by quaigh, compared where ours are known."""
    bench = view / part["bench"]
    inputs, outputs, _ = read_bench(bench)
    stimulus = work / (bench.stem + ".stim")
    response = work / (bench.stem + ".resp")
    stimulus.write_text("".join(f"{index + 1}: {pattern}\n" for index, pattern in enumerate(patterns)))
    response.unlink(missing_ok=True)
    result = subprocess.run([str(quaigh), "simulate", str(bench), "-i", str(stimulus), "-o", str(response)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not response.exists():
        raise NetlistError(f"quaigh simulate failed on {bench}: {result.stderr.strip()[-300:]}")
    lines = [line.split(":", 1)[1].strip() for line in response.read_text().splitlines()
             if line.strip() and not line.startswith("*")]
    if len(lines) != len(patterns):
        raise NetlistError(f"quaigh simulated {len(lines)} of {len(patterns)} patterns on {bench}")
    compared = differing = 0
    for index, line in enumerate(lines):
        if len(line) != len(outputs):
            raise NetlistError(f"quaigh response of {len(line)} bits for {len(outputs)} outputs")
        for output, bit in zip(outputs, line):
            ours = known[output][index]
            if ours == "X":
                continue
            compared += 1
            if (ours == "H") != (bit == "1"):
                differing += 1
                if differing <= 5:
                    print(f"simulate: {bench.stem} pattern {index} output {output}: quaigh {bit}, ours {ours}")
    return compared, differing


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="three-valued good-machine expected values")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spot-checks", type=int, default=8)
    parser.add_argument("--quaigh", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.monotonic()
    view = Path(args.view)
    folder = Path(args.patterns)
    try:
        design = json.loads((view / "design.json").read_text())
        design["gate_index"] = {gate["name"]: index for index, gate in enumerate(design["clock_gates"])}
        inputs, _, statements = read_bench(view / "comb.bench")
        order = ordered(statements, inputs)
        registers = design["registers"]
        q_positions = [design["inputs"].index(f"q{index}") for index in range(len(registers))]
        pi_positions = [design["inputs"].index(name) for name in design["sensor_inputs"]]

        # Chain test: 0011 from the cell nearest scan-out
        chains = json.loads(Path(args.chains).read_text())
        position = {register["name"]: index for index, register in enumerate(registers)}
        chain_load = ["0"] * len(registers)
        for chain in chains:
            for place, name in enumerate(chain["cells"]):
                chain_load[position[name]] = "0011"[(chain["length"] - 1 - place) % 4]
        chain_load = "".join(chain_load)
        lines = [("chain_test", chain_load, "-", "-", chain_load.replace("0", "L").replace("1", "H"))]
        count = len(registers)
        checks = {}
        for domain in design["views"]:
            path = folder / f"{domain}.patterns"
            if not path.exists():
                raise NetlistError(f"{path} is missing")
            patterns = path.read_text().split()
            if not patterns:
                raise NetlistError(f"{path} holds no pattern")
            strobes, after = capture(design, statements, order, patterns, domain)
            strobe_strings = signal_strings(strobes, len(patterns))
            unload_strings = signal_strings(after, len(patterns))
            strobe_rows = rows(strobe_strings)
            unload_rows = rows(unload_strings)
            for index, pattern in enumerate(patterns):
                load = "".join(pattern[place] for place in q_positions)
                applied = "".join(pattern[place] for place in pi_positions)
                lines.append((f"{domain}_{index}", load, applied, strobe_rows[index], unload_rows[index]))

            # Every generator output against quaigh's simulation of the same patterns
            known = {f"po{index}": string for index, string in enumerate(strobe_strings)}
            known.update({f"c{index}": string for index, string in enumerate(unload_strings)})
            compared = differing = 0
            for part in design["views"][domain]["parts"]:
                part_compared, part_differing = quaigh_check(args.quaigh, view, part, patterns, known, view)
                compared += part_compared
                differing += part_differing
            checks[domain] = {"compared": compared, "differing": differing}
            print(f"simulate: {domain} {len(patterns)} patterns, {compared} known generator outputs "
                  f"compared with quaigh, {differing} differ")
            if differing or not compared:
                raise NetlistError(f"{domain}: the simulation disagrees with quaigh's")

        netlist = Netlist(args.netlist)
        netlist.connect(Library({instance.master for instance in netlist.instances.values()}))
        kinds = classify(netlist)
        pads = pad_nets(netlist)
        checked, compared = netlist_check(netlist, kinds, pads, design, lines, args.spot_checks)
        checks["netlist"] = {"patterns": checked, "compared": compared}
        print(f"simulate: {checked} patterns evaluated on the netlist's own cells, {compared} known values agree")
        ones = "1" * count
        for reset in ("rst_n", "pclk_rst_n"):
            unload = reset_unload(netlist, pads, design, reset)
            lines.append((f"reset_{reset}", ones, "-", "-", unload))
            print(f"simulate: reset_{reset} clears {unload.count('L')} registers, "
                  f"{unload.count('X')} unknown")

        with open(Path(args.out) / "expected.txt", "w") as out:
            out.write("# label load pi po unload, registers in the order of the view's design.json\n")
            for line in lines:
                out.write(" ".join(line) + "\n")
        record = {"checks": checks, "seconds": round(time.monotonic() - start, 1),
                  "patterns": len(lines)}
        (Path(args.out) / "simulate.json").write_text(json.dumps(record, indent=1) + "\n")
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"simulate: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
