#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# overflow_map.py : global-route overflow in squares of the core
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

ENTRY = re.compile(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("--square", type=float, default=20.0, help="side of a square in um")
    args = parser.parse_args()

    text = open(args.report).read()
    entries = text.count("violation type:")
    squares = Counter()
    total = 0
    for match in ENTRY.finditer(text):
        overflow = int(match.group(3))
        x = int(float(match.group(4)) // args.square * args.square)
        y = int(float(match.group(5)) // args.square * args.square)
        squares[(x, y)] += overflow
        total += overflow
    parsed = sum(1 for _ in ENTRY.finditer(text))
    if parsed != entries:
        sys.exit(f"overflow_map: {entries - parsed} of {entries} entries not parsed")

    print(f"overflow_map: {entries} overflowed edges, total overflow {total}, squares of {args.square:g} um")
    if not squares:
        return 0
    columns = range(min(x for x, _ in squares), max(x for x, _ in squares) + 1, int(args.square))
    rows = range(max(y for _, y in squares), min(y for _, y in squares) - 1, -int(args.square))
    print("  y\\x " + "".join(f"{x:6d}" for x in columns))
    for y in rows:
        print(f"{y:6d} " + "".join(f"{squares.get((x, y), 0):6d}" for x in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
