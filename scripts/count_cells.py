#!/usr/bin/env python3
"""Cell counts by unit and level from flat netlists."""

import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
MACROS = re.compile(r"^(RM_IHPSG13_|trk_part$)")
BUFFERS = re.compile(r"^sg13g2_(buf|tie)")


def read_cells(path):
    """Yield (cell, instance) for each instance of a flat netlist."""
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                yield match.group(1), match.group(2).lstrip("\\")


def unit_of(instance, split):
    """Instance path of the unit, generate scopes and indexes dropped."""
    parts = [re.sub(r"\[\d+\]$", "", part) for part in instance.split(".")[:-1]]
    parts = [part for part in parts if not part.startswith("g_")]
    if not parts:
        return "(own logic)"
    if parts[0] in split and len(parts) > 1:
        return ".".join(parts[:2])
    return parts[0]


def fold_small(counters, share=0.005):
    """Merge units under a share of the level into one row."""
    logic, every = counters
    total = sum(every.values()) or 1
    for unit in [name for name in every if every[name] < share * total and name != "(own logic)"]:
        logic["(small units)"] += logic.pop(unit, 0)
        every["(small units)"] += every.pop(unit)


def count(path, split=()):
    """Logic cells, all cells and macros by unit."""
    logic = collections.Counter()
    every = collections.Counter()
    macros = collections.Counter()
    for cell, instance in read_cells(path):
        unit = unit_of(instance, split)
        if MACROS.match(cell):
            macros[cell] += 1
            continue
        every[unit] += 1
        if not BUFFERS.match(cell):
            logic[unit] += 1
    fold_small((logic, every))
    return logic, every, macros


def table(title, rows):
    """An RST list table."""
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate(rows):
        for column, value in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(value))
    return lines + [""]


def level_rows(logic, every):
    rows = [["Unit", "Logic cells", "All cells"]]
    for unit in sorted(every, key=lambda name: -every[name]):
        rows.append([f"``{unit}``", f"{logic[unit]:,}", f"{every[unit]:,}"])
    rows.append(["total", f"{sum(logic.values()):,}", f"{sum(every.values()):,}"])
    return rows


def sweep(args):
    """Partition size at each setting, against the planned size."""
    rows = [["TAPS", "Logic cells", "All cells", "Interpolator lanes", "Off the plan"]]
    results = []
    for entry in args.sweep:
        setting, path = entry.split("=", 1)
        logic, every, _ = count(path)
        total = sum(logic.values())
        results.append((abs(total - args.target), setting))
        rows.append([setting, f"{total:,}", f"{sum(every.values()):,}", f"{logic['u_lane']:,}",
                     f"{100.0 * (total - args.target) / args.target:+.0f}%"])
    best = min(results)[1]
    lines = ["Partition size by tap count", "===========================", ""]
    lines += [f"Logic cells leave out buffers and tie cells. The plan is {args.target:,} a partition,",
              f"which TAPS = {best} comes nearest.", ""]
    lines += table("Sweep", rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", help="flat netlist of the partition, cells named by module path")
    parser.add_argument("--top", help="flat netlist of the top, partitions as boxes")
    parser.add_argument("--copies", type=int, default=4, help="partitions placed in the top")
    parser.add_argument("--split", nargs="*", default=["u_core"], help="units counted by their own units")
    parser.add_argument("--sweep", nargs="*", help="SETTING=NETLIST pairs of the partition")
    parser.add_argument("--target", type=int, default=16000, help="planned logic cells of the partition")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Compare tap counts
    if args.sweep:
        lines = sweep(args)
        with open(args.output, "w") as output:
            output.write("\n".join(lines))
        print("\n".join(lines))
        return

    part_logic, part_every, part_macros = count(args.part)
    top_logic, top_every, top_macros = count(args.top, args.split)
    part_total = sum(part_logic.values())
    top_total = sum(top_logic.values())

    # Sum the levels as placed and as built once
    lines = ["Cell counts", "===========", ""]
    lines += ["Logic cells leave out buffers and tie cells, as the size check does.", ""]
    lines += table("Levels", [
        ["Level", "Logic cells", "All cells", "Copies", "Logic cells placed"],
        ["``trk_part``", f"{part_total:,}", f"{sum(part_every.values()):,}", args.copies,
         f"{part_total * args.copies:,}"],
        ["``organdy_trk``", f"{top_total:,}", f"{sum(top_every.values()):,}", 1, f"{top_total:,}"],
        ["total", "", "", "", f"{part_total * args.copies + top_total:,}"],
    ])
    lines += table("Partition units", level_rows(part_logic, part_every))
    lines += table("Top units", level_rows(top_logic, top_every))
    macros = part_macros.copy()
    for name in macros:
        macros[name] *= args.copies
    macros.update(top_macros)
    lines += table("Macros placed", [["Macro", "Instances"]] + [[f"``{name}``", n] for name, n in sorted(macros.items())])

    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
