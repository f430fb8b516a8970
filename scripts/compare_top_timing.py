#!/usr/bin/env python3
"""Compare the port slacks of the top timed with erx's Liberty model against the same top timed flat."""

import argparse
import csv
import sys


class Unreadable(Exception):
    pass


def read(path, check):
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["port", check]:
            raise Unreadable(f"{path}: the columns are not port and {check}")
        slacks = {}
        for row in reader:
            try:
                slacks[row["port"]] = float(row[check])
            except ValueError:
                raise Unreadable(f"{path}: unreadable slack of {row['port']}")
    if not slacks:
        raise Unreadable(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", nargs=2, metavar=("MODEL", "FLAT"), required=True, help="slack tables at SS")
    parser.add_argument("--hold", nargs=2, metavar=("MODEL", "FLAT"), required=True, help="slack tables at FF")
    parser.add_argument("--error", type=float, default=3.0, help="largest difference allowed, in ps")
    args = parser.parse_args()
    try:
        tables = {check: [read(path, side) for path in paths]
                  for check, side, paths in (("setup", "max", args.setup), ("hold", "min", args.hold))}
    except (Unreadable, OSError) as error:
        print(f"FAIL: cannot compare the top's timing: {error}")
        return 2

    faults = []
    worst = {}
    print(f"{'port':16} {'setup model':>12} {'flat':>9} {'hold model':>11} {'flat':>9}")
    ports = list(tables["setup"][1])
    for port in ports:
        figures = []
        for check, (model, flat) in tables.items():
            if port not in model or port not in flat:
                faults.append(f"{port}: no {check} slack in {'the model run' if port not in model else 'the flat run'}")
                figures += ["-", "-"]
                continue
            difference = model[port] - flat[port]
            worst[check] = max(worst.get(check, 0.0), abs(difference))
            if abs(difference) > args.error:
                faults.append(f"{port} {check}: model {model[port]:.2f} ps, flat {flat[port]:.2f} ps, "
                              f"{difference:+.2f} ps apart, more than {args.error} ps")
            figures += [f"{model[port]:.2f}", f"{flat[port]:.2f}"]
        print(f"{port:16} {figures[0]:>12} {figures[1]:>9} {figures[2]:>11} {figures[3]:>9}")
    for check, (model, flat) in tables.items():
        for port in sorted(set(model) - set(ports)):
            faults.append(f"{port}: {check} slack in the model run only")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"largest difference: setup {worst.get('setup', 0):.2f} ps, hold {worst.get('hold', 0):.2f} ps, "
          f"allowed {args.error} ps: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
