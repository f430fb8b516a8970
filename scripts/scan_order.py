#!/usr/bin/env python3
"""Order the scan chains of a routed erx layout so that each link meets hold without delay cells."""

import argparse
import math
import pathlib
import statistics
import sys
from collections import defaultdict

import timing_run
from check_scan_shift import ChainFault, read_netlist, trace_chain

CHAINS = 8
ROOTS = {
    "u_clock_reset/u_core_mux/u_mux": "core",
    "u_clock_reset/u_div2_mux/u_mux": "div2",
    "u_clock_reset/u_div4_mux/u_mux": "div4",
}


class Tree:
    """Clock tree cells above the scan flops, with early and late arrivals at their outputs."""

    def __init__(self, nodes):
        self.nodes = nodes
        self.ancestors = {}
        self.credits = {}

    def path(self, leaf):
        if leaf not in self.ancestors:
            chain = []
            node = leaf
            while node != "-" and node in self.nodes:
                chain.append(node)
                node = self.nodes[node]["parent"]
            self.ancestors[leaf] = chain
        return self.ancestors[leaf]

    def root(self, leaf):
        for node in self.path(leaf):
            if node in ROOTS:
                return ROOTS[node]
        return None

    def credit(self, leaf_a, leaf_b):
        """Late less early arrival at the last cell that both leaves share: the common path."""
        key = (leaf_a, leaf_b)
        if key not in self.credits:
            shared = set(self.path(leaf_a))
            self.credits[key] = 0.0
            for node in self.path(leaf_b):
                if node in shared:
                    self.credits[key] = self.nodes[node]["late"] - self.nodes[node]["early"]
                    break
        return self.credits[key]


def link_skew(tree, flops, a, b):
    """Early launch less late capture of a link, with the common path's pessimism removed."""
    return flops[a]["early"] - flops[b]["late"] + tree.credit(flops[a]["leaf"], flops[b]["leaf"])


def distance(flops, a, b):
    return abs(flops[a]["x"] - flops[b]["x"]) + abs(flops[a]["y"] - flops[b]["y"])


def serpentine_key(flop, band):
    row = int(flop["y"] // band)
    return (row, flop["x"] if row % 2 == 0 else -flop["x"])


def greedy_order(tree, flops, current, members, need, weight, delay_cell_um):
    """Greedy order from the current flop through the members. Ties go by name, so that the
    order does not depend on the order of a set. The chain stays on a clock leaf
    while the nearest flop of that leaf keeps hold, and then takes the leaf whose nearest flop
    keeps hold at the least wire, priced with the arrival that the step gives away."""
    remaining = defaultdict(set)
    for flop in members:
        remaining[flops[flop]["leaf"]].add(flop)
    order = []
    short = 0
    left = len(members)
    while left:
        chosen = None
        here = remaining.get(flops[current]["leaf"])
        if here:
            for flop in sorted(here, key=lambda flop: (distance(flops, current, flop), flop)):
                if link_skew(tree, flops, current, flop) >= need:
                    chosen = flop
                    break
        if chosen is None:
            # A link short of the margin costs one delay cell, which is priced as wire, so
            # that a near link with a delay cell wins over a long one without.
            best = None
            for leaf, pool in remaining.items():
                if not pool:
                    continue
                nearest = min(pool, key=lambda flop: (distance(flops, current, flop), flop))
                skew = link_skew(tree, flops, current, nearest)
                cost = distance(flops, current, nearest)
                if skew >= need:
                    cost += weight * max(0.0, flops[current]["early"] - flops[nearest]["early"])
                else:
                    cost += delay_cell_um
                if best is None or cost < best[0]:
                    best = (cost, nearest, skew >= need)
            chosen = best[1]
            if not best[2]:
                short += 1
        remaining[flops[chosen]["leaf"]].discard(chosen)
        left -= 1
        order.append(chosen)
        current = chosen
    return order, short


def order_chain(tree, flops, first, last, members, need, weight, delay_cell_um, window_um):
    """The chain from its first to its last flop through windows of its flops, so that a link
    never leaves the window it is in: out along the lower half of the chain's rows, back along
    the upper half, from the window nearest the first flop."""
    ys = sorted(flops[flop]["y"] for flop in members)
    middle = ys[len(ys) // 2]
    low_x = min(flops[flop]["x"] for flop in members)
    windows = defaultdict(list)
    for flop in members:
        column = int((flops[flop]["x"] - low_x) // window_um)
        windows[(flops[flop]["y"] >= middle, column)].append(flop)
    columns = max(column for _, column in windows) + 1
    loop = [(False, column) for column in range(columns)] + [(True, column) for column in reversed(range(columns))]
    loop = [window for window in loop if window in windows]
    start = min(range(len(loop)), key=lambda index: min(distance(flops, first, flop) for flop in windows[loop[index]]))
    loop = loop[start:] + loop[:start]
    order = [first]
    short = 0
    for window in loop:
        part, part_short = greedy_order(tree, flops, order[-1], windows[window], need, weight, delay_cell_um)
        order += part
        short += part_short
    if link_skew(tree, flops, order[-1], last) < need:
        short += 1
    order.append(last)
    return order, short


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    timing_run.add_design_arguments(parser, "build/eco1/flow/final.def")
    parser.add_argument("--verilog", default="build/eco1/flow/final.v", help="netlist of the same layout")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--margin-ps", type=float, required=True, help="hold slack that a link must keep in the flow")
    parser.add_argument("--weight", type=float, default=4.0, help="um of wire that one ps of arrival given away costs")
    parser.add_argument("--delay-cell-um", type=float, default=25.0,
                        help="um of link wire that one delay cell on a link short of the margin is worth")
    parser.add_argument("--window-um", type=float, default=20.0, help="width of the windows that a chain runs through")
    parser.add_argument("--band-um", type=float, default=10.0, help="height of a band in the serpentine")
    parser.add_argument("--build-dir", default="build/eco2/scan_order")
    parser.add_argument("--reuse", action="store_true", help="read the timing session's results of an earlier run")
    parser.add_argument("-o", "--output", required=True, help="the chains in shift order, a flop a line")
    parser.set_defaults(sdc=["constraints/erx_func.sdc"])
    args = parser.parse_args()
    directory = pathlib.Path(args.build_dir)

    # CHAINS AS BUILT
    instances, loads, aliases = read_netlist(args.verilog)
    chains = {}
    try:
        for chain in range(CHAINS):
            flops_of_chain, inverted = trace_chain(chain, instances, loads, aliases)
            chains[chain] = flops_of_chain
    except ChainFault as fault:
        print(f"FAIL: {fault}")
        return 1

    # CLOCK ARRIVALS
    try:
        if args.reuse:
            path = directory / f"{args.corner}.tsv"
            if not path.is_file():
                raise timing_run.CannotRun(f"{path} not found to reuse")
            records = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
        else:
            records = timing_run.run_corners("scan_order.tcl", [args.corner], args, directory)[args.corner]
    except timing_run.CannotRun as error:
        print(f"FAIL: {error}")
        return 2
    if not records or records[-1] != ["done"]:
        print("FAIL: the timing session did not finish")
        return 2
    nodes = {}
    flops = {}
    for row in records:
        if row[0] == "node":
            nodes[row[1]] = {"master": row[2], "parent": row[3], "early": float(row[4]), "late": float(row[5])}
        elif row[0] == "flop":
            flops[row[1]] = {"leaf": row[2], "x": float(row[3]), "y": float(row[4]), "early": float(row[5]),
                             "late": float(row[6]), "si_slack": float(row[7])}
    tree = Tree(nodes)
    on_chains = [flop for members in chains.values() for flop in members]
    missing = [flop for flop in on_chains if flop not in flops]
    if missing:
        print(f"FAIL: {len(missing)} chain flops have no timing, such as {missing[0]}")
        return 1

    # LINK SLACK AT NO SKEW
    # Links as built whose scan input hangs straight on the flop ahead give the slack of a link
    # less its clock skew: clock to output, wire, hold time and uncertainty.
    intrinsic = []
    for members in chains.values():
        for ahead, flop in zip(members, members[1:]):
            if instances[flop][1].get("SI") == instances[ahead][1].get("QN"):
                intrinsic.append(flops[flop]["si_slack"] - link_skew(tree, flops, ahead, flop))
    if len(intrinsic) < 100:
        print(f"FAIL: only {len(intrinsic)} direct links to measure the link slack")
        return 1
    intrinsic.sort()
    floor = intrinsic[len(intrinsic) // 100]
    print(f"direct links {len(intrinsic)}: slack at no skew median {statistics.median(intrinsic):.1f} ps, "
          f"1st percentile {floor:.1f} ps, least {intrinsic[0]:.1f} ps")
    need = args.margin_ps - floor
    print(f"a link keeps {args.margin_ps:.1f} ps where its skew term is at least {need:.1f} ps")

    # CHAINS BY TREE
    by_tree = defaultdict(list)
    for chain, members in chains.items():
        roots = {tree.root(flops[flop]["leaf"]) for flop in members}
        if len(roots) != 1 or None in roots:
            print(f"FAIL: chain {chain} spans clock trees {sorted(map(str, roots))}")
            return 1
        by_tree[roots.pop()].append(chain)

    # NEW ORDER
    # Each chain keeps its first and last flop, so that the paths from and to the scan ports
    # stay as released. The other flops of a tree are cut along a serpentine into equal parts.
    result = {}
    total_short = 0
    for name, tree_chains in sorted(by_tree.items()):
        fixed = {flop for chain in tree_chains for flop in (chains[chain][0], chains[chain][-1])}
        interior = [flop for chain in tree_chains for flop in chains[chain] if flop not in fixed]
        interior.sort(key=lambda flop: (serpentine_key(flops[flop], args.band_um), flop))
        count = len(tree_chains)
        base, extra = divmod(len(interior), count)
        start = 0
        for index, chain in enumerate(sorted(tree_chains)):
            size = base + (1 if index < extra else 0)
            members = interior[start:start + size]
            start += size
            order, short = order_chain(tree, flops, chains[chain][0], chains[chain][-1], members, need, args.weight,
                                       args.delay_cell_um, args.window_um)
            result[chain] = order
            total_short += short
            wire = sum(distance(flops, a, b) for a, b in zip(order, order[1:]))
            old_wire = sum(distance(flops, a, b) for a, b in zip(chains[chain], chains[chain][1:]))
            old_short = sum(1 for a, b in zip(chains[chain], chains[chain][1:])
                            if link_skew(tree, flops, a, b) < need)
            long_links = sum(1 for a, b in zip(order, order[1:]) if distance(flops, a, b) > 50)
            longest = max(distance(flops, a, b) for a, b in zip(order, order[1:]))
            print(f"chain {chain}: {name} tree, {len(order)} flops (was {len(chains[chain])}), "
                  f"links over 50 um {long_links}, longest {longest:.0f} um, "
                  f"links short of the margin {short} (was {old_short}), "
                  f"link length {wire / 1000:.2f} mm (was {old_wire / 1000:.2f} mm)")

    with open(args.output, "w") as out:
        out.write("# generated by scripts/scan_order.py: chain, position, flop\n")
        for chain in sorted(result):
            for position, flop in enumerate(result[chain]):
                out.write(f"{chain}\t{position}\t{flop}\n")
    print(f"links short of the margin: {total_short}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
