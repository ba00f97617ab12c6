#!/usr/bin/env python3
# ============================================================================
# reset_x.py : gate-level four-state reset check of the outputs
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

from scan_shift import SimError, prepare_netlist, simulate

# Clocks of the speed grade that the flow builds (SPEED_GRADE, 133 by default)
GRADE_PERIODS_NS = {"133": (7.500, 11.880), "117": (8.503, 13.468)}
CORE_PERIOD_NS, PCLK_PERIOD_NS = GRADE_PERIODS_NS[os.environ.get("SPEED_GRADE") or "133"]
ASSERT_NS = 50.0

NAMES = [f"ser_data[{bit}]" for bit in range(12)] + ["oclk", "ser_lv", "ser_fv"] + \
        [f"scan_out[{chain}]" for chain in range(5)]
CONTROL = ["oclk", "ser_lv", "ser_fv"]
# Gated with test_mode ahead of their pads, so low from power-up in operation
HELD_LOW = [f"scan_out[{chain}]" for chain in range(5)]


def reset_length(interface):
    """Minimum reset length in ns, as the interface datasheet gives it."""
    path = Path(interface)
    if not path.exists():
        raise SimError(f"{interface} is missing")
    match = re.search(r"must\s+stay\s+low\s+for\s+at\s+least\s+(\d+(?:\.\d+)?)\s*ns", path.read_text())
    if not match:
        raise SimError(f"{interface} gives no minimum reset length")
    return float(match[1])


def parse_log(text):
    watched = {}
    oclk = times = None
    for line in text.splitlines():
        if line.startswith("WATCH"):
            fields = line.split()
            values = dict(zip(fields[2::2], fields[3::2]))
            watched[NAMES[int(fields[1])]] = {key: float(value) for key, value in values.items()}
        elif line.startswith("OCLK"):
            fields = line.split()
            oclk = {key: float(value) for key, value in zip(fields[1::2], fields[2::2])}
        elif line.startswith("TIMES"):
            fields = line.split()
            times = {key: float(value) for key, value in zip(fields[1::2], fields[2::2])}
    missing = [name for name in NAMES if name not in watched]
    if missing or oclk is None or times is None:
        raise SimError(f"simulation log lacks {', '.join(missing) or 'the OCLK or TIMES line'}")
    return watched, oclk, times


def known_text(value):
    return "never" if value < 0 else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="four-state reset check, gate level")
    parser.add_argument("--netlist", default=os.environ.get("SIM_NETLIST", "build/flow/8_final.v"))
    parser.add_argument("--odb", help="write the netlist from this database first")
    parser.add_argument("--out", default="build/sim/reset_x")
    parser.add_argument("--edit", help="Tcl file sourced on the design before the netlist is written")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--settle", type=float, default=1.0, help="ns after assertion before the check")
    parser.add_argument("--end", type=float, default=5000.0, help="simulated ns")
    parser.add_argument("--q-delay", default="0.1", help="flop and latch output delay in ns")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out_dir = Path(args.out)
    try:
        reset_ns = reset_length(args.interface)
        netlist, models = prepare_netlist(args, out_dir)
        parameters = {"CORE_PERIOD_NS": CORE_PERIOD_NS, "PCLK_PERIOD_NS": PCLK_PERIOD_NS,
                      "ASSERT_NS": ASSERT_NS, "RESET_NS": reset_ns,
                      "SETTLE_NS": args.settle, "END_NS": args.end}
        log, compile_time, run_time = simulate("reset_x_tb", Path("tb/reset_x_tb.sv"), netlist,
                                               models, parameters, [], out_dir, args.timeout)
        watched, oclk, times = parse_log(log)
    except (SimError, OSError) as error:
        print(f"reset_x: FAIL: {error}")
        out_dir.mkdir(parents=True, exist_ok=True)
        (out_dir / "reset_x.txt").write_text(f"FAIL: {error}\n")
        return 1

    lines = [f"netlist  {netlist}",
             f"resets   asserted {times['assert']:.3f} ns for {reset_ns:g} ns, released "
             f"{times['release']:.3f} ns, checked from {times['check']:.3f} ns to {times['end']:.3f} ns",
             "",
             f"{'Output':<12} {'Known from':>10} {'X/Z events':>10} {'First X':>9} {'Last X':>9} "
             f"{'X at end':>8} {'Rises':>6}  Result"]
    failed = False
    for name in NAMES:
        signal = watched[name]
        result = "report"
        if name in CONTROL:
            ok = signal["unknown_events"] == 0
            if name != "oclk":
                ok = ok and signal["rises"] == 0
            result = "PASS" if ok else "FAIL"
            failed |= not ok
        elif name in HELD_LOW:
            ok = 0 <= signal["known_from"] < times["assert"] and signal["unknown_events"] == 0 \
                and signal["rises"] == 0
            result = "PASS" if ok else "FAIL"
            failed |= not ok
        lines.append(f"{name:<12} {known_text(signal['known_from']):>10} {int(signal['unknown_events']):>10} "
                     f"{known_text(signal['first']):>9} {known_text(signal['last']):>9} "
                     f"{'yes' if signal['unknown_at_end'] else 'no':>8} {int(signal['rises']):>6}  {result}")

    # OCLK must stay low in reset and run at three CORE_CLK periods after it
    expected = 3 * CORE_PERIOD_NS
    period = (oclk["last"] - oclk["first"]) / (oclk["rises"] - 1) if oclk["rises"] > 1 else -1.0
    oclk_ok = oclk["reset_rises"] == 0 and abs(period - expected) < 0.01
    failed |= not oclk_ok
    lines += ["",
              f"oclk: {int(oclk['reset_rises'])} rises in reset, {int(oclk['rises'])} after release, "
              f"first {known_text(oclk['first'])} ns, period {period:.3f} ns (want {expected:.3f})  "
              f"{'PASS' if oclk_ok else 'FAIL'}",
              f"compile {compile_time:.1f} s, run {run_time:.1f} s",
              f"reset_x: {'FAIL' if failed else 'PASS'}"]

    text = "\n".join(lines) + "\n"
    (out_dir / "reset_x.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
