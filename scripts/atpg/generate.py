#!/usr/bin/env python3
# ============================================================================
# generate.py : stuck-at patterns per capture domain with quaigh
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


class GenerateError(Exception):
    pass


def run_part(quaigh, view, part, seed, timeout):
    bench = view / part["bench"]
    test = bench.with_suffix(".test")
    log = bench.with_suffix(".log")
    test.unlink(missing_ok=True)
    start = time.monotonic()
    try:
        result = subprocess.run([str(quaigh), "atpg", str(bench), "-o", str(test), "--seed", str(seed)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise GenerateError(f"quaigh ran longer than {timeout} s on {bench}")
    seconds = time.monotonic() - start
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0 or not test.exists():
        raise GenerateError(f"quaigh failed on {bench} (exit {result.returncode}), see {log}")
    kept = re.search(r"Kept (\d+) patterns, detecting (\d+)/(\d+) faults", text)
    analyzed = re.search(r"Analyzing network with (\d+) inputs, (\d+) outputs, (\d+) faults, (\d+) unique", text)
    if not kept or not analyzed:
        raise GenerateError(f"{log} lacks quaigh's summary lines")
    patterns = read_patterns(test, int(analyzed[1]))
    if len(patterns) != int(kept[1]):
        raise GenerateError(f"{test} holds {len(patterns)} patterns, quaigh kept {kept[1]}")
    return {"bench": part["bench"], "seconds": round(seconds, 1), "patterns": len(patterns),
            "faults": int(kept[3]), "detected": int(kept[2])}, patterns


def read_patterns(path, width):
    patterns = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("*"):
            continue
        match = re.fullmatch(r"(\d+):\s*([01]+)", line)
        if not match or len(match[2]) != width:
            raise GenerateError(f"{path}: unparsed pattern line '{line[:60]}'")
        if int(match[1]) != len(patterns) + 1:
            raise GenerateError(f"{path}: pattern {match[1]} out of order")
        patterns.append(match[2])
    return patterns


def main():
    parser = argparse.ArgumentParser(description="stuck-at patterns per capture domain with quaigh")
    parser.add_argument("--view", required=True)
    parser.add_argument("--quaigh", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    view = Path(args.view)
    out = Path(args.out)
    try:
        if not Path(args.quaigh).exists():
            raise GenerateError(f"{args.quaigh} is missing: run scripts/install_test_tools.sh")
        design = json.loads((view / "design.json").read_text())
        width = len(design["inputs"])
        unknown = set(design["x_inputs"])
        known = [index for index, name in enumerate(design["inputs"]) if name not in unknown]
        version = subprocess.run([args.quaigh, "--version"], capture_output=True, text=True).stdout.strip()

        record = {"quaigh": version, "seed": args.seed, "threads": args.threads,
                  "inputs": design["inputs"], "domains": {}}
        for domain, domain_view in design["views"].items():
            start = time.monotonic()
            with ThreadPoolExecutor(max_workers=args.threads) as pool:
                results = list(pool.map(lambda part: run_part(args.quaigh, view, part, args.seed, args.timeout),
                                        domain_view["parts"]))
            wall = time.monotonic() - start

            # Parts share the seed, so their random patterns repeat: keep each
            # once, comparing the bits that the chip applies
            patterns = []
            seen = set()
            for _, part_patterns in results:
                for pattern in part_patterns:
                    applied = "".join(pattern[index] for index in known)
                    if applied not in seen:
                        seen.add(applied)
                        patterns.append(pattern)
            (out / f"{domain}.patterns").write_text("\n".join(patterns) + "\n")
            record["domains"][domain] = {
                "parts": [summary for summary, _ in results],
                "patterns": len(patterns),
                "repeated": sum(len(part) for _, part in results) - len(patterns),
                "seconds": round(wall, 1),
                "cpu_seconds": round(sum(summary["seconds"] for summary, _ in results), 1),
            }
            print(f"generate: {domain} {len(patterns)} patterns from {len(results)} parts "
                  f"in {wall:.1f} s ({record['domains'][domain]['repeated']} repeats dropped)")
        (out / "generate.json").write_text(json.dumps(record, indent=1) + "\n")
    except (GenerateError, OSError, KeyError, ValueError) as error:
        print(f"generate: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
