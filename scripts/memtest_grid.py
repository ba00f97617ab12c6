#!/usr/bin/env python3
# ============================================================================
# memtest_grid.py : supply grid under the memory self-test
# ============================================================================

import argparse
import concurrent.futures
import csv
import fnmatch
import glob
import os
import re
import subprocess
import sys
import tomllib

NETS = ("VDD", "VSS")
MARCH_READS = 5
MARCH_WRITES = 5
TEST_CLOCK_PIN = "A_BIST_CLK"
READ_STATE = "A_BIST_MEN&!A_BIST_WEN&A_BIST_REN"
WRITE_STATE = "A_BIST_MEN&A_BIST_WEN&!A_BIST_REN"
SRAM_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
PAD_PREFIX = "sg13g2_IOPad"
TIMEOUT_S = 1800

IR_LINES = {
    "total_w": r"Total power\s*:\s*(\S+) W",
    "worst_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "percent": r"Percentage drop\s*:\s*(\S+) %",
}


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# The group that follows a header, by matching braces
def group_after(text, header, start=0):
    at = text.find(header, start)
    if at < 0:
        return None
    open_at = text.index("{", at)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at:index + 1]
    raise CheckError(f"unbalanced braces after {header}")


# Energy of one test port read and write, and leakage, from the kit's Liberty
def macro_energy(lib_path, master):
    text = read_text(lib_path)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise CheckError(f"{lib_path}: units other than 1 pF and 1 V, internal power not in pJ")
    leakage_unit = re.search(r'leakage_power_unit\s*:\s*"1nW"', text)
    cell = group_after(text, f"cell({master})")
    if cell is None or leakage_unit is None:
        raise CheckError(f"{lib_path}: no cell {master} or leakage unit other than 1 nW")
    pin = group_after(cell, f"pin({TEST_CLOCK_PIN})")
    if pin is None:
        raise CheckError(f"{lib_path}: no pin {TEST_CLOCK_PIN}")
    states = {}
    for match in re.finditer(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*'
                             r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([^)]*)\)', pin):
        states[match.group(1).replace(" ", "")] = float(match.group(2).strip('" '))
    if READ_STATE not in states or WRITE_STATE not in states:
        raise CheckError(f"{lib_path}: {TEST_CLOCK_PIN} has no read or write state, found {sorted(states)}")
    leakage = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", cell)
    if leakage is None:
        raise CheckError(f"{lib_path}: no cell_leakage_power for {master}")
    return states[READ_STATE], states[WRITE_STATE], float(leakage.group(1)) * 1e-9


def workload_mhz(signoff):
    sdc = read_text(os.path.join(signoff, "power", "mode.sdc"))
    match = re.search(r"create_clock\s+-name\s+CORE_CLK\s+-period\s+(\S+)", sdc)
    if match is None:
        raise CheckError(f"{signoff}/power/mode.sdc: no CORE_CLK")
    return 1e3 / float(match.group(1))


def read_instances(signoff):
    path = os.path.join(signoff, "power", "instances.tsv")
    read_text(path)
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["instance"], row["cell"], float(row["internal_w"]) + float(row["switching_w"]),
                             float(row["leakage_w"])))
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}:{number}: not read: {row}")
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def read_sources(config):
    with open(config, "rb") as handle:
        table = tomllib.load(handle).get("power", {}).get("sources", {})
    sources = []
    for net in NETS:
        if not table.get(net):
            raise CheckError(f"{config}: no [power] sources.{net}")
        for layer, x, y in table[net]:
            sources.append((net, layer, float(x), float(y)))
    return sources


# Instance power of one case: the rest of the core at its workload energy per
# cycle, the macros under test at their March C- mean per access
def case_power(rows, energies, mhz, base_mhz, rate, active, test):
    scale = mhz / base_mhz
    power = {}
    macro_w = 0.0
    for name, cell, dynamic, leakage in rows:
        if cell.startswith(PAD_PREFIX):
            continue
        watts = dynamic * scale + leakage
        if cell in energies and test:
            read_pj, write_pj, leakage_w = energies[cell]
            mean_j = (MARCH_READS * read_pj + MARCH_WRITES * write_pj) / (MARCH_READS + MARCH_WRITES) * 1e-12
            watts = leakage_w
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in active):
                watts += mean_j * rate * mhz * 1e6
        if cell in energies:
            macro_w += watts
        power[name] = watts
    return power, macro_w


def solve(args, folder, net, power_file, sources_file):
    log = os.path.join(folder, f"{net}.log")
    env = dict(os.environ, MEMTEST_ODB=os.path.abspath(args.odb), MEMTEST_NET=net, MEMTEST_POWER=power_file,
               MEMTEST_SOURCES=sources_file, MEMTEST_OUT=folder,
               MEMTEST_CASE=os.path.abspath(args.case) if args.case else "")
    threads = os.environ["NUM_CORES"]
    for stale in (f"{net}.current.csv", f"{net}.voltage.csv"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", threads, "scripts/memtest_grid.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=TIMEOUT_S)
    text = read_text(log)
    if result.returncode != 0 or not os.path.isfile(os.path.join(folder, f"{net}.current.csv")):
        raise CheckError(f"IR solve of {net} failed (exit {result.returncode}), see {log}")
    figures = {}
    for key, pattern in IR_LINES.items():
        match = re.search(pattern, text)
        if match is None:
            raise CheckError(f"{log}: no line for {key}")
        figures[key] = float(match.group(1))
    return figures


def density(args, folder):
    command = [sys.executable, "scripts/current_density.py", folder, "--odb", args.odb, "--out", folder,
               "--elements", os.path.join(folder, "elements.tsv"), "--worst", "5"]
    if args.case:
        command += ["--case", args.case]
    report = os.path.join(folder, "current_density.txt")
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    text = read_text(report)
    match = re.search(r"^(PASS|FAIL)\s+current_density\s+worst ([0-9.]+)% of DCCURRENTDENSITY$", text, re.M)
    if match is None:
        raise CheckError(f"current density not computed (exit {result.returncode}), see {report}")
    worst = re.search(r"^Worst \d+ of \d+ wires and vias.*\n\s+\S+\s+(\S+)\s+\S+ mA\s+(.*)$", text, re.M)
    if worst is None:
        raise CheckError(f"{report}: no worst element")
    return float(match.group(2)), f"{worst.group(1)} {worst.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/8_final.odb")
    parser.add_argument("--signoff", default="",
                        help="sign-off output folder with power/instances.tsv (default: the newest under build/signoff)")
    parser.add_argument("--config", default="signoff/ribwort_rmsc_133.toml")
    parser.add_argument("--mhz", type=float, nargs="+", default=[133.33, 117.6])
    parser.add_argument("--rate", type=float, default=1.0, help="accesses per macro per CORE_CLK cycle")
    parser.add_argument("--active", default="*", help="macro instances under test, patterns apart by spaces")
    parser.add_argument("--workload", action="store_true", help="also solve the workload itself")
    parser.add_argument("--case", nargs="*", default=[], help="Tcl files sourced on the database before each session")
    parser.add_argument("--map", default="", help="PNG of the worst test case")
    parser.add_argument("--out", default="build/memtest_grid")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.active = args.active.split()

    os.makedirs(args.out, exist_ok=True)
    lines = []

    # Two solves run side by side, and flow/open.tcl takes its thread count
    # from NUM_CORES
    os.environ["NUM_CORES"] = str(max(1, args.threads // 2))

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    code = 1
    try:
        for name in ("FLOW_HOME", "PDK_ROOT"):
            if name not in os.environ:
                raise CheckError(f"{name} is not set")
        for path in [args.odb, args.config] + args.case:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")

        # Both sessions of a case, the solve and the current density's
        # geometry, source one file that sources the given ones in order
        cases = args.case
        args.case = ""
        if cases:
            args.case = os.path.abspath(os.path.join(args.out, "case.tcl"))
            with open(args.case, "w") as handle:
                for path in cases:
                    handle.write(f"source {os.path.abspath(path)}\n")
        signoff = args.signoff
        if not signoff:
            found = sorted(glob.glob("build/signoff/*/power/instances.tsv"), key=os.path.getmtime)
            if not found:
                raise CheckError("no build/signoff/*/power/instances.tsv: run signoff with the power check first")
            signoff = os.path.dirname(os.path.dirname(found[-1]))

        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
        energies = {master: macro_energy(os.path.join(kit, f"{master}_typ_1p20V_25C.lib"), master)
                    for master in SRAM_MASTERS}
        base_mhz = workload_mhz(signoff)
        rows = read_instances(signoff)
        macros = [name for name, cell, _, _ in rows if cell in energies]
        if not macros:
            raise CheckError(f"{signoff}/power/instances.tsv: no macro of {' '.join(SRAM_MASTERS)}")
        for pattern in args.active:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in macros):
                raise CheckError(f"--active {pattern} names no macro")
        if not 0.0 < args.rate <= 1.0:
            raise CheckError(f"--rate {args.rate:g} is not a share of the cycles")
        sources = read_sources(args.config)
        sources_file = os.path.abspath(os.path.join(args.out, "sources.txt"))
        with open(sources_file, "w") as handle:
            for source in sources:
                handle.write("%s %s %.3f %.3f\n" % source)

        say(f"memtest_grid on {args.odb}")
        say(f"workload power from {signoff}/power/instances.tsv at CORE_CLK {base_mhz:.2f} MHz, "
            f"supply pads from {args.config} [power]")
        if cases:
            say(f"case: {' '.join(cases)}")
        say(f"test: March C- ({MARCH_READS} reads, {MARCH_WRITES} writes a word) at {args.rate:g} access "
            f"a cycle on {' '.join(args.active)}, the rest of the core at workload activity, I/O pads left out")
        say()
        say("Macro energy on the test port, kit typical Liberty (estimate)")
        say(f"  {'master':<34} {'read pJ':>8} {'write pJ':>9} {'mean pJ':>8} {'leak uW':>8}")
        for master, (read_pj, write_pj, leakage_w) in energies.items():
            mean = (MARCH_READS * read_pj + MARCH_WRITES * write_pj) / (MARCH_READS + MARCH_WRITES)
            say(f"  {master:<34} {read_pj:>8.2f} {write_pj:>9.2f} {mean:>8.2f} {leakage_w * 1e6:>8.3f}")

        runs = []
        for mhz in args.mhz:
            if args.workload:
                runs.append((f"workload_{mhz:g}", mhz, False))
            runs.append((f"test_{mhz:g}", mhz, True))

        results = []
        for name, mhz, test in runs:
            folder = os.path.abspath(os.path.join(args.out, name))
            os.makedirs(folder, exist_ok=True)
            power, macro_w = case_power(rows, energies, mhz, base_mhz, args.rate, args.active, test)
            power_file = os.path.join(folder, "power.tsv")
            with open(power_file, "w") as handle:
                for instance, watts in power.items():
                    handle.write(f"{instance}\t{watts:.6e}\n")
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                jobs = {net: pool.submit(solve, args, folder, net, power_file, sources_file) for net in NETS}
                ir = {net: job.result() for net, job in jobs.items()}
            worst, where = density(args, folder)
            results.append((name, mhz, test, macro_w, ir, worst, where, folder))
            say()
            say(f"{name}: macros {macro_w * 1e3:.2f} mW, total {ir['VDD']['total_w'] * 1e3:.2f} mW, "
                f"drop VDD {ir['VDD']['worst_v'] * 1e3:.2f} mV ({ir['VDD']['percent']:.2f}%), "
                f"VSS {ir['VSS']['worst_v'] * 1e3:.2f} mV ({ir['VSS']['percent']:.2f}%), "
                f"current density {worst:.1f}% of the limit at {where}")

        say()
        say(f"{'case':<16} {'MHz':>7} {'macros mW':>10} {'total mW':>9} {'VDD drop':>9} {'VSS drop':>9} {'density':>8}")
        for name, mhz, test, macro_w, ir, worst, where, folder in results:
            say(f"{name:<16} {mhz:>7.2f} {macro_w * 1e3:>10.2f} {ir['VDD']['total_w'] * 1e3:>9.2f} "
                f"{ir['VDD']['percent']:>8.2f}% {ir['VSS']['percent']:>8.2f}% {worst:>7.1f}%")

        tests = [result for result in results if result[2]]
        top = max(tests, key=lambda result: result[5])
        if args.map:
            command = [os.environ.get("PYTHON_EXE", sys.executable), "scripts/memtest_grid_map.py",
                       os.path.join(top[7], "elements.tsv"), os.path.join(top[7], "outlines.txt"), args.map,
                       f"{top[0]} {os.path.basename(args.odb)}"]
            result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
            if result.returncode != 0:
                raise CheckError(f"map failed: {result.stdout[-300:]} {result.stderr[-300:]}")
            say(result.stdout.strip())

        say()
        for name, mhz, test, macro_w, ir, worst, where, folder in tests:
            status = "PASS" if worst <= 100.0 else "FAIL"
            say(f"{status}  memtest_grid           {name} worst {worst:.1f}% of DCCURRENTDENSITY")
        code = 0 if top[5] <= 100.0 else 1
    except (CheckError, OSError, subprocess.TimeoutExpired, tomllib.TOMLDecodeError, ValueError) as error:
        say(f"FAIL  memtest_grid           {error}")
        code = 1

    say(f"memtest_grid: {'1 passed, 0 failed' if code == 0 else '0 passed, 1 failed'}")
    with open(os.path.join(args.out, "memtest_grid.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
