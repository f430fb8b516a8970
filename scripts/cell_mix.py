#!/usr/bin/env python3
"""Count the cells of a gate netlist by threshold voltage and hold the SLVT share to a limit."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")


def count(netlist):
    text = open(netlist).read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise SystemExit(f"{netlist}: expected one flat module, found {len(modules)}")
    flavours = Counter()
    registers = 0
    clock_gates = 0
    macros = 0
    for master, _ in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            macros += 1
            continue
        if match.group(1).startswith(PHYSICAL):
            continue
        flavours[FLAVOURS[match.group(2)]] += 1
        if re.match(r"(DFF|SDF|ASYNC)", match.group(1)):
            registers += 1
        if match.group(1).startswith("ICG"):
            clock_gates += 1
    return flavours, registers, clock_gates, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slvt-max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    flavours, registers, clock_gates, macros = count(args.netlist)
    cells = sum(flavours.values())
    if cells == 0:
        raise SystemExit(f"{args.netlist}: no standard cells found")
    print(f"cells {cells}")
    print(f"registers {registers}")
    print(f"clock_gates {clock_gates}")
    print(f"macros {macros}")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name.lower()}_pct {100.0 * flavours[name] / cells:.1f}")
    share = 100.0 * flavours["SLVT"] / cells
    if share > args.slvt_max:
        print(f"FAIL: SLVT holds {share:.1f}% of the cells, above {args.slvt_max:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
