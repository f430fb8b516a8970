#!/usr/bin/env python3
"""Write the pin file of erx from its routed DEF: every signal port with its edge, layer and place."""

import argparse
import csv
import pathlib
import re
import sys

import def_pins

COLUMNS = ["port", "direction", "edge", "layer", "x_um", "y_um", "bus", "bit"]


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    touching = [name for name, hit in (("south", y1 <= die[1]), ("north", y2 >= die[3]),
                                       ("west", x1 <= die[0]), ("east", x2 >= die[2])) if hit]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def rows(design):
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise def_pins.Unreadable(f"port {name} has {len(pin['shapes'])} shapes, the pin file takes one")
        layer, rect = pin["shapes"][0]
        match = re.match(r"(.+)\[(\d+)\]$", name)
        yield {
            "port": name,
            "direction": pin["direction"].lower(),
            "edge": edge_of(rect, design["die"]),
            "layer": layer,
            "x_um": f"{(rect[0] + rect[2]) / 2:.3f}",
            "y_um": f"{(rect[1] + rect[3]) / 2:.3f}",
            "bus": match.group(1) if match else "",
            "bit": match.group(2) if match else "",
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("-o", "--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    try:
        table = sorted(rows(def_pins.read(args.def_file)), key=lambda row: (row["edge"], float(row["x_um"]),
                                                                            float(row["y_um"])))
    except (def_pins.Unreadable, OSError) as error:
        print(f"FAIL: cannot write the pin file: {error}")
        return 2
    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, COLUMNS)
        writer.writeheader()
        writer.writerows(table)
    print(f"wrote {args.out}: {len(table)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
