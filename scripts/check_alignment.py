#!/usr/bin/env python3
"""Simulate a gate netlist of erx and check the divided clocks against the alignment pulses."""

import argparse
import os
import pathlib
import re
import sys

import gate_sim

BENCH = gate_sim.ROOT / "tb" / "erx_align_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM"), help=gate_sim.SIMULATOR_HELP)
    parser.add_argument("--build-dir", default="build/checks/alignment")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3],
                        help="each run starts from another random register state and pulse schedule")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    directory = pathlib.Path(args.build_dir)
    print(f"netlist {args.netlist}")
    failed = 0
    try:
        command = gate_sim.simulator(args.simulator)
        netlist = gate_sim.prepare_netlist(args.netlist, directory / "netlist.v")
        file_list = gate_sim.write_file_list([netlist, BENCH], directory)
        for seed in args.seeds:
            log = directory / f"seed{seed}.log"
            status, text = gate_sim.run(command, seed, file_list, "erx_align_tb", [f"+seed={seed}"], log,
                                        args.timeout)
            verdicts = re.findall(r"^ALIGN (PASS|FAIL)", text, re.M)
            summary = re.search(r"^align: (.*)$", text, re.M)
            if status == 0 and verdicts == ["PASS"] and summary:
                print(f"seed {seed}: PASS, {summary.group(1)}")
                continue
            failed += 1
            print(f"seed {seed}: FAIL (exit {status}), see {log}")
            for line in re.findall(r"^ALIGN FAIL.*$", text, re.M)[:10]:
                print(f"  {line}")
            if not verdicts:
                print("  the bench gave no verdict")
    except gate_sim.CannotRun as error:
        print(f"FAIL: cannot run the alignment simulation: {error}")
        return 2

    if failed:
        print(f"FAIL: {failed} of {len(args.seeds)} runs")
        return 1
    print(f"PASS: {len(args.seeds)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
