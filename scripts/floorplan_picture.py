#!/usr/bin/env python3
"""Draw the placed block from a DEF: macros outlined and named, standard cells coloured by group."""

import argparse
import io
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Patch, Rectangle
from PIL import Image, PngImagePlugin

from cells_by_unit import attribute, default_lefs, read_lefs, read_netlist

GROUPS = [
    ("u_receive", "receive (u_receive)", "#3b75c4"),
    ("u_place", "placement (u_place)", "#e8912d"),
    ("u_cmd_event", "commands and events (u_cmd_event)", "#3f9e4d"),
    ("u_clock_reset", "clocks and resets (u_clock_reset)", "#c0238f"),
]
LAYOUT_CELLS = ("buffers and clock tree added in layout", "#a8a8a8")
MACRO_FILL = "#f4f1e8"
SKIPPED = re.compile(r"^(FILLER|TAP_|PHY_EDGE)")

# MACRO NAMES
MACRO_LABELS = [
    (re.compile(r"g_bank\[(\d)\]"), "token bank {0}"),
    (re.compile(r"u_state_low"), "flow state low"),
    (re.compile(r"u_state_high"), "flow state high"),
    (re.compile(r"u_eager_low"), "eager low"),
    (re.compile(r"u_eager_high"), "eager high"),
    (re.compile(r"u_stage_low"), "staging A"),
    (re.compile(r"u_stage_high"), "staging B"),
    (re.compile(r"u_queue_low"), "event queue low"),
    (re.compile(r"u_queue_high"), "event queue high"),
]

# PIN GROUPS, by port name
PIN_GROUPS = [
    (re.compile(r"^(clk|clk_align|\w+_rst_n)$"), "clock and resets"),
    (re.compile(r"^hw_"), "host write"),
    (re.compile(r"^rx_"), "link receive"),
    (re.compile(r"^(cmd_|evt_)"), "command and event"),
    (re.compile(r"^axil_"), "AXI4-Lite"),
    (re.compile(r"^scan_"), "scan"),
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    """Die, components and signal pins from the head of a DEF; nets are not read."""
    units = None
    die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                if section == "PINS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] != "-":
                    continue
                match = COMPONENT.match(line)
                if not match:
                    if "UNPLACED" in line:
                        raise SystemExit(f"{path}: unplaced component {words[1]}")
                    raise SystemExit(f"{path}: component not understood: {line.strip()}")
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, float(x), float(y), orient))
            else:
                if words[0] == "-":
                    pin = words[1] if "SPECIAL" not in words else None
                elif pin and ("PLACED" in words or "FIXED" in words):
                    at = words.index("(")
                    pins.append((pin, float(words[at + 1]), float(words[at + 2])))
                    pin = None
    if units is None or die is None or not components:
        raise SystemExit(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = 1.0 / units
    die = [value * scale for value in die]
    components = [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in components]
    pins = [(name, x * scale, y * scale) for name, x, y in pins]
    return die, components, pins


def group_of(unit):
    return unit.split("/")[0]


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = pattern.search(name)
        if match:
            return label.format(*match.groups())
    return name


def draw(die, components, pins, sizes, cell_groups, out, bin_um):
    width_um = die[2] - die[0]
    height_um = die[3] - die[1]

    # STANDARD CELLS
    # Cell area is summed into square bins, and each bin that is at least a fifth covered takes
    # the colour of the group with the most area in it. Single cells at this scale would show
    # the filler gaps between them as stripes.
    columns = int(np.ceil(width_um / bin_um))
    rows = int(np.ceil(height_um / bin_um))
    names = [group for group, _, _ in GROUPS] + ["layout"]
    area = np.zeros((len(names), rows, columns))
    macros = []
    counts = dict.fromkeys(names, 0)
    for name, master, x, y, orient in components:
        if SKIPPED.match(name):
            continue
        if master not in sizes:
            raise SystemExit(f"{name}: master {master} has no LEF view")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if not master.endswith(("_R", "_L", "_SL")):
            macros.append((name, x, y, cell_width, cell_height))
            continue
        group = cell_groups.get(name)
        if group is None:
            base = re.match(r"^(_\d+_)_\d+$", name)
            group = cell_groups.get(base.group(1)) if base else None
        if group not in names[:-1]:
            group = "layout"
        counts[group] += 1
        column = min(columns - 1, int((x - die[0] + cell_width / 2) / bin_um))
        row = min(rows - 1, int((y - die[1] + cell_height / 2) / bin_um))
        area[names.index(group), row, column] += cell_width * cell_height

    palette = np.array([matplotlib.colors.to_rgb(colour) for _, _, colour in GROUPS]
                       + [matplotlib.colors.to_rgb(LAYOUT_CELLS[1])])
    image = palette[area.argmax(axis=0)]
    image[area.sum(axis=0) < 0.2 * bin_um * bin_um] = 1.0

    figure = plt.figure(figsize=(10.0, 8.0), dpi=132)
    axes = figure.add_axes((0.07, 0.16, 0.92, 0.83))
    axes.imshow(image, origin="lower", extent=(die[0], die[0] + columns * bin_um, die[1], die[1] + rows * bin_um),
              interpolation="nearest", zorder=1)
    axes.add_patch(Rectangle((die[0], die[1]), width_um, height_um, fill=False, linewidth=1.0,
                             edgecolor="black", zorder=2))

    # MACROS
    for name, x, y, macro_width, macro_height in macros:
        axes.add_patch(Rectangle((x, y), macro_width, macro_height, facecolor=MACRO_FILL,
                                 edgecolor="black", linewidth=1.2, zorder=3))
        label = macro_label(name)
        size = 11
        if macro_width < 12:
            label = label.replace(" low", "\nlow").replace(" high", "\nhigh")
            size = 9
        rotation = 90 if macro_height > 1.5 * macro_width else 0
        axes.text(x + macro_width / 2, y + macro_height / 2, label, rotation=rotation, ha="center",
                  va="center", fontsize=size, linespacing=1.0, zorder=4)

    # PINS, one bar for each group along its edge
    spans = {}
    for name, x, y in pins:
        for pattern, label in PIN_GROUPS:
            if pattern.match(name):
                edge = "south" if y < (die[1] + die[3]) / 2 else "north"
                low, high = spans.get((label, edge), (x, x))
                spans[(label, edge)] = (min(low, x), max(high, x))
                break
        else:
            raise SystemExit(f"pin {name} belongs to no pin group")
    for (label, edge), (low, high) in sorted(spans.items()):
        level = die[1] - 3.0 if edge == "south" else die[3] + 3.0
        low, high = low + 0.5, max(high - 0.5, low + 1.5)
        axes.plot([low, high], [level, level], color="black", linewidth=3, solid_capstyle="butt", zorder=2)
        offset = -4.0 if edge == "south" else 4.0
        axes.text((low + high) / 2, level + offset, label, ha="center", va="top" if edge == "south" else "bottom",
                  fontsize=11)

    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 14, die[3] + 14)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    handles = [Patch(facecolor=colour, label=f"{label}, {counts[group]:,} cells") for group, label, colour in GROUPS]
    handles.append(Patch(facecolor=LAYOUT_CELLS[1], label=f"{LAYOUT_CELLS[0]}, {counts['layout']:,} cells"))
    handles.append(Patch(facecolor=MACRO_FILL, edgecolor="black", label="macro"))
    figure.legend(handles=handles, loc="lower center", bbox_to_anchor=(0.52, 0.0), ncol=2, fontsize=11,
                  frameon=False)
    rendered = io.BytesIO()
    figure.savefig(rendered, format="png")
    plt.close(figure)

    # Few flat colours, so a palette image keeps the file small
    rendered.seek(0)
    picture = Image.open(rendered).convert("RGB").quantize(colors=64, method=Image.Quantize.MEDIANCUT)
    text = PngImagePlugin.PngInfo()
    text.add_text("Software", "scripts/floorplan_picture.py")
    picture.save(out, optimize=True, pnginfo=text)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the group of each cell")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (default: the kit's)")
    parser.add_argument("--bin-um", type=float, default=1.08, help="side of the square that takes one colour")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    sizes, directions = read_lefs(lefs)
    instances = read_netlist(args.netlist)
    units = attribute(instances, directions)
    cell_groups = {name: group_of(unit) for (name, _, _), unit in zip(instances, units)}
    die, components, pins = read_def(args.layout)
    counts = draw(die, components, pins, sizes, cell_groups, args.out, args.bin_um)
    drawn = sum(counts[group] for group, _, _ in GROUPS)
    if drawn == 0:
        raise SystemExit(f"{args.layout}: no cell of the netlist is placed")
    for group, label, _ in GROUPS:
        print(f"{group} {counts[group]}")
    print(f"layout {counts['layout']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
