#!/usr/bin/env python3
# ============================================================================
# ir_interior.py : supply grid at an interior line's currents
# ============================================================================

import argparse
import concurrent.futures
import os
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import macro_access  # noqa: E402
import memtest_grid  # noqa: E402

NETS = ("VDD", "VSS")
DROP_LIMIT_PCT = 3.0
DENSITY_LIMIT_PCT = 100.0


class InteriorError(Exception):
    pass


def window_span(config):
    if not os.path.isfile(config):
        raise InteriorError(f"{config} is missing")
    with open(config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        raise InteriorError(f"{config} sets no [power] from_ns and to_ns")
    return float(power["from_ns"]), float(power["to_ns"])


# Each macro's counted access power in the window, and the command's own
# access figure for it (the product of the pins' duties), in mW
def macro_power(window, events_path, kit, span):
    events = macro_access.read_events(events_path)
    energies = {cell: macro_access.MacroEnergy(kit / "sg13g2_sram" / "lib" / f"{cell}_{macro_access.CORNER}.lib",
                                               cell)
                for cell in sorted(set(events.cells.values()))}
    names = {where: macro_access.chip_name(where, events.top) for where in events.cells}
    signoff = macro_access.SignOff(Path(window).resolve(), list(names.values()))
    rows = macro_access.account(events, energies, span)
    length_ns = span[1] - span[0]
    macros = {}
    for where, name in names.items():
        if where not in rows:
            raise InteriorError(f"{events_path}: no access count of {where} in the window")
        counted = rows[where]["energy_nj"] / length_ns * 1000.0
        share = energies[events.cells[where]].product_mw(signoff.activity[name])
        macros[name] = (counted, share)
    return macros


def main():
    parser = argparse.ArgumentParser(description="static IR drop at an interior line's currents")
    parser.add_argument("--odb", default="build/flow/8_final.odb")
    parser.add_argument("--window", default="build/signoff/windows/interior",
                        help="sign-off folder of the interior line's power run")
    parser.add_argument("--window-config", default="signoff/windows/ribwort_rmsc_133_interior.toml")
    parser.add_argument("--events", default="build/macro_access/events.txt", help="event file of make macro-access")
    parser.add_argument("--config", default="signoff/ribwort_rmsc_133.toml", help="configuration with the supply pads")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref")
    parser.add_argument("--case", nargs="*", default=[], help="Tcl files sourced on the database before each session")
    parser.add_argument("--out", default="build/ir_interior")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    os.environ["NUM_CORES"] = str(max(1, args.threads // 2))
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    passed = 0
    failed = 0
    try:
        for name in ("FLOW_HOME", "PDK_ROOT"):
            if name not in os.environ:
                raise InteriorError(f"{name} is not set")
        for path in [args.odb, args.config] + args.case:
            if not os.path.isfile(path):
                raise InteriorError(f"{path} is missing")

        # Both sessions source one file that sources the cases in order
        cases = args.case
        args.case = ""
        if cases:
            args.case = os.path.abspath(os.path.join(args.out, "case.tcl"))
            with open(args.case, "w") as handle:
                for path in cases:
                    handle.write(f"source {os.path.abspath(path)}\n")

        span = window_span(args.window_config)
        rows = memtest_grid.read_instances(args.window)
        macros = macro_power(args.window, args.events, args.kit, span)
        listed = {name for name, cell, _, _ in rows if cell in memtest_grid.SRAM_MASTERS}
        if listed != set(macros):
            raise InteriorError(f"macros of {args.window} and of {args.events} differ: "
                                f"{sorted(listed ^ set(macros))}")

        # Instance power: the window's own, with each macro's access figure
        # replaced by its counted access power
        power = {}
        for name, cell, dynamic, leakage in rows:
            if cell.startswith(memtest_grid.PAD_PREFIX):
                continue
            watts = dynamic + leakage
            if name in macros:
                counted, share = macros[name]
                watts += (counted - share) * 1e-3
                if watts < 0.0:
                    raise InteriorError(f"{name}: {watts * 1e3:.4f} mW after the counted access power")
            power[name] = watts
        power_file = os.path.abspath(os.path.join(args.out, "power.tsv"))
        with open(power_file, "w") as handle:
            for instance, watts in power.items():
                handle.write(f"{instance}\t{watts:.6e}\n")
        sources_file = os.path.abspath(os.path.join(args.out, "sources.txt"))
        with open(sources_file, "w") as handle:
            for source in memtest_grid.read_sources(args.config):
                handle.write("%s %s %.3f %.3f\n" % source)

        say(f"ir_interior on {args.odb}")
        say(f"instance power of {args.window}/power/instances.tsv, {span[0]:.3f} to {span[1]:.3f} ns "
            f"({args.window_config}), supply pads from {args.config} [power], I/O pads left out")
        if cases:
            say(f"case: {' '.join(cases)}")
        say()
        say("Macro access power in the window, counted from the event file and as the command finds it")
        say(f"  {'instance':<34} {'counted mW':>11} {'command mW':>11}")
        for name in sorted(macros):
            counted, share = macros[name]
            say(f"  {name:<34} {counted:>11.4f} {share:>11.4f}")
        say(f"  {'all macros':<34} {sum(c for c, _ in macros.values()):>11.4f} "
            f"{sum(s for _, s in macros.values()):>11.4f}")

        folder = os.path.abspath(args.out)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {net: pool.submit(memtest_grid.solve, args, folder, net, power_file, sources_file) for net in NETS}
            ir = {net: job.result() for net, job in jobs.items()}
        worst, where = memtest_grid.density(args, folder)

        say()
        say(f"total {ir['VDD']['total_w'] * 1e3:.2f} mW, current density {worst:.1f}% of the limit at {where}")
        for net in NETS:
            ok = ir[net]["percent"] <= DROP_LIMIT_PCT
            passed += ok
            failed += not ok
            say(f"{'PASS' if ok else 'FAIL'}  ir_drop_{net:<14} {ir[net]['worst_v'] * 1e3:.2f} mV, "
                f"{ir[net]['percent']:.2f}% (limit {DROP_LIMIT_PCT:g}%)")
        ok = worst <= DENSITY_LIMIT_PCT
        passed += ok
        failed += not ok
        say(f"{'PASS' if ok else 'FAIL'}  current_density        worst {worst:.1f}% of DCCURRENTDENSITY")
    except (InteriorError, memtest_grid.CheckError, macro_access.AccessError, OSError,
            tomllib.TOMLDecodeError, ValueError) as error:
        say(f"FAIL  ir_interior            {error}")
        failed += 1

    say(f"ir_interior: {passed} passed, {failed} failed")
    with open(os.path.join(args.out, "ir_interior.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
