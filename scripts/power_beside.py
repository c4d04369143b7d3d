#!/usr/bin/env python3
"""Power of two outlines of the top side by side, by kind and by unit, from their power reports.

Reads the LEVEL.csv that scripts/power_report.py writes for each outline's sign-off run and
prints, for every kind and unit that either has, the total and the buffers that drive the unit's
nets (its repeaters) in each outline and the difference. The totals of both must be there, and
every kind and unit row must hold a figure, or the comparison fails.
"""

import argparse
import csv
import sys


def read_report(path):
    """Kinds and units of one report: {section: {item: {field: value}}}, and the block's total."""
    sections = {"kind": {}, "unit": {}}
    total = None
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0][:5] != ["level", "section", "item", "field", "value"]:
        raise ValueError(f"{path}: not a power report (no header)")
    for row in rows[1:]:
        if len(row) != 5:
            raise ValueError(f"{path}: unparsed row {row}")
        _, section, item, field, value = row
        if section in sections:
            sections[section].setdefault(item, {})[field] = value
        elif section == "totals" and item == "total" and field == "table mW":
            total = float(value)
    if total is None or not sections["kind"] or not sections["unit"]:
        raise ValueError(f"{path}: no total, kinds or units")
    return sections, total


def figure(entry, field):
    if entry is None:
        return 0.0
    if field not in entry:
        raise ValueError(f"no {field} in {entry}")
    return float(entry[field])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base outline's LEVEL.csv")
    parser.add_argument("other", help="the other outline's LEVEL.csv")
    parser.add_argument("--names", default="base,compact", help="the two outlines' names, comma separated")
    parser.add_argument("-o", "--output", help="reStructuredText file to write as well")
    args = parser.parse_args()
    names = args.names.split(",")
    try:
        base, base_total = read_report(args.base)
        other, other_total = read_report(args.other)
        lines = [f"Power by kind and unit, mW at the workload, typical corner: {names[0]} ({args.base}) "
                 f"and {names[1]} ({args.other})", ""]
        for section, fields in (("kind", ["total mW"]), ("unit", ["total mW", "buffers mW"])):
            items = list(base[section]) + [item for item in other[section] if item not in base[section]]
            lines += [f".. list-table:: By {section}", "   :header-rows: 1", ""]
            header = [section]
            for field in fields:
                label = "repeaters" if field == "buffers mW" else "total"
                header += [f"{names[0]} {label}", f"{names[1]} {label}", "difference"]
            lines += [f"   * - {header[0]}"] + [f"     - {cell}" for cell in header[1:]]
            for item in items:
                cells = [item]
                for field in fields:
                    first = figure(base[section].get(item), field)
                    second = figure(other[section].get(item), field)
                    cells += [f"{first:.3f}", f"{second:.3f}", f"{second - first:+.3f}"]
                lines += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
            lines.append("")
        lines.append(f"Block: {names[0]} {base_total:.3f} mW, {names[1]} {other_total:.3f} mW, "
                     f"difference {other_total - base_total:+.3f} mW.")
    except (OSError, ValueError) as error:
        print(f"power beside FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    print("power beside PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
