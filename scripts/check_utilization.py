#!/usr/bin/env python3
"""Utilization of a placed or routed DEF of erx: cells, taps and macros over the core."""

import argparse
import os
import pathlib
import re
import sys

import timing_run

# Fill has no function and does not count as used area.
FILL = ("FILLER", "FILL", "DECAP")
TAP = "TAPCELL"
SIZE_TOLERANCE_UM = 0.01


class Unreadable(Exception):
    pass


def lef_sizes(platform, settings):
    paths = [pathlib.Path(platform) / "lef" / f"asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef"
             for vt in settings["ASAP7_USE_VT"].split()]
    paths += [pathlib.Path(platform) / "lef" / f"{macro}.lef" for macro in settings["MACRO_NAMES"].split()]
    sizes = {}
    classes = {}
    site_heights = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path} not found")
        text = path.read_text()
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                site_heights[name] = float(size.group(2))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
                classes[name] = kind.group(1) if kind else ""
    return sizes, classes, site_heights


def read_core_report(path):
    figures = {}
    for line in open(path):
        match = re.match(r"(\w+)\s+(-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for key in ("core_width_um", "core_height_um", "utilization_pct"):
        if key not in figures:
            raise Unreadable(f"{path} has no {key}")
    return figures


def read_def(path, sizes, classes, site_heights):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no rows")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")

    components = re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read of {section.group(1)}")
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    faults = []
    for name, master, rest in components:
        name = name.replace("\\", "")
        if master not in sizes:
            faults.append(f"{name}: no LEF size for {master}")
            continue
        if not re.search(r"\+ (PLACED|FIXED|FIRM|COVER) ", rest):
            faults.append(f"{name} is not placed")
        if master.startswith(FILL):
            continue
        kind = "macros" if classes[master] == "BLOCK" else "taps" if master.startswith(TAP) else "cells"
        areas[kind] += sizes[master]

    # Rows are cut around the macros, so the core is the box around them all.
    low_x = low_y = high_x = high_y = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in site_heights:
            raise Unreadable(f"{path}: no LEF size for the row site {site}")
        if int(count_y) != 1:
            raise Unreadable(f"{path}: a row of {count_y} sites upward, where rows run east")
        x, y = int(x), int(y)
        right = x + int(count_x) * int(step_x)
        top = y + site_heights[site] * scale
        low_x = x if low_x is None else min(low_x, x)
        low_y = y if low_y is None else min(low_y, y)
        high_x = right if high_x is None else max(high_x, right)
        high_y = top if high_y is None else max(high_y, top)
    width = (high_x - low_x) / scale
    height = (high_y - low_y) / scale
    return width, height, areas, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--core-report", default="build/flow/core.rpt", help="the core as the floorplan sized it")
    parser.add_argument("--settings", default="flow/settings.mk")
    args = parser.parse_args()

    try:
        settings = timing_run.read_settings(args.settings)
        home = os.environ.get("FLOW_HOME")
        platform = os.environ.get("PLATFORM_DIR") or (home and f"{home}/platforms/asap7")
        if not platform:
            raise Unreadable("neither PLATFORM_DIR nor FLOW_HOME gives the ASAP7 platform")
        sizes, classes, site_heights = lef_sizes(platform, settings)
        start = read_core_report(args.core_report)
        if not pathlib.Path(args.def_file).is_file():
            raise Unreadable(f"{args.def_file} not found")
        width, height, areas, faults = read_def(args.def_file, sizes, classes, site_heights)
    except (Unreadable, timing_run.CannotRun, OSError) as error:
        print(f"FAIL: cannot measure the utilization: {error}")
        return 2

    core = width * height
    used = sum(areas.values())
    utilization = 100.0 * used / core
    print(f"def {args.def_file}")
    print(f"core {width:.3f} x {height:.3f} um, {core:.1f} um2")
    for kind in ("cells", "taps", "macros"):
        print(f"{kind} {areas[kind]:.1f} um2, {100.0 * areas[kind] / core:.1f}% of the core")
    print(f"utilization {utilization:.1f}% (the floorplan started at {start['utilization_pct']:.1f}%)")

    if abs(width - start["core_width_um"]) > SIZE_TOLERANCE_UM or abs(height - start["core_height_um"]) > SIZE_TOLERANCE_UM:
        faults.append(f"the core is {width:.3f} x {height:.3f} um, but the floorplan sized it "
                      f"{start['core_width_um']:.3f} x {start['core_height_um']:.3f} um")
    if utilization < start["utilization_pct"] - 0.1:
        faults.append(f"utilization {utilization:.1f}% is below the floorplan's {start['utilization_pct']:.1f}%, "
                      "so cells are missing")
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if len(faults) > 20:
        print(f"FAIL: {len(faults) - 20} more faults")
    if faults:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
