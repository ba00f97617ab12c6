#!/usr/bin/env python3
# ============================================================================
# small_stil.py : small pattern file for the pattern simulation's tests
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from pattern_sim import (INPUTS, Netlist, Patterns, SimError, Stil, Vectors, compile_bench, prepare,
                         read_trace, run_bench, trace_chain)

CHAINS = 5
PCLK_CHAIN = 4

SIGNALS = INPUTS + ["oclk"] + [f"ser_data[{bit}]" for bit in range(12)] + ["ser_lv", "ser_fv"] \
    + [f"scan_out[{chain}]" for chain in range(CHAINS)]
PI = [f"sen_data[{bit}]" for bit in range(12)] + ["sen_lv", "sen_fv"]
PO = ["oclk"] + [f"ser_data[{bit}]" for bit in range(12)] + ["ser_lv", "ser_fv"]


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def header(chains, shifts):
    lines = ["STIL 1.0;",
             "// Written by tests/cases/small_stil.py",
             "Header { Title \"ribwort_rmsc small pattern file\"; }",
             "Signals {"]
    lines += [f'  "{name}" {"Out" if name in PO or name.startswith("scan_out") else "In"};'
              for name in SIGNALS]
    lines += ["}",
              "SignalGroups {",
              f"  \"_pi\" = '{quoted(PI)}';",
              f"  \"_po\" = '{quoted(PO)}';",
              "  \"_clk\" = '\"core_clk\" + \"pclk_in\"';",
              f"  \"_si\" = '{quoted([f'scan_in[{k}]' for k in range(CHAINS)])}' {{ ScanIn; }}",
              f"  \"_so\" = '{quoted([f'scan_out[{k}]' for k in range(CHAINS)])}' {{ ScanOut; }}",
              f"  \"_in\" = '{quoted([name for name in INPUTS if name not in ('core_clk', 'pclk_in')])}';",
              "}",
              "ScanStructures {"]
    for chain, cells in enumerate(chains):
        clock = "pclk_in" if chain == PCLK_CHAIN else "core_clk"
        lines += [f'  ScanChain "chain{chain}" {{',
                  f"    ScanLength {len(cells)};",
                  f'    ScanIn "scan_in[{chain}]";',
                  f'    ScanOut "scan_out[{chain}]";',
                  f'    ScanMasterClock "{clock}";',
                  "    ScanInversion 0;",
                  "    ScanCells " + " ".join(f'"{cell}"' for cell in cells) + ";",
                  "  }"]
    lines += ["}",
              "Timing {",
              '  WaveformTable "_wft_" {',
              "    Period '40ns';",
              "    Waveforms {",
              "      \"_in\" { 01 { '0ns' D/U; } }",
              "      \"_clk\" { 0P { '0ns' D; '20ns' D/U; '30ns' D; } }",
              "      \"_po\" { LHX { '0ns' X; '15ns' L/H/X; } }",
              "      \"_so\" { LHX { '0ns' X; '15ns' L/H/X; } }",
              "    }",
              "  }",
              "}",
              'PatternBurst "_burst_" { PatList { "_pattern_"; } }',
              'PatternExec { PatternBurst "_burst_"; }',
              "Procedures {",
              '  "load_unload" {',
              '    W "_wft_";',
              '    V { "test_mode"=1; "scan_en"=1; "rst_n"=1; "pclk_rst_n"=1; "_clk"=00; "_pi"=' + "0" * 14 + "; }",
              '    Shift { V { "_si"=#####; "_so"=#####; "_clk"=PP; } }',
              "  }"]
    for name, clocks in (("capture_core_clk", "P0"), ("capture_pclk_in", "0P")):
        lines += [f'  "{name}" {{',
                  '    W "_wft_";',
                  '    V { "scan_en"=0; "test_mode"=1; "rst_n"=1; "pclk_rst_n"=1; "_pi"=#; "_po"=#; "_clk"=00; }',
                  f'    V {{ "_clk"={clocks}; }}',
                  "  }"]
    for name in ("rst_n", "pclk_rst_n"):
        other = "pclk_rst_n" if name == "rst_n" else "rst_n"
        lines += [f'  "reset_{name}" {{',
                  '    W "_wft_";',
                  f'    V {{ "scan_en"=1; "test_mode"=1; "{name}"=0; "{other}"=1; "_clk"=00; }}',
                  f'    V {{ "{name}"=1; "_clk"=00; }}',
                  "  }"]
    lines += ["}"]
    return lines


def load_call(label, chains, shifts, loads, unloads):
    lines = [(f'  "{label}": ' if label else "  ") + 'Call "load_unload" {']
    for chain, cells in enumerate(chains):
        lines.append(f'    "scan_in[{chain}]"={loads[chain]};')
        lines.append(f'    "scan_out[{chain}]"={unloads[chain]};')
    return lines + ["  }"]


def main():
    parser = argparse.ArgumentParser(description="small pattern file, expected values from a parallel run")
    parser.add_argument("--netlist", default="build/flow/8_final.v")
    parser.add_argument("--out", default="build/patterns/small.stil")
    parser.add_argument("--work", default="build/sim/small_stil")
    parser.add_argument("--seed", type=int, default=21)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = [trace_chain(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(CHAINS)]
    shifts = max(len(cells) for cells in chains)
    generator = random.Random(args.seed)

    # Patterns: label, procedure, loaded cell values per chain
    plan = [("chain_test", None, [("0011" * len(cells))[:len(cells)] for cells in chains])]
    for label, procedure in (("core_0", "capture_core_clk"), ("core_1", "capture_core_clk"),
                             ("pclk_0", "capture_pclk_in"), ("pclk_1", "capture_pclk_in")):
        plan.append((label, procedure, ["".join(generator.choice("01") for _ in cells) for cells in chains]))
    plan += [("reset_rst_n", "reset_rst_n", ["1" * len(cells) for cells in chains]),
             ("reset_pclk_rst_n", "reset_pclk_rst_n", ["1" * len(cells) for cells in chains])]
    inputs = {label: "".join(generator.choice("01") for _ in PI) for label, _, _ in plan}

    def load_string(values):
        # Cell j (0 nearest scan-in) takes character shifts-1-j
        return "0" * (shifts - len(values)) + values[::-1]

    def unload_string(values, length):
        # Character i is cell length-1-i
        return "".join(values[length - 1 - i] for i in range(length)) + "X" * (shifts - length)

    def write(expected, outputs):
        lines = header(chains, shifts) + ['Pattern "_pattern_" {', '  W "_wft_";']
        previous = ["X" * shifts] * CHAINS
        for label, procedure, values in plan:
            lines += load_call(label, chains, shifts, [load_string(value) for value in values], previous)
            if procedure and procedure.startswith("capture"):
                lines.append(f'  Call "{procedure}" {{ "_pi"={inputs[label]}; "_po"={outputs.get(label, "X" * 15)}; }}')
            elif procedure:
                lines.append(f'  Call "{procedure}" {{ }}')
            previous = [unload_string(value, len(chains[chain])) for chain, value in enumerate(expected[label])]
        lines += load_call(None, chains, shifts, [load_string("0" * len(cells)) for cells in chains], previous)
        lines += ["}"]
        return "\n".join(lines) + "\n"

    # First pass: only the chain test known, the rest taken from a parallel run
    unknown = {label: (["".join("L" if bit == "0" else "H" for bit in values[chain]) for chain in range(CHAINS)]
                       if procedure is None else ["X" * len(cells) for cells in chains])
               for label, procedure, values in plan}
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    draft = work / "draft.stil"
    draft.write_text(write(unknown, {}))

    patterns = Patterns(Stil(draft))
    _, models, include = prepare(args.netlist, work, "0.1", patterns)
    image, _ = compile_bench(args.netlist, models, include, work)
    vectors = Vectors(patterns)
    for pattern in patterns.patterns:
        vectors.parallel(pattern)
    vectors.write(work / "draft.vec")
    run_bench(image, work / "draft.vec", work / "draft.trace", patterns.timing, 3600)
    strobes, dumps, _ = read_trace(work / "draft.trace")

    levels = {"0": "L", "1": "H"}
    expected, outputs = {}, {}
    for label, procedure, values in plan:
        bits = "".join(levels.get(bit, "X") for bit in dumps[label])
        split, start = [], 0
        for cells in chains:
            split.append(bits[start:start + len(cells)])
            start += len(cells)
        expected[label] = split if procedure else unknown[label]
    for (tag, _, assigned), seen in zip(vectors.strobes, strobes):
        if tag and "oclk" in assigned:
            outputs[tag] = "".join(levels.get(seen[name], "X") for name in PO)
    out.write_text(write(expected, outputs))
    print(f"{out}: {len(plan)} patterns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SimError as error:
        print(f"small_stil: FAIL: {error}")
        sys.exit(1)
