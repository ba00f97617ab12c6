#!/usr/bin/env python3
# ============================================================================
# check_stil.py : STIL pattern file read back against the simulation
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

BLOCKS = ["STIL", "Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst",
          "PatternExec", "Procedures", "Pattern"]


class CheckError(Exception):
    pass


def read_stil(path):
    text = Path(path).read_text()
    order = re.findall(r"^(STIL|Header|Signals|SignalGroups|ScanStructures|Timing|PatternBurst|PatternExec|"
                       r"Procedures|Pattern)\b", text, re.M)
    if order != BLOCKS:
        raise CheckError(f"blocks in the order {', '.join(order)}")

    chains = []
    for match in re.finditer(r'ScanChain "chain(\d+)" \{(.*?)\n  \}', text, re.S):
        body = match[2]
        length = int(re.search(r"ScanLength (\d+);", body)[1])
        scan_in = re.search(r'ScanIn "([^"]+)";', body)[1]
        scan_out = re.search(r'ScanOut "([^"]+)";', body)[1]
        cells = re.findall(r'^\s+"([^"]+)"$', body.split("ScanCells", 1)[1], re.M)
        if len(cells) != length:
            raise CheckError(f"chain{match[1]} lists {len(cells)} cells for ScanLength {length}")
        chains.append({"length": length, "scan_in": scan_in, "scan_out": scan_out, "cells": cells})

    # Each scan output passes its chain through a gate with test_mode, so a
    # load that left test_mode low would unload zeros
    procedures = text[text.index("\nProcedures {"):text.index('Pattern "_pattern_"')]
    load = re.search(r'"load_unload" \{(.*?)Shift \{(.*?)\n  \}', procedures, re.S)
    if not load or re.findall(r'"test_mode"=(\w+);', load[1]) != ["1"] or "test_mode" in load[2]:
        raise CheckError("load_unload does not hold test_mode at 1 from before its shift")

    pattern = text[text.index('Pattern "_pattern_"'):]
    calls = []
    for match in re.finditer(r'(?:"(\w+)": )?Call "(\w+)"(?: \{(.*?)\})?;?\n', pattern, re.S):
        parameters = dict(re.findall(r'"([^"]+)"=([^;]+);', match[3] or ""))
        calls.append((match[1], match[2], parameters))
    return chains, calls


def main():
    parser = argparse.ArgumentParser(description="STIL pattern file read back against the simulation")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()
    try:
        design = json.loads((Path(args.view) / "design.json").read_text())
        names = [register["name"] for register in design["registers"]]
        expected = []
        for line in Path(args.expected).read_text().splitlines():
            if not line.startswith("#"):
                expected.append(line.split())
        chains, calls = read_stil(args.stil)
        shifts = max(chain["length"] for chain in chains)
        position = {name: index for index, name in enumerate(names)}
        if sorted(position) != sorted(cell for chain in chains for cell in chain["cells"]):
            raise CheckError("ScanCells and the view's registers differ")

        def registers(parameters, kind):
            """Per-register values from the scan strings of one call."""
            values = [None] * len(names)
            for chain in chains:
                text = parameters.get(chain["scan_in" if kind == "load" else "scan_out"])
                if text is None or len(text) != shifts:
                    raise CheckError(f"{kind} string of {chain['scan_in']} missing or not {shifts} long")
                padding = shifts - chain["length"]
                for place, cell in enumerate(chain["cells"]):
                    if kind == "load":
                        values[position[cell]] = text[shifts - 1 - place]
                    else:
                        values[position[cell]] = text[chain["length"] - 1 - place]
                if kind == "load" and set(text[:padding]) - {"0"}:
                    raise CheckError(f"load padding of {chain['scan_in']} is not 0")
                if kind == "unload" and set(text[chain["length"]:]) - {"X"}:
                    raise CheckError(f"unload padding of {chain['scan_out']} is not X")
            return "".join(values)

        loads = [call for call in calls if call[1] == "load_unload"]
        if len(loads) != len(expected) + 1:
            raise CheckError(f"{len(loads)} load_unload calls for {len(expected)} patterns")
        if set(registers(loads[0][2], "unload")) != {"X"}:
            raise CheckError("the first unload is not all X")
        mismatches = 0
        for index, (label, load, applied, strobe, unload) in enumerate(expected):
            call_label, _, parameters = loads[index]
            if call_label != label:
                raise CheckError(f"load_unload {index} is labelled {call_label}, expected {label}")
            if registers(parameters, "load") != load:
                raise CheckError(f"{label}: load differs from the simulation's")
            if registers(loads[index + 1][2], "unload") != unload:
                mismatches += 1
                print(f"check_stil: {label}: unload differs from the simulation's")
        captures = [call for call in calls if call[1].startswith("capture_")]
        wanted = [line for line in expected if line[2] != "-"]
        if len(captures) != len(wanted):
            raise CheckError(f"{len(captures)} captures for {len(wanted)} capture patterns")
        for (_, procedure, parameters), (label, _, applied, strobe, _) in zip(captures, wanted):
            clock = "core_clk" if label.startswith("core_") else "pclk_in"
            if procedure != f"capture_{clock}" or parameters.get("_pi") != applied or parameters.get("_po") != strobe:
                mismatches += 1
                print(f"check_stil: {label}: capture call differs from the simulation's")
        if mismatches:
            raise CheckError(f"{mismatches} differences")
        print(f"check_stil: {len(expected)} patterns and {len(captures)} captures agree with the simulation")
    except (CheckError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"check_stil: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
