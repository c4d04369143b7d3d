#!/usr/bin/env python3
"""Clock tree power"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Power of a clock tree's cells from a sign-off run's per-instance power table")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power check")
    parser.add_argument("--cells", required=True, help="clock tree cells, one instance name a line")
    args = parser.parse_args()

    try:
        with open(args.cells) as handle:
            cells = [line.strip() for line in handle if line.strip()]
        with open(args.power, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"clock power: {error}")
    if not cells:
        sys.exit(f"clock power: no cells in {args.cells}")
    if not rows or rows[0][:2] != ["instance", "cell"] or "total_w" not in rows[0]:
        sys.exit(f"clock power: {args.power} has no instance table header")

    # Sum the table, whose partitions stand at zero since sign-off reports a macro's power apart
    column = rows[0].index("total_w")
    power = {}
    total = 0.0
    for number, row in enumerate(rows[1:], start=2):
        try:
            value = float(row[column])
        except (IndexError, ValueError):
            sys.exit(f"clock power: {args.power} line {number} unparsed: {row}")
        # Drop escapes, which the cell list has and the table lacks
        power[row[0].replace("\\", "")] = value
        total += value

    # Refuse a partial sum
    missing = [cell for cell in cells if cell.replace("\\", "") not in power]
    if missing:
        sys.exit(f"clock power: {len(missing)} listed cells not in the table, first {missing[0]}")
    tree = sum(power[cell.replace("\\", "")] for cell in cells)
    print(f"clock power: {len(cells)} cells, {tree * 1e3:.3f} mW of the table's {total * 1e3:.3f} mW "
          f"({100 * tree / total:.2f}%)")


if __name__ == "__main__":
    main()
