#!/usr/bin/env python3
# ============================================================================
# memtest_faults.py : memory self-test against faults in the SRAM models
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import KIT, SimError, prepare_netlist

CORE_PERIOD_NS = 7.500
PCLK_PERIOD_NS = 11.880
MEM_TEST = 0x0F1

# Status word 9 bit order, and each macro's words and bits
MACROS = ["u_raw0", "u_raw1", "u_raw2", "u_raw3",
          "u_fused0", "u_fused1", "u_fused2", "u_fused3",
          "u_weight0", "u_weight1"]
SIZES = {name: (256, 32) if name.startswith("u_weight") else (512, 64) for name in MACROS}
KINDS = ["none", "sa0", "sa1", "rise", "fall"]
TEST_ENDED = 0xC00

# Run           Macro      Fault  Word  Bit  Fail expected
RUNS = """
fault_free      -          none   -     -    none
raw2_sa0        u_raw2     sa0    300   62   u_raw2
raw2_sa1        u_raw2     sa1    300   62   u_raw2
raw2_rise       u_raw2     rise   300   62   u_raw2
fused1_sa0      u_fused1   sa0    511   1    u_fused1
fused1_sa1      u_fused1   sa1    511   1    u_fused1
fused1_fall     u_fused1   fall   511   1    u_fused1
weight1_sa0     u_weight1  sa0    255   31   u_weight1
weight1_sa1     u_weight1  sa1    255   31   u_weight1
weight1_rise    u_weight1  rise   255   31   u_weight1
"""

MODEL = "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Fault of one cell, placed in the instance whose path names the macro
FAULT_DECLARATIONS = r"""
// Fault injection
string  fault_macro;
string  fault_kind;
integer fault_word;
integer fault_bit;
reg     fault_here;

function automatic reg fault_named(input string path, input string name);
  integer i;
  fault_named = 1'b0;
  for (i = 0; i + name.len() < path.len(); i = i + 1)
    if (path.substr(i, i + name.len() - 1) == name
        && (path[i + name.len()] == "/" || path[i + name.len()] == "."))
      fault_named = 1'b1;
endfunction

initial begin
  fault_here = 1'b0;
  fault_kind = "none";
  fault_word = 0;
  fault_bit  = 0;
  if ($value$plusargs("fault_macro=%s", fault_macro) && fault_named($sformatf("%m"), fault_macro)) begin
    void'($value$plusargs("fault_kind=%s", fault_kind));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    fault_here = fault_kind != "none" && fault_word >= 0 && fault_word < 2**P_ADDR_WIDTH
                 && fault_bit >= 0 && fault_bit < P_DATA_WIDTH;
    if (fault_here)
      $display("FAULT %s word %0d bit %0d in %m", fault_kind, fault_word, fault_bit);
    else
      $display("FAULT REFUSED %s word %0d bit %0d in %m", fault_kind, fault_word, fault_bit);
  end
end

// A stuck cell reads its value whatever was written
function [P_DATA_WIDTH-1:0] fault_read(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
  fault_read = word;
  if (fault_here && address == fault_word) begin
    if (fault_kind == "sa0") fault_read[fault_bit] = 1'b0;
    if (fault_kind == "sa1") fault_read[fault_bit] = 1'b1;
  end
endfunction

// A transition fault keeps the old value on a rise (0 to 1) or a fall
function [P_DATA_WIDTH-1:0] fault_write(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] old_word,
                                        input [P_DATA_WIDTH-1:0] new_word);
  fault_write = fault_read(address, new_word);
  if (fault_here && address == fault_word) begin
    if (fault_kind == "rise" && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1)
      fault_write[fault_bit] = 1'b0;
    if (fault_kind == "fall" && old_word[fault_bit] === 1'b1 && new_word[fault_bit] === 1'b0)
      fault_write[fault_bit] = 1'b1;
  end
endfunction
"""

MERGED = r"\(memory\[ADDR_MUX\] & ~BM_MUX\) \| \(DIN_MUX & BM_MUX\)"
MODEL_EDITS = [
    (r"(reg \[P_DATA_WIDTH-1:0\]\s+dr_r;\n)", lambda m: m[1] + FAULT_DECLARATIONS),
    (rf"(memory\[ADDR_MUX\]\s*<=\s*)({MERGED});", lambda m: f"{m[1]}fault_write(ADDR_MUX, memory[ADDR_MUX], {m[2]});"),
    (rf"(dr_r\s*<=\s*)({MERGED});", lambda m: f"{m[1]}fault_write(ADDR_MUX, memory[ADDR_MUX], {m[2]});"),
    (r"(dr_r\s*<=\s*)memory\[ADDR_MUX\];", lambda m: f"{m[1]}fault_read(ADDR_MUX, memory[ADDR_MUX]);"),
]

# The kit's pad models declare the pad inout, which Verilator refuses on a
# chip input
PADS = """module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
"""


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def parse_runs(text, source):
    runs = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 6:
            raise SimError(f"{source}:{number}: unparsed line '{line}'")
        name, macro, kind, word, bit, expected = fields
        if kind not in KINDS:
            raise SimError(f"{source}:{number}: unknown fault '{kind}'")
        if kind == "none":
            if macro != "-" or word != "-" or bit != "-":
                raise SimError(f"{source}:{number}: a run without a fault names no cell")
        else:
            if macro not in MACROS:
                raise SimError(f"{source}:{number}: unknown macro '{macro}'")
            if not (word.isdigit() and bit.isdigit()):
                raise SimError(f"{source}:{number}: unparsed cell '{word} {bit}'")
            words, bits = SIZES[macro]
            if int(word) >= words or int(bit) >= bits:
                raise SimError(f"{source}:{number}: {macro} has no word {word} bit {bit}")
        if expected != "none" and expected not in MACROS:
            raise SimError(f"{source}:{number}: unknown expected fail '{expected}'")
        word9 = TEST_ENDED | (0 if expected == "none" else 1 << MACROS.index(expected))
        runs.append({"name": name, "macro": macro, "kind": kind, "word": word, "bit": bit,
                     "expected": expected, "word9": word9})
    if not runs:
        raise SimError(f"{source} holds no run")
    return runs


def plusargs(run):
    if run["kind"] == "none":
        return []
    return [f"+fault_macro={run['macro']}", f"+fault_kind={run['kind']}",
            f"+fault_word={run['word']}", f"+fault_bit={run['bit']}"]


# ----------------------------------------------------------------------------
# Models and builds
# ----------------------------------------------------------------------------

def faulty_model(out_dir):
    """The kit's behavioural SRAM core with a fault of one cell, by plusarg."""
    source = KIT / MODEL
    if not source.exists():
        raise SimError(f"model {source} is missing")
    text = source.read_text()
    for pattern, replacement in MODEL_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise SimError(f"{source}: '{pattern}' found {count} times, not once")
    target = out_dir / "models" / "sram_core_faults.sv"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def build_netlist(args, out_dir):
    """Icarus image of the netlist with the faulty model; returns (image, netlist, s)."""
    netlist, models = prepare_netlist(args, out_dir)
    faulty = faulty_model(out_dir)
    models = [faulty if path == KIT / MODEL else path for path in models]
    if faulty not in models:
        raise SimError(f"{netlist} holds no SRAM macro")
    image = out_dir / "memtest_faults_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "memtest_faults_tb", "-o", str(image),
               "tb/memtest_faults_tb.sv", str(netlist)] + [str(path) for path in models]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    (out_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SimError("iverilog failed:\n" + result.stderr.strip()[-2000:])
    return ["vvp", "-n", str(image)], f"{netlist} (Icarus, flop outputs {args.q_delay} ns)", \
        time.monotonic() - start


def build_rtl(args, out_dir):
    """Verilator executable of the RTL with the faulty model."""
    design = json.loads(Path(args.design).read_text())
    faulty = faulty_model(out_dir)
    pads = out_dir / "models" / "pads.sv"
    pads.write_text(PADS)
    models = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", faulty]
    models += [KIT / f"sg13g2_sram/verilog/{name}.v" for name in design["macros"]]
    for path in models:
        if not path.exists():
            raise SimError(f"model {path} is missing")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O3",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--top-module", "memtest_faults_tb", "--Mdir", str(out_dir / "obj"),
               "-o", "memtest_faults_tb", "-j", str(args.jobs), str(pads)] \
        + [str(path) for path in models] + design["files"] + ["tb/memtest_faults_tb.sv"]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    (out_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SimError("verilator failed:\n" + (result.stdout + result.stderr).strip()[-2000:])
    return [str(out_dir / "obj" / "memtest_faults_tb")], f"RTL of {args.design} (Verilator)", \
        time.monotonic() - start


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------

def hex_word(text):
    return int(text, 16) if re.fullmatch(r"[0-9a-f]{3}", text) else None


def judge(run, log):
    """(word 9 text, word 10 text, problems) of one run's log."""
    problems = []
    faults = re.findall(r"^FAULT (.*)$", log, re.M)
    if run["kind"] == "none":
        if faults:
            problems.append(f"fault placed in a run without one: {faults[0]}")
    elif len(faults) != 1 or faults[0].startswith("REFUSED") \
            or not re.search(rf"{run['macro']}[/.]u_mem", faults[0]):
        problems.append(f"fault placed {len(faults)} times: {'; '.join(faults) or 'nowhere'}")

    lines = {}
    for match in re.finditer(r"^STATUS (\d) (\S+)((?: \S+){11})$", log, re.M):
        lines[int(match[1])] = match[3].split()
    if "DONE" not in log or sorted(lines) != [0, 1]:
        tail = [line for line in log.splitlines() if line.startswith("TIMEOUT")]
        problems.append(tail[0] if tail else "log ends without two status lines")
        return "-", "-", problems

    first, second = lines[0], lines[1]
    # Status line of frame 0: marker, two good packets, the window, no test yet
    wanted = {0: 0x5A5, 2: 0, 3: 2, 4: 32, 5: 8, 9: 0, 10: 0}
    for word, value in wanted.items():
        if hex_word(first[word]) != value:
            problems.append(f"frame 0 status word {word} 0x{first[word]}, expected 0x{value:03x}")
    # Status line of frame 1: the test's result and no frame dropped
    wanted = {0: 0x5A5, 1: 1, 9: run["word9"], 10: 0}
    for word, value in wanted.items():
        if hex_word(second[word]) != value:
            problems.append(f"frame 1 status word {word} 0x{second[word]}, expected 0x{value:03x}")
    return f"0x{second[9]}", f"0x{second[10]}", problems


def simulate(command, run, out_dir, timeout):
    log_path = out_dir / f"{run['name']}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(command + plusargs(run), capture_output=True, text=True, timeout=timeout)
        log = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        log, code = f"TIMEOUT: ran longer than {timeout} s\n", -1
    seconds = time.monotonic() - start
    log_path.write_text(log)
    word9, word10, problems = judge(run, log)
    if code != 0:
        problems.insert(0, f"simulator exit code {code}")
    return {**run, "seconds": seconds, "seen9": word9, "seen10": word10, "problems": problems}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="memory self-test with SRAM cell faults, from the pins")
    parser.add_argument("--netlist", default=os.environ.get("SIM_NETLIST", "build/flow/8_final.v"))
    parser.add_argument("--odb", help="write the netlist from this database first")
    parser.add_argument("--edit", help="Tcl file sourced on the design before the netlist is written")
    parser.add_argument("--rtl", action="store_true", help="run the RTL in Verilator instead")
    parser.add_argument("--design", default="design_133.json")
    parser.add_argument("--case", help="file of runs in place of the standard ten")
    parser.add_argument("--out", default="build/sim/memtest_faults")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--q-delay", default="0.1", help="flop and latch output delay in ns")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        if args.case:
            if not Path(args.case).exists():
                raise SimError(f"{args.case} is missing")
            runs = parse_runs(Path(args.case).read_text(), args.case)
        else:
            runs = parse_runs(RUNS, "standard runs")
        build = build_rtl if args.rtl else build_netlist
        command, design_text, build_time = build(args, out_dir)
        command += [f"+period_ns={CORE_PERIOD_NS}", f"+pclk_ns={PCLK_PERIOD_NS}", f"+mem_test={MEM_TEST:x}"]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: simulate(command, run, out_dir, args.timeout), runs))
    except (SimError, OSError) as error:
        print(f"memtest_faults: FAIL: {error}")
        (out_dir / "memtest_faults.txt").write_text(f"FAIL: {error}\n")
        return 1

    lines = [f"design   {design_text}",
             f"clocks   CORE_CLK {CORE_PERIOD_NS:.3f} ns, PCLK_IN {PCLK_PERIOD_NS:.3f} ns, "
             f"test_mode=0 scan_en=0",
             f"request  MEM_TEST = 0x{MEM_TEST:03X} before a 32x8 frame, status word 9 read in the next "
             f"frame's status line",
             f"runs     {args.case or 'standard'}, {args.jobs} at a time",
             "",
             f"{'Run':<16} {'Macro':<10} {'Fault':<5} {'Word':>4} {'Bit':>3}  {'Word 9':<7} "
             f"{'Expected':<8} {'Word 10':<7} {'Time':>7}  Result"]
    failed = False
    for result in results:
        ok = not result["problems"]
        failed |= not ok
        lines.append(f"{result['name']:<16} {result['macro']:<10} {result['kind']:<5} {result['word']:>4} "
                     f"{result['bit']:>3}  {result['seen9']:<7} 0x{result['word9']:03x}    "
                     f"{result['seen10']:<7} {result['seconds']:>5.1f} s  {'PASS' if ok else 'FAIL'}")
    for result in results:
        for problem in result["problems"]:
            lines.append(f"{result['name']}: {problem}")
    lines += ["",
              f"build {build_time:.1f} s, all {time.monotonic() - started:.1f} s",
              f"memtest_faults: {'FAIL' if failed else 'PASS'}"]

    text = "\n".join(lines) + "\n"
    (out_dir / "memtest_faults.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
