#!/usr/bin/env python3
"""Summarize setup timing by clock and list the worst paths with their units and depth."""

import argparse
import re
import sys
from collections import defaultdict

GROUP = re.compile(r"^max_delay/setup group (\S+)")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
STAGE = re.compile(r"^\s*(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \((\S+)\)")


def unit(pin):
    """The top-level unit of a pin, or 'port' for a port."""
    if "/" not in pin:
        return "port"
    return pin.split("/")[0].lstrip("\\")


def read_endpoints(path):
    """Worst slack, total negative slack and failing endpoints of each group."""
    groups = defaultdict(lambda: {"wns": None, "tns": 0.0, "failing": 0})
    group = None
    for line in open(path):
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            groups[group]
            continue
        match = ENDPOINT.match(line.strip())
        if match and group:
            slack = float(match.group(4))
            entry = groups[group]
            entry["wns"] = slack if entry["wns"] is None else min(entry["wns"], slack)
            if slack < 0:
                entry["tns"] += slack
                entry["failing"] += 1
    return groups


def read_paths(path):
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "stages": 0, "register_start": "(input port" not in line}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split()[2]
        elif "data arrival time" in line:
            current["done"] = True
        elif line.strip().endswith(("(VIOLATED)", "(MET)")) and "slack" in line:
            current["slack"] = float(line.split()[0])
        elif not current.get("done"):
            match = STAGE.match(line)
            if match and match.group(5) != "in":
                current["stages"] += 1
    for entry in paths:
        if "slack" not in entry or "end" not in entry:
            raise SystemExit(f"{path}: a path report could not be read ({entry.get('start')})")
        if entry["register_start"]:
            entry["stages"] -= 1
    return sorted(paths, key=lambda entry: entry["slack"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="full report of the worst paths")
    parser.add_argument("--endpoints", required=True, help="end report of the failing endpoints")
    parser.add_argument("--groups", required=True, help="end report of the worst endpoint of each group")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    worst = read_endpoints(args.groups)
    failing = read_endpoints(args.endpoints)
    if not worst:
        raise SystemExit(f"{args.groups}: no path group found")
    print(f"{'clock':12} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}")
    for group in sorted(worst):
        tns = failing[group]["tns"] if group in failing else 0.0
        count = failing[group]["failing"] if group in failing else 0
        print(f"{group:12} {worst[group]['wns']:9.1f} {tns:11.1f} {count:8d}")

    paths = read_paths(args.paths)
    if not paths:
        raise SystemExit(f"{args.paths}: no path found")
    print()
    print(f"{args.count} worst paths")
    print(f"{'slack':>7} {'group':9} {'levels':>6}  start -> end")
    for entry in paths[: args.count]:
        print(f"{entry['slack']:7.1f} {entry['group']:9} {entry['stages']:6d}  {entry['start']} -> {entry['end']}")

    by_unit = defaultdict(list)
    for entry in paths[: args.count]:
        by_unit[(unit(entry["start"]), unit(entry["end"]))].append(entry["slack"])
    print()
    print("worst paths by unit (start unit -> end unit: paths, worst slack)")
    for (start, end), slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        print(f"  {start} -> {end}: {len(slacks)}, {min(slacks):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
