#!/usr/bin/env python3
# ============================================================================
# write_stil.py : STIL pattern file and summary
# ============================================================================

import argparse
import datetime
import json
import sys
from pathlib import Path

from netlist import CLOCKS, CONTROLS, SCAN_IN, SCAN_OUT, SENSOR_PINS, SERIAL_PINS

PERIOD_NS = 40
CAPTURE_CYCLES = 2


class StilError(Exception):
    pass


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def read_expected(path, count):
    patterns = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise StilError(f"{path}: unparsed line '{line[:60]}'")
        label, load, applied, strobe, unload = fields
        if len(load) != count or len(unload) != count:
            raise StilError(f"{path}: {label} does not hold {count} registers")
        patterns.append({"label": label, "load": load, "pi": applied, "po": strobe, "unload": unload})
    return patterns


def chain_strings(chains, position, load, unload, shifts):
    """Load and unload strings of every chain, as the convention orders them."""
    loads, unloads = [], []
    for chain in chains:
        length = chain["length"]
        padding = shifts - length
        cells = [position[name] for name in chain["cells"]]
        loads.append("0" * padding + "".join(load[cells[length - 1 - index]] for index in range(length)))
        unloads.append("".join(unload[cells[length - 1 - index]] for index in range(length)) + "X" * padding)
    return loads, unloads


def load_unload(chains, loads, unloads):
    parameters = [f'"{chain["scan_in"]}"={text};' for chain, text in zip(chains, loads)]
    parameters += [f'"{chain["scan_out"]}"={text};' for chain, text in zip(chains, unloads)]
    return 'Call "load_unload" {\n' + "".join(f"    {parameter}\n" for parameter in parameters) + "  }\n"


def header(design, generated, simulated, chains, netlist):
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    versions = f"quaigh {generated['quaigh'].split()[-1]}, nl2bench 0.13.0"
    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        '  Title "ribwort_rmsc stuck-at scan patterns";',
        f'  Date "{stamp}";',
        f'  Source "{netlist}";',
        f"  Ann {{* netlist sha256 {design['netlist_sha256']} *}}",
        f"  Ann {{* generator {versions}, seed {generated['seed']}, {generated['threads']} threads *}}",
        "  Ann {* expected values: three-valued good machine, SRAM macro outputs and scan_in unknown in capture *}",
        "  Ann {* scan_out X: register loaded from an SRAM output or padding beyond the chain *}",
        "  Ann {* each scan_out passes its chain through a gate with test_mode, which load_unload sets to 1 before its shift *}",
        "  Ann {* outputs are strobed only in the shift vectors and the first capture vector; every other vector sets them to X *}",
        "}",
        "",
        "Signals {",
    ]
    inputs = CLOCKS + CONTROLS + SENSOR_PINS + SCAN_IN
    outputs = SERIAL_PINS + SCAN_OUT
    lines += [f'  "{name}" In;' for name in inputs]
    lines += [f'  "{name}" Out;' for name in outputs]
    lines += [
        "}",
        "",
        "SignalGroups {",
        f"  \"_pi\" = '{quoted(SENSOR_PINS)}';",
        f"  \"_po\" = '{quoted(SERIAL_PINS)}';",
        f"  \"_clk\" = '{quoted(CLOCKS)}';",
        f"  \"_si\" = '{quoted(SCAN_IN)}' {{ ScanIn; }}",
        f"  \"_so\" = '{quoted(SCAN_OUT)}' {{ ScanOut; }}",
        "}",
        "",
        "ScanStructures {",
    ]
    for chain in chains:
        lines += [
            f'  ScanChain "chain{chain["chain"]}" {{',
            f"    ScanLength {chain['length']};",
            f'    ScanIn "{chain["scan_in"]}";',
            f'    ScanOut "{chain["scan_out"]}";',
            f'    ScanMasterClock "{chain["clock"]}";',
            "    ScanInversion 0;",
            "    ScanCells",
        ]
        lines += [f'      "{name}"' for name in chain["cells"]]
        lines += ["    ;", "  }"]
    others = quoted(CONTROLS) + ' + "_pi" + "_si"'
    lines += [
        "}",
        "",
        "Timing {",
        '  WaveformTable "_wft_" {',
        f"    Period '{PERIOD_NS}ns';",
        "    Waveforms {",
        f"      '{others}' {{ 01 {{ '0ns' D/U; }} }}",
        "      \"_clk\" { 0P { '0ns' D; '20ns' D/U; '30ns' D; } }",
        "      '\"_po\" + \"_so\"' { LHX { '0ns' X; '15ns' L/H/X; } }",
        "    }",
        "  }",
        "}",
        "",
        'PatternBurst "_burst_" {',
        '  PatList { "_pattern_"; }',
        "}",
        "",
        "PatternExec {",
        '  PatternBurst "_burst_";',
        "}",
        "",
        "Procedures {",
        '  "load_unload" {',
        '    W "_wft_";',
        '    V { "test_mode"=1; "scan_en"=1; "rst_n"=1; "pclk_rst_n"=1; "_clk"=00; '
        f'"_pi"={"0" * len(SENSOR_PINS)}; "_po"={"X" * len(SERIAL_PINS)}; "_so"={"X" * len(SCAN_OUT)}; }}',
        f'    Shift {{ V {{ "_si"={"#" * len(SCAN_IN)}; "_so"={"#" * len(SCAN_OUT)}; "_clk"=PP; }} }}',
        "  }",
    ]
    for clock, pulse in (("core_clk", "P0"), ("pclk_in", "0P")):
        lines += [
            f'  "capture_{clock}" {{',
            '    W "_wft_";',
            '    V { "scan_en"=0; "test_mode"=1; "rst_n"=1; "pclk_rst_n"=1; '
            f'"_pi"={"#" * len(SENSOR_PINS)}; "_po"={"#" * len(SERIAL_PINS)}; "_so"={"X" * len(SCAN_OUT)}; "_clk"=00; }}',
            f'    V {{ "_po"={"X" * len(SERIAL_PINS)}; "_clk"={pulse}; }}',
            "  }",
        ]
    for reset in ("rst_n", "pclk_rst_n"):
        values = {"rst_n": 1, "pclk_rst_n": 1}
        values[reset] = 0
        lines += [
            f'  "reset_{reset}" {{',
            '    W "_wft_";',
            f'    V {{ "scan_en"=1; "test_mode"=1; "rst_n"={values["rst_n"]}; '
            f'"pclk_rst_n"={values["pclk_rst_n"]}; "_po"={"X" * len(SERIAL_PINS)}; "_so"={"X" * len(SCAN_OUT)}; "_clk"=00; }}',
            f'    V {{ "{reset}"=1; "_clk"=00; }}',
            "  }",
        ]
    lines += ["}", ""]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="STIL pattern file and summary")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    folder = Path(args.patterns)
    try:
        design = json.loads((Path(args.view) / "design.json").read_text())
        generated = json.loads((folder / "generate.json").read_text())
        simulated = json.loads((folder / "simulate.json").read_text())
        chains = json.loads((folder / "chains.json").read_text())
        registers = design["registers"]
        position = {register["name"]: index for index, register in enumerate(registers)}
        if sorted(position) != sorted(name for chain in chains for name in chain["cells"]):
            raise StilError("the chains and the view hold different registers")
        shifts = max(chain["length"] for chain in chains)
        patterns = read_expected(folder / "expected.txt", len(registers))

        path = folder / "ribwort_rmsc.stil"
        cycles = 0
        with open(path, "w") as out:
            out.write(header(design, generated, simulated, chains, args.netlist))
            out.write('Pattern "_pattern_" {\n  W "_wft_";\n')
            previous = ["X" * shifts] * len(chains)
            for pattern in patterns:
                loads, unloads = chain_strings(chains, position, pattern["load"], pattern["unload"], shifts)
                out.write(f'  "{pattern["label"]}": ' + load_unload(chains, loads, previous))
                cycles += 1 + shifts
                label = pattern["label"]
                if label.startswith("core_") or label.startswith("pclk_"):
                    clock = "core_clk" if label.startswith("core_") else "pclk_in"
                    out.write(f'  Call "capture_{clock}" {{ "_pi"={pattern["pi"]}; "_po"={pattern["po"]}; }}\n')
                    cycles += CAPTURE_CYCLES
                elif label.startswith("reset_"):
                    out.write(f'  Call "{label}";\n')
                    cycles += 2
                previous = unloads
            out.write("  " + load_unload(chains, ["0" * shifts] * len(chains), previous))
            cycles += 1 + shifts
            out.write("}\n")

        # Summary
        counts = {domain: sum(p["label"].startswith(domain + "_") for p in patterns) for domain in ("core", "pclk")}
        size = path.stat().st_size
        lines = [f"ribwort_rmsc stuck-at patterns{' on ' + args.run if args.run else ''}",
                 f"netlist          {args.netlist} (sha256 {design['netlist_sha256'][:16]})",
                 f"generator        {generated['quaigh']}, nl2bench 0.13.0, seed {generated['seed']}, "
                 f"{generated['threads']} threads",
                 f"view             {design['view_cells']} cells, {len(registers)} scan registers, "
                 f"{len(design['x_inputs'])} unknown sources",
                 "",
                 "chain  clock     length  padding"]
        for chain in chains:
            lines.append(f"{chain['chain']:<6} {chain['clock']:<9} {chain['length']:>6}  {shifts - chain['length']:>7}")
        lines += ["",
                  f"shift cycles per load  {shifts}",
                  "",
                  "domain  patterns  parts  generation s  quaigh cpu s  test time at 25 MHz"]
        for domain, record in generated["domains"].items():
            test_ms = counts[domain] * (1 + shifts + CAPTURE_CYCLES) * PERIOD_NS * 1e-6
            lines.append(f"{domain:<7} {counts[domain]:>8}  {len(record['parts']):>5}  {record['seconds']:>12}"
                         f"  {record['cpu_seconds']:>12}  {test_ms:>10.3f} ms")
        lines += ["",
                  f"other patterns   chain_test, reset_rst_n, reset_pclk_rst_n",
                  f"file             {path} ({size / 1e6:.1f} MB, {len(patterns)} patterns, {cycles} cycles, "
                  f"{cycles * PERIOD_NS * 1e-6:.3f} ms at 25 MHz)",
                  f"simulation       {simulated['seconds']} s, agrees with quaigh on "
                  + ", ".join(f"{domain} {check['compared']} outputs" for domain, check in simulated["checks"].items())]
        (folder / "summary.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
    except (StilError, OSError, KeyError, ValueError) as error:
        print(f"write_stil: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
