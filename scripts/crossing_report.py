#!/usr/bin/env python3
"""Report the timing of every path among clk, clk_div2 and clk_div4: setup at SS, hold at FF."""

import argparse
import pathlib
import re
import sys

import timing_run

CLOCKS = ("clk", "clk_div2", "clk_div4")
CROSSINGS = [(launch, capture) for launch in CLOCKS for capture in CLOCKS if launch != capture]
CHECKS = {"SS": "max", "FF": "min"}
OBJECT = re.compile(r"\[(get_\w+)\s+(?:-\w+\s+)*\{?([^\]\}]*)\}?\]")
# Functional mode holds the scan clock select and the shift enable low, and nothing else.
MODE_CONSTANTS = {"scan_mode": "0", "scan_en": "0"}
OCV = {"-early": 0.95, "-late": 1.05}


class Unparsed(Exception):
    pass


def read_records(corner, records):
    figures = {"clocks": None, "parasitics": None, "sdc": [], "timed": {}, "untimed": [], "capture_pins": {},
               "reached": {}, "done": False}
    for record in records:
        kind, values = record[0], record[1:]
        try:
            if kind == "corner" and values == [corner]:
                pass
            elif kind == "root":
                pass
            elif kind in ("clocks", "parasitics") and len(values) == 1:
                figures[kind] = values[0]
            elif kind == "sdc" and len(values) == 1:
                figures["sdc"].append(values[0])
            elif kind == "timed" and len(values) == 3 and values[2] == "0":
                figures["timed"][(values[0], values[1])] = (0, None, None, None)
            elif kind == "timed" and len(values) == 6:
                figures["timed"][(values[0], values[1])] = (int(values[2]), float(values[3]), values[4], values[5])
            elif kind == "capture_pins" and len(values) == 3:
                figures["capture_pins"][values[0]] = (int(values[1]), int(values[2]))
            elif kind == "reached" and len(values) == 2:
                figures["reached"][values[0]] = int(values[1])
            elif kind == "untimed" and len(values) == 4:
                figures["untimed"].append((values[0], values[1], int(values[2]), values[3]))
            elif kind == "done" and not values:
                figures["done"] = True
            else:
                raise ValueError
        except ValueError:
            raise Unparsed(f"{corner}: unparsed result line: {' '.join(record)}")
    if not figures["done"] or figures["clocks"] is None:
        raise Unparsed(f"{corner}: the results end early")
    if len(figures["timed"]) != len(CLOCKS) ** 2:
        raise Unparsed(f"{corner}: results for {len(figures['timed'])} of {len(CLOCKS) ** 2} clock pairs")
    return figures


def objects(command, option):
    """The object lists that follow an option of an SDC command, as (query, names)."""
    match = re.search(rf"{option}\s+((?:\[[^\]]*\]\s*)+|\{{[^}}]*\}}|\S+)", command)
    if not match:
        return []
    return [(query, names.split()) for query, names in OBJECT.findall(match.group(1))]


def clocked_ports(commands):
    """Ports that an input or output delay ties to a clock: the last object list of each such command."""
    ports = set()
    for command in commands:
        if command.startswith(("set_input_delay", "set_output_delay")):
            lists = OBJECT.findall(command)
            if lists and lists[-1][0] == "get_ports":
                ports.update(lists[-1][1].split())
    return ports


def outside_clocks(command, clocked):
    """Whether an exception starts or ends only at objects that no functional clock times."""
    for option in ("-from", "-to"):
        lists = objects(command, option)
        if not lists:
            continue
        names = [(query, name) for query, group in lists for name in group]
        if not names:
            continue
        if all(query == "get_ports" and name not in clocked for query, name in names):
            return True
        if all(query == "get_clocks" and name not in CLOCKS for query, name in names):
            return True
    return False


def multicycle_reasons(sdc_files):
    """Each set_multicycle_path in the SDC files, and whether a comment gives its reason."""
    found = []
    for path in sdc_files:
        lines = pathlib.Path(path).read_text().splitlines()
        for number, line in enumerate(lines):
            if not re.match(r"\s*set_multicycle_path\b", line):
                continue
            above = number - 1
            while above >= 0 and not lines[above].strip():
                above -= 1
            reason = re.search(r";\s*#\s*\S+(\s+\S+){2}", line) or (
                above >= 0 and re.match(r"\s*#\s*\S+(\s+\S+){2}", lines[above]))
            found.append((f"{path}:{number + 1}", bool(reason)))
    return found


def instance(pin):
    """The register or port at which a path starts or ends."""
    return pin.rsplit("/", 1)[0] if "/" in pin else f"port {pin}"


def rst_table(figures, design, sdc_files):
    setup = figures["SS"]["timed"]
    hold = figures["FF"]["timed"]
    lines = [f".. Written by scripts/crossing_report.py from {design} and {', '.join(sdc_files)}.",
             "",
             f"Clocks are {figures['SS']['clocks']} and parasitics are {figures['SS']['parasitics']} (SS) and "
             f"{figures['FF']['parasitics']} (FF).",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - Launch",
             "     - Capture",
             "     - Endpoints (SS / FF)",
             "     - Worst setup slack, SS (ps)",
             "     - Worst setup path",
             "     - Worst hold slack, FF (ps)",
             "     - Worst hold path"]
    for launch, capture in CROSSINGS:
        setup_count, setup_slack, setup_start, setup_end = setup[(launch, capture)]
        hold_count, hold_slack, hold_start, hold_end = hold[(launch, capture)]
        lines += [f"   * - {launch}",
                  f"     - {capture}",
                  f"     - {setup_count} / {hold_count}",
                  f"     - {'none' if setup_slack is None else f'{setup_slack:.1f}'}",
                  f"     - {'no path' if setup_start is None else f'``{instance(setup_start)}`` to ``{instance(setup_end)}``'}",
                  f"     - {'none' if hold_slack is None else f'{hold_slack:.1f}'}",
                  f"     - {'no path' if hold_start is None else f'``{instance(hold_start)}`` to ``{instance(hold_end)}``'}"]
    return "\n".join(lines) + "\n"


def constraint_faults(commands):
    """Commands that leave functional mode, drop the 5% OCV derate or can cut a path among the clocks."""
    faults = []
    constants = {}
    derates = {}
    clocked = clocked_ports(commands)
    for command in commands:
        kind = command.split()[0]
        clocks = {name for query, names in OBJECT.findall(command) if query == "get_clocks" for name in names.split()}
        if kind == "set_clock_groups" and clocks & set(CLOCKS):
            faults.append(f"a clock group separates the functional clocks: {command}")
        elif kind == "set_disable_timing":
            faults.append(f"a disabled arc can cut paths among the clocks: {command}")
        elif kind in ("set_false_path", "set_max_delay", "set_min_delay") and not outside_clocks(command, clocked):
            what = "false path" if kind == "set_false_path" else "delay bound"
            faults.append(f"a {what} can cut or override paths among the clocks: {command}")
        elif kind == "set_case_analysis":
            words = command.split()
            objects = OBJECT.findall(command)
            names = [name for query, group in objects for name in group.split()]
            ports = all(query == "get_ports" for query, _ in objects)
            for name in names:
                constants[name] = words[1]
            if not ports or not set(names) <= set(MODE_CONSTANTS) or words[1] != "0":
                faults.append(f"a constant other than the mode ports can cut paths among the clocks: {command}")
        elif kind == "set_timing_derate" and not OBJECT.findall(command):
            words = command.split()
            number = next((word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)), None)
            kinds = [delay for delay in ("-cell_delay", "-net_delay") if delay in words] or ["-cell_delay", "-net_delay"]
            for sense in OCV:
                for delay in kinds:
                    if sense in words and number is not None:
                        derates[(sense, delay)] = float(number)
    for port, value in MODE_CONSTANTS.items():
        if constants.get(port) != value:
            faults.append(f"not functional mode: {port} is not held at {value}")
    for sense, value in OCV.items():
        for delay in ("-cell_delay", "-net_delay"):
            if abs(derates.get((sense, delay), 1.0) - value) > 1e-6:
                faults.append(f"the {sense[1:]} {delay[1:].replace('_', ' ')} derate is "
                              f"{derates.get((sense, delay), 'missing')}, not {value} (5% OCV)")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    timing_run.add_design_arguments(parser, "build/flow/final.def")
    parser.add_argument("--build-dir", default="build/checks/crossings")
    parser.add_argument("--out", default="build/checks/crossings/crossings.rst", help="the table as reStructuredText")
    parser.add_argument("--routed", action="store_true",
                        help="fail unless the clocks are propagated and the parasitics extracted")
    args = parser.parse_args()

    try:
        records = timing_run.run_corners("crossing_report.tcl", list(CHECKS), args, args.build_dir,
                                         {corner: {"CHECK_DELAY": delay} for corner, delay in CHECKS.items()})
        figures = {corner: read_records(corner, records[corner]) for corner in CHECKS}
    except (timing_run.CannotRun, Unparsed) as error:
        print(f"FAIL: cannot report the crossings: {error}")
        return 2

    design = args.netlist or args.def_file
    table = rst_table(figures, design, args.sdc)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(table)
    print(table)

    for corner, figure in figures.items():
        check = "setup" if CHECKS[corner] == "max" else "hold"
        pins = ", ".join(f"{clock} {count} ({macro} on macros)" for clock, (count, macro)
                         in figure["capture_pins"].items() if clock != "none")
        reached = ", ".join(f"{clock} {count}" for clock, count in figure["reached"].items())
        print(f"{corner} {check}: capture pins {pins}; endpoints reached from each clock's registers {reached}")
        for clock in CLOCKS:
            count, slack, start, end = figure["timed"][(clock, clock)]
            if count:
                print(f"{corner} {check} within {clock}: {count} endpoints, worst {slack:.1f} ps from "
                      f"{instance(start)} to {instance(end)}")

    faults = []
    for corner, figure in figures.items():
        check = "setup" if CHECKS[corner] == "max" else "hold"
        if args.routed and (figure["clocks"] != "propagated" or not figure["parasitics"].startswith("extracted")):
            faults.append(f"{corner}: not the routed timing: clocks {figure['clocks']}, parasitics {figure['parasitics']}")
        for launch, clocks, count, example in figure["untimed"]:
            faults.append(f"{corner} {check}: {count} endpoints reached from {launch} registers are not timed from it "
                          f"(capture clock {clocks}), such as {example}")

    commands = figures["SS"]["sdc"]
    faults += constraint_faults(commands)

    multicycles = [command for command in commands if command.startswith("set_multicycle_path")]
    reasons = multicycle_reasons(args.sdc)
    for place, reasoned in reasons:
        if not reasoned:
            faults.append(f"the multicycle path at {place} has no written reason")
    if len(multicycles) > len(reasons):
        faults.append(f"the timer holds {len(multicycles)} multicycle paths, but the SDC files show "
                      f"{len(reasons)} commands whose reasons can be read")

    print(f"table written to {args.out}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print("PASS: every path among the three clocks is timed in functional mode with 5% OCV, and no exception "
          "cuts one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
