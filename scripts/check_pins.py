#!/usr/bin/env python3
"""Hold the pin file of erx to the edge order of the specification and to bit order in every bus."""

import argparse
import csv
import sys

# West to east on each edge.
EDGE_GROUPS = {
    "south": [("host write", ("hw_",)), ("link receive", ("rx_",)), ("command and event", ("cmd_", "evt_"))],
    "north": [("scan", ("scan_",)), ("clock, alignment and resets", ("clk", "clk_align", "core_rst_n",
                                                                       "host_rst_n", "cmd_rst_n")),
              ("AXI4-Lite", ("axil_",))],
}
SCALAR_NAMES = {"clk", "clk_align", "core_rst_n", "host_rst_n", "cmd_rst_n"}
COLUMNS = {"port", "direction", "edge", "layer", "x_um", "y_um", "bus", "bit"}


class Unreadable(Exception):
    pass


def group_of(port):
    """(edge, index, group name); the clock and reset names come before the prefixes, since
    cmd_rst_n is no command port."""
    matches = []
    for edge, groups in EDGE_GROUPS.items():
        for index, (name, keys) in enumerate(groups):
            for key in keys:
                if port == key and key in SCALAR_NAMES:
                    return edge, index, name
                if key not in SCALAR_NAMES and port.startswith(key):
                    matches.append((edge, index, name))
    return matches[0] if matches else None


def read(path):
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        if not reader.fieldnames or not COLUMNS <= set(reader.fieldnames):
            raise Unreadable(f"{path}: the columns are not {', '.join(sorted(COLUMNS))}")
        ports = []
        for number, row in enumerate(reader, 2):
            try:
                row["x"] = float(row["x_um"])
                row["y"] = float(row["y_um"])
                row["bit"] = int(row["bit"]) if row["bit"] else None
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable place or bit")
            ports.append(row)
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return ports


def faults(ports):
    found = []
    names = [port["port"] for port in ports]
    for name in sorted({name for name in names if names.count(name) > 1}):
        found.append(f"{name} is listed more than once")

    # EDGES AND GROUPS
    by_edge = {edge: [] for edge in EDGE_GROUPS}
    for port in ports:
        group = group_of(port["port"])
        if group is None:
            found.append(f"{port['port']} belongs to no group of the specification")
            continue
        edge, index, name = group
        if port["edge"] != edge:
            found.append(f"{port['port']} ({name}) is on the {port['edge']} edge, not the {edge} edge")
            continue
        by_edge[edge].append((port["x"], index, port["port"]))
    for edge, placed in by_edge.items():
        placed.sort()
        groups = EDGE_GROUPS[edge]
        present = {index for _, index, _ in placed}
        for index, (name, _) in enumerate(groups):
            if index not in present:
                found.append(f"the {edge} edge has no {name} pins")
        for (x_west, index_west, west), (x_east, index_east, east) in zip(placed, placed[1:]):
            if index_east < index_west:
                found.append(f"{edge} edge: {east} ({groups[index_east][0]}) at x {x_east:.3f} lies east of "
                             f"{west} ({groups[index_west][0]}), against the order west to east")

    # BUS ORDER
    buses = {}
    for port in ports:
        if port["bus"]:
            buses.setdefault(port["bus"], []).append(port)
    for bus, members in sorted(buses.items()):
        edges = {member["edge"] for member in members}
        if len(edges) > 1:
            found.append(f"bus {bus} is split over the {' and '.join(sorted(edges))} edges")
            continue
        along = "y" if edges <= {"west", "east"} else "x"
        bits = [member["bit"] for member in sorted(members, key=lambda member: member[along])]
        steps = {(later > earlier) - (later < earlier) for earlier, later in zip(bits, bits[1:])}
        if len(steps) > 1 or 0 in steps:
            turn = next(index for index in range(1, len(bits) - 1)
                        if (bits[index + 1] - bits[index]) * (bits[index] - bits[index - 1]) <= 0)
            found.append(f"bus {bus} is not in monotonic bit order along its edge: bits "
                         f"{bits[turn - 1]}, {bits[turn]}, {bits[turn + 1]} follow each other")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pin_file")
    args = parser.parse_args()
    try:
        ports = read(args.pin_file)
    except (Unreadable, OSError) as error:
        print(f"FAIL: cannot check the pins: {error}")
        return 2
    found = faults(ports)
    for fault in found:
        print(f"FAULT {fault}")
    counts = {edge: sum(1 for port in ports if port["edge"] == edge) for edge in EDGE_GROUPS}
    print(f"{len(ports)} ports, {counts['south']} south and {counts['north']} north, "
          f"{len({port['bus'] for port in ports if port['bus']})} buses: {len(found)} faults")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
