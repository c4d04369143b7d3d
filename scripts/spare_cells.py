#!/usr/bin/env python3
"""Spare cell groups of a level: their places, and how far logic lies from them."""

import argparse
import collections
import csv
import math
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|tie|antenna)")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
GATES = ("sdfrbpq_1", "mux2_1", "nand2_1", "nor2_1", "and2_1", "or2_1", "xor2_1", "xnor2_1", "inv_1", "buf_4")


def read_def(path):
    """Units, cell sizes are not needed: components as (name, cell, x, y, orient) in um."""
    units = None
    components = []
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                    if not match:
                        raise ValueError(f"unparsed component: {text}")
                    placed = PLACEMENT.search(text)
                    if not placed:
                        raise ValueError(f"unplaced component: {text}")
                    name = match.group(1).replace("\\", "")
                    components.append((name, match.group(2), int(placed.group(2)), int(placed.group(3)),
                                       placed.group(4)))
    if units is None or not components:
        raise ValueError(f"{path}: no units or no components")
    return [(name, cell, x / units, y / units, orient) for name, cell, x, y, orient in components]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, required=True,
                        help="largest distance in um allowed from a logic cell to the nearest group's centre")
    parser.add_argument("--share", type=float, default=1.5,
                        help="least share of the logic cells in spare gates, percent")
    parser.add_argument("--list", help="CSV of every spare cell and its place")
    args = parser.parse_args()

    label = f"spare cells {args.level}"
    faults = []
    try:
        components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"{label}: FAULT: {error}")
        print(f"{label} FAIL")
        return 1

    # Sort spares into groups
    groups = collections.defaultdict(list)
    logic = []
    buffers = 0
    for name, cell, x, y, orient in components:
        spare = SPARE.match(name)
        if spare:
            groups[int(spare.group(1))].append((name, cell, x, y, orient))
        elif cell.startswith("sg13g2_") and not NOT_LOGIC.match(cell):
            logic.append((name, x, y))
            buffers += bool(BUFFERS.match(cell))
    print(f"{label}: {len(groups)} groups, {len(logic)} logic cells in {args.def_file}")
    if not groups:
        faults.append("no spare group")
    if not logic:
        faults.append("no logic cell")

    # Check that every group is whole
    gates = 0
    ties = 0
    diodes = 0
    centres = {}
    for group, members in sorted(groups.items()):
        kinds = collections.Counter(cell.removeprefix("sg13g2_") for _, cell, _, _, _ in members)
        missing = [gate for gate in GATES if kinds[gate] == 0]
        if missing:
            faults.append(f"group {group} lacks {', '.join(missing)}")
        gates += sum(kinds[gate] for gate in GATES)
        ties += kinds["tielo"]
        diodes += kinds["antennanp"]
        xs = [x for _, _, x, _, _ in members]
        ys = [y for _, _, _, y, _ in members]
        centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))
        spread = max(max(xs) - min(xs), max(ys) - min(ys))
        print(f"{label}: group {group:2d} at ({centres[group][0]:8.1f}, {centres[group][1]:8.1f}) um, "
              f"{len(members)} cells within {spread:.1f} um")
    gating = len(logic) - buffers
    share = 100.0 * gates / max(gating, 1)
    print(f"{label}: {gates} spare gates and flops, {ties} tie cells, {diodes} diodes; "
          f"spare gates {share:.2f}% of {gating} logic cells without buffers")
    if share < args.share:
        faults.append(f"spare gates {share:.2f}% of the logic cells, under {args.share}%")

    # Find the logic cell farthest from every group
    if centres and logic:
        points = list(centres.values())
        farthest = max(((min(math.hypot(x - px, y - py) for px, py in points), name, x, y)
                        for name, x, y in logic))
        distance, name, x, y = farthest
        print(f"{label}: farthest logic cell {name} at ({x:.1f}, {y:.1f}) um, {distance:.1f} um from a group "
              f"(bound {args.reach:.0f} um)")
        if distance > args.reach:
            faults.append(f"{name} lies {distance:.1f} um from the nearest group, over {args.reach:.0f} um")

    # List the spares for integration
    if args.list:
        with open(args.list, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["instance", "cell", "group", "x_um", "y_um", "orientation"])
            for group, members in sorted(groups.items()):
                for name, cell, x, y, orient in sorted(members):
                    writer.writerow([name, cell, group, f"{x:.2f}", f"{y:.2f}", orient])
        print(f"{label}: wrote {args.list}")

    for fault in faults:
        print(f"{label}: FAULT: {fault}")
    print(f"{label} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
