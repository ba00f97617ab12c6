#!/usr/bin/env python3
# ============================================================================
# pattern_faults.py : stuck-at faults against their credited scan patterns
# ============================================================================

import argparse
import csv
import hashlib
import os
import random
import re
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import SimError, cell_models
from pattern_sim import (TEST_GATE, Netlist, Patterns, Stil, Vectors, cells_include, check_chains, compare,
                         compile_bench, run_bench, test_gate_data, verilog_name)

HEADER = ["instance", "cell", "pin", "stuck", "class", "pattern"]
CLASSES = {"DT", "DC", "UT", "AU", "UD", "AB", "NC"}
DETECTED = {"DT", "DC"}
CONSTANT = re.compile(r"\d+'[bB][01]")


# ============================================================================
# Fault list
# ============================================================================

def read_faults(path, netlist, case=False):
    """Rows of faults.csv, each checked against the netlist.

    A case file may open with '#' lines and gives a pattern for every row,
    whatever its class.
    """
    if not Path(path).exists():
        raise SimError(f"{path} is missing")
    faults = []
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if case:
        lines = [line for line in lines if not line.startswith("#")]
    rows = list(csv.reader(lines))
    seen = set()
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        raise SimError(f"{path}: header is not {','.join(HEADER)}")
    for number, row in enumerate(rows[1:], 2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != len(HEADER):
            raise SimError(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
        instance, cell, pin, stuck, kind, pattern = [field.strip() for field in row]
        if stuck not in ("0", "1") or kind not in CLASSES:
            raise SimError(f"{path}:{number}: unparsed stuck value or class '{stuck}' '{kind}'")
        if (kind in DETECTED or case) != bool(pattern):
            raise SimError(f"{path}:{number}: class {kind} with pattern '{pattern}'")
        if instance not in netlist.instances:
            raise SimError(f"{path}:{number}: no instance {instance} in {netlist.path}")
        if netlist.cell(instance) != cell:
            raise SimError(f"{path}:{number}: {instance} is a {netlist.cell(instance)}, not {cell}")
        base = re.sub(r"\[\d+\]$", "", pin)
        if base not in netlist.directions[cell]:
            raise SimError(f"{path}:{number}: {cell} has no pin {pin}")
        key = (instance, pin, int(stuck))
        if key in seen:
            raise SimError(f"{path}:{number}: {instance}/{pin} stuck-at {stuck} is listed twice")
        seen.add(key)
        faults.append({"instance": instance, "cell": cell, "pin": pin, "stuck": int(stuck),
                       "class": kind, "pattern": pattern, "line": number})
    if not faults:
        raise SimError(f"{path} holds no fault")
    return faults


# ============================================================================
# Units and special sites
# ============================================================================

def name_unit(name):
    """Top two levels of a hierarchical name, generate indexes dropped."""
    parts = re.sub(r"\[\d+\]", "", name).split("/")
    # Synthesis may put a module's own name in front of the path
    if "u_core" in parts[1:-1]:
        parts = parts[parts.index("u_core"):]
    if len(parts) < 2:
        return None
    return "/".join(parts[:min(2, len(parts) - 1)])


def units_of(netlist):
    """Unit of every instance: its name, its output net, else the nearest named load."""
    units, how = {}, {}
    for name, (cell, pins) in netlist.instances.items():
        unit = name_unit(name)
        if unit:
            units[name], how[name] = unit, "instance"
            continue
        for pin, bits in pins.items():
            if netlist.directions[cell].get(pin) == "output":
                for net in bits:
                    unit = name_unit(net)
                    if unit:
                        break
                if unit:
                    break
        if unit:
            units[name], how[name] = unit, "net"

    def downstream(start):
        frontier, seen = [start], {start}
        for _ in range(40):
            following = []
            for instance in frontier:
                cell, pins = netlist.instances[instance]
                for pin, bits in sorted(pins.items()):
                    if netlist.directions[cell].get(pin) != "output":
                        continue
                    for net in bits:
                        for load, _ in sorted(netlist.loads.get(net, [])):
                            if load in units and how[load] != "load":
                                return units[load]
                            if load not in seen:
                                seen.add(load)
                                following.append(load)
            if not following:
                return None
            frontier = following
        return None

    for name in netlist.instances:
        if name not in units:
            unit = downstream(name)
            units[name], how[name] = (unit, "load") if unit else ("top", "none")
    return units, how


def observe_points(netlist):
    """Registers and XOR trees on the SRAM macros' functional input nets."""
    watched = set()
    for name, (cell, pins) in netlist.instances.items():
        if not cell.startswith("RM_"):
            continue
        for pin, bits in pins.items():
            if netlist.directions[cell].get(pin) == "input" and not pin.startswith("A_BIST") \
                    and pin != "A_DLY":
                watched.update(bit for bit in bits if not CONSTANT.fullmatch(bit))
    # Nets ahead of the buffers that drive the macro pins
    frontier = list(watched)
    while frontier:
        net = frontier.pop()
        driver = netlist.driver(net)
        if driver and re.match(r"sg13g2_(buf|dlygate)", netlist.cell(driver[0])):
            source = netlist.net(driver[0], "A")
            if source and source not in watched:
                watched.add(source)
                frontier.append(source)

    def cone(net):
        """XOR, XNOR and buffer cells behind a net, and the nets at its leaves."""
        cells, leaves, frontier = set(), set(), [net]
        while frontier:
            current = frontier.pop()
            driver = netlist.driver(current)
            if driver is None or not re.match(r"sg13g2_(x(n)?or|buf|dlygate)", netlist.cell(driver[0])):
                leaves.add(current)
                continue
            if driver[0] in cells:
                continue
            cells.add(driver[0])
            cell, pins = netlist.instances[driver[0]]
            frontier += [bits[0] for pin, bits in pins.items() if netlist.directions[cell].get(pin) == "input"]
        return cells, leaves

    registers, trees = set(), set()
    for name in netlist.registers():
        cells, leaves = cone(netlist.net(name, "D"))
        named = re.search(r"observ|(^|/)u_obs", name, re.I)
        xors = {cell for cell in cells if re.match(r"sg13g2_x(n)?or", netlist.cell(cell))}
        # A tree may also take an enable that reaches the macro through logic,
        # so most of its leaves, not all, must be macro input nets
        mostly = xors and 2 * len(leaves & watched) > len(leaves)
        if named or mostly:
            registers.add(name)
            trees |= xors
    return registers, trees


def shift_path(netlist, patterns):
    """Pins that every unload passes through: chain buffers, pads, Q and SCD.

    A scan output's test-mode gate is on the path with both inputs, and the
    walk goes on from its chain input.
    """
    pins = set()
    for chain in patterns.chains:
        for cell in chain["cells"]:
            pins |= {(cell, "Q"), (cell, "SCD")}
        targets = [netlist.net(cell, "SCD") for cell in chain["cells"]] + [chain["scan_out"]]
        for net in targets:
            while True:
                driver = netlist.driver(net)
                if driver is None or re.match(r"sg13g2_sdf", netlist.cell(driver[0])):
                    break
                instance = driver[0]
                cell, connections = netlist.instances[instance]
                pins |= {(instance, pin) for pin in connections}
                if cell.startswith("sg13g2_IOPadIn"):
                    break
                if TEST_GATE.match(cell):
                    net = test_gate_data(netlist, instance)
                else:
                    net = netlist.net(instance, "A" if "A" in connections else "c2p")
    return pins


# ============================================================================
# Sample
# ============================================================================

def fault_key(fault):
    return (fault["instance"], fault["pin"], fault["stuck"])


def draw_sample(faults, units, registers, trees, size, seed):
    """Fixed-seed sample of detected faults: special sites, every unit, then at random."""
    generator = random.Random(seed)
    detected = sorted((fault for fault in faults if fault["class"] in DETECTED), key=fault_key)
    chosen = {}

    def take(pool, count, reason):
        pool = [fault for fault in pool if fault_key(fault) not in chosen]
        for fault in generator.sample(pool, min(count, len(pool))):
            chosen[fault_key(fault)] = {**fault, "reason": reason}

    take([fault for fault in detected if fault["cell"] == "sg13g2_slgcp_1" and fault["pin"] == "GATE"],
         12, "clock gate enable")
    take([fault for fault in detected if fault["instance"] in registers], 12, "observe register")
    take([fault for fault in detected if fault["instance"] in trees], 12, "observe XOR tree")
    by_unit = {}
    for fault in detected:
        by_unit.setdefault(units[fault["instance"]], []).append(fault)
    for unit in sorted(by_unit):
        take(by_unit[unit], 3, "unit")
    take(detected, max(0, size - len(chosen)), "random")
    sample = sorted(chosen.values(), key=fault_key)
    for fault in sample:
        fault["unit"] = units[fault["instance"]]
    return sample


# ============================================================================
# Injection
# ============================================================================

def injected_netlist(netlist, sample, target):
    """Copy of the netlist in which +fault=N turns on fault N of the sample."""
    edits = {}
    wires, assigns = [], []
    for number, fault in enumerate(sample):
        instance, pin = fault["instance"], fault["pin"]
        cell = netlist.cell(instance)
        direction = netlist.directions[cell].get(re.sub(r"\[\d+\]$", "", pin))
        if "[" in pin:
            raise SimError(f"fault on the bus pin {instance}/{pin} is not supported")
        # The input pad's pad pin has one load, the pad, so its fault is the
        # fault of the pad's output net
        if cell.startswith("sg13g2_IOPadIn") and pin == "pad":
            pin, direction = "p2c", "output"
            fault["note"] = "as p2c"
        net = netlist.net(instance, pin)
        if net is None:
            raise SimError(f"{instance}/{pin} is not connected")
        fault["site"] = "net" if direction == "output" else "pin"
        edits.setdefault((instance, pin, direction), []).append((number, fault["stuck"]))

    text = netlist.text
    by_instance = {}
    for (instance, pin, direction), choices in edits.items():
        by_instance.setdefault(instance, []).append((pin, direction, choices))
    pieces = []
    position = 0
    for serial, instance in enumerate(sorted(by_instance, key=lambda name: netlist.spans[name][0])):
        start, end = netlist.spans[instance]
        statement = text[start:end]
        for pin, direction, choices in by_instance[instance]:
            net = netlist.net(instance, pin)
            if direction == "output":
                raw = f"fault_raw_{serial}_{pin}"
                replacement = verilog_name(raw)
                wires.append(f" wire {verilog_name(raw)};")
                value = verilog_name(raw)
                for number, stuck in choices:
                    value = f"(fault_select == {number}) ? 1'b{stuck} : {value}"
                assigns.append(f" assign {netlist.ref(net)} = {value};")
            else:
                replacement = netlist.ref(net) if not CONSTANT.fullmatch(net) else net
                for number, stuck in choices:
                    replacement = f"(fault_select == {number}) ? 1'b{stuck} : ({replacement})"
            statement, count = re.subn(rf"\.{pin}\s*\((?:[^()]|\([^()]*\))*\)",
                                       lambda _: f".{pin}({replacement})", statement)
            if count != 1:
                raise SimError(f"pin {pin} of {instance} found {count} times")
        pieces.append(text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(text[position:])
    edited = "".join(pieces)
    # Declarations ahead of the instances and the stuck drivers at the end,
    # since Icarus refuses a net used before it is declared
    declarations = ("\n integer fault_select = -1;\n"
                    " initial if (!$value$plusargs(\"fault=%d\", fault_select)) fault_select = -1;\n"
                    + "\n".join(wires) + "\n")
    end = edited.rindex("endmodule")
    edited = edited[:netlist.body_start] + declarations + edited[netlist.body_start:end] \
        + "\n".join(assigns) + "\n" + edited[end:]
    target.write_text(edited)
    return target


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="stuck-at faults against the scan patterns, gate level")
    parser.add_argument("--faults", default="build/patterns/faults.csv")
    parser.add_argument("--stil", default="build/patterns/ribwort_rmsc.stil")
    parser.add_argument("--netlist", default=os.environ.get("SIM_NETLIST", "build/flow/8_final.v"))
    parser.add_argument("--out", default="build/sim/pattern_faults")
    parser.add_argument("--case", help="fault rows with a pattern each, run in place of the sample")
    parser.add_argument("--sample", type=int, default=200)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--q-delay", default="0.1", help="flop and latch output delay in ns")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        for path in (args.stil, args.netlist):
            if not Path(path).exists():
                raise SimError(f"{path} is missing")
        patterns = Patterns(Stil(args.stil))
        netlist = Netlist(args.netlist)
        check_chains(netlist, patterns)
        faults = read_faults(args.faults, netlist)
        units, how = units_of(netlist)
        registers, trees = observe_points(netlist)
        by_label = {pattern["label"]: pattern for pattern in patterns.patterns}
        path = shift_path(netlist, patterns)

        if args.case:
            listed = {fault_key(fault): fault for fault in faults}
            sample = []
            for fault in read_faults(args.case, netlist, case=True):
                known = listed.get(fault_key(fault))
                sample.append({**fault, "reason": f"case, {known['class'] if known else 'not'} in the list",
                               "unit": units[fault["instance"]]})
        else:
            sample = draw_sample(faults, units, registers, trees, args.sample, args.seed)
            if len(sample) < args.sample:
                raise SimError(f"only {len(sample)} detected faults to sample from")
        for fault in sample:
            if fault["pattern"] not in by_label:
                raise SimError(f"{fault['instance']}/{fault['pin']} credited to unknown pattern {fault['pattern']}")
            # A fault on the shift path shows only in an unload through the pins,
            # and so does one credited by shifting (class DC), whichever pattern
            # the credit names
            on_path = (fault["instance"], fault["pin"]) in path
            shifted = fault["pattern"] == "chain_test" or fault.get("class") == "DC"
            fault["mode"] = "serial" if shifted or on_path else "parallel"

        edited = injected_netlist(netlist, sample, out_dir / "faults.v")
        models = cell_models(netlist.text, out_dir, args.q_delay)
        include = out_dir / "pattern_cells.svh"
        cells_include(netlist, patterns, include)
        image, compile_time = compile_bench(edited, models, include, out_dir)

        def vectors_of(label, mode):
            vectors = Vectors(patterns)
            index = by_label[label]["index"]
            if mode == "serial":
                vectors.serial(index, index)
            else:
                vectors.parallel(by_label[label])
            return vectors

        # Control runs without a fault, then one run per fault
        jobs = []
        used = sorted({(fault["pattern"], fault["mode"]) for fault in sample})
        control = Vectors(patterns)
        for label, mode in used:
            if mode == "parallel":
                control.parallel(by_label[label])
        if control.lines:
            jobs.append(("control_parallel", None, control))
        for label, mode in used:
            if mode == "serial":
                jobs.append((f"control_serial_{label}", None, vectors_of(label, "serial")))
        # The long serial runs first, for an even load on the threads
        order = sorted(range(len(sample)), key=lambda number: (sample[number]["mode"] != "serial", number))
        for number in order:
            fault = sample[number]
            jobs.append((f"fault_{number}", number, vectors_of(fault["pattern"], fault["mode"])))

        def run(job):
            name, number, vectors = job
            vectors_path = out_dir / f"{name}.vec"
            vectors.write(vectors_path)
            trace = out_dir / f"{name}.trace"
            extra = [] if number is None else [f"+fault={number}", "+stop_on_mismatch"]
            seconds = run_bench(image, vectors_path, trace, patterns.timing, args.timeout, extra)
            result = compare(vectors, trace, patterns.cells, limit=1)
            vectors_path.unlink()
            return seconds, result

        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = list(pool.map(run, jobs))
    except (SimError, OSError) as error:
        print(f"pattern_faults: FAIL: {error}")
        (out_dir / "report.txt").write_text(f"pattern_faults: FAIL: {error}\n")
        return 1

    failed = False
    lines = [f"netlist   {args.netlist}",
             f"patterns  {args.stil} (sha256 {hashlib.sha256(Path(args.stil).read_bytes()).hexdigest()[:16]}...), "
             f"{len(patterns.patterns)} patterns",
             f"faults    {args.faults} (sha256 {hashlib.sha256(Path(args.faults).read_bytes()).hexdigest()[:16]}...), "
             f"{len(faults)} faults, "
             + ", ".join(f"{kind} {count}" for kind, count in sorted(Counter(f['class'] for f in faults).items())),
             f"sample    " + (f"{args.case}" if args.case else f"{len(sample)} detected faults, seed {args.seed}"),
             f"observe   {len(registers)} registers and {len(trees)} XOR cells found on the SRAM input nets",
             f"units     by instance name {sum(1 for v in how.values() if v == 'instance')}, by output net "
             f"{sum(1 for v in how.values() if v == 'net')}, by nearest named load "
             f"{sum(1 for v in how.values() if v == 'load')}, none {sum(1 for v in how.values() if v == 'none')}",
             ""]
    lines.append(f"{'Run':<28} {'Compared':>9} {'Mismatch':>8}  {'Time':>7}  Result")
    control_results = [(job, result) for job, result in zip(jobs, results) if job[1] is None]
    for (name, _, _), (seconds, (compared, mismatches, unknown, problems)) in control_results:
        ok = mismatches == 0 and compared > 0
        failed |= not ok
        lines.append(f"{name:<28} {compared:>9} {mismatches:>8}  {seconds:>5.1f} s  {'PASS' if ok else 'FAIL'}")
        lines += [f"  {problem}" for problem in problems]

    lines += ["", f"{'Unit':<34} {'Sampled':>7} {'Detected':>8} {'Missed':>6}"]
    fault_results = sorted(((sample[job[1]], result) for job, result in zip(jobs, results) if job[1] is not None),
                           key=lambda pair: fault_key(pair[0]))
    per_unit = {}
    for fault, (_, (_, mismatches, _, _)) in fault_results:
        counts = per_unit.setdefault(fault["unit"], [0, 0])
        counts[0 if mismatches else 1] += 1
    for unit in sorted(per_unit):
        caught, missed = per_unit[unit]
        lines.append(f"{unit:<34} {caught + missed:>7} {caught:>8} {missed:>6}")

    lines += ["", f"{'Fault':<64} {'SA':>2} {'Class':<5} {'Pattern':<16} {'Mode':<8} {'Site':<4} "
                  f"{'Mismatch':>8} {'Time':>7}  Result    Reason"]
    undetected = []
    for fault, (seconds, (_, mismatches, unknown, problems)) in fault_results:
        ok = mismatches > 0
        failed |= not ok
        if not ok:
            undetected.append(fault)
        name = f"{fault['instance']}/{fault['pin']}"
        first = f"{mismatches}{'*' if unknown == mismatches and mismatches else ''}"
        lines.append(f"{name:<64} {fault['stuck']:>2} {fault['class']:<5} {fault['pattern']:<16} "
                     f"{fault['mode']:<8} {fault['site']:<4} {first:>8} {seconds:>5.1f} s  "
                     f"{'detected' if ok else 'MISSED  '}  {fault['reason']}{', ' + fault['note'] if 'note' in fault else ''}")
    serial_count = sum(1 for fault in sample if fault["mode"] == "serial")
    lines += ["",
              "A fault run stops at its first mismatch, and a fault is detected when its run fails.",
              "* marks a fault seen only as X where the file expects L or H.",
              "",
              f"sampled {len(sample)} ({len(sample) - serial_count} parallel, {serial_count} serial), "
              f"detected {len(sample) - len(undetected)}, missed {len(undetected)}"]
    lines += [f"missed: {fault['instance']}/{fault['pin']} stuck-at {fault['stuck']} "
              f"with {fault['pattern']}" for fault in undetected]
    lines += [f"compile {compile_time:.1f} s, all {time.monotonic() - started:.1f} s, {args.threads} threads",
              f"pattern_faults: {'FAIL' if failed else 'PASS'}"]
    text = "\n".join(lines) + "\n"
    (out_dir / "report.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
