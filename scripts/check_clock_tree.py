#!/usr/bin/env python3
"""Insertion delay, skew within each clock and skew at crossing register pairs, at SS and FF."""

import argparse
import sys

import timing_run

CORNERS = ("SS", "FF")
INSERTION_LIMIT_PS = {"clk": 350.0, "clk_div2": 420.0, "clk_div4": 420.0}
SKEW_LIMIT_PS = 80.0
CROSSING_SKEW_LIMIT_PS = 80.0
# The plan puts the divided-clock registers of crossing pairs this close to the core tree's mean.
CROSSING_AIM_PS = 40.0


class Unparsed(Exception):
    pass


def read_records(corner, records):
    figures = {"parasitics": None, "roots": {}, "sinks": {}, "pairs": {}, "tree": True, "done": False}
    for record in records:
        kind, values = record[0], record[1:]
        try:
            if kind == "parasitics":
                figures["parasitics"] = values[0]
            elif kind == "corner" and values == [corner]:
                pass
            elif kind == "root":
                figures["roots"][values[0]] = (values[1], int(values[2]))
            elif kind == "tree" and values == ["none"]:
                figures["tree"] = False
            elif kind == "sinks":
                clock, count, earliest, first_pin, latest, last_pin, mean = values
                figures["sinks"][clock] = (int(count), float(earliest), first_pin, float(latest), last_pin,
                                           float(mean))
            elif kind == "pairs" and len(values) == 3 and values[2] == "0":
                figures["pairs"][(values[0], values[1])] = None
            elif kind == "pairs":
                launch, capture, count, skew, start, end, offset, divided = values
                figures["pairs"][(launch, capture)] = (int(count), float(skew), start, end, float(offset), divided)
            elif kind == "done" and not values:
                figures["done"] = True
            else:
                raise ValueError
        except ValueError:
            raise Unparsed(f"{corner}: unparsed result line: {' '.join(record)}")
    if figures["parasitics"] is None:
        raise Unparsed(f"{corner}: no parasitics line")
    if figures["tree"] and not figures["done"]:
        raise Unparsed(f"{corner}: the results end early")
    if figures["tree"] and (set(figures["sinks"]) != set(INSERTION_LIMIT_PS) or len(figures["pairs"]) != 6):
        raise Unparsed(f"{corner}: results for {len(figures['sinks'])} clocks and {len(figures['pairs'])} clock pairs")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    timing_run.add_design_arguments(parser, "build/flow/final.def")
    parser.add_argument("--build-dir", default="build/checks/clock_tree")
    args = parser.parse_args()

    try:
        records = timing_run.run_corners("clock_tree.tcl", CORNERS, args, args.build_dir)
        figures = {corner: read_records(corner, records[corner]) for corner in CORNERS}
    except (timing_run.CannotRun, Unparsed) as error:
        print(f"FAIL: cannot measure the clock trees: {error}")
        return 2

    print(f"design {args.netlist or args.def_file}")
    for corner in CORNERS:
        print(f"{corner} parasitics: {figures[corner]['parasitics']}")
    misses = []
    for corner in CORNERS:
        if not figures[corner]["tree"]:
            for clock, (root, loads) in figures[corner]["roots"].items():
                print(f"{corner} {clock}: root {root} drives {loads} pins")
            misses.append(f"{corner}: no clock tree is built, so there is nothing to measure")
    if misses:
        for miss in misses:
            print(f"FAIL: {miss}")
        return 1

    print()
    print(f"{'corner':6} {'clock or pair':22} {'sinks/pairs':>11} {'min ps':>8} {'max ps':>8} {'skew ps':>8} "
          f"{'limit ps':>9}  result")
    for corner in CORNERS:
        for clock, (count, earliest, first_pin, latest, last_pin, mean) in figures[corner]["sinks"].items():
            skew = latest - earliest
            result = []
            if latest > INSERTION_LIMIT_PS[clock]:
                result.append("insertion")
                misses.append(f"{corner} {clock}: insertion {latest:.1f} ps at {last_pin}, above "
                              f"{INSERTION_LIMIT_PS[clock]:g} ps")
            if skew > SKEW_LIMIT_PS:
                result.append("skew")
                misses.append(f"{corner} {clock}: skew {skew:.1f} ps between {first_pin} and {last_pin}, above "
                              f"{SKEW_LIMIT_PS:g} ps")
            print(f"{corner:6} {clock:22} {count:11d} {earliest:8.1f} {latest:8.1f} {skew:8.1f} "
                  f"{INSERTION_LIMIT_PS[clock]:4g}/{SKEW_LIMIT_PS:<4g}  {'MISS ' + ', '.join(result) if result else 'ok'}")
        for (launch, capture), pair in figures[corner]["pairs"].items():
            name = f"{launch} -> {capture}"
            if pair is None:
                print(f"{corner:6} {name:22} {0:11d} {'':>8} {'':>8} {'':>8} {CROSSING_SKEW_LIMIT_PS:9g}  no pairs")
                continue
            count, skew, start, end, offset, divided = pair
            result = "ok"
            if abs(skew) > CROSSING_SKEW_LIMIT_PS:
                result = "MISS"
                misses.append(f"{corner} {name}: skew {skew:.1f} ps from {start} to {end}, above "
                              f"{CROSSING_SKEW_LIMIT_PS:g} ps")
            elif abs(offset) > CROSSING_AIM_PS:
                result = f"ok, {divided} is {offset:+.1f} ps from the core mean"
            print(f"{corner:6} {name:22} {count:11d} {'':>8} {'':>8} {skew:8.1f} {CROSSING_SKEW_LIMIT_PS:9g}  {result}")

    print()
    for miss in misses:
        print(f"FAIL: {miss}")
    if misses:
        return 1
    print("PASS: insertion delay and skew within their limits at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
