#!/usr/bin/env python3
"""Port timing of two Liberty models of erx compared arc by arc: the largest change of each
port's delays and constraints, new minus old, for the integration notes."""
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition",
          "fall_transition")


def read(path):
    """(pin, related pin, timing type, table, arc number) -> list of values."""
    arcs = {}
    pin = related = kind = None
    count = {}
    table = None
    values = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
            if match:
                pin = match.group(1)
                continue
            if stripped.startswith("timing()"):
                related = kind = None
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', stripped)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(\w+)\(", stripped)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                values = ""
                continue
            if table and (stripped.startswith("values") or values):
                values += stripped
                if stripped.endswith(");"):
                    numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.split("(", 1)[1])]
                    key = (pin, related, kind, table)
                    count[key] = count.get(key, 0) + 1
                    arcs[key + (count[key],)] = numbers
                    table = None
                    values = ""
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--over", type=float, default=1.0, help="list ports whose change exceeds this, in ps")
    args = parser.parse_args()

    old = read(args.old)
    new = read(args.new)
    if not old or not new:
        print("compare_liberty: FAIL, no timing arcs read")
        return 1
    missing = sorted(set(old) ^ set(new), key=str)
    resampled = set()
    worst = {}
    for key in set(old) & set(new):
        if len(old[key]) != len(new[key]):
            # Tables on other index points: compared at their first point, the smallest
            # slew and load.
            resampled.add(re.sub(r"\[\d+\]$", "", key[0]))
            change = new[key][0] - old[key][0]
        else:
            change = max((b - a for a, b in zip(old[key], new[key])), key=abs)
        group = "delay" if key[3].startswith("cell") else ("constraint" if "constraint" in key[3] else "slew")
        port = re.sub(r"\[\d+\]$", "", key[0])
        current = worst.get((port, group))
        if current is None or abs(change) > abs(current[0]):
            worst[(port, group)] = (change, key)
    print(f"arcs compared: {len(set(old) & set(new))}, only in one model: {len(missing)}")
    for group in ("delay", "constraint", "slew"):
        changes = [value for (port, kind), value in worst.items() if kind == group]
        if changes:
            top = max(changes, key=lambda value: abs(value[0]))
            print(f"largest {group} change: {top[0]:+.2f} ps on {top[1][0]} from {top[1][1]} ({top[1][2]}, {top[1][3]})")
    listed = sorted(((value[0], port, group, value[1][2]) for (port, group), value in worst.items()
                     if abs(value[0]) > args.over), key=lambda item: -abs(item[0]))
    for change, port, group, kind in listed:
        print(f"  {port:14s} {group:10s} {kind:14s} {change:+7.2f} ps")
    ports = sorted({re.sub(r"\[\d+\]$", "", key[0]) for key in missing})
    if missing:
        print(f"ports with arcs in one model only: {', '.join(ports)}")
    if resampled:
        print(f"ports with tables on other index points, compared at the first point: {', '.join(sorted(resampled))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
