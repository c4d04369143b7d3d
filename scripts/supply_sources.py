#!/usr/bin/env python3
"""Print sign-off supply sources, one at the die's edge on each supply tap pin of a DEF."""

import argparse
import sys

from check_taps import read_die, read_taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--nets", default="VDD,VDD_TRK,VSS", help="supply nets, comma separated")
    parser.add_argument("--inset", type=float, default=1.0, help="distance of each point from the edge, um")
    parser.add_argument("--taps", type=int, default=4, help="tap pins wanted on each net")
    args = parser.parse_args()

    die = read_die(args.def_file)
    taps = read_taps(args.def_file)

    # Feed each pin that meets the north or the south edge at its middle, just inside the edge
    print(f"# Written by scripts/supply_sources.py from {args.def_file}")
    for net in args.nets.split(","):
        points = []
        for name, layer, x1, y1, x2, y2 in taps:
            if name != net:
                continue
            x = round((x1 + x2) / 2, 3)
            if y2 >= die[3]:
                points.append(f'["{layer}", {x}, {round(die[3] - args.inset, 3)}]')
            elif y1 <= die[1]:
                points.append(f'["{layer}", {x}, {round(die[1] + args.inset, 3)}]')
            else:
                print(f"supply sources: the {net} pin ({x1}, {y1}) to ({x2}, {y2}) meets neither the north"
                      " nor the south edge", file=sys.stderr)
                return 1
        if len(points) != args.taps:
            print(f"supply sources: {len(points)} pins of {net}, {args.taps} wanted", file=sys.stderr)
            return 1
        print(f"sources.{net} = [" + ", ".join(points) + "]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
