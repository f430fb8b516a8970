#!/usr/bin/env python3
"""Hold the LEF abstract of erx to its routed DEF: outline, pins, supply straps and obstructions."""

import argparse
import re
import sys

import def_pins

OBSTRUCTED = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ("M8", "M9")
# LEF writes microns to three places, the DEF counts in thousandths.
TOLERANCE = 0.0015


class Unreadable(Exception):
    pass


def read_lef(path, cell):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no MACRO {cell}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: {cell} has no SIZE")
    lef = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obstructions": {}}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        lef["pins"][name] = {"direction": direction.group(1) if direction else "",
                             "use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin)}
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if obstructions:
        for layer, rect in shapes(obstructions.group(1)):
            lef["obstructions"].setdefault(layer, []).append(rect)
    return lef


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def covers(rects, area):
    return any(r[0] <= area[0] + TOLERANCE and r[1] <= area[1] + TOLERANCE and r[2] >= area[2] - TOLERANCE
               and r[3] >= area[3] - TOLERANCE for r in rects)


def faults(lef, design):
    found = []
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if not same(lef["size"], (width, height)):
        found.append(f"SIZE {lef['size'][0]} BY {lef['size'][1]} is not the die, {width} by {height}")
    offset = (die[0], die[1], die[0], die[1])

    # SIGNAL PINS
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in lef["pins"]:
            found.append(f"port {name} has no pin")
            continue
        got = lef["pins"][name]
        if got["direction"] != pin["direction"]:
            found.append(f"pin {name} is {got['direction']}, the layout has {pin['direction']}")
        built = [(layer, tuple(a - b for a, b in zip(rect, offset))) for layer, rect in pin["shapes"]]
        if len(got["shapes"]) != len(built) or not all(
                any(layer == other_layer and same(rect, other) for other_layer, other in got["shapes"])
                for layer, rect in built):
            found.append(f"pin {name} is {got['shapes']}, the layout has it at {built}")
    for name in sorted(set(lef["pins"]) - set(design["pins"])):
        found.append(f"pin {name} is no port of the layout")

    # SUPPLY PINS
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        got = lef["pins"].get(name)
        if not got:
            found.append(f"supply {name} has no pin")
            continue
        if got["use"] != pin["use"]:
            found.append(f"supply pin {name} has USE {got['use']}, the layout {pin['use']}")
        expected = {layer: [] for layer in SUPPLY_LAYERS}
        for layer, rect in pin["shapes"]:
            expected.setdefault(layer, []).append(tuple(a - b for a, b in zip(rect, offset)))
        for layer, rects in design["straps"].get(name, {}).items():
            expected.setdefault(layer, []).extend(tuple(a - b for a, b in zip(rect, offset)) for rect in rects)
        for layer in SUPPLY_LAYERS:
            if not expected[layer]:
                found.append(f"the layout has no {layer} shapes of {name}")
        for layer, rects in sorted(expected.items()):
            shown = [rect for other, rect in got["shapes"] if other == layer]
            missing = [rect for rect in rects if not any(same(rect, other) for other in shown)]
            extra = [rect for rect in shown if not any(same(rect, other) for other in rects)]
            if missing:
                found.append(f"supply pin {name} lacks {len(missing)} of the {len(rects)} {layer} straps, "
                             f"first {missing[0]}")
            if extra:
                found.append(f"supply pin {name} has {len(extra)} {layer} shapes that the layout lacks")
        for layer in sorted({layer for layer, _ in got["shapes"]} - set(expected)):
            found.append(f"supply pin {name} has shapes on {layer}, where the layout has none")

    # OBSTRUCTIONS
    outline = (0.0, 0.0, width, height)
    for layer in OBSTRUCTED:
        if not covers(lef["obstructions"].get(layer, []), outline):
            found.append(f"{layer} is not obstructed over the whole die")
    for layer in sorted(set(lef["obstructions"]) - set(OBSTRUCTED)):
        found.append(f"{layer} is obstructed, though only M1 to M7 may be")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--cell", default="erx")
    args = parser.parse_args()
    try:
        design = def_pins.read(args.def_file, strap_layers=SUPPLY_LAYERS)
        lef = read_lef(args.lef, args.cell)
    except (Unreadable, def_pins.Unreadable, OSError, ValueError) as error:
        print(f"FAIL: cannot check the abstract: {error}")
        return 2
    found = faults(lef, design)
    for fault in found:
        print(f"FAULT {fault}")
    signals = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    supply = {name: sorted({layer for layer, _ in pin["shapes"]}) for name, pin in lef["pins"].items()
              if pin["use"] in ("POWER", "GROUND")}
    print(f"SIZE {lef['size'][0]} BY {lef['size'][1]}, {signals} signal pins, supply "
          + ", ".join(f"{name} on {' '.join(layers)}" for name, layers in sorted(supply.items()))
          + f", obstructions on {' '.join(sorted(lef['obstructions']))}: {len(found)} faults")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
