#!/usr/bin/env python3
"""Split a sign-off IR drop result by layer and via level along the path to its worst node."""

import argparse
import bisect
import collections
import csv
import heapq
import math
import pathlib
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VIA_OF = {(LAYERS[i], LAYERS[i + 1]): f"V{i + 1}" for i in range(len(LAYERS) - 1)}
NUMBER = r"-?\d+(?:\.\d+)?"


class Unparsed(Exception):
    pass


def read_ohms(tcl_path):
    text = pathlib.Path(tcl_path).read_text()
    match = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    if not match:
        raise Unparsed(f"{tcl_path}: no layer resistances")
    items = re.findall(r'"([^"]*)"', match.group(1))
    return {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}


def read_special_net(def_path, net):
    """Stripes (layer, width, x0, y0, x1, y1) and vias (name, x, y) of one special net, in um."""
    stripes, vias, via_cuts = [], [], {}
    dbu = None
    in_vias = in_special = in_net = False
    with open(def_path) as handle:
        for line in handle:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("VIAS "):
                in_vias = True
            elif line.startswith("END VIAS"):
                in_vias = False
            elif in_vias and line.strip().startswith("- "):
                name = line.split()[1]
                rowcol = re.search(r"ROWCOL (\d+) (\d+)", line)
                if rowcol:
                    via_cuts[name] = int(rowcol.group(1)) * int(rowcol.group(2))
                else:
                    via_cuts[name] = len(re.findall(r"RECT V\d", line))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif in_special and line.startswith(f"    - {net} "):
                in_net = True
            elif in_net and line.startswith("    - "):
                break
            elif in_net:
                wire = re.search(rf"(M\d) (\d+) \+ SHAPE \w+ \( ({NUMBER}) ({NUMBER}) \) "
                                 rf"\( ({NUMBER}|\*) ({NUMBER}|\*) \)", line)
                via = re.search(rf"(M\d) \d+ \+ SHAPE \w+ \( ({NUMBER}) ({NUMBER}) \) (\S+)", line)
                if wire:
                    layer, width = wire.group(1), float(wire.group(2)) / dbu
                    x0, y0 = float(wire.group(3)) / dbu, float(wire.group(4)) / dbu
                    x1 = x0 if wire.group(5) == "*" else float(wire.group(5)) / dbu
                    y1 = y0 if wire.group(6) == "*" else float(wire.group(6)) / dbu
                    stripes.append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif via:
                    vias.append((via.group(4), float(via.group(2)) / dbu, float(via.group(3)) / dbu))
    if dbu is None or not stripes:
        raise Unparsed(f"{def_path}: no units or no stripes of {net}")
    for name, _, _ in vias:
        if name not in via_cuts:
            raise Unparsed(f"{def_path}: via {name} has no definition")
    return stripes, vias, via_cuts


def via_levels(name):
    match = re.match(r"(?:via|VIA)(\d)_?(\d)", name)
    if not match:
        raise Unparsed(f"via {name}: no layers in its name")
    return f"M{match.group(1)}", f"M{match.group(2)}"


class Grid:
    def __init__(self, stripes, vias, via_cuts, bar_width):
        # Stripes by layer, direction and centre line, so that a segment searches only nearby ones.
        self.by_line = collections.defaultdict(list)
        for layer, width, left, bottom, right, top in stripes:
            if abs(top - bottom) < 0.002:
                self.by_line[(layer, "h")].append((bottom, width, left, bottom, right, top))
            else:
                self.by_line[(layer, "v")].append((left, width, left, bottom, right, top))
        for entries in self.by_line.values():
            entries.sort()
        self.centres = {key: [entry[0] for entry in entries] for key, entries in self.by_line.items()}
        self.reach = max(stripe[1] for stripe in stripes) / 2 + 0.01
        self.vias = collections.defaultdict(list)
        for name, x, y in vias:
            self.vias[(*via_levels(name), math.floor(x), math.floor(y))].append((x, y, name, via_cuts[name]))
        self.bar_width = bar_width

    def width(self, layer, x0, y0, x1, y1):
        tolerance = 0.002
        best = None
        candidates = []
        for direction, centre in (("h", y0), ("v", x0)):
            key = (layer, direction)
            if key in self.centres:
                low = bisect.bisect_left(self.centres[key], centre - self.reach)
                high = bisect.bisect_right(self.centres[key], centre + self.reach)
                candidates.extend(entry[1:] for entry in self.by_line[key][low:high])
        for width, left, bottom, right, top in candidates:
            horizontal = abs(top - bottom) < tolerance
            if horizontal:
                box = (left, bottom - width / 2, right, top + width / 2)
            else:
                box = (left - width / 2, bottom, right + width / 2, top)
            if all(box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance
                   for x, y in ((x0, y0), (x1, y1))):
                best = width if best is None else max(best, width)
        # Supply bars inside the macros are pins of their abstracts, not wires of the DEF.
        return best if best is not None else self.bar_width

    def via(self, lower, upper, x, y):
        best = None
        nearby = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                nearby.extend(self.vias.get((lower, upper, math.floor(x) + dx, math.floor(y) + dy), ()))
        for vx, vy, name, cuts in nearby:
            distance = math.hypot(vx - x, vy - y)
            if distance < 1.0 and (best is None or distance < best[0]):
                best = (distance, (round(vx, 3), round(vy, 3)), cuts)
        return best


def read_segments(path):
    segments = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[0] != "Node0 Layer" or header[-1] != "Current":
            raise Unparsed(f"{path}: unexpected header {header}")
        for row in rows:
            if len(row) != 7:
                raise Unparsed(f"{path}: line {rows.line_num} has {len(row)} fields")
            a = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
            b = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
            segments.append((a, b, float(row[6])))
    if not segments:
        raise Unparsed(f"{path}: no segments")
    return segments


def worst_node(path, instance, ground):
    """The node farthest from the supply, of any instance or of the named one, from the voltage file."""
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            raise Unparsed(f"{path}: unexpected header {header}")
        for row in rows:
            if len(row) != 6:
                raise Unparsed(f"{path}: line {rows.line_num} has {len(row)} fields")
            name = row[0].replace("\\", "")
            if instance and name != instance:
                continue
            volts = float(row[5])
            entry = (-volts if ground else volts, name, float(row[3]), float(row[4]))
            if worst is None or entry < worst:
                worst = entry
    if worst is None:
        raise Unparsed(f"{path}: no node of {instance or 'any instance'}")
    return (-worst[0] if ground else worst[0], *worst[1:])


def macro_voltages(path, ground):
    """The worst node voltage of each macro instance."""
    worst = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for row in rows:
            name = row[0].replace("\\", "")
            if name.endswith("/u_macro"):
                volts = float(row[5])
                worst[name] = (max if ground else min)(volts, worst.get(name, volts))
    if not worst:
        raise Unparsed(f"{path}: no macro nodes")
    return worst


def level_of(a, b):
    if a[0] == b[0]:
        return a[0]
    lower, upper = sorted((a[0], b[0]), key=LAYERS.index)
    return VIA_OF.get((lower, upper), f"{lower}-{upper}")


def analyse(segments, grid, ohms, start_xy, top_layer):
    # Each via array is one resistor: its sub-segments' currents add up before the array's
    # resistance applies.
    via_current = collections.defaultdict(float)
    via_of_segment = {}
    for index, (a, b, current) in enumerate(segments):
        if a[0] != b[0]:
            lower, upper = sorted((a[0], b[0]), key=LAYERS.index)
            found = grid.via(lower, upper, a[1], a[2])
            if found is None:
                via_of_segment[index] = None
                continue
            key = (lower, upper, found[1])
            via_of_segment[index] = (key, found[2])
            via_current[key] += current

    adjacency = collections.defaultdict(list)
    for index, (a, b, current) in enumerate(segments):
        if a[0] == b[0]:
            length = math.hypot(b[1] - a[1], b[2] - a[2])
            width = grid.width(a[0], a[1], a[2], b[1], b[2])
            drop = current * ohms[a[0]] * length / width
        else:
            via = via_of_segment[index]
            cut_ohms = ohms[level_of(a, b)]
            if via is None:
                drop = current * cut_ohms
            else:
                key, cuts = via
                drop = via_current[key] * cut_ohms / cuts
        adjacency[a].append((b, drop, index))
        adjacency[b].append((a, drop, index))

    # The voltage file names a macro's node on M1; it lies on the lowest layer with a node there.
    candidates = [node for node in adjacency if node[0] != top_layer]
    if not candidates:
        raise Unparsed(f"no node below {top_layer}")
    def distance_to(node):
        return math.hypot(node[1] - start_xy[0], node[2] - start_xy[1])
    nearest = min(distance_to(node) for node in candidates)
    start = min((node for node in candidates if distance_to(node) <= nearest + 1.0),
                key=lambda node: (LAYERS.index(node[0]), distance_to(node)))
    distance = {start: 0.0}
    previous = {}
    queue = [(0.0, start)]
    end = None
    while queue:
        cost, node = heapq.heappop(queue)
        if cost > distance.get(node, math.inf):
            continue
        if node[0] == top_layer:
            end = node
            break
        for other, drop, index in adjacency[node]:
            if cost + drop < distance.get(other, math.inf):
                distance[other] = cost + drop
                previous[other] = (node, drop, index)
                heapq.heappush(queue, (cost + drop, other))
    if end is None:
        raise Unparsed(f"no path from {start} to {top_layer}")
    steps = []
    node = end
    while node != start:
        before, drop, index = previous[node]
        steps.append((before, node, drop, segments[index][2]))
        node = before
    return start, end, list(reversed(steps))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that was analysed")
    parser.add_argument("--instance", help="follow the worst node of this instance instead of the worst node")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--bar-width", type=float, default=0.096, help="macro supply bar width, um")
    parser.add_argument("--top-layer", default="M9")
    parser.add_argument("--steps", action="store_true", help="print every segment of the path")
    parser.add_argument("--macros", action="store_true", help="print the worst drop at each macro")
    args = parser.parse_args()

    ir_dir = pathlib.Path(args.ir_dir)
    try:
        ohms = read_ohms(ir_dir / f"{args.net}.tcl")
        stripes, vias, via_cuts = read_special_net(args.def_path, args.net)
        grid = Grid(stripes, vias, via_cuts, args.bar_width)
        segments = read_segments(ir_dir / f"{args.net}.current.csv")
        ground = not args.net.upper().startswith("VDD")
        volts, name, x, y = worst_node(ir_dir / f"{args.net}.voltage.csv", args.instance, ground)
        start, end, steps = analyse(segments, grid, ohms, (x, y), args.top_layer)
    except (Unparsed, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 2

    reported = (args.volts - volts) if args.net.upper().startswith("VDD") else volts
    by_level = collections.OrderedDict()
    for before, after, drop, current in steps:
        level = level_of(before, after)
        total, peak = by_level.get(level, (0.0, 0.0))
        by_level[level] = (total + drop, max(peak, current))
    path_total = sum(drop for _, _, drop, _ in steps)
    print(f"{args.net}: worst node {name} at ({x:.3f}, {y:.3f}) um, {1000 * reported:.2f} mV from the ideal rail")
    print(f"path from {start[0]} ({start[1]:.3f}, {start[2]:.3f}) to {end[0]} ({end[1]:.3f}, {end[2]:.3f}), "
          f"{len(steps)} segments")
    print(f"{'level':<6} {'drop (mV)':>10} {'share':>7} {'peak current (mA)':>18}")
    for level in sorted(by_level, key=lambda item: (int(item[1:]), item[0] == "V")):
        drop, peak = by_level[level]
        print(f"{level:<6} {1000 * drop:>10.2f} {100 * drop / path_total:>6.1f}% {1000 * peak:>18.3f}")
    print(f"{'path':<6} {1000 * path_total:>10.2f}")
    if args.steps:
        for before, after, drop, current in steps:
            print(f"  {before[0]} ({before[1]:.3f}, {before[2]:.3f}) -> {after[0]} ({after[1]:.3f}, {after[2]:.3f})"
                  f"  {1000 * current:.3f} mA  {1000 * drop:.3f} mV")
    # The split uses the grid's drawn widths and cut counts, so it is an estimate. The
    # difference to the reported drop says how far to trust it.
    print(f"the path estimate is {1000 * path_total:.2f} mV against {1000 * reported:.2f} mV reported "
          f"({100 * (path_total - reported) / reported:+.0f}%)")
    if args.macros:
        print(f"{'macro':<60} {'drop (mV)':>10} {'drop (%)':>9}")
        for name, worst in sorted(macro_voltages(ir_dir / f"{args.net}.voltage.csv", ground).items()):
            drop = (args.volts - worst) if args.net.upper().startswith("VDD") else worst
            print(f"{name:<60} {1000 * drop:>10.2f} {100 * drop / args.volts:>9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
