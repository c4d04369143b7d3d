#!/usr/bin/env python3
"""Print sign-off supply sources at both ends of every edge-reaching supply pin of a DEF."""

import argparse
import re
import sys

from check_taps import read_taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--nets", default="VDD,VDD_TRK,VSS", help="supply nets, comma separated")
    parser.add_argument("--inset", type=float, default=1.0, help="distance of each point from the edge, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    taps = read_taps(args.def_file)

    # Take each pin shape that spans the die from west to east, and feed both its ends
    print(f"# Written by scripts/supply_sources.py from {args.def_file}")
    for net in args.nets.split(","):
        points = []
        for name, layer, x1, y1, x2, y2 in taps:
            if name == net and x1 <= die[0] and x2 >= die[2]:
                y = round((y1 + y2) / 2, 3)
                points.append(f'["{layer}", {die[0] + args.inset}, {y}]')
                points.append(f'["{layer}", {die[2] - args.inset}, {y}]')
        if not points:
            print(f"supply sources: no pin of {net} spans the die", file=sys.stderr)
            return 1
        print(f"sources.{net} = [" + ", ".join(points) + "]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
