#!/usr/bin/env python3
# ============================================================================
# chains.py : scan chain trace from scan_in to scan_out
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

from netlist import (CHAINS, CLOCKS, DOMAINS, SCAN_IN, SCAN_OUT, Library, Netlist, NetlistError,
                     constant_nets)
from view import classify, pad_nets, sensitized_input, trace_clock

# Chains 0 to 3 shift on core_clk, chain 4 on pclk_in
CHAIN_CLOCKS = ["core_clk"] * 4 + ["pclk_in"]
SHIFT = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "pclk_rst_n": 1}


def next_stops(netlist, kinds, constants, net, chain, after):
    """Scan inputs and scan-out pads that a net reaches through buffers and
    inverters in shift, with the inversion on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            instance = netlist.instances[name]
            kind = kinds[name]
            if kind == "register" and pin == "SCD":
                found.append((name, inverted))
            elif kind == "logic" and instance.master.startswith("sg13g2_IOPadOut"):
                found.append((instance.pins["pad"], inverted))
            elif kind == "logic":
                cell = netlist.library.cells[instance.master]
                for out_pin in cell.outputs:
                    if out_pin not in instance.pins:
                        continue
                    source, inversion = sensitized_input(cell, instance, out_pin, constants)
                    if source == net:
                        pending.append((instance.pins[out_pin], inverted ^ inversion))
    if not found:
        raise NetlistError(f"chain {chain} breaks after {after}: no scan input or scan-out pad follows")
    if len(found) > 1:
        names = ", ".join(name for name, _ in found[:4])
        raise NetlistError(f"chain {chain} forks after {after} into {names}")
    return found[0]


def trace(netlist, kinds, pads, shift_constants, test_constants):
    chains = []
    owner = {}
    for chain in range(CHAINS):
        cells = []
        net = pads[SCAN_IN[chain]]
        after = SCAN_IN[chain]
        while True:
            stop, inverted = next_stops(netlist, kinds, shift_constants, net, chain, after)
            if inverted:
                raise NetlistError(f"chain {chain} inverts between {after} and {stop}")
            if stop in SCAN_OUT:
                if stop != SCAN_OUT[chain]:
                    raise NetlistError(f"chain {chain} ends at {stop}")
                break
            if stop in owner:
                raise NetlistError(f"chain {chain} reaches {stop} of chain {owner[stop]} again")
            pins = netlist.instances[stop].pins
            for pin in ("SCE", "RESET_B"):
                if shift_constants.get(pins[pin]) != 1:
                    raise NetlistError(f"chain {chain}: {pin} of {stop} is not high in shift")
            clock, gates = trace_clock(netlist, kinds, pads, test_constants, pins["CLK"], stop)
            if clock != CHAIN_CLOCKS[chain]:
                raise NetlistError(f"chain {chain}: {stop} is clocked from {clock}, "
                                   f"the chain shifts on {CHAIN_CLOCKS[chain]}")
            for gate in gates:
                if shift_constants.get(netlist.instances[gate].pins["SCE"]) != 1:
                    raise NetlistError(f"chain {chain}: clock gate {gate} of {stop} is not enabled in shift")
            owner[stop] = chain
            cells.append(stop)
            net = pins["Q"]
            after = stop
        chains.append({"chain": chain, "scan_in": SCAN_IN[chain], "scan_out": SCAN_OUT[chain],
                       "clock": CHAIN_CLOCKS[chain], "length": len(cells), "cells": cells})

    loose = sorted(name for name, kind in kinds.items() if kind == "register" and name not in owner)
    if loose:
        raise NetlistError(f"{len(loose)} scan registers are on no chain, {loose[0]} first")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chain trace from scan_in to scan_out")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        netlist.connect(Library({instance.master for instance in netlist.instances.values()}))
        kinds = classify(netlist)
        pads = pad_nets(netlist)
        shift_constants = constant_nets(netlist, {pads[pin]: value for pin, value in SHIFT.items()})
        test_constants = constant_nets(netlist, {pads["test_mode"]: 1})
        chains = trace(netlist, kinds, pads, shift_constants, test_constants)
    except NetlistError as error:
        print(f"chains: {error}")
        return 1
    Path(args.out).write_text(json.dumps(chains, indent=1) + "\n")
    print("chains: " + ", ".join(f"{chain['chain']}:{chain['length']}" for chain in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
