#!/usr/bin/env python3
"""Supply sources of a sign-off configuration against the taps of a DEF."""

import argparse
import re
import sys
import tomllib

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PORT_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_die(path):
    """Die area of a DEF in um: x1, y1, x2, y2."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    return [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]


def read_taps(path):
    """Rectangles in um of each net's pins, by layer."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    taps = []
    for block in section.split(";"):
        pin = PIN.search(block)
        if not pin:
            continue
        layers = PORT_LAYER.findall(block)
        places = PLACED.findall(block)
        # One placement may carry every shape of a port
        if len(places) == 1:
            places = places * len(layers)
        if len(places) != len(layers):
            raise ValueError(f"{pin.group(1)}: {len(layers)} shapes against {len(places)} placements")
        for (layer, x1, y1, x2, y2), (x, y, orient) in zip(layers, places):
            if orient not in ("N", "FN", "S", "FS"):
                print(f"{pin.group(1)}: orientation {orient} is not read", file=sys.stderr)
                continue
            dx = [int(x1), int(x2)]
            dy = [int(y1), int(y2)] if orient in ("N", "FN") else [-int(y1), -int(y2)]
            if orient in ("S", "FN"):
                dx = [-value for value in dx]
            taps.append((pin.group(2), layer,
                         (int(x) + min(dx)) / units, (int(y) + min(dy)) / units,
                         (int(x) + max(dx)) / units, (int(y) + max(dy)) / units))
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("def_file", help="placed or routed DEF of the same level")
    args = parser.parse_args()

    with open(args.config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    taps = read_taps(args.def_file)

    # Find each source on a pin of its net and layer
    faults = 0
    for net, points in sources.items():
        for layer, x, y in points:
            hits = [tap for tap in taps if tap[0] == net and tap[1] == layer
                    and tap[2] <= x <= tap[4] and tap[3] <= y <= tap[5]]
            if hits:
                print(f"{net} at ({x}, {y}) on {layer}: on a tap")
            else:
                faults += 1
                print(f"FAULT: {net} at ({x}, {y}) on {layer} lies on no tap of the net")
    # Feed every tap of a net with sources
    for net, layer, x1, y1, x2, y2 in taps:
        if net not in sources:
            continue
        if not any(point[0] == layer and x1 <= point[1] <= x2 and y1 <= point[2] <= y2
                   for point in sources[net]):
            faults += 1
            print(f"FAULT: the {net} tap ({x1}, {y1}) to ({x2}, {y2}) on {layer} has no source")
    print(f"taps: {faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
