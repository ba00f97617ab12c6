#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : gate-level scan shift simulation of every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 5
PCLK_CHAIN = 4
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"


class SimError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist and models
# ----------------------------------------------------------------------------

def export_netlist(odb, netlist, edit, out_dir):
    """Netlist written by OpenROAD from a database or a netlist, edited on request.

    The edit is a Tcl file sourced on the linked design before the netlist is
    written (a bad input from tests/cases).
    """
    target = out_dir / ("edited.v" if edit else Path(odb).stem + ".v")
    if odb:
        load = f"read_db {odb}\n"
    else:
        load = f"read_verilog {netlist}\nlink_design ribwort_rmsc\n"
    script = out_dir / "export_netlist.tcl"
    script.write_text(
        "source flow/open.tcl\n"
        "read_views\n"
        + load
        + (f"source {edit}\n" if edit else "")
        + f"write_verilog {target}\n")
    target.unlink(missing_ok=True)
    env = dict(os.environ, NUM_CORES="4", CORNERS="slow")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)],
                            env=env, capture_output=True, text=True)
    (out_dir / "export_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.exists() or "[ERROR" in result.stdout:
        raise SimError(f"openroad could not write {target}, see {out_dir}/export_netlist.log")
    return target


def cell_models(netlist_text, out_dir, q_delay):
    """Kit models for the cells in the netlist, with flop outputs delayed.

    Icarus runs a zero-delay clock tree as a chain of delta cycles, so a
    register late in the tree takes the new Q of a register early in it and
    a bit is lost. A small delay on every flop and latch output puts Q after
    all clock edges of the same instant. The clock gate's latch is left at
    zero delay so that gated and ungated clocks stay in phase.
    """
    models = out_dir / "models"
    models.mkdir(parents=True, exist_ok=True)

    stdcell = (KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    patched, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);",
                             rf"buf #({q_delay}) (\1, \2);", stdcell)
    if count < 20:
        raise SimError(f"only {count} flop outputs found in the kit's cell models")
    (models / "sg13g2_stdcell_qdelay.v").write_text(patched)

    # The bond pad has no kit model
    (models / "bondpad_70x70.v").write_text("module bondpad_70x70 (inout pad);\nendmodule\n")

    files = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
             models / "sg13g2_stdcell_qdelay.v",
             KIT / "sg13g2_io/verilog/sg13g2_io.v",
             models / "bondpad_70x70.v"]
    memories = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    if memories:
        files.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for memory in memories:
        files.append(KIT / f"sg13g2_sram/verilog/{memory}.v")
    for path in files:
        if not path.exists():
            raise SimError(f"model {path} is missing")
    return files


def prepare_netlist(args, out_dir):
    """Netlist to simulate and its model files."""
    out_dir.mkdir(parents=True, exist_ok=True)
    for path in [args.odb or args.netlist, args.edit]:
        if path and not Path(path).exists():
            raise SimError(f"{path} is missing")
    netlist = Path(args.netlist)
    if args.odb or args.edit:
        netlist = export_netlist(args.odb, args.netlist, args.edit, out_dir)
    return netlist, cell_models(netlist.read_text(), out_dir, args.q_delay)


def simulate(top, bench, netlist, models, parameters, plusargs, out_dir, timeout):
    """Compile with Icarus and run; returns (stdout, compile s, run s)."""
    image = out_dir / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image)]
    command += [f"-P{top}.{name}={value}" for name, value in parameters.items()]
    command += [str(bench), str(netlist)] + [str(path) for path in models]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    compile_time = time.monotonic() - start
    if result.returncode != 0:
        raise SimError("iverilog failed:\n" + result.stderr.strip()[-2000:])

    start = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"vvp ran longer than {timeout} s")
    run_time = time.monotonic() - start
    (out_dir / f"{top}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "FATAL" in result.stdout + result.stderr:
        raise SimError("vvp failed:\n" + (result.stdout + result.stderr).strip()[-2000:])
    return result.stdout, compile_time, run_time


# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

def chain_lengths(report):
    path = Path(report)
    if not path.exists():
        raise SimError(f"chain report {report} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("Chain"):
        raise SimError(f"{report} has no header line")
    lengths = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"(\d+)\s+(\d+)\s+\d+\s+\S+\s+\S+$", line.strip())
        if not match:
            raise SimError(f"{report}: unparsed line '{line}'")
        lengths[int(match[1])] = int(match[2])
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        raise SimError(f"{report}: chain {', '.join(map(str, missing))} missing")
    return lengths


# ----------------------------------------------------------------------------
# Trace comparison
# ----------------------------------------------------------------------------

def read_trace(path):
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    ended = False
    for line in Path(path).read_text().splitlines():
        if line == "end":
            ended = True
            continue
        match = re.fullmatch(r"(\d+) ([01xz]{5}) ([01xz]{5})", line)
        if not match:
            raise SimError(f"trace: unparsed line '{line}'")
        for chain in range(CHAINS):
            inputs[chain].append(match[2][CHAINS - 1 - chain])
            outputs[chain].append(match[3][CHAINS - 1 - chain])
    if not ended:
        raise SimError("trace ends before the last cycle")
    return inputs, outputs


def compare(sent, seen, lag):
    """Mismatches and unknown bits of seen against sent delayed by lag."""
    mismatches = unknown = 0
    for cycle in range(lag, len(seen)):
        if seen[cycle] not in "01":
            unknown += 1
        elif seen[cycle] != sent[cycle - lag]:
            mismatches += 1
    return mismatches, unknown


def observed_lag(sent, seen, longest):
    """Smallest lag at which the chain output matches with no X, or None."""
    for lag in range(longest * 2 + 2):
        if len(seen) - lag < 64:
            break
        if all(seen[cycle] == sent[cycle - lag] for cycle in range(lag, len(seen))):
            return lag
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain, gate level")
    parser.add_argument("--netlist", default=os.environ.get("SIM_NETLIST", "build/flow/8_final.v"))
    parser.add_argument("--odb", help="write the netlist from this database first")
    parser.add_argument("--chains", default="build/flow/reports/5_scan_chains.txt")
    parser.add_argument("--out", default="build/sim/scan_shift")
    parser.add_argument("--edit", help="Tcl file sourced on the design before the netlist is written")
    parser.add_argument("--extra", type=int, default=512, help="cycles beyond twice the longest chain")
    parser.add_argument("--q-delay", default="0.1", help="flop and latch output delay in ns")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out_dir = Path(args.out)
    report_lines = []
    failed = False
    try:
        lengths = chain_lengths(args.chains)
        longest = max(lengths.values())
        cycles = 2 * longest + args.extra
        netlist, models = prepare_netlist(args, out_dir)
        trace = out_dir / "scan_shift_trace.txt"
        _, compile_time, run_time = simulate(
            "scan_shift_tb", Path("tb/scan_shift_tb.sv"), netlist, models,
            {"CYCLES": cycles}, [f"+trace={trace}"], out_dir, args.timeout)
        inputs, outputs = read_trace(trace)
        if len(outputs[0]) != cycles:
            raise SimError(f"trace holds {len(outputs[0])} cycles, not {cycles}")
    except (SimError, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        out_dir.mkdir(parents=True, exist_ok=True)
        (out_dir / "scan_shift.txt").write_text(f"FAIL: {error}\n")
        return 1

    report_lines.append(f"netlist  {netlist}")
    report_lines.append(f"cycles   {cycles} at 40 ns, both clocks, test_mode=1 scan_en=1")
    report_lines.append("")
    report_lines.append(f"{'Chain':<6} {'Clock':<9} {'Expected':>8} {'Observed':>8} "
                        f"{'Compared':>8} {'Mismatch':>8} {'Unknown':>8}  Result")
    for chain in range(CHAINS):
        expected = lengths[chain]
        mismatches, unknown = compare(inputs[chain], outputs[chain], expected)
        compared = cycles - expected
        lag = observed_lag(inputs[chain], outputs[chain], longest)
        ok = mismatches == 0 and unknown == 0 and lag == expected and compared > 0
        failed |= not ok
        clock = "pclk_in" if chain == PCLK_CHAIN else "core_clk"
        report_lines.append(f"{chain:<6} {clock:<9} {expected:>8} {lag if lag is not None else 'none':>8} "
                            f"{compared:>8} {mismatches:>8} {unknown:>8}  {'PASS' if ok else 'FAIL'}")
    report_lines.append("")
    report_lines.append(f"compile {compile_time:.1f} s, run {run_time:.1f} s")
    report_lines.append(f"scan_shift: {'FAIL' if failed else 'PASS'}")

    text = "\n".join(report_lines) + "\n"
    (out_dir / "scan_shift.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
