#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist of erx and shift a pattern through each in simulation."""

import argparse
import os
import pathlib
import re
import sys
from collections import defaultdict

import gate_sim

BENCH = pathlib.Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS = 8
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class ChainFault(Exception):
    pass


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    instances = {}
    loads = defaultdict(list)
    for master, name, body in STATEMENT.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        name = name.strip().lstrip("\\")
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(source.strip(), []).append(target.strip())
    return instances, loads, aliases


def next_stage(net, instances, loads, aliases, chain):
    """The scan flop or scan output that a net reaches through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("output", current, inversions))
        for target in aliases.get(current, []):
            frontier.append((target, inversions))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                frontier.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace_chain(chain, instances, loads, aliases):
    """The flops of a chain in shift order and whether the chain inverts its input."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        stages = next_stage(net, instances, loads, aliases, chain)
        if len(stages) != 1:
            what = "no scan flop or scan output" if not stages else ", ".join(stage[1] for stage in stages)
            raise ChainFault(f"chain {chain} breaks after {len(flops)} flops: net {net} reaches {what}")
        kind, name, count = stages[0]
        inversions += count
        if kind == "output":
            return flops, inversions % 2 == 1
        if name in visited:
            raise ChainFault(f"chain {chain} loops back to {name}")
        visited.add(name)
        flops.append(name)
        # SDFH has only QN, so every stage inverts.
        inversions += 1
        net = instances[name][1].get("QN")
        if net is None:
            raise ChainFault(f"chain {chain}: scan flop {name} has no QN connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM"), help=gate_sim.SIMULATOR_HELP)
    parser.add_argument("--build-dir", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    directory = pathlib.Path(args.build_dir)
    print(f"netlist {args.netlist}")
    try:
        command = gate_sim.simulator(args.simulator)
        netlist = gate_sim.prepare_netlist(args.netlist, directory / "netlist.v")
        instances, loads, aliases = read_netlist(netlist)
    except gate_sim.CannotRun as error:
        print(f"FAIL: cannot run the scan shift check: {error}")
        return 2

    # CHAINS FROM THE NETLIST
    faults = []
    chains = {}
    for chain in range(CHAINS):
        try:
            chains[chain] = trace_chain(chain, instances, loads, aliases)
        except ChainFault as fault:
            faults.append(str(fault))
    on_chains = {flop for flops, _ in chains.values() for flop in flops}
    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    if not scan_flops:
        faults.append("the netlist has no scan flops")
    if not faults:
        stray = [name for name in scan_flops if name not in on_chains]
        if stray:
            faults.append(f"{len(stray)} scan flops are on no chain, such as {stray[0]}")
    for chain, (flops, inverted) in sorted(chains.items()):
        print(f"chain {chain}: {len(flops)} flops, output {'inverted' if inverted else 'true'}")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        return 1

    # SHIFT SIMULATION
    arguments = []
    for chain, (flops, inverted) in chains.items():
        arguments += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(inverted)}"]
    try:
        file_list = gate_sim.write_file_list([netlist, BENCH], directory)
        status, text = gate_sim.run(command, 1, file_list, "erx_scan_tb", arguments, directory / "shift.log",
                                    args.timeout)
    except gate_sim.CannotRun as error:
        print(f"FAIL: cannot run the scan shift simulation: {error}")
        return 2
    results = re.findall(r"^scan chain (\d+): \d+ flops, (\d+) bits checked, (\d+) wrong, first wrong bit (-?\d+)",
                         text, re.M)
    verdicts = re.findall(r"^SCAN (PASS|FAIL)", text, re.M)
    if len(results) != CHAINS or not verdicts:
        print(f"FAIL: the shift simulation gave no verdict (exit {status}), see {directory / 'shift.log'}")
        return 2
    for chain, checked, wrong, first in results:
        if int(wrong):
            faults.append(f"chain {chain} delivers {wrong} of {checked} bits wrong, the first at bit {first}")
        else:
            print(f"chain {chain}: {checked} bits shifted through")
    if faults or status != 0 or verdicts != ["PASS"]:
        for fault in faults:
            print(f"FAIL: {fault}")
        if not faults:
            print(f"FAIL: the shift simulation ended with exit {status}, see {directory / 'shift.log'}")
        return 1
    print(f"PASS: {CHAINS} chains, {len(on_chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
