#!/usr/bin/env python3
# ============================================================
# frozen_except.py  Except list of the ECO's frozen table
# ============================================================
"""Writes the [frozen] except list of a sign-off configuration between its
marker lines: the fixed patterns given, then every cell that the ECO stage
removed as dead logic, as its removed-cells file names them."""

import argparse
import sys

BEGIN = "# begin except list, written by scripts/frozen_except.py"
END = "# end except list"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True, help="the ECO stage's removed_cells.txt")
    parser.add_argument("--pattern", action="append", default=[])
    args = parser.parse_args()

    removed = [line.strip().replace("\\", "") for line in open(args.removed) if line.strip()]
    lines = open(args.config).read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        sys.exit(f"frozen_except: {args.config} needs one pair of marker lines")
    first = lines.index(BEGIN)
    last = lines.index(END)
    if last < first:
        sys.exit(f"frozen_except: the marker lines of {args.config} are out of order")

    names = args.pattern + removed
    body = ["except = ["] + [f'    "{name}",' for name in names] + ["]"]
    open(args.config, "w").write("\n".join(lines[:first + 1] + body + lines[last:]))
    print(f"frozen_except: {len(args.pattern)} patterns and {len(removed)} removed cells")


if __name__ == "__main__":
    main()
