#!/usr/bin/env python3
# Views check

import argparse
import csv
import re
import sys
from pathlib import Path

GDS_HEADER = b"\x00\x06\x00\x02"
GDS_END = b"\x00\x04\x04\x00"


def read_text(path):
    return path.read_text(errors="replace")


def check_gds(path, level):
    data = path.read_bytes()
    faults = []
    if not data.startswith(GDS_HEADER):
        faults.append("no GDS header record")
    if GDS_END not in data[-4096:]:
        faults.append("no end of library record")
    if level.encode() not in data:
        faults.append(f"no structure {level}")
    return faults


def lef_pin(text, name):
    match = re.search(rf"^\s*PIN {re.escape(name)}\s*$(.*?)^\s*END {re.escape(name)}\s*$", text, re.M | re.S)
    return match.group(1) if match else None


def check_lef(path, level, supplies):
    text = read_text(path)
    faults = []
    if not re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M):
        faults.append(f"no MACRO {level}")
    if not re.search(rf"^END {re.escape(level)}\s*$", text, re.M):
        faults.append(f"no END {level}")
    if not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", text, re.M):
        faults.append("no SIZE")
    if not re.search(r"^\s*OBS\s*$", text, re.M):
        faults.append("no obstructions")
    signals = len(re.findall(r"^\s*USE SIGNAL ;", text, re.M))
    if not signals:
        faults.append("no signal pins")
    uses = set()
    for name, layer in supplies.items():
        body = lef_pin(text, name)
        if body is None:
            faults.append(f"no supply pin {name}")
            continue
        use = re.search(r"USE (POWER|GROUND) ;", body)
        if not use:
            faults.append(f"pin {name} is no supply pin")
        else:
            uses.add(use.group(1))
        if not re.search(rf"LAYER {re.escape(layer)} ;\s*RECT", body):
            faults.append(f"pin {name} has no shape on {layer}")
    if uses != {"POWER", "GROUND"}:
        faults.append("supply pins lack a power or a ground")
    return faults


def check_liberty(path, level, supplies):
    text = read_text(path)
    faults = []
    if not re.search(r"^\s*library\s*\(", text, re.M):
        faults.append("no library(")
    if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(level)}"?\s*\)', text, re.M):
        faults.append(f"no cell({level})")
    if not re.search(r"^\s*pin\s*\(", text, re.M):
        faults.append("no pin(")
    if not re.search(r"^\s*timing\s*\(", text, re.M):
        faults.append("no timing(")
    for name in supplies:
        if not re.search(rf'^\s*pg_pin\s*\(\s*"?{re.escape(name)}"?\s*\)', text, re.M):
            faults.append(f"no pg_pin({name})")
    return faults


def check_spef(path, level):
    faults = []
    nets = ends = 0
    design = None
    with path.open(errors="replace") as handle:
        first = handle.readline()
        if not first.startswith("*SPEF"):
            faults.append("no *SPEF header")
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif design is None and line.startswith("*DESIGN"):
                design = line.split(None, 1)[1].strip().strip('"')
    if design != level:
        faults.append(f"*DESIGN is {design}, not {level}")
    if not nets:
        faults.append("no *D_NET")
    elif ends != nets:
        faults.append(f"{nets} *D_NET but {ends} *END")
    return faults


def check_verilog(path, level, supplies, with_supplies):
    text = read_text(path)
    faults = []
    if not re.search(rf"^module {re.escape(level)}\s*\(", text, re.M):
        faults.append(f"no module {level}")
    if not re.search(r"^endmodule", text, re.M):
        faults.append("no endmodule")
    if len(re.findall(r"^\s*\w+ \S+ \(", text, re.M)) < 1:
        faults.append("no instances")
    for name in supplies:
        declared = re.search(rf"^\s*inout {re.escape(name)};", text, re.M) is not None
        if with_supplies and not declared:
            faults.append(f"no supply port {name}")
        if not with_supplies and declared:
            faults.append(f"supply port {name} in the netlist without supplies")
    return faults


def check_sdc(path):
    commands = set()
    helpers = set()
    for line in read_text(path).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands.add(line.split()[0])
        helpers.update(re.findall(r"\b(?:at_mean_arrival|mean_clock_arrival)\b", line))
    faults = []
    for command in ("create_clock", "set_propagated_clock"):
        if command not in commands:
            faults.append(f"no {command}")
    for word in sorted(helpers | ({"source"} & commands)):
        faults.append(f"still calls {word}, so it is not standalone")
    return faults


def check_upf(path, level):
    text = read_text(path)
    faults = []
    if not re.search(rf"^set_design_top {re.escape(level)}\s*$", text, re.M):
        faults.append(f"no set_design_top {level}")
    if not re.search(r"^create_power_domain ", text, re.M):
        faults.append("no create_power_domain")
    return faults


def parse_level(spec):
    """LEVEL[=CELL]:MODE,...:PIN=LAYER,...: the views' folder and file name, the cell they hold
    (the level's name unless given), the modes and the supply pins."""
    try:
        name, modes, supplies = spec.split(":")
        level, _, cell = name.partition("=")
        pins = dict(pair.split("=") for pair in supplies.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"{spec}: want LEVEL[=CELL]:MODE,...:PIN=LAYER,...")
    if not level or not modes or not pins:
        raise argparse.ArgumentTypeError(f"{spec}: want LEVEL[=CELL]:MODE,...:PIN=LAYER,...")
    return level, cell or level, modes.split(","), pins


def check_spares(path):
    """Spare list: a header and at least one placed spare cell."""
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0][:3] != ["instance", "cell", "group"]:
        return ["no spare list header"]
    cells = [row for row in rows[1:] if len(row) == 6 and row[0].startswith("spare_")]
    if not cells or len(cells) != len(rows) - 1:
        return [f"{len(rows) - 1} rows, {len(cells)} spare cells"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Checks that every view of each level is there and well formed.")
    parser.add_argument("--dir", required=True, type=Path, help="views folder, one subfolder a level")
    parser.add_argument("--corners", required=True, help="corners, with commas between them")
    parser.add_argument("levels", nargs="+", type=parse_level, help="LEVEL[=CELL]:MODE,...:PIN=LAYER,...")
    args = parser.parse_args()
    corners = args.corners.split(",")

    total = 0
    faults = 0
    for level, cell, modes, supplies in args.levels:
        folder = args.dir / level
        expected = [
            (f"{level}.gds", lambda path: check_gds(path, cell)),
            (f"{level}.lef", lambda path: check_lef(path, cell, supplies)),
            (f"{level}.v", lambda path: check_verilog(path, cell, supplies, False)),
            (f"{level}.pg.v", lambda path: check_verilog(path, cell, supplies, True)),
            (f"{level}.upf", lambda path: check_upf(path, cell)),
            (f"{level}_spares.csv", check_spares),
        ]
        expected += [(f"{level}_{corner}.lib", lambda path: check_liberty(path, cell, supplies)) for corner in corners]
        expected += [(f"{level}_{corner}.spef", lambda path: check_spef(path, cell)) for corner in corners]
        expected += [(f"{level}_{mode}.sdc", check_sdc) for mode in modes]

        level_faults = 0
        for name, check in expected:
            path = folder / name
            if not path.is_file():
                found = ["missing"]
            elif path.stat().st_size == 0:
                found = ["empty"]
            else:
                found = check(path)
            for fault in found:
                print(f"FAULT {path}: {fault}")
            level_faults += len(found)
        total += len(expected)
        faults += level_faults
        print(f"views check: {level}: {len(expected)} files, {level_faults} faults")

    if faults:
        print(f"views check FAIL: {faults} faults in {total} files")
        return 1
    print(f"views check PASS: {total} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
