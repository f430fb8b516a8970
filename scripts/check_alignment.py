#!/usr/bin/env python3
"""Simulate a gate netlist of erx and check the divided clocks against the alignment pulses."""

import argparse
import os
import pathlib
import re
import sys

import gate_sim
import timing_run
from check_scan_shift import read_netlist

BENCH_NAME = "erx_align_tb.sv"
PACKAGE_NAME = "erx_tb_pkg.sv"
CLOCK_ROOTS = {1: "u_clock_reset/u_core_mux/u_mux", 2: "u_clock_reset/u_div2_mux/u_mux",
               4: "u_clock_reset/u_div4_mux/u_mux"}
TREE_CELL = re.compile(r"^(BUF|INV)")
CLOCK_PINS = ("CLK", "clk")
PLAN_REGISTER = re.compile(r"^u_clock_reset/plan_phase\[\d\]")
# Each clock's reset synchronizer is watched by its name, so that a register of the domain
# that has landed on another tree fails in simulation.
SYNCHRONIZERS = {1: "u_clock_reset/u_core_reset_sync/", 2: "u_clock_reset/u_host_reset_sync/",
                 4: "u_clock_reset/u_cmd_reset_sync/"}
# Insertion delay limits at SS from the specification, in ns, which a timed run holds every
# observed clock pin to, counted from the clk port.
INSERTION_LIMIT = {"clk": 0.350, "divided": 0.420}
# The timed runs take the late delays at SS and the early ones at FF, where clock and data
# paths are fastest.
TIMED_DELAYS = {"SS": ("MAXIMUM", "late"), "FF": ("MINIMUM", "early")}
TIMING_CHECK = re.compile(r"^(\s*)\(TIMINGCHECK\n(?:\1\s+\S.*\n)*\1\)\n", re.M)


class TreeFault(Exception):
    pass


def tree_leaves(instances, loads, aliases, root):
    """Register and macro clock pins that a clock mux reaches through buffers and inverters only,
    with the number of cells on the way. Pins behind a clock gate are left out."""
    if root not in instances or "Y" not in instances[root][1]:
        raise TreeFault(f"no clock mux {root} in the netlist")
    leaves = []
    frontier = [(instances[root][1]["Y"], 0)]
    seen = set()
    while frontier:
        net, depth = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        frontier += [(alias, depth) for alias in aliases.get(net, [])]
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if TREE_CELL.match(master) and pin == "A":
                frontier.append((pins["Y"], depth + 1))
            elif pin in CLOCK_PINS and not master.startswith("ICG"):
                leaves.append((name, pin, depth))
    return leaves


def pick_leaves(leaves, count):
    """The deepest leaf, then the deepest of each other module in name order, up to count."""
    by_module = {}
    for name, pin, depth in sorted(leaves, key=lambda leaf: (-leaf[2], leaf[0])):
        by_module.setdefault("/".join(name.split("/")[:2]), (name, pin, depth))
    picked = sorted(by_module.values(), key=lambda leaf: (-leaf[2], leaf[0]))[:1]
    picked += [leaf for module, leaf in sorted(by_module.items()) if leaf not in picked]
    return picked[:count]


def write_include(netlist, path, count, sdf=None, limits=INSERTION_LIMIT, corner="SS"):
    """The bench's include: the picked leaf clock pins, their clock and names, whether the run is
    timed, the latency limits, and for a timed run the delay annotation."""
    instances, loads, aliases = read_netlist(netlist)
    trees = {divide: tree_leaves(instances, loads, aliases, root) for divide, root in CLOCK_ROOTS.items()}
    depths = {name: (divide, depth) for divide, leaves in trees.items() for name, _, depth in leaves}
    chosen = []
    for divide, leaves in trees.items():
        clock = "clk" if divide == 1 else f"clk_div{divide}"
        synchronizer = sorted(name for name, (_, pins) in instances.items()
                              if name.startswith(SYNCHRONIZERS[divide]) and "CLK" in pins)
        if len(synchronizer) != 2:
            raise TreeFault(f"expected two registers under {SYNCHRONIZERS[divide]}, found {synchronizer or 'none'}")
        others = [leaf for leaf in leaves if leaf[0] not in synchronizer]
        if not others:
            raise TreeFault(f"no register clock pin behind {CLOCK_ROOTS[divide]}")
        picked = [(name, "CLK", depths.get(name)) for name in synchronizer]
        picked += [(name, pin, (divide, depth)) for name, pin, depth in pick_leaves(others, count if divide > 1 else 1)]
        described = []
        for name, pin, found in picked:
            if found is None:
                where = "on no tree"
            elif found[0] != divide:
                where = f"{found[1]} cells on the {'clk' if found[0] == 1 else f'clk_div{found[0]}'} tree"
            else:
                where = f"{found[1]} cells"
            described.append(f"{name}/{pin} ({where})")
        print(f"clock {clock}: {len(leaves)} leaf pins on buffers and inverters, watching {', '.join(described)}")
        chosen += [(divide, name, pin) for name, pin, _ in picked]
    limits = limits if sdf else {"clk": 0.0, "divided": 0.0}
    lines = [f"// Written by scripts/check_alignment.py from {netlist}.",
             f"localparam bit TIMED = {int(bool(sdf))};",
             f"localparam real CLK_LATENCY_NS = {limits['clk']};",
             f"localparam real DIVIDED_LATENCY_NS = {limits['divided']};",
             f"localparam int LEAF_COUNT = {len(chosen)};",
             f"localparam int LEAF_DIVIDE [LEAF_COUNT] = '{{{', '.join(str(divide) for divide, _, _ in chosen)}}};",
             f"localparam string LEAF_NAME [LEAF_COUNT] = "
             f"'{{{', '.join(chr(34) + f'{name}/{pin}' + chr(34) for _, name, pin in chosen)}}};",
             "wire [LEAF_COUNT-1:0] leaf_clock;"]
    for index, (_, name, pin) in enumerate(chosen):
        lines.append(f"assign leaf_clock[{index}] = dut.\\{name} .{pin};")
    plan = sorted(name for name in instances if PLAN_REGISTER.match(name)) if sdf else []
    if sdf and len(plan) != 2:
        raise TreeFault(f"expected the two plan registers u_clock_reset/plan_phase, found {plan or 'none'}")
    lines.append("task automatic start_plan();")
    lines += [f"  force dut.\\{name} .D = 1'b0;" for name in plan]
    lines.append("endtask")
    lines.append("task automatic free_plan();")
    lines += [f"  release dut.\\{name} .D;" for name in plan]
    lines.append("endtask")
    if sdf:
        lines.append(f'initial $sdf_annotate("{pathlib.Path(sdf).resolve()}", dut, , , "{TIMED_DELAYS[corner][0]}");')
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_sdf(args, directory, corner):
    """Delays of the routed layout at the corner from the timer, in the form that the netlist copy takes."""
    design = argparse.Namespace(netlist=None, def_file=args.def_file, sdc=args.sdc, spef_dir=args.spef_dir,
                                flow_spef=args.flow_spef, settings=args.settings, threads=args.threads,
                                timeout=args.timeout)
    raw = (directory / f"{corner}_timer.sdf").resolve()
    target = directory / f"{corner}.sdf"
    stamp = directory / f"{corner}.stamp"
    scripts = gate_sim.ROOT / "scripts"
    inputs = [pathlib.Path(args.def_file), pathlib.Path(args.spef_dir) / f"{corner}.spef",
              pathlib.Path(args.flow_spef), *map(pathlib.Path, args.sdc), pathlib.Path(args.settings),
              scripts / "alignment_sdf.tcl", scripts / "timing_session.tcl"]
    key = "\n".join(f"{path.resolve()} {path.stat().st_mtime_ns if path.is_file() else 0}" for path in inputs)
    if target.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"delays: {target}, written earlier from the same layout, parasitics and constraints")
        return target
    stamp.unlink(missing_ok=True)
    records = timing_run.run_corners("alignment_sdf.tcl", [corner], design, directory,
                                     {corner: {"CHECK_SDF": str(raw)}})[corner]
    found = {record[0]: record[1:] for record in records}
    if "done" not in found or not raw.is_file():
        raise gate_sim.CannotRun("the timer wrote no delays")
    if found.get("clocks") != ["propagated"] or not found.get("parasitics", [""])[0].startswith("extracted"):
        raise gate_sim.CannotRun(f"the delays need built clock trees and extracted parasitics, not "
                                 f"{found.get('clocks')} clocks and {found.get('parasitics')} parasitics")
    if found.get("corner") != [corner]:
        raise gate_sim.CannotRun(f"the timer wrote delays of corner {found.get('corner')}, not {corner}")
    print(f"delays: {corner}, {TIMED_DELAYS[corner][1]}, {found['parasitics'][0]}")

    # The netlist copy names every cell by its RVT model, and timing checks stay with the
    # timer: the run judges when the clock pins change, not setup and hold.
    text = gate_sim.FLAVOUR.sub(r"\1R", raw.read_text())
    text, checks = TIMING_CHECK.subn("", text)
    if "TIMINGCHECK" in text:
        raise gate_sim.CannotRun(f"{raw}: a timing check group in an unexpected form")
    target.write_text(text)
    raw.unlink()
    stamp.write_text(key)
    print(f"delays: {checks} timing check groups left to the timer")
    return target


def run_seeds(command, file_list, seeds, directory, timeout, plusargs):
    """Each seed's verdict printed, and the number of failed runs."""
    failed = 0
    for seed in seeds:
        log = directory / f"seed{seed}.log"
        status, text = gate_sim.run(command, seed, file_list, "erx_align_tb", [f"+seed={seed}", *plusargs], log,
                                    timeout)
        verdicts = re.findall(r"^ALIGN (PASS|FAIL)", text, re.M)
        summary = re.findall(r"^align: (.*)$", text, re.M)
        if status == 0 and verdicts == ["PASS"] and len(summary) == 4:
            print(f"seed {seed}: PASS")
            for line in summary:
                print(f"  {line}")
            continue
        failed += 1
        print(f"seed {seed}: FAIL (exit {status}), see {log}")
        for line in summary + re.findall(r"^ALIGN FAIL.*$", text, re.M)[:40]:
            print(f"  {line}")
        if not verdicts:
            print("  the bench gave no verdict")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM"), help=gate_sim.SIMULATOR_HELP)
    parser.add_argument("--build-dir", default="build/checks/alignment")
    parser.add_argument("--bench-dir", default=str(gate_sim.ROOT / "tb"),
                        help="folder of the alignment bench and its package, such as a patched copy's tb")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3],
                        help="zero-delay runs, each from another random register state and pulse schedule")
    parser.add_argument("--leaves", type=int, default=2,
                        help="leaf clock pins watched on each divided tree beside its reset synchronizer")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--random-pulses", type=int, default=60, help="pulses at random gaps after the fixed ones")
    timed = parser.add_argument_group("timed runs", "the routed layout's delays at each corner, annotated from "
                                      "SDF, with traffic through every port")
    timed.add_argument("--def", dest="def_file", help="the routed layout of the netlist; without it no timed run")
    timed.add_argument("--timed-simulator", default=os.environ.get("NETLIST_TIMED_SIM"),
                       help="the simulator command with delays annotated (default: $NETLIST_TIMED_SIM)")
    timed.add_argument("--timed-seeds", type=int, nargs="+", default=[1])
    timed.add_argument("--timed-corners", nargs="+", choices=sorted(TIMED_DELAYS), default=["SS", "FF"])
    timed.add_argument("--sdc", nargs="+", default=["constraints/erx_func.sdc"])
    timed.add_argument("--spef-dir", default="build/signoff/erx/parasitics")
    timed.add_argument("--flow-spef", default="build/flow/final.spef")
    timed.add_argument("--settings", default="flow/settings.mk")
    timed.add_argument("--threads", type=int, default=4, help="timer threads for the delays")
    timed.add_argument("--limits", type=float, nargs=2, default=[INSERTION_LIMIT["clk"], INSERTION_LIMIT["divided"]],
                       metavar=("CLK_NS", "DIVIDED_NS"), help="latest change of a clock pin after the clk edge")
    args = parser.parse_args()

    directory = pathlib.Path(args.build_dir)
    bench_dir = pathlib.Path(args.bench_dir)
    print(f"netlist {args.netlist}, bench {bench_dir / BENCH_NAME}")
    failed = 0
    runs = 0
    try:
        command = gate_sim.simulator(args.simulator)
        timed_command = gate_sim.simulator(args.timed_simulator, "NETLIST_TIMED_SIM") if args.def_file else None
        netlist = gate_sim.prepare_netlist(args.netlist, directory / "netlist.v")

        print("zero delay: cell delays and the routed parasitics are not annotated, and no traffic runs")
        write_include(netlist, directory / "zero" / "align_netlist.svh", args.leaves)
        file_list = gate_sim.write_file_list([netlist, bench_dir / PACKAGE_NAME, bench_dir / BENCH_NAME], directory / "zero",
                                             include_dirs=[directory / "zero"])
        plusargs = [f"+random_pulses={args.random_pulses}"]
        failed += run_seeds(command, file_list, args.seeds, directory / "zero", args.timeout, plusargs)
        runs += len(args.seeds)

        for corner in args.timed_corners if args.def_file else []:
            print(f"timed at {corner}: {args.def_file}")
            timed_dir = directory / "timed" / corner
            sdf = write_sdf(args, timed_dir, corner)
            write_include(netlist, timed_dir / "align_netlist.svh", args.leaves, sdf,
                          {"clk": args.limits[0], "divided": args.limits[1]}, corner)
            file_list = gate_sim.write_file_list([netlist, bench_dir / PACKAGE_NAME, bench_dir / BENCH_NAME], timed_dir,
                                                 include_dirs=[timed_dir])
            failed += run_seeds(timed_command, file_list, args.timed_seeds, timed_dir, args.timeout, plusargs)
            runs += len(args.timed_seeds)
        if not args.def_file:
            print("timed: not run, no layout given")
    except (gate_sim.CannotRun, timing_run.CannotRun, TreeFault) as error:
        print(f"FAIL: cannot run the alignment simulation: {error}")
        return 2

    if failed:
        print(f"FAIL: {failed} of {runs} runs")
        return 1
    print(f"PASS: {runs} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
