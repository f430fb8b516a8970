#!/usr/bin/env python3
"""Compare the flow's hold slack at each endpoint with sign-off's, by path class and mode."""

import argparse
import pathlib
import re
import statistics
import sys

ENDPOINT = re.compile(r"^(\S+)(?:\s+\([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")


def flow_slacks(path):
    """Endpoint slacks in ps by mode from the flow's end-format reports, one block a scene."""
    slacks = {"func": {}, "shift": {}}
    mode = None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("scene "):
            mode = "shift" if "shift" in line else "func"
            continue
        match = ENDPOINT.match(line.strip())
        if match and mode:
            slacks[mode][match.group(1)] = float(match.group(4))
    return slacks


def signoff_slacks(path):
    """Endpoint hold slacks in ps, with their startpoints, from a sign-off timing table."""
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "min" and fields[2] in ("hold", "output"):
            slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's endpoint report")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/FF/sta.tsv")
    parser.add_argument("--below-ps", type=float, default=30.0, help="compare endpoints under this sign-off slack")
    args = parser.parse_args()

    try:
        flow = flow_slacks(args.flow)
        signoff = {mode: signoff_slacks(pathlib.Path(args.signoff) / mode / "FF" / "sta.tsv") for mode in flow}
    except OSError as error:
        print(f"FAIL: cannot compare: {error}")
        return 2
    for mode in flow:
        if not flow[mode] or not signoff[mode]:
            print(f"FAIL: cannot compare: no {mode} endpoints in {args.flow if not flow[mode] else args.signoff}")
            return 2

    print(f"flow {args.flow} against sign-off {args.signoff}, endpoints under {args.below_ps:g} ps at sign-off, FF")
    print(f"{'mode':6s} {'class':9s} {'ends':>6s} {'median ps':>10s} {'99% ps':>8s} {'most ps':>8s}  most above sign-off at")
    for mode in ("func", "shift"):
        classes = {"port": [], "internal": []}
        for end, (slack, start) in signoff[mode].items():
            if slack >= args.below_ps or end not in flow[mode]:
                continue
            kind = "port" if "/" not in start or "/" not in end else "internal"
            classes[kind].append((flow[mode][end] - slack, end))
        for kind, differences in classes.items():
            if not differences:
                print(f"{mode:6s} {kind:9s} {0:6d}")
                continue
            differences.sort()
            values = [value for value, _ in differences]
            print(f"{mode:6s} {kind:9s} {len(values):6d} {statistics.median(values):10.2f} "
                  f"{values[len(values) * 99 // 100]:8.2f} {values[-1]:8.2f}  {differences[-1][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
