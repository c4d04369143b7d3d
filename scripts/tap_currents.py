#!/usr/bin/env python3
"""Current through each supply tap of a level, from a sign-off run's current files and the level's DEF."""

import argparse
import csv
import re
import sys
from pathlib import Path

from check_taps import read_die, read_taps

NETS = ("VDD", "VDD_TRK", "VSS")


def layer_limit(lef_path, layer):
    """DC current limit of a layer in mA per um of width, from a technology LEF."""
    text = Path(lef_path).read_text()
    block = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.M | re.S)
    if not block:
        raise ValueError(f"{lef_path}: no layer {layer}")
    limit = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)", block.group(1))
    if not limit:
        raise ValueError(f"{lef_path}: layer {layer} has no DC current limit")
    return float(limit.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="ir folder of a sign-off run, with NET.current.csv")
    parser.add_argument("def_file", help="DEF of the same layout, with the tap pins")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layer's DC limit")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's power")
    args = parser.parse_args()

    die = read_die(args.def_file)
    taps = [tap for tap in read_taps(args.def_file) if tap[0] in NETS]
    if not taps:
        print(f"tap currents: no supply pin in {args.def_file}")
        return 1

    # Sum the current of the wires that cross each pin's inner end, on the pin's layer
    faults = 0
    print(f"{'rail':8} {'edge':5} {'x (um)':>9} {'width':>6} {'mA':>7} {f'mA x{args.scale}':>9} "
          f"{'mA/um':>6} {'limit':>6}")
    for net in NETS:
        pins = [tap for tap in taps if tap[0] == net]
        currents = [0.0] * len(pins)
        crossings = [0] * len(pins)
        lines = []
        for _, layer, x1, y1, x2, y2 in pins:
            if y2 >= die[3]:
                lines.append(("north", y1))
            elif y1 <= die[1]:
                lines.append(("south", y2))
            else:
                print(f"FAULT: the {net} pin ({x1}, {y1}) to ({x2}, {y2}) meets neither the north nor the south edge")
                faults += 1
                lines.append((None, None))
        path = Path(args.ir_dir) / f"{net}.current.csv"
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or header[-1] != "Current" or len(header) != 7:
                raise ValueError(f"{path}: not a current file (header {header})")
            for row in reader:
                if len(row) != 7:
                    raise ValueError(f"{path}: {len(row)} fields in {row}")
                if row[0] != row[3]:
                    continue
                ax, ay, bx, by, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
                for index, ((_, layer, x1, _, x2, _), (_, line)) in enumerate(zip(pins, lines)):
                    if line is None or row[0] != layer:
                        continue
                    if min(ay, by) < line < max(ay, by) and x1 <= ax <= x2 and x1 <= bx <= x2:
                        currents[index] += abs(amps)
                        crossings[index] += 1
        for (_, layer, x1, _, x2, _), (edge, _), amps, count in zip(pins, lines, currents, crossings):
            if edge is None:
                continue
            if count == 0:
                print(f"FAULT: no {layer} wire of {net} crosses the inner end of the pin at x = {x1} to {x2} um")
                faults += 1
                continue
            limit = layer_limit(args.lef, layer)
            width = x2 - x1
            milliamps = amps * 1e3
            print(f"{net:8} {edge:5} {(x1 + x2) / 2:9.2f} {width:6.1f} {milliamps:7.2f} {milliamps * args.scale:9.2f} "
                  f"{milliamps * args.scale / width:6.2f} {limit:6.1f}")
            if milliamps * args.scale / width > limit:
                print(f"FAULT: the {net} tap at x = {(x1 + x2) / 2:.2f} um passes the layer's limit")
                faults += 1
        print(f"{net:8} all taps {sum(currents) * 1e3:.2f} mA")
    print(f"tap currents: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
