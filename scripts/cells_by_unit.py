#!/usr/bin/env python3
"""Count the standard cells, registers and cell area of a flat gate netlist by RTL unit."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

# UNITS
# Instance path of each unit in erx, in the order of the data flow. A group's own logic
# (registers and glue between its units) is counted under the group's path.
UNITS = [
    ("u_receive/u_link_rx", "erx_link_rx"),
    ("u_receive/u_header_parser", "erx_header_parser"),
    ("u_receive/u_flow_checker", "erx_flow_checker"),
    ("u_receive/u_token_lookup", "erx_token_lookup"),
    ("u_receive/u_steer", "erx_steer"),
    ("u_receive", "erx_receive"),
    ("u_place/u_aligner", "erx_payload_aligner"),
    ("u_place/u_open_lines", "erx_open_lines"),
    ("u_place/u_gearbox", "erx_host_gearbox"),
    ("u_place/u_diverter", "erx_eager_diverter"),
    ("u_place/u_host_port", "erx_host_port"),
    ("u_place", "erx_place"),
    ("u_cmd_event/u_command_port", "erx_command_port"),
    ("u_cmd_event/u_event_queue", "erx_event_queue"),
    ("u_cmd_event/u_axil_slave", "erx_axil_slave"),
    ("u_cmd_event/u_registers", "erx_registers"),
    ("u_cmd_event", "erx_cmd_event"),
    ("u_clock_reset", "erx_clock_reset"),
    ("", "erx"),
]
GROUPS = ["u_receive", "u_place", "u_cmd_event", "u_clock_reset"]
UNASSIGNED = "(unassigned)"

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
ANONYMOUS = re.compile(r"^_\d+_$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    if not sizes:
        raise SystemExit("no MACRO with a SIZE in the LEF files given")
    return sizes, directions


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(platform, "fake*.lef")))
    return paths


def read_netlist(path):
    """Instances as (name, master, [(pin, [nets])])."""
    instances = []
    current = None
    modules = 0
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if line.startswith("module "):
                modules += 1
                continue
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("input", "output", "wire", "module"):
                    name = match.group(2).lstrip("\\")
                    current = (name, match.group(1), [])
                continue
            if line.strip() == ");":
                instances.append(current)
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: connection not understood: {line.strip()}")
            nets = [net.strip().lstrip("\\") for net in match.group(2).strip("{} ").split(",")]
            current[2].append((match.group(1), [net for net in nets if net and "'" not in net]))
    if modules != 1:
        raise SystemExit(f"{path}: expected one flat module, found {modules}")
    if current is not None:
        raise SystemExit(f"{path}: instance {current[0]} is not closed")
    if not instances:
        raise SystemExit(f"{path}: no instances")
    return instances


def unit_of_name(name):
    """Unit path of a named instance, or None for a cell that synthesis named itself."""
    if ANONYMOUS.match(name):
        return None
    scope = re.split(r"[/.]", name)[:-1]
    for path, _ in UNITS:
        parts = path.split("/") if path else []
        if scope[:len(parts)] == parts:
            deeper = scope[len(parts):]
            split = any(other.startswith(path + "/") for other, _ in UNITS) if path else False
            if split and deeper and deeper[0].startswith("u_"):
                raise SystemExit(f"{name}: unit {'/'.join(scope[:2])} is missing from the table")
            return path
    raise SystemExit(f"{name}: no unit")


def attribute(instances, directions):
    """Unit path for every instance.

    Registers, macros, clock gates and clock muxes keep their hierarchical names, but the
    logic between them is flat and anonymous. Each anonymous cell takes the unit of the
    named cells that its output reaches first, by majority, since a unit's logic mostly
    feeds its own registers. Cells that reach no named cell (those driving output ports
    only) take the unit of the named cells that drive them.
    """
    driver = {}
    inputs = []
    for index, (name, master, pins) in enumerate(instances):
        if master not in directions:
            raise SystemExit(f"{name}: master {master} has no LEF view")
        own_inputs = []
        for pin, nets in pins:
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"{name}: pin {pin} of {master} is not in its LEF view")
            for net in nets:
                if direction == "OUTPUT":
                    driver[net] = index
                else:
                    own_inputs.append(net)
        inputs.append(own_inputs)

    units = [unit_of_name(name) for name, _, _ in instances]

    # Backward from the named cells, one level of logic at a time
    frontier = [index for index, unit in enumerate(units) if unit is not None]
    while frontier:
        votes = defaultdict(Counter)
        for index in frontier:
            for net in inputs[index]:
                source = driver.get(net)
                if source is not None and units[source] is None:
                    votes[source][units[index]] += 1
        frontier = []
        for source, counts in votes.items():
            units[source] = max(sorted(counts), key=counts.get)
            frontier.append(source)

    # Forward from the drivers, for the rest
    changed = True
    while changed:
        changed = False
        for index, unit in enumerate(units):
            if unit is not None:
                continue
            counts = Counter(units[driver[net]] for net in inputs[index]
                             if net in driver and units[driver[net]] is not None)
            if counts:
                units[index] = max(sorted(counts), key=counts.get)
                changed = True

    return [UNASSIGNED if unit is None else unit for unit in units]


def count(netlist, lefs):
    sizes, directions = read_lefs(lefs)
    instances = read_netlist(netlist)
    units = attribute(instances, directions)
    rows = {path: Counter() for path, _ in UNITS}
    rows[UNASSIGNED] = Counter()
    for (name, master, _), unit in zip(instances, units):
        row = rows[unit]
        if not STANDARD_CELL.search(master):
            row["macros"] += 1
            continue
        kind = STANDARD_CELL.sub("", master)
        row["cells"] += 1
        width, height = sizes[master]
        row["area"] += width * height
        row["named"] += 0 if ANONYMOUS.match(name) else 1
        if REGISTER.match(kind):
            row["registers"] += 1
        if CLOCK_GATE.match(kind):
            row["clock_gates"] += 1
    return instances, units, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes and pin directions (default: the kit's)")
    parser.add_argument("--csv", help="also write the table here")
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    _, _, rows = count(args.netlist, lefs)
    names = dict(UNITS)
    names[UNASSIGNED] = UNASSIGNED
    total = Counter()
    for row in rows.values():
        total.update(row)
    if total["cells"] == 0:
        raise SystemExit(f"{args.netlist}: no standard cells")

    lines = []
    for path, name in list(UNITS) + [(UNASSIGNED, UNASSIGNED)]:
        row = rows[path]
        if not row["cells"] and not row["macros"] and path in ("", UNASSIGNED):
            continue
        lines.append((name, path or "(top)", row["cells"], row["registers"], row["clock_gates"],
                      row["area"], row["macros"], 100.0 * row["cells"] / total["cells"]))
    for group in GROUPS:
        group_total = Counter()
        for path, row in rows.items():
            if path == group or path.startswith(group + "/"):
                group_total.update(row)
        lines.append((names[group] + " (all)", group, group_total["cells"], group_total["registers"],
                      group_total["clock_gates"], group_total["area"], group_total["macros"],
                      100.0 * group_total["cells"] / total["cells"]))
    lines.append(("total", "", total["cells"], total["registers"], total["clock_gates"], total["area"],
                  total["macros"], 100.0))

    header = ("unit", "instance", "cells", "registers", "clock_gates", "area_um2", "macros", "share_pct")
    print(f"{header[0]:<28}{header[1]:<30}{header[2]:>8}{header[3]:>11}{header[4]:>13}"
          f"{header[5]:>11}{header[6]:>8}{header[7]:>11}")
    for name, path, cells, registers, gates, area, macros, share in lines:
        print(f"{name:<28}{path:<30}{cells:>8}{registers:>11}{gates:>13}{area:>11.1f}{macros:>8}{share:>11.1f}")
    if args.csv:
        with open(args.csv, "w") as table:
            table.write(",".join(header) + "\n")
            for name, path, cells, registers, gates, area, macros, share in lines:
                table.write(f"{name},{path},{cells},{registers},{gates},{area:.1f},{macros},{share:.1f}\n")
    if rows[UNASSIGNED]["cells"]:
        print(f"FAIL: {rows[UNASSIGNED]['cells']} cells connect to no named cell")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
