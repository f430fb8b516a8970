#!/usr/bin/env python3
"""Write a copy of an RTL file with a mutant planted by exact text edits."""

import argparse
import json
import os
import sys


def plant(source, edits):
    for number, edit in enumerate(edits, 1):
        count = source.count(edit["find"])
        if count != 1:
            raise ValueError(f"edit {number} matches {count} times, not once: {edit['find']!r}")
        source = source.replace(edit["find"], edit["replace"])
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", help="JSON file: rtl, then edits of find and replace texts")
    parser.add_argument("output")
    parser.add_argument("--source", default=".",
                        help="folder that the mutant's rtl path is read from (default: here)")
    args = parser.parse_args()

    with open(args.mutant) as handle:
        mutant = json.load(handle)
    with open(os.path.join(args.source, mutant["rtl"])) as handle:
        source = handle.read()
    try:
        planted = plant(source, mutant["edits"])
    except ValueError as error:
        print(f"plant_mutant: {args.mutant}: {error}", file=sys.stderr)
        return 1
    if planted == source:
        print(f"plant_mutant: {args.mutant}: no change", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(planted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
