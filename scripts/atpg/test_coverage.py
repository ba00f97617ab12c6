#!/usr/bin/env python3
# ============================================================================
# test_coverage.py : coverage accounting on the small hand-made case
# ============================================================================

import csv
import subprocess
import sys
from pathlib import Path

CASES = Path("tests/cases")
SCRIPT = Path(__file__).resolve().parent / "coverage.py"

# Classes worked out by hand on cov_small.v with cov_small.stil
EXPECTED = {
    ("_105_", "X", "0"): ("AU", ""),
    ("_106_", "S", "1"): ("AU", ""),
    ("_106_", "A1", "1"): ("DT", "core_0"),
    ("scan_tap_r1", "A", "0"): ("DC", "chain_test"),
    ("u_core/u_small/r2", "RESET_B", "1"): ("UT", ""),
    ("u_core/u_small/r0", "RESET_B", "1"): ("DT", "reset_rst_n"),
    ("u_core/u_pclk/p1", "RESET_B", "1"): ("DT", "reset_pclk_rst_n"),
    ("u_core/u_small/gate", "SCE", "1"): ("DT", "core_2"),
    ("u_core/u_small/gate", "GATE", "1"): ("DT", "core_2"),
    ("u_core/u_small/r1", "SCE", "1"): ("DT", "core_0"),
    ("u_core/u_small/r2", "CLK", "0"): ("DC", "chain_test"),
    ("u_pad_test_mode", "p2c", "1"): ("AU", ""),
    ("spare_g00_nand2_0", "A", "0"): ("NC", ""),
    ("ANTENNA_1", "A", "1"): ("NC", ""),
    ("u_core/u_small/tie_r2", "L_HI", "0"): ("NC", ""),
}

# Bad inputs and the message each must stop with
BAD = {
    "bad_coverage_expected.stil": "good machine disagrees with the pattern file",
    "bad_coverage_cell_order.stil": "is not fed by scan_in[0]",
}


def run(stil, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(CASES / "cov_small.v"),
                           "--stil", str(CASES / stil), "--out", str(out)], capture_output=True, text=True)


def main():
    passed = failed = 0
    result = run("cov_small.stil", Path("build/test_coverage/good"))
    rows = {}
    table = Path("build/test_coverage/good/faults.csv")
    if result.returncode == 0 and table.exists():
        for row in csv.DictReader(table.open()):
            rows[(row["instance"], row["pin"], row["stuck"])] = (row["class"], row["pattern"])
    for key, expected in EXPECTED.items():
        got = rows.get(key)
        if got == expected:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {key}: expected {expected}, got {got}")
    if len(rows) != 162:
        failed += 1
        print(f"FAIL cov_small: {len(rows)} faults in faults.csv, expected 162\n{result.stdout}{result.stderr}")
    else:
        passed += 1
    for stil, message in BAD.items():
        result = run(stil, Path("build/test_coverage") / Path(stil).stem)
        if result.returncode != 0 and message in result.stdout:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {stil}: exit {result.returncode}, output {result.stdout.strip()[-300:]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
