#!/usr/bin/env python3
"""Classify the hold delay cells of a routed erx layout by the path that each one serves."""

import argparse
import concurrent.futures
import gzip
import pathlib
import re
import statistics
import sys
from collections import defaultdict

import timing_run
from check_scan_shift import read_netlist

DELAY_CELL = re.compile(r"^HB\d")
SCAN_FLOP = re.compile(r"^SDF")
PORT_BUFFER = re.compile(r"^BUF")
MACRO = re.compile(r"^fake")
CLASSES = ("port", "macro", "scan", "internal")
CLASS_NAMES = {
    "port": "path from or to a port",
    "macro": "macro pin",
    "scan": "scan link",
    "internal": "internal functional path",
}
# Hold repair names its cells hold*. The other delay cells are port buffers and setup or slew
# buffers that repair sized to the same small cells.
ROLES = (("hold", re.compile(r"^hold\d")), ("port buffer", re.compile(r"^(input|output)\d")),
         ("setup or slew buffer", re.compile(r"^(rebuffer|load_slew|wire|split|max_cap)\d")))


def role(name):
    for label, pattern in ROLES:
        if pattern.match(name):
            return label
    return "other"
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        opener = gzip.open if str(lef).endswith(".gz") else open
        name = None
        for line in opener(lef, "rt"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[name] = float(words[1]) * float(words[3])
    return areas


def delay_groups(instances, loads):
    """Trees of delay cells, each below one driver, with the pins and ports that they feed."""
    driven_by = {}
    for name, (master, pins) in instances.items():
        if DELAY_CELL.match(master) and "Y" in pins:
            driven_by[pins["Y"]] = name
    groups = []
    for name, (master, pins) in sorted(instances.items()):
        if not DELAY_CELL.match(master) or pins.get("A") in driven_by:
            continue
        cells = []
        ends = []
        frontier = [name]
        while frontier:
            cell = frontier.pop()
            cells.append(cell)
            net = instances[cell][1]["Y"]
            to_port = net.startswith(("scan_out", "rx_", "hw_", "cmd_", "evt_", "axil_"))
            if to_port:
                ends.append(("port", f"{cell}/Y"))
            others = [(load, pin) for load, pin in loads.get(net, []) if load != cell]
            if not others and not to_port:
                # Macro pins joined in a bus concatenation, which the netlist reader does not
                # split: the timer finds them on the net.
                ends.append(("net", f"{cell}/Y"))
            for load, pin in others:
                if DELAY_CELL.match(instances[load][0]) and pin == "A":
                    frontier.append(load)
                else:
                    ends.append((load, pin))
        groups.append({"root": name, "root_net": pins.get("A"), "cells": cells, "ends": ends})
    return groups


def net_drivers(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or (MACRO.match(master) and pin.endswith("out")):
                drivers[net] = (name, pin)
    return drivers


def structural_class(group, instances, drivers, port_nets):
    """Port, macro, scan or internal, by the ends and the driver of a group."""
    root_net = group["root_net"]
    driver = drivers.get(root_net)
    from_port = root_net in port_nets
    if driver and PORT_BUFFER.match(instances[driver[0]][0]):
        from_port = from_port or instances[driver[0]][1].get("A") in port_nets
    if from_port or any(end[0] == "port" for end in group["ends"]):
        return "port"
    if any(end[0] == "net" for end in group["ends"]):
        return "macro"
    masters = [instances[end[0]][0] for end in group["ends"]]
    if any(MACRO.match(master) for master in masters):
        return "macro"
    if any(SCAN_FLOP.match(master) and end[1] == "SI" for master, end in zip(masters, group["ends"])):
        return "scan"
    return "internal"


def sta_name(end):
    if end[0] in ("port", "net"):
        return f"{end[0]}:{end[1]}"
    return f"{end[0]}/{end[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    timing_run.add_design_arguments(parser, "build/eco1/flow/final.def")
    parser.add_argument("--verilog", default="build/eco1/flow/final.v", help="netlist of the same layout")
    parser.add_argument("--power", default="build/signoff/erx_eco1/power/instances.tsv",
                        help="the sign-off run's power of each instance on the workload")
    parser.add_argument("--func-sdc", default="constraints/erx_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/erx_shift.sdc")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--flow-margin-ps", type=float, default=20.0, help="the hold margin that placed the cells")
    parser.add_argument("--build-dir", default="build/checks/hold_cells")
    parser.add_argument("--reuse", action="store_true", help="read the timing sessions' results of an earlier run")
    parser.set_defaults(sdc=None)
    args = parser.parse_args()
    directory = pathlib.Path(args.build_dir)
    directory.mkdir(parents=True, exist_ok=True)

    try:
        settings = timing_run.read_settings(args.settings)
    except timing_run.CannotRun as error:
        print(f"FAIL: {error}")
        return 2
    for path in (args.verilog, args.power):
        if not pathlib.Path(path).is_file():
            print(f"FAIL: {path} not found")
            return 2

    # STRUCTURE
    instances, loads, _ = read_netlist(args.verilog)
    groups = delay_groups(instances, loads)
    drivers = net_drivers(instances)
    port_nets = {net for net in loads if re.match(r"^(rx_|hw_|cmd_|evt_|axil_|scan_in|scan_en|scan_mode|clk_align)", net)}
    cell_count = sum(len(group["cells"]) for group in groups)
    delay_cells = [name for name, (master, _) in instances.items() if DELAY_CELL.match(master)]
    if cell_count != len(delay_cells):
        print(f"FAIL: {cell_count} delay cells in groups, {len(delay_cells)} in the netlist")
        return 1
    with open(directory / "groups.tsv", "w") as out:
        for number, group in enumerate(groups):
            ends = [sta_name(end) for end in group["ends"]]
            out.write("\t".join([str(number), f"{group['root']}/A"] + ends) + "\n")

    # TIMING, ONE SESSION FOR EACH MODE
    records = {}
    jobs = {}
    if args.reuse:
        for mode in ("func", "shift"):
            path = directory / mode / f"{args.corner}.tsv"
            if not path.is_file():
                print(f"FAIL: {path} not found to reuse")
                return 2
            records[mode] = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    with concurrent.futures.ThreadPoolExecutor() as pool:
        for mode, sdc in (("func", args.func_sdc), ("shift", args.shift_sdc)):
            if args.reuse:
                break
            mode_args = argparse.Namespace(**vars(args))
            mode_args.sdc = [sdc]
            jobs[mode] = pool.submit(timing_run.run_corners, "hold_cells.tcl", [args.corner], mode_args,
                                     directory / mode,
                                     {args.corner: {"HOLD_GROUPS": str((directory / "groups.tsv").resolve()),
                                                    "HOLD_SCAN_ONLY": "1" if mode == "shift" else "0"}})
        try:
            for mode, job in jobs.items():
                records[mode] = job.result()[args.corner]
        except timing_run.CannotRun as error:
            print(f"FAIL: {error}")
            return 2
    for mode, rows in records.items():
        if not rows or rows[-1] != ["done"]:
            print(f"FAIL: the {mode} session did not finish")
            return 2

    # WORST LOAD OF EACH GROUP, IN EACH MODE
    worst = defaultdict(dict)
    flops = defaultdict(dict)
    for mode, rows in records.items():
        for row in rows:
            if row[0] == "group":
                number = int(row[1])
                if row[4] == "none":
                    continue
                delay, slack = float(row[3]), float(row[4])
                launch = float(row[7]) if len(row) > 7 and row[7] else None
                capture = float(row[8]) if len(row) > 8 and row[8] else None
                entry = {"load": row[2], "delay": delay, "slack": slack, "start": row[5], "end": row[6],
                         "launch": launch, "capture": capture}
                if mode not in worst[number] or slack < worst[number][mode]["slack"]:
                    worst[number][mode] = entry
            elif row[0] == "flop":
                flops[row[1]][mode] = (float(row[2]), float(row[3]), float(row[4]))

    # The timer starts a register's path at its output: the launch clock is the register's own.
    for number, modes in worst.items():
        for mode, entry in modes.items():
            cell = entry["start"].rsplit("/", 1)[0]
            if entry["launch"] is None and cell in flops and mode in flops[cell]:
                entry["launch"] = flops[cell][mode][0]

    # POWER AND AREA
    power = {}
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[total_column])
    total_power = sum(power.values())
    platform = timing_run.os.environ.get("PLATFORM_DIR") or "/opt/orfs/flow/platforms/asap7"
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef"
            for vt in settings["ASAP7_USE_VT"].split()]
    areas = cell_areas(lefs)

    # CLASSES
    summary = {name: {"groups": 0, "cells": 0, "area": 0.0, "power": 0.0, "without": [], "skew": [],
                      "launch_times": [], "capture_times": [],
                      "margin_only": 0, "skew_needed": 0, "unknown": 0} for name in CLASSES}
    others = {label: {"cells": 0, "area": 0.0, "power": 0.0} for label in ("port buffer", "setup or slew buffer", "other")}
    with open(directory / "cells.tsv", "w") as out:
        out.write("group\tclass\tcells\tarea_um2\tpower_w\tmode\tload\tslack_ps\tdelay_ps\twithout_ps\t"
                  "launch_ps\tcapture_ps\tstart\tend\n")
        for number, group in enumerate(groups):
            kind = structural_class(group, instances, drivers, port_nets)
            modes = worst.get(number, {})
            binding = min(modes.values(), key=lambda entry: entry["slack"]) if modes else None
            if binding and (binding["start"].count("/") == 0 or binding["end"].count("/") == 0):
                kind = "port"
            hold = [cell for cell in group["cells"] if role(cell) == "hold"]
            for cell in group["cells"]:
                label = role(cell)
                if label != "hold":
                    others[label]["cells"] += 1
                    others[label]["area"] += areas.get(instances[cell][0], 0.0)
                    others[label]["power"] += power.get(cell, 0.0)
            if not hold:
                continue
            entry = summary[kind]
            entry["groups"] += 1
            entry["cells"] += len(hold)
            area = sum(areas.get(instances[cell][0], 0.0) for cell in hold)
            watts = sum(power.get(cell, 0.0) for cell in hold)
            entry["area"] += area
            entry["power"] += watts
            if binding is None:
                entry["unknown"] += 1
                out.write(f"{number}\t{kind}\t{len(hold)}\t{area:.4f}\t{watts:.3e}\tnone\n")
                continue
            mode = min(modes, key=lambda name: modes[name]["slack"])
            without = binding["slack"] - binding["delay"]
            entry["without"].append(without)
            # Clock skew of the path from the flops' mean arrivals, early and late, which takes
            # out the derates that the common path's credit gives back.
            start_cell = binding["start"].rsplit("/", 1)[0]
            end_cell = binding["end"].rsplit("/", 1)[0]
            if start_cell in flops and end_cell in flops and mode in flops[start_cell] and mode in flops[end_cell]:
                launch = sum(flops[start_cell][mode][:2]) / 2
                capture = sum(flops[end_cell][mode][:2]) / 2
                entry["skew"].append(capture - launch)
                entry["launch_times"].append(launch)
                entry["capture_times"].append(capture)
            if without >= 0:
                entry["margin_only"] += 1
            else:
                entry["skew_needed"] += 1
            out.write(f"{number}\t{kind}\t{len(hold)}\t{area:.4f}\t{watts:.3e}\t{mode}\t{binding['load']}\t"
                      f"{binding['slack']:.2f}\t{binding['delay']:.2f}\t{without:.2f}\t{binding['launch']}\t"
                      f"{binding['capture']}\t{binding['start']}\t{binding['end']}\n")

    with open(directory / "flops.tsv", "w") as out:
        out.write("flop\tmode\tclock_early_ps\tclock_late_ps\tsi_slack_ps\n")
        for name, modes in sorted(flops.items()):
            for mode, (early, late, slack) in sorted(modes.items()):
                out.write(f"{name}\t{mode}\t{early:.2f}\t{late:.2f}\t{slack:.2f}\n")

    # REPORT
    print(f"layout {args.def_file}, netlist {args.verilog}, corner {args.corner}, both modes")
    print(f"delay cells {cell_count} in {len(groups)} groups; workload power {total_power * 1e3:.2f} mW "
          f"({args.power})")
    print(f"{'class':26s} {'groups':>6s} {'cells':>6s} {'area um2':>9s} {'power uW':>9s} {'share %':>7s} "
          f"{'without ps (median, min)':>25s} {'launch, capture ps':>19s} {'skew ps (median, max)':>22s} "
          f"{'margin only':>11s} {'skew':>5s}")
    for name in CLASSES:
        entry = summary[name]
        without = entry["without"]
        skew = entry["skew"]
        without_text = f"{statistics.median(without):.1f}, {min(without):.1f}" if without else "-"
        skew_text = f"{statistics.median(skew):.1f}, {max(skew):.1f}" if skew else "-"
        share = 100.0 * entry["power"] / total_power if total_power else 0.0
        times = entry["launch_times"]
        times_text = (f"{statistics.median(times):.1f}, {statistics.median(entry['capture_times']):.1f}"
                      if times else "-")
        print(f"{CLASS_NAMES[name]:26s} {entry['groups']:6d} {entry['cells']:6d} {entry['area']:9.1f} "
              f"{entry['power'] * 1e6:9.1f} {share:7.3f} {without_text:>25s} {times_text:>19s} {skew_text:>22s} "
              f"{entry['margin_only']:11d} {entry['skew_needed']:5d}")
        if entry["unknown"]:
            print(f"  {entry['unknown']} groups of this class have no timed path")
    for label, entry in others.items():
        share = 100.0 * entry["power"] / total_power if total_power else 0.0
        print(f"{label:26s} {'':6s} {entry['cells']:6d} {entry['area']:9.1f} {entry['power'] * 1e6:9.1f} {share:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
