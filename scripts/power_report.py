#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import csv
import glob
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests"))
import netlist  # noqa: E402

TOLERANCE = 0.001
CORNER = "typ_1p20V_25C"
SRAM_LIBERTY_DIR = os.path.join(netlist.KIT_REF, "sg13g2_sram", "lib")
LONG_WIRE_UM = 500.0
TOP_CONSUMERS = 20

# Units by instance name, where * stands for any text
UNITS = {
    "organdy_trk": [
        ("pass-through", ["u_txpass.*"]),
        ("reference generator and NCO", ["u_core.u_refgen.*", "u_core.u_code_loader.*"]),
        ("scheduler", ["u_core.u_scheduler.*", "u_core.u_estimate.*", "u_core.u_slip.*"]),
        ("repeaters", ["u_core.g_part[*].u_repeater.*"]),
        ("sample distribution", ["u_core.u_sample.*"]),
        ("result gather", ["u_core.u_gather.*"]),
        ("normalizer", ["u_core.u_normalizer.*"]),
        ("control registers", ["u_core.u_regs.*"]),
        ("APB slave", ["u_apb.*"]),
        ("sequencer", ["u_pwrseq.*"]),
        ("clamps", ["g_clamp*"]),
        ("reset synchronizers", ["u_*reset_sync.*"]),
    ],
    "trk_part": [
        ("sample packer and buffer", ["u_buffer.*"]),
        ("interpolator lanes", ["g_lane[*].*"]),
        ("correlator", ["u_correlator.*"]),
        ("smoother", ["u_smoother.*"]),
        ("energy", ["u_energy.*"]),
        ("port registers and control", ["u_reset_sync.*"]),
    ],
}
# Registers named at the level's own top belong to this unit
TOP_REGISTER_UNIT = {"trk_part": "port registers and control"}

CLOCK_UNIT = "clock network"
SPARE_UNIT = "spares"
DECAP_UNIT = "decap cells"
PARTITION_UNIT = "partitions"
NO_UNIT = "no unit"

SPARE_PREFIX = "spare_"
TRUNK_PREFIX = "clk_trunk"
HOLD_PREFIXES = ("hold", "port_hold")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

KIND_ROWS = [
    ("clock network", ["clock trunk", "clock branch buffers", "clock leaf buffers", "clock gates",
                       "register clock pins"]),
    ("registers", ["registers without clock pins"]),
    ("combinational", ["other logic", "repair buffers", "port buffers", "hold and delay cells", "tie cells",
                       "spare cells", "decap cells", "antenna and fill"]),
    ("macros", ["SRAM macros", "partitions"]),
]


class ReportError(Exception):
    pass


def glob_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def per_cycle(rate, frequency):
    return rate / frequency if frequency else 0.0


# Report writer
class Output:
    def __init__(self, level, directory):
        self.level = level
        self.lines = []
        self.records = []
        self.directory = directory

    def text(self, line=""):
        print(line, flush=True)
        self.lines.append(line)

    def heading(self, title, underline="-"):
        self.text()
        self.text(title)
        self.text(underline * len(title))
        self.text()

    def table(self, section, columns, rows):
        """Print an RST simple table and keep its raw values for the CSV"""
        headers = [header for header, _ in columns]
        cells = []
        for row in rows:
            texts = []
            for (header, form), value in zip(columns, row):
                if value is None or value == "":
                    texts.append("-")
                elif form is None:
                    texts.append(str(value))
                else:
                    text = format(value, form)
                    if re.fullmatch(r"-0\.?0*", text):
                        text = text[1:]
                    texts.append(text)
                if header != headers[0] and value not in (None, ""):
                    self.records.append([self.level, section, str(row[0]).strip(), header, value])
            cells.append(texts)
        widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
        rule = "  ".join("=" * width for width in widths)

        def line(texts):
            parts = [texts[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(texts[1:], widths[1:])]
            return "  ".join(parts).rstrip()

        self.text(rule)
        self.text(line(headers))
        self.text(rule)
        for texts in cells:
            self.text(line(texts))
        self.text(rule)
        self.text()

    def record(self, section, item, field, value):
        self.records.append([self.level, section, item, field, value])

    def write(self):
        if not self.directory:
            return
        os.makedirs(self.directory, exist_ok=True)
        with open(os.path.join(self.directory, f"{self.level}.rst"), "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        with open(os.path.join(self.directory, f"{self.level}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "section", "item", "field", "value"])
            writer.writerows(self.records)


# Liberty reader
LIBERTY_TOKEN = re.compile(r'(\s+|\\[ \t]*\r?\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ReportError(f"{path}: cannot read the Liberty near {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is None:
            tokens.append(match.group(0))

    stack = [Group("root", [])]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                stack[-1].attributes[token] = unquote(tokens[index + 2])
                index += 3
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            elif following == "(":
                index += 2
                args, current = [], ""
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        args.append(current)
                        current = ""
                    else:
                        current += unquote(tokens[index])
                    index += 1
                if current or args:
                    args.append(current)
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].complex.setdefault(token, []).append(args)
            else:
                raise ReportError(f"{path}: cannot read the Liberty at {token!r} {following!r}")
    except IndexError:
        raise ReportError(f"{path}: the Liberty ends inside a statement")
    if len(stack) != 1:
        raise ReportError(f"{path}: {len(stack) - 1} Liberty groups are not closed")
    libraries = stack[0].children("library")
    if not libraries:
        raise ReportError(f"{path}: no library group")
    return libraries[0]


def numbers(args_list):
    values = []
    for args in args_list:
        for arg in args:
            values.extend(float(value) for value in arg.replace("\\", " ").split(",") if value.strip())
    return values


class Table:
    """A scalar or one-dimensional Liberty table"""

    def __init__(self, group, templates):
        self.values = numbers(group.complex.get("values", []))
        index = group.complex.get("index_1")
        self.index = numbers(index) if index else templates.get(group.args[0] if group.args else "", [])
        if not self.values:
            raise ReportError(f"a {group.kind} table has no values")
        if len(self.values) > 1 and len(self.index) != len(self.values):
            raise ReportError(f"a {group.kind} table has {len(self.values)} values over "
                              f"{len(self.index)} points, not one row")

    def value(self, slew):
        if len(self.values) == 1:
            return self.values[0]

        # Extend the end segments linearly, as the timer does
        segment = 0
        while segment < len(self.index) - 2 and slew > self.index[segment + 1]:
            segment += 1
        left, right = self.index[segment], self.index[segment + 1]
        low, high = self.values[segment], self.values[segment + 1]
        return low + (high - low) * (slew - left) / (right - left)


WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!&*|+()])")


class When:
    """A Liberty condition, kept as the list of its true assignments"""

    def __init__(self, text):
        self.text = text
        parts = []
        operand = False
        position = 0
        names = []
        text = text.strip()
        while position < len(text):
            match = WHEN_TOKEN.match(text, position)
            if not match:
                raise ReportError(f"cannot read the condition {self.text!r}")
            position = match.end()
            token = match.group(1)
            if token in "&*":
                parts.append(" and ")
                operand = False
            elif token in "|+":
                parts.append(" or ")
                operand = False
            elif token in "!(":
                if operand:
                    parts.append(" and ")
                parts.append(" not " if token == "!" else "(")
                operand = False
            elif token == ")":
                parts.append(")")
                operand = True
            else:
                if operand:
                    parts.append(" and ")
                if token not in names:
                    names.append(token)
                parts.append(f"value[{names.index(token)}]")
                operand = True
        self.names = names

        # The expression holds nothing but the tokens read above
        function = eval("lambda value: " + "".join(parts))
        self.true = [bits for bits in range(1 << len(names))
                     if function([(bits >> index) & 1 for index in range(len(names))])]

    def probability(self, probabilities):
        total = 0.0
        for bits in self.true:
            product = 1.0
            for index, name in enumerate(self.names):
                high = probabilities.get(name, 0.0)
                product *= high if (bits >> index) & 1 else 1.0 - high
            total += product
        return total


class Cell:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.directions = {}
        self.functions = {}
        self.capacitance = {}
        self.pins = {}
        for pin in [child for child in group.groups if child.kind in ("pin", "bus")]:
            name = pin.args[0]
            self.pins[name] = pin
            self.directions[name] = pin.attributes.get("direction")
            if "function" in pin.attributes:
                self.functions[name] = pin.attributes["function"].replace(" ", "")
            if "capacitance" in pin.attributes:
                self.capacitance[name] = float(pin.attributes["capacitance"])
        self.register = bool(group.children("ff"))
        self.resets = set()
        for ff in group.children("ff"):
            for key in ("clear", "preset"):
                self.resets.update(re.findall(r"[A-Za-z_]\w*", ff.attributes.get(key, "")))
        self.memory = bool(group.children("memory"))
        self.gate = "clock_gating_integrated_cell" in group.attributes
        self.clock_pin = None
        self.gate_pins = {}
        for name, pin in self.pins.items():
            if pin.attributes.get("clock") == "true" and self.clock_pin is None:
                self.clock_pin = name
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if pin.attributes.get(role) == "true":
                    self.gate_pins[role.split("_")[2]] = name
        self.inputs = [name for name, direction in self.directions.items() if direction == "input"]
        self.outputs = [name for name, direction in self.directions.items() if direction == "output"]

        # Buffers, inverters and delay cells pass one input to one output
        self.chain = None
        if len(self.inputs) == 1 and len(self.outputs) == 1 and not self.register and not self.gate:
            function = self.functions.get(self.outputs[0], "").replace("(", "").replace(")", "")
            if function in (self.inputs[0], f"!{self.inputs[0]}", f"{self.inputs[0]}'"):
                self.chain = (self.inputs[0], self.outputs[0])
        self.tie = not self.inputs and len(self.outputs) == 1 and \
            self.functions.get(self.outputs[0]) in ("0", "1", "1'b0", "1'b1")

        # Energy tables of the clock pin, one entry per internal_power group
        self.clock_power = []
        if self.clock_pin and self.register:
            for power in self.pins[self.clock_pin].children("internal_power"):
                when = When(power.attributes["when"]) if "when" in power.attributes else None
                tables = {}
                for edge in ("rise_power", "fall_power"):
                    groups = power.children(edge)
                    tables[edge] = Table(groups[0], templates) if groups else None
                self.clock_power.append((when, tables["rise_power"], tables["fall_power"]))


class Library:
    def __init__(self):
        self.cells = {}
        self.voltage = None

    def add(self, path):
        library = read_liberty(path)
        templates = {}
        for kind in ("power_lut_template", "lu_table_template"):
            for template in library.children(kind):
                if "index_1" in template.complex:
                    templates[template.args[0]] = numbers(template.complex["index_1"])
        if self.voltage is None and "nom_voltage" in library.attributes:
            self.voltage = float(library.attributes["nom_voltage"])
        for group in library.children("cell"):
            self.cells[group.args[0]] = Cell(group, templates)


# Sign-off run files
def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path} has no figure {name}")
    return float(value)


def read_instances(path):
    """Per-instance power in watts, as [internal, switching, leakage]"""
    power = {}
    cells = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ReportError(f"{path} line {number} unparsed: {line.rstrip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
                raise ReportError(f"{path} line {number}: the parts do not add up to total_w")
            if fields[0] in power:
                raise ReportError(f"{path} line {number}: {fields[0]} appears twice")
            power[fields[0]] = values[:3]
            cells[fields[0]] = fields[1]
    if not power:
        raise ReportError(f"{path} has no instances")
    return power, cells


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate (transitions per second) and static probability of every pin and port"""
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    trailer = []
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if trailer or line.startswith("foreach "):
                trailer.append(line)
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise ReportError(f"{path} line {number} unparsed: {line!r}")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise ReportError(f"{path} line {number} unparsed: {line!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, probability)
    # The file ends with the loop that applies the values and nothing else
    body = "\n".join(trailer)
    if trailer and (body.count("{") != body.count("}") or "::so::activity" not in body):
        raise ReportError(f"{path}: unexpected text after the activity values")
    if not activity:
        raise ReportError(f"{path} has no activity values")
    return activity


def read_slews(path):
    """Rise and fall slew (ns) at every register clock pin"""
    slews = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("register\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise ReportError(f"{path} line {number}: a register row without slews: {line.rstrip()!r}")
            try:
                rise, fall = float(fields[6]), float(fields[7])
            except ValueError:
                raise ReportError(f"{path} line {number} unparsed: {line.rstrip()!r}")
            instance = fields[1].replace("\\", "").rsplit("/", 1)[0]
            slews[instance] = (rise, fall)
    if not slews:
        raise ReportError(f"{path} has no register clock pins")
    return slews


def read_def_lengths(path):
    """Routed length (um) of every net"""
    lengths = {}
    scale = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    with handle:
        in_nets = False
        ended = False
        name = None
        routed = False
        length = 0
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("NETS "):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                ended = True
                break
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                routed = False
                length = 0
            if "+ ROUTED" in stripped or (routed and stripped.startswith("NEW ")):
                routed = True
                statement = stripped.split("+ ROUTED", 1)[-1]
                statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
                previous = None
                for match in point.finditer(statement):
                    x, y = match.group(1), match.group(2)
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None:
                        length += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
            elif routed and stripped.startswith("+ ") and not stripped.startswith("+ ROUTED"):
                routed = False
            if stripped.endswith(";") and name is not None:
                lengths[name] = length
                name = None
    if scale is None:
        raise ReportError(f"{path} has no UNITS DISTANCE MICRONS")
    if not ended:
        raise ReportError(f"{path} ends inside its NETS section")
    if not lengths:
        raise ReportError(f"{path} has no routed nets")
    return {name: value / scale for name, value in lengths.items()}


def read_spef_caps(path):
    """Wire capacitance (pF) of every net"""
    names = {}
    caps = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    unit = 1.0
    ends = 0
    with handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, value = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(value) * unit
            elif line.startswith("*END"):
                ends += 1
            elif in_map and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
                else:
                    in_map = False
    if not caps:
        raise ReportError(f"{path} has no nets")
    if ends != len(caps):
        raise ReportError(f"{path} closes {ends} of its {len(caps)} nets")
    return caps


def find_slew_table(folder):
    paths = sorted(glob.glob(os.path.join(folder, "timing", "*", CORNER, "sta.tsv")))
    functional = [path for path in paths if os.sep + "func" + os.sep in path]
    if functional:
        return functional[0]
    if paths:
        return paths[0]
    raise ReportError(f"no timing table at {CORNER} under {os.path.join(folder, 'timing')}")


class Analysis:
    def __init__(self, args):
        self.args = args
        self.folder = args.folder
        self.started = time.time()
        self.report_path = os.path.join(self.folder, "report.json")
        self.report = read_json(self.report_path)
        self.level = self.report.get("top")
        if not self.level:
            raise ReportError(f"{self.report_path} names no top")
        self.out = Output(self.level, args.out)
        self.partitions_apart = args.partitions_apart

    def progress(self, text):
        print(f"power report: {text} ({time.time() - self.started:.1f} s)", file=sys.stderr, flush=True)

    # Inputs
    def load(self):
        folder = self.folder
        self.progress(f"reading {folder}")
        self.power, self.table_cells = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.netlist_path = os.path.join(folder, "layout", "final.v")
        if not os.path.isfile(self.netlist_path):
            raise ReportError(f"no netlist {self.netlist_path}")
        modules = self.read_netlist(self.netlist_path)
        if self.level not in modules:
            raise ReportError(f"{self.netlist_path} has no module {self.level}")

        # Liberty of every cell the level uses
        self.library = Library()
        self.library.add(netlist.CELL_LIBERTY)
        used = {instance.cell for instance in modules[self.level].instances.values()}
        for cell in sorted(used - set(self.library.cells)):
            path = os.path.join(SRAM_LIBERTY_DIR, f"{cell}_{CORNER}.lib")
            if os.path.isfile(path):
                self.library.add(path)
        if self.library.voltage is None:
            raise ReportError(f"{netlist.CELL_LIBERTY} has no nom_voltage")

        # Partitions are macros with a sign-off run of their own beside this one
        self.partitions = {}
        for cell in sorted(used - set(self.library.cells)):
            folder_of_cell = self.args.part or os.path.join(os.path.dirname(os.path.abspath(folder)), cell)
            report_path = os.path.join(folder_of_cell, "report.json")
            if not os.path.isfile(report_path):
                raise ReportError(f"cell {cell} has no Liberty and no sign-off run at {folder_of_cell}")
            report = read_json(report_path)
            if report.get("top") != cell:
                raise ReportError(f"{report_path} is the run of {report.get('top')}, not of {cell}")
            part_netlist = os.path.join(folder_of_cell, "layout", "final.v")
            if not os.path.isfile(part_netlist):
                raise ReportError(f"no netlist {part_netlist}")
            modules.update({name: module for name, module in self.read_netlist(part_netlist).items()
                            if name == cell})
            self.partitions[cell] = {
                "folder": folder_of_cell,
                "mw": [figure(report, name, report_path) for name in
                       ("internal_power_mw", "switching_power_mw", "leakage_power_mw")],
                "total_mw": figure(report, "power_mw", report_path),
            }

        self.design = netlist.Design(modules, self.level, liberty_paths=[netlist.CELL_LIBERTY] + [
            path for path in glob.glob(os.path.join(SRAM_LIBERTY_DIR, f"*_{CORNER}.lib"))
            if os.path.basename(path)[:-len(f"_{CORNER}.lib")] in used])
        if self.design.unknown_pins:
            cell, pin = sorted(self.design.unknown_pins)[0]
            raise ReportError(f"{len(self.design.unknown_pins)} pins have no direction, first {cell}.{pin}")
        self.instances = self.design.module.instances

        self.slew_path = find_slew_table(folder)
        self.slews = read_slews(self.slew_path)
        self.lengths = read_def_lengths(os.path.join(folder, "layout", "final.def"))
        self.caps = read_spef_caps(os.path.join(folder, "parasitics", f"{CORNER}.spef"))
        self.progress(f"{len(self.instances)} instances, {len(self.power)} power rows, "
                      f"{len(self.activity)} activity values")

        # Every instance of the netlist has a power row
        missing = [name for name in self.instances if name not in self.power]
        if missing:
            raise ReportError(f"{len(missing)} netlist instances have no power row, first {missing[0]} "
                              f"(a truncated instances.tsv?)")
        for name, instance in self.instances.items():
            if self.table_cells[name] != instance.cell:
                raise ReportError(f"{name} is {instance.cell} in the netlist, {self.table_cells[name]} in the table")

        # Every pin of the netlist has its activity, bus bits numbered from the first one written
        pins = 0
        for name, instance in self.instances.items():
            for pin, bits in instance.pins.items():
                for index in range(len(bits)):
                    key = f"{name}.{pin}" if len(bits) == 1 else f"{name}.{pin}[{len(bits) - 1 - index}]"
                    pins += 1
                    if key not in self.activity:
                        raise ReportError(f"no activity for {key} (a truncated activity.tcl?)")
        self.progress(f"{pins} pins have their activity")

        # Every register has its clock pin's slews
        lacking = [name for name, instance in self.instances.items()
                   if self.cell(instance) and self.cell(instance).register and name not in self.slews]
        if lacking:
            raise ReportError(f"{os.path.relpath(self.slew_path, folder)} lacks {len(lacking)} register clock pins, "
                              f"first {lacking[0]}")

    @staticmethod
    def read_netlist(path):
        try:
            return netlist.read_modules([path])
        except (OSError, netlist.NetlistError) as error:
            raise ReportError(f"{path}: {error}")

    # Small helpers
    def cell(self, instance):
        return self.library.cells.get(instance.cell)

    def pin_activity(self, name, pin):
        return self.activity.get(f"{name}.{pin}")

    def rate(self, name, pin):
        value = self.pin_activity(name, pin)
        return value[0] if value else 0.0

    def probability(self, name, pin):
        value = self.pin_activity(name, pin)
        return value[1] if value else 0.0

    def total_w(self, name):
        return sum(self.power.get(name, (0.0, 0.0, 0.0)))

    def pin_nets(self, instance, direction):
        nets = []
        for pin, bits in instance.pins.items():
            if self.design.pin_direction(instance.cell, pin) != direction:
                continue
            for index in range(len(bits)):
                net = self.design.net(instance, pin, index)
                if net is not None and net[0] != netlist.CONSTANT:
                    nets.append(net)
        return nets

    def output_nets(self, instance):
        return self.pin_nets(instance, "output")

    def input_nets(self, instance):
        return self.pin_nets(instance, "input")

    def driver(self, net):
        drivers = self.design.drivers.get(net, [])
        return drivers[0] if drivers else None

    # Totals
    def totals(self):
        out = self.out
        out.text(f"Power breakdown of {self.level}")
        out.text("=" * len(f"Power breakdown of {self.level}"))
        out.text()
        out.text(f"Sign-off run {os.path.abspath(self.folder)}, corner {CORNER}, "
                 f"the workload's activity and extracted parasitics.")
        out.heading("Totals")

        # Partitions count with their own run when the table holds them at zero
        self.partition_note = ""
        count = 0
        for name, instance in self.instances.items():
            if instance.cell in self.partitions:
                count += 1
                if self.total_w(name) == 0.0:
                    self.power[name] = [value * 1e-3 for value in self.partitions[instance.cell]["mw"]]
                    self.partition_note = "zero in the table, counted with the partition run's own power"
                else:
                    self.partition_note = "from the table"

        columns = list(zip(*self.power.values()))
        sums = [sum(column) * 1e3 for column in columns]
        partition_sums = [0.0, 0.0, 0.0]
        for name, instance in self.instances.items():
            if instance.cell in self.partitions:
                for index in range(3):
                    partition_sums[index] += self.power[name][index] * 1e3
        self.total_mw = sum(sums)

        rows = []
        failures = []
        for index, (label, key) in enumerate([("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                                              ("leakage", "leakage_power_mw")]):
            reported = figure(self.report, key, self.report_path)
            with_parts = sums[index]
            without = sums[index] - partition_sums[index]
            matched = None
            for basis, value in (("with partitions", with_parts), ("without partitions", without)):
                if abs(value - reported) <= TOLERANCE * max(abs(reported), 1e-9):
                    matched = basis
                    break
            if matched is None:
                failures.append(f"{label} {with_parts:.6f} mW against {reported:.6f} mW")
            rows.append([label, with_parts, without, reported, matched or "no match"])
        reported_total = figure(self.report, "power_mw", self.report_path)
        compared_mw = self.total_mw
        if self.partitions_apart:
            # A run of --only checks counts no partition whose own run is not whole
            compared_mw = self.total_mw - sum(partition_sums)
            out.text("This run's power_mw leaves the partitions out, so the table is held to it without them.")
            out.text()
        difference = compared_mw - reported_total
        relative = difference / reported_total if reported_total else float("inf")
        rows.append(["total", self.total_mw, self.total_mw - sum(partition_sums), reported_total,
                     f"{difference * 1e3:+.4f} uW ({relative * 100:+.5f} %)"])
        out.table("totals", [("figure", None), ("table mW", ".6f"), ("without partitions mW", ".6f"),
                             ("report.json mW", ".6f"), ("agreement", None)], rows)
        if self.partitions:
            runs = ", ".join(f"{cell} {values['total_mw']:.4f} mW" for cell, values in self.partitions.items())
            out.text(f"The {count} partitions are {self.partition_note} ({runs}). report.json's internal, "
                     f"switching and leakage figures leave them out, its total counts them.")
            out.text()
        workload_ns = figure(self.report, "workload_ns", self.report_path)
        energy_nj = figure(self.report, "workload_energy_nj", self.report_path)
        out.text(f"Workload {workload_ns:.2f} ns, energy {energy_nj:.1f} nJ in report.json; "
                 f"{self.total_mw:.4f} mW over the workload gives {self.total_mw * workload_ns * 1e-3:.1f} nJ.")
        out.record("totals", "workload", "ns", workload_ns)
        out.record("totals", "workload", "energy_nj", energy_nj)
        if abs(relative) > TOLERANCE:
            raise ReportError(f"the table sums to {compared_mw:.6f} mW, report.json says {reported_total:.6f} mW "
                              f"({relative * 100:+.4f} %, at most {TOLERANCE * 100:g} %)")
        if failures:
            raise ReportError("report.json's split disagrees with the table: " + "; ".join(failures))
        extra = [name for name in self.power if name not in self.instances and self.total_w(name) > 0.0]
        if extra:
            out.text(f"{len(extra)} table rows are not in the netlist and have power, first {extra[0]}.")

    # Clock network
    def clocks(self):
        self.clock_ports = {}
        for key, value in self.report.get("figures", {}).items():
            match = re.match(r"^period_(\w+)_ns$", key)
            if match:
                self.clock_ports[match.group(1)] = float(value)
        if not self.clock_ports:
            raise ReportError(f"{self.report_path} gives no clock periods (period_CLOCK_ns)")
        ports = set(self.design.module.ports)
        self.frequency = {}
        notes = []
        for clock, period in sorted(self.clock_ports.items()):
            if clock not in ports:
                raise ReportError(f"clock {clock} has no port of that name on {self.level}")
            self.frequency[clock] = 1e9 / period
            rate = self.activity.get(clock, (0.0, 0.0))[0]
            notes.append(f"{clock} {period:g} ns ({self.frequency[clock] / 1e6:.2f} MHz), "
                         f"{rate / 2 / self.frequency[clock]:.4f} of its edges toggle in the activity")

        self.main_clock = max(self.frequency, key=self.frequency.get)

        # Trace forward from each clock port through buffers, inverters and clock gates
        self.clock_of_cell = {}
        self.sinks = defaultdict(list)
        self.sink_clock = {}
        self.clock_loads_odd = []
        queue = [(self.design.find((clock, None)), clock) for clock in sorted(self.clock_ports)]
        while queue:
            net, clock = queue.pop()
            for load in self.design.loads.get(net, []):
                if load[0] == "port":
                    continue
                instance, pin, _ = load
                cell = self.cell(instance)
                if cell and cell.chain and pin == cell.chain[0]:
                    following = cell.chain[1]
                elif cell and cell.gate and pin == cell.gate_pins.get("clock"):
                    following = cell.gate_pins["out"]
                else:
                    if cell is not None and not cell.outputs and not cell.register:
                        continue
                    if cell is not None and not cell.memory and not cell.register:
                        self.clock_loads_odd.append(f"{instance.name}.{pin}")
                    self.sinks[net].append((instance, pin))
                    self.sink_clock[instance.name] = clock
                    continue
                if instance.name in self.clock_of_cell:
                    continue
                self.clock_of_cell[instance.name] = clock
                out_net = self.design.net(instance, following)
                if out_net is not None:
                    queue.append((out_net, clock))

        # Name the role of every clock cell
        self.clock_role = {}
        for name in self.clock_of_cell:
            instance = self.instances[name]
            cell = self.cell(instance)
            if cell.gate:
                role = "clock gates"
            elif name.startswith(TRUNK_PREFIX):
                role = "clock trunk"
            elif self.sinks.get(self.design.net(instance, cell.chain[1])):
                role = "clock leaf buffers"
            else:
                role = "clock branch buffers"
            self.clock_role[name] = role

        # Compare with the names the tree builder and the floorplan give
        named = {name for name, instance in self.instances.items()
                 if (name.startswith("clk_") or name.startswith("clkbuf_"))
                 and self.cell(instance) and self.cell(instance).outputs}
        buffers = {name for name, role in self.clock_role.items() if role != "clock gates"}
        self.named_only = sorted(named - buffers)
        self.traced_only = sorted(buffers - named)
        self.clock_notes = notes

    # Register clock pins
    def registers(self):
        self.register_names = [name for name, instance in self.instances.items()
                               if self.cell(instance) and self.cell(instance).register]
        self.pin_tool = {}
        self.pin_liberty = {}
        cache = {}
        for name in self.register_names:
            instance = self.instances[name]
            cell = self.cell(instance)
            density = self.rate(name, cell.clock_pin)
            rise, fall = self.slews[name]
            probabilities = {pin: self.probability(name, pin) for pin in cell.inputs + cell.outputs
                             if pin != cell.clock_pin}
            key = (cell.name, round(rise, 4), round(fall, 4),
                   tuple(sorted((pin, round(value, 3)) for pin, value in probabilities.items())))
            # Sum the tables as the power figure does, so that the registers' remainder matches its table.
            # The table without a condition, taken only where no condition holds, gives a second figure.
            if key not in cache:
                tool = 0.0
                conditional = 0.0
                covered = 0.0
                default = 0.0
                for when, rise_table, fall_table in cell.clock_power:
                    energies = [table.value(slew) for table, slew in ((rise_table, rise), (fall_table, fall))
                                if table is not None]
                    energy = sum(energies) / len(energies) if energies else 0.0
                    if when is None:
                        tool += energy
                        default += energy
                    else:
                        share = when.probability(probabilities)
                        tool += share * energy
                        conditional += share * energy
                        covered += share
                cache[key] = (tool, conditional + max(0.0, 1.0 - covered) * default)
            # Energies are in pJ per transition of the clock pin
            tool, liberty = cache[key]
            self.pin_tool[name] = tool * density * 1e-12
            self.pin_liberty[name] = liberty * density * 1e-12

    # Instance kinds
    def kinds(self):
        self.kind = {}
        input_nets = {self.design.find(bit) for bit in self.design.module.port_bits("input")}
        output_nets = {self.design.find(bit) for bit in self.design.module.port_bits("output")}
        for name, instance in self.instances.items():
            cell = self.cell(instance)
            if instance.cell in self.partitions:
                kind = "partitions"
            elif name.startswith(SPARE_PREFIX):
                kind = "spare cells"
            elif name in self.clock_role:
                kind = self.clock_role[name]
            elif cell is None:
                raise ReportError(f"{name} is a {instance.cell}, which has no Liberty")
            elif cell.memory:
                kind = "SRAM macros"
            elif cell.register:
                kind = "registers"
            elif cell.tie:
                kind = "tie cells"
            elif not cell.outputs:
                kind = "antenna and fill"
            elif cell.chain and ("dlygate" in cell.name or name.startswith(HOLD_PREFIXES)):
                kind = "hold and delay cells"
            elif cell.chain and self.port_chain(instance, input_nets, output_nets):
                kind = "port buffers"
            elif cell.chain and not SYNTHESIS_NAME.match(name) and "." not in name:
                kind = "repair buffers"
            else:
                kind = "other logic"
            self.kind[name] = kind

        # Fill cells are in the table only, most of them without power
        self.unlisted = 0
        for name in self.power:
            if name not in self.instances:
                if "decap" in self.table_cells[name]:
                    self.kind[name] = "decap cells"
                elif self.total_w(name) == 0.0:
                    self.unlisted += 1
                else:
                    self.kind[name] = "antenna and fill"

    def port_chain(self, instance, input_nets, output_nets):
        """A buffer chain that starts at an input port or ends at an output port"""
        current = instance
        for _ in range(64):
            cell = self.cell(current)
            net = self.design.net(current, cell.chain[0])
            if net in input_nets:
                return True
            driver = self.driver(net)
            if not driver or driver[0] == "port":
                break
            upstream = driver[0]
            upstream_cell = self.cell(upstream)
            if not upstream_cell or not upstream_cell.chain or upstream.name in self.clock_role:
                break
            current = upstream
        current = instance
        for _ in range(64):
            cell = self.cell(current)
            net = self.design.net(current, cell.chain[1])
            if net in output_nets:
                return True
            loads = [load for load in self.design.loads.get(net, []) if load[0] != "port"]
            if len(loads) != 1:
                break
            downstream = loads[0][0]
            downstream_cell = self.cell(downstream)
            if not downstream_cell or not downstream_cell.chain:
                break
            current = downstream
        return False

    def kind_table(self):
        out = self.out
        out.heading("Power by kind")
        groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, kind in self.kind.items():
            values = self.power[name]
            row = groups[kind]
            row[0] += 1
            for index in range(3):
                row[index + 1] += values[index]
            if kind == "registers":
                clock = groups["register clock pins"]
                clock[0] += 1
                clock[1] += self.pin_tool[name]
        data = groups.pop("registers", [0, 0.0, 0.0, 0.0])
        data[1] -= groups["register clock pins"][1]
        groups["registers without clock pins"] = data

        rows = []
        grand = [0, 0.0, 0.0, 0.0]
        self.kind_totals = {}
        for group, kinds in KIND_ROWS:
            subtotal = [0, 0.0, 0.0, 0.0]
            members = []
            for kind in kinds:
                row = groups.get(kind)
                if not row or row[0] == 0:
                    continue
                total = sum(row[1:])
                self.kind_totals[kind] = total * 1e3
                members.append([f"  {kind}", row[0], row[1] * 1e3, row[2] * 1e3, row[3] * 1e3, total * 1e3,
                                100 * total * 1e3 / self.total_mw])
                for index in range(4):
                    subtotal[index] += row[index]
            if group == "clock network":
                subtotal[0] -= groups["register clock pins"][0]
            total = sum(subtotal[1:])
            self.kind_totals[group] = total * 1e3
            if len(members) == 1:
                members[0][0] = members[0][0].strip()
                rows.extend(members)
            elif members:
                rows.extend(members)
                rows.append([group, subtotal[0], subtotal[1] * 1e3, subtotal[2] * 1e3, subtotal[3] * 1e3,
                             total * 1e3, 100 * total * 1e3 / self.total_mw])
            for index in range(4):
                grand[index] += subtotal[index]
        grand_total = sum(grand[1:]) * 1e3
        rows.append(["total", grand[0], grand[1] * 1e3, grand[2] * 1e3, grand[3] * 1e3, grand_total, 100.0])
        out.table("kind", [("kind", None), ("cells", "d"), ("internal mW", ".4f"), ("switching mW", ".4f"),
                           ("leakage mW", ".5f"), ("total mW", ".4f"), ("share %", ".2f")], rows)
        if abs(grand_total - self.total_mw) > 1e-9 * max(self.total_mw, 1.0):
            raise ReportError(f"the kinds add up to {grand_total:.6f} mW, not {self.total_mw:.6f} mW")
        out.text("The clock network's cell count leaves out the registers, whose clock pins are a part of "
                 "their internal power. Spare cells are counted whole, their flops' clock pins included. "
                 f"{self.unlisted} fill cells of the table are not in the netlist and have no power.")
        out.text()

        # Compare with sign-off's own groups
        figures = {}
        for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            figures[key] = figure(self.report, key, self.report_path)
        spare_registers = sum(self.total_w(name) for name in self.register_names
                              if self.kind[name] == "spare cells") * 1e3
        clock = self.kind_totals.get("clock network", 0.0) - self.kind_totals.get("register clock pins", 0.0)
        registers = self.kind_totals.get("register clock pins", 0.0) + \
            self.kind_totals.get("registers without clock pins", 0.0) + spare_registers
        macros = self.kind_totals.get("SRAM macros", 0.0) + self.kind_totals.get("partitions", 0.0)
        rows = [
            ["clock (clock buffers and gates)", clock, figures["clock_power_mw"]],
            ["sequential (registers and spare flops)", registers, figures["sequential_power_mw"]],
            ["macro (SRAMs and partitions)", macros, figures["macro_power_mw"]],
            ["combinational (the rest)", self.total_mw - clock - registers - macros,
             figures["combinational_power_mw"]],
        ]
        for row in rows:
            row.append(row[1] - row[2])
        out.text("Sign-off's own groups against the same cells of this breakdown:")
        out.text()
        out.table("signoff groups", [("group", None), ("here mW", ".4f"), ("report.json mW", ".4f"),
                                     ("difference mW", "+.4f")], rows)

    def clock_pin_check(self):
        out = self.out
        out.heading("Register clock pins")
        registers = self.register_names
        tool = sum(self.pin_tool[name] for name in registers) * 1e3
        liberty = sum(self.pin_liberty[name] for name in registers) * 1e3
        out.text(f"Each register's clock pin power is its clock pin's toggle rate from the activity times the "
                 f"energy of the pin's internal_power tables in {os.path.basename(netlist.CELL_LIBERTY)}, "
                 f"the rise and fall tables averaged, at the pin's rise and fall slew from "
                 f"{os.path.relpath(self.slew_path, self.folder)} ({len(self.slews)} clock pins). "
                 f"A table's `when` condition is weighted by its probability from the pins' static probabilities, "
                 f"taken as independent.")
        out.text()
        out.text("The breakdown sums the tables as the power figure does, so that the registers' remainder "
                 "matches the table. The second figure takes the table without a condition only where no "
                 "condition holds.")
        out.text()

        # Idle registers hold every pin but the clock, so the clock pin is all of their internal power
        idle = []
        for name in registers:
            cell = self.cell(self.instances[name])
            if self.rate(name, cell.clock_pin) > 0 and all(
                    self.rate(name, pin) == 0.0 for pin in cell.inputs + cell.outputs
                    if pin != cell.clock_pin and pin not in cell.resets):
                idle.append(name)
        idle_table = sum(self.power[name][0] for name in idle) * 1e3
        idle_tool = sum(self.pin_tool[name] for name in idle) * 1e3
        idle_liberty = sum(self.pin_liberty[name] for name in idle) * 1e3
        rows = [
            ["all registers", len(registers), tool, liberty, None, None],
            ["idle registers (no pin but clock and reset toggles)", len(idle), idle_tool, idle_liberty, idle_table,
             100 * (idle_tool - idle_table) / idle_table if idle_table else None],
        ]
        out.table("clock pins", [("registers", None), ("count", "d"), ("as the tool sums mW", ".4f"),
                                 ("Liberty default mW", ".4f"), ("table internal mW", ".4f"),
                                 ("estimate - table %", "+.3f")], rows)
        below = sum(1 for name in registers if self.power[name][0] < 0.98 * self.pin_tool[name])
        out.text(f"{below} registers have less internal power in the table than their clock pin estimate "
                 f"(by over 2 %).")
        out.text()

    # Units
    def units(self):
        patterns = [(unit, [glob_regex(pattern) for pattern in unit_patterns])
                    for unit, unit_patterns in UNITS.get(self.level, [])]
        if not patterns:
            raise ReportError(f"no units are defined for {self.level}")
        self.unit_names = [unit for unit, _ in patterns]
        top_register_unit = TOP_REGISTER_UNIT.get(self.level)

        # Units by name, which the tracing stops at
        self.named_unit = {}
        for name, instance in self.instances.items():
            unit = None
            if instance.cell in self.partitions:
                unit = PARTITION_UNIT
            elif name.startswith(SPARE_PREFIX):
                unit = SPARE_UNIT
            else:
                for candidate, regexes in patterns:
                    if any(regex.match(name) for regex in regexes):
                        unit = candidate
                        break
                if unit is None and top_register_unit and "." not in name and self.kind[name] == "registers":
                    unit = top_register_unit
            if unit is not None:
                self.named_unit[name] = unit

        # Cells whose unit the netlist must tell
        traced = [name for name in self.instances if name not in self.named_unit and name not in self.clock_role]
        self.below = {}
        self.above = {}
        self.unit = {}
        for name in traced:
            cell = self.cell(self.instances[name])
            if cell is not None and cell.outputs and not cell.chain and not cell.tie:
                self.unit[name] = self.logic_unit(name)
        for name in traced:
            if name in self.unit:
                continue
            cell = self.cell(self.instances[name])
            if cell is not None and cell.chain:
                self.unit[name] = self.chain_unit(self.instances[name])
            elif cell is not None and cell.tie:
                self.unit[name] = self.best(self.downstream(name)) or NO_UNIT
            else:
                nets = self.input_nets(self.instances[name])
                unit = self.net_unit(nets[0]) if nets else NO_UNIT
                if unit in (None, NO_UNIT) and nets:
                    unit = self.loads_unit(nets[0])
                self.unit[name] = unit
        for name, unit in self.named_unit.items():
            self.unit[name] = unit
        for name in self.clock_role:
            self.unit[name] = CLOCK_UNIT
        for name in self.kind:
            if name not in self.instances:
                self.unit[name] = DECAP_UNIT if self.kind[name] == "decap cells" else NO_UNIT
        self.traced = set(traced)

    @staticmethod
    def best(shares):
        if not shares:
            return None
        return max(sorted(shares), key=lambda unit: shares[unit])

    def endpoint(self, instance):
        """The unit that a load or driver stands for, or None to look through it"""
        if instance.cell in self.partitions:
            return "skip"
        if instance.name in self.named_unit:
            return self.named_unit[instance.name]
        if instance.name in self.clock_role:
            return "skip"
        return None

    def spread(self, name, memo, neighbours):
        """Shares of the units that a cell reaches step by step through unnamed cells"""
        stack = [(name, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            cells = neighbours(self.instances[current])
            if not expanded:
                visiting.add(current)
                stack.append((current, True))
                for other in cells:
                    if self.endpoint(other) is None and other.name not in memo and other.name not in visiting:
                        stack.append((other.name, False))
                continue

            # A loop back to a cell still open adds nothing
            shares = Counter()
            parts = 0
            for other in cells:
                unit = self.endpoint(other)
                if unit == "skip":
                    continue
                if unit is not None:
                    shares[unit] += 1.0
                    parts += 1
                elif memo.get(other.name):
                    shares.update(memo[other.name])
                    parts += 1
            memo[current] = Counter({key: value / parts for key, value in shares.items()}) if parts else Counter()
            visiting.discard(current)
        return memo[name]

    def loads_of(self, instance):
        return [load[0] for net in self.output_nets(instance) for load in self.design.loads.get(net, [])
                if load[0] != "port"]

    def drivers_of(self, instance):
        drivers = [self.driver(net) for net in self.input_nets(instance)]
        return [driver[0] for driver in drivers if driver and driver[0] != "port"]

    def downstream(self, name):
        return self.spread(name, self.below, self.loads_of)

    def upstream(self, name):
        return self.spread(name, self.above, self.drivers_of)

    def logic_unit(self, name):
        return self.best(self.downstream(name)) or self.best(self.upstream(name)) or NO_UNIT

    def chain_unit(self, instance):
        """The unit of the register, port or logic that drives a buffer chain"""
        current = instance
        for _ in range(256):
            cell = self.cell(current)
            net = self.design.net(current, cell.chain[0])
            unit = self.net_unit(net, through_chains=False)
            if unit != "chain":
                if unit in (None, NO_UNIT):
                    return self.best(self.downstream(instance.name)) or NO_UNIT
                return unit
            current = self.driver(net)[0]
        return NO_UNIT

    def net_unit(self, net, through_chains=True):
        """The unit of a net's driver"""
        if net is None:
            return NO_UNIT
        driver = self.driver(net)
        if driver is None:
            return NO_UNIT
        if driver[0] == "port":
            return self.loads_unit(net)
        instance = driver[0]
        if instance.cell in self.partitions or instance.name in self.clock_role:
            return None
        if instance.name in self.named_unit:
            return self.named_unit[instance.name]
        cell = self.cell(instance)
        if cell is not None and cell.chain:
            if not through_chains:
                return "chain"
            return self.chain_unit(instance)
        if instance.name in self.unit:
            return self.unit[instance.name]
        return self.logic_unit(instance.name)

    def loads_unit(self, net):
        """The unit that a net's loads reach, as for an input port"""
        shares = Counter()
        parts = 0
        for load in self.design.loads.get(net, []):
            if load[0] == "port":
                continue
            unit = self.endpoint(load[0])
            if unit == "skip":
                continue
            if unit is None:
                below = self.downstream(load[0].name)
                if below:
                    shares.update(below)
                    parts += 1
            else:
                shares[unit] += 1.0
                parts += 1
        return self.best(shares) or NO_UNIT

    def unit_table(self):
        out = self.out
        out.heading("Power by unit")
        rows = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for name, unit in self.unit.items():
            values = self.power[name]
            row = rows[unit]
            row[0] += 1
            if self.kind.get(name) in ("repair buffers", "port buffers", "hold and delay cells"):
                row[7] += sum(values)
            if self.kind.get(name) == "registers":
                row[1] += 1
            if name in self.traced:
                row[2] += 1
                row[6] += sum(values)
            for index in range(3):
                row[index + 3] += values[index]
        order = self.unit_names + [CLOCK_UNIT, SPARE_UNIT, DECAP_UNIT, PARTITION_UNIT, NO_UNIT]
        table = []
        grand = 0.0
        for unit in order + sorted(set(rows) - set(order)):
            if unit not in rows:
                continue
            row = rows[unit]
            total = sum(row[3:6]) * 1e3
            grand += total
            table.append([unit, row[0], row[1], row[2], row[6] * 1e3, row[7] * 1e3, row[3] * 1e3, row[4] * 1e3,
                          row[5] * 1e3, total, 100 * total / self.total_mw])
        sums = [sum(row[index] for row in rows.values()) for index in range(8)]
        table.append(["total", sums[0], sums[1], sums[2], sums[6] * 1e3, sums[7] * 1e3, sums[3] * 1e3,
                      sums[4] * 1e3, sums[5] * 1e3, grand, 100.0])
        out.table("unit", [("unit", None), ("cells", "d"), ("registers", "d"), ("traced cells", "d"),
                           ("traced mW", ".4f"), ("buffers mW", ".4f"), ("internal mW", ".4f"),
                           ("switching mW", ".4f"), ("leakage mW", ".5f"), ("total mW", ".4f"), ("share %", ".2f")],
                  table)
        if abs(grand - self.total_mw) > 1e-9 * max(self.total_mw, 1.0):
            raise ReportError(f"the units add up to {grand:.6f} mW, not {self.total_mw:.6f} mW")
        out.text("Cells with a unit's name belong to it. The netlist tells the unit of the others (the traced "
                 "cells): a buffer chain belongs to the register, port or logic that drives it, an input port to "
                 "the units its loads reach, and a logic cell to the units of the registers its outputs reach, "
                 "or else of those that drive it. Clock gates count in the clock network. The buffers column "
                 "holds the unit's repair, port, hold and delay buffers.")
        out.text()
        lost = sorted((name for name, unit in self.unit.items() if unit == NO_UNIT),
                      key=lambda name: -self.total_w(name))
        if lost:
            cells = Counter(self.kind.get(name, "?") for name in lost)
            lost_mw = round(sum(self.total_w(name) for name in lost) * 1e3, 4) + 0.0
            out.text(f"{len(lost)} {'cell' if len(lost) == 1 else 'cells'} fell in no unit ({lost_mw:.4f} mW): "
                     + ", ".join(f"{count} {kind}" for kind, count in cells.most_common()) + ". The largest:")
            out.text()
            out.table("no unit", [("instance", None), ("cell", None), ("kind", None), ("total uW", ".3f")],
                      [[name, self.table_cells.get(name), self.kind.get(name), self.total_w(name) * 1e6]
                       for name in lost[:10]])
        else:
            out.text("Every cell fell in a unit.")
            out.text()

    # Clock gating
    def gating(self):
        out = self.out
        out.heading("Clock gating")

        # Nearest clock gate above each clock net
        gate_above = {}

        def gate_of(net):
            path = []
            result = None
            for _ in range(512):
                if net in gate_above:
                    result = gate_above[net]
                    break
                path.append(net)
                driver = self.driver(net)
                if driver is None or driver[0] == "port":
                    result = ""
                    break
                instance = driver[0]
                cell = self.cell(instance)
                if cell and cell.gate:
                    result = instance.name
                    break
                if cell and cell.chain and instance.name in self.clock_role:
                    net = self.design.net(instance, cell.chain[0])
                    continue
                result = ""
                break
            for item in path:
                gate_above[item] = result
            return result

        behind = defaultdict(list)
        nested = defaultdict(list)
        unclocked = []
        for name in self.register_names:
            instance = self.instances[name]
            cell = self.cell(instance)
            net = self.design.net(instance, cell.clock_pin)
            if name not in self.sink_clock:
                unclocked.append(name)
                continue
            gate = gate_of(net)
            behind[gate].append(name)
        gates = sorted(name for name, role in self.clock_role.items() if role == "clock gates")
        for gate in gates:
            instance = self.instances[gate]
            cell = self.cell(instance)
            parent = gate_of(self.design.net(instance, cell.gate_pins["clock"]))
            if parent:
                nested[parent].append(gate)

        # Leaf buffer power, shared equally among its sinks
        self.leaf_share = defaultdict(float)
        for name, role in self.clock_role.items():
            if role != "clock leaf buffers":
                continue
            instance = self.instances[name]
            sinks = self.sinks.get(self.design.net(instance, self.cell(instance).chain[1]), [])
            for sink, _ in sinks:
                self.leaf_share[sink.name] += self.total_w(name) / len(sinks)

        rows = []
        for gate in gates:
            instance = self.instances[gate]
            cell = self.cell(instance)
            registers = behind.get(gate, [])
            clock_rate = self.rate(gate, cell.gate_pins["clock"])
            gated_rate = self.rate(gate, cell.gate_pins["out"])

            # A gate serves the unit of its registers
            units = Counter(self.unit.get(name, NO_UNIT) for name in registers)
            unit = units.most_common(1)[0][0] if units else self.named_unit.get(gate, NO_UNIT)
            rows.append([re.sub(r"\.u_cell$", "", gate), unit, len(registers),
                         len(nested.get(gate, [])), self.probability(gate, cell.gate_pins["enable"]),
                         gated_rate / clock_rate if clock_rate else None,
                         self.total_w(gate) * 1e6,
                         sum(self.pin_tool[name] + self.leaf_share[name] for name in registers) * 1e3])
        rows.sort(key=lambda row: (row[1], row[0]))
        out.text(f"{len(gates)} clock gates hold {sum(len(behind[gate]) for gate in gates)} of "
                 f"{len(self.register_names)} registers. GATE is the enable's static probability, GCLK/CLK the "
                 f"gated clock's toggles against the clock's over the workload.")
        out.text()
        out.table("clock gates", [("gate", None), ("unit", None), ("registers", "d"), ("gates behind", "d"),
                                  ("GATE", ".5f"), ("GCLK/CLK", ".5f"), ("gate uW", ".3f"),
                                  ("registers' clock mW", ".4f")], rows)

        # Registers behind no gate, by unit
        clock_total = self.kind_totals.get("clock network", 0.0)
        ungated = behind.get("", [])
        by_unit = defaultdict(list)
        for name in ungated:
            by_unit[self.unit.get(name, NO_UNIT)].append(name)
        rows = []
        for unit in sorted(by_unit, key=lambda unit: -len(by_unit[unit])):
            names = by_unit[unit]
            pins = sum(self.pin_tool[name] for name in names) * 1e3
            leaves = sum(self.leaf_share[name] for name in names) * 1e3
            rows.append([unit, len(names), sum(self.total_w(name) for name in names) * 1e3, pins, leaves,
                         100 * (pins + leaves) / clock_total if clock_total else None])
        rows.append(["total", len(ungated), sum(row[2] for row in rows), sum(row[3] for row in rows),
                     sum(row[4] for row in rows), sum(row[5] or 0.0 for row in rows)])
        out.text(f"Registers behind no gate, clocked every cycle. Their clock power is their clock pins and "
                 f"their share of the leaf buffers that drive them, against the clock network's "
                 f"{clock_total:.4f} mW (buffers, gates and register clock pins).")
        out.text()
        out.table("ungated", [("unit", None), ("registers", "d"), ("register mW", ".4f"), ("clock pins mW", ".4f"),
                              ("leaf buffers mW", ".4f"), ("clock share %", ".2f")], rows)
        if unclocked:
            out.text(f"{len(unclocked)} registers have no clock from a clock port (first {unclocked[0]}).")
            out.text()

        # Idle registers clocked every cycle, by bank
        threshold = self.args.idle
        banks = defaultdict(list)
        for name in ungated:
            cell = self.cell(self.instances[name])
            frequency = self.frequency[self.sink_clock[name]]
            data = "D" if "D" in cell.inputs else cell.inputs[0]
            if per_cycle(self.rate(name, data), frequency) < threshold:
                bank = re.sub(r"\$.*$", "", name)
                bank = re.sub(r"\[\d+\]$", "", bank)
                if name.startswith(SPARE_PREFIX):
                    bank = "spare flops"
                banks[bank].append(name)
        rows = []
        self.idle_banks = []
        for bank, names in banks.items():
            frequency = self.frequency[self.sink_clock[names[0]]]
            d_rate = max(per_cycle(self.rate(name, "D"), frequency) for name in names)
            q_rate = max(per_cycle(self.rate(name, "Q"), frequency) for name in names)
            clock_mw = sum(self.pin_tool[name] + self.leaf_share[name] for name in names) * 1e3
            liberty_mw = sum(self.pin_liberty[name] + self.leaf_share[name] for name in names) * 1e3
            unit = self.unit.get(names[0], NO_UNIT)
            rows.append([bank, unit, len(names), d_rate * 1e3, q_rate * 1e3, clock_mw, liberty_mw])
            self.idle_banks.append((bank, unit, len(names), clock_mw, liberty_mw, d_rate))
        rows.sort(key=lambda row: -row[5])
        out.text(f"Of these, {sum(len(names) for names in banks.values())} registers in {len(banks)} banks see "
                 f"their D toggle in under {threshold:g} of the clock cycles: candidates for a gate. The clock "
                 f"power is as the power figure counts it; the last column takes the table without a condition only where no condition holds.")
        out.text()
        out.table("idle ungated", [("bank", None), ("unit", None), ("bits", "d"), ("D toggles/1000 cycles", ".3f"),
                                   ("Q toggles/1000 cycles", ".3f"), ("clock mW", ".4f"),
                                   ("Liberty default mW", ".4f")], rows[:30])
        if len(rows) > 30:
            out.text(f"{len(rows) - 30} smaller banks are in the CSV only.")
            for row in rows[30:]:
                for header, value in zip(["unit", "bits", "D toggles/1000 cycles", "Q toggles/1000 cycles",
                                          "clock mW", "Liberty default mW"], row[1:]):
                    out.record("idle ungated", row[0], header, value)
            out.text()

    # SRAM accesses
    def srams(self):
        out = self.out
        macros = [name for name, kind in self.kind.items() if kind == "SRAM macros"]
        out.heading("SRAM accesses")
        if not macros:
            out.text("This level has no SRAM.")
            out.text()
            self.sram_idle = []
            return
        rows = []
        energy_rows = []
        pin_rows = []
        notes = []
        self.sram_idle = []
        for name in sorted(macros):
            instance = self.instances[name]
            cell = self.cell(instance)
            clock_pin = cell.clock_pin or "A_CLK"
            for pin in (clock_pin, "A_MEN", "A_WEN", "A_REN"):
                if self.pin_activity(name, pin) is None:
                    raise ReportError(f"no activity for {name}.{pin}")
            frequency = self.rate(name, clock_pin) / 2
            enable = self.probability(name, "A_MEN")
            write = self.probability(name, "A_WEN")
            read_strobe = self.probability(name, "A_REN")
            complementary = abs(write + read_strobe - 1.0) < 1e-3 and \
                abs(self.rate(name, "A_WEN") - self.rate(name, "A_REN")) <= 1e-3 * max(self.rate(name, "A_WEN"), 1.0)

            # A write strobe raised only with the enable makes the writes the smaller of the two
            writes = min(enable, write)
            low = max(0.0, enable + write - 1.0)
            reads = enable - writes
            if write > enable + 1e-6:
                notes.append(f"{name}: A_WEN is high more often than A_MEN, so the write strobe is not only "
                             f"raised with the enable")
            states = {"write": writes, "read": reads, "idle, write strobe": write - writes,
                      "idle, read strobe": 1.0 - enable - write + writes}

            state_values = {
                "write": {"A_MEN": 1, "A_WEN": 1, "A_REN": 0 if complementary else 1},
                "read": {"A_MEN": 1, "A_WEN": 0, "A_REN": 1},
                "idle, write strobe": {"A_MEN": 0, "A_WEN": 1, "A_REN": 0 if complementary else 1},
                "idle, read strobe": {"A_MEN": 0, "A_WEN": 0, "A_REN": 1 if complementary else read_strobe > 0.5},
            }
            estimate = 0.0
            for state, share in states.items():
                energy_pj = self.clock_energy(cell.pins[clock_pin], state_values[state])
                power_mw = share * energy_pj * 1e-12 * frequency * 1e3
                estimate += power_mw
                energy_rows.append([f"{name} {state}", share, energy_pj, power_mw])
                if state.startswith("idle") and power_mw > 0:
                    self.sram_idle.append(("SRAM clocked while disabled", name, power_mw,
                                           f"{state}, {share:.4f} of the cycles at {energy_pj:.4f} pJ"))

            # The power figure weights each condition with the pins taken as independent
            independent = self.clock_energy(cell.pins[clock_pin], {"A_MEN": enable, "A_WEN": write,
                                                                    "A_REN": read_strobe}) * 1e-12 * frequency * 1e3
            # Input pins other than the clock, weighted as the tool does
            inputs_mw = 0.0
            for pin in cell.inputs:
                if pin == clock_pin or not instance.pins.get(pin):
                    continue
                width = len(instance.pins[pin])
                keys = [f"{name}.{pin}"] if width == 1 else [f"{name}.{pin}[{bit}]" for bit in range(width)]
                rate = sum(self.activity.get(key, (0.0, 0.0))[0] for key in keys)
                if rate == 0.0:
                    continue
                energy_pj = self.pin_energy(cell.pins[pin], {"A_MEN": enable, "A_WEN": write, "A_REN": read_strobe})
                power_mw = rate * energy_pj * 1e-12 * 1e3
                inputs_mw += power_mw
                pin_rows.append([f"{name} {pin}", width, per_cycle(rate / width, frequency), energy_pj, power_mw])
                if pin == "A_DIN" and writes < 1.0:
                    self.sram_idle.append(("SRAM write data toggling without a write", name,
                                           (1.0 - writes) * power_mw,
                                           f"{1.0 - writes:.4f} of the cycles write nothing, if the data toggle "
                                           f"alike in all; {power_mw:.4f} mW on A_DIN"))
            internal, switching, leakage = (value * 1e3 for value in self.power[name])
            rows.append([name, instance.cell, frequency / 1e6, enable, per_cycle(self.rate(name, "A_MEN"), frequency),
                         writes, low, reads, estimate, independent, inputs_mw, internal, leakage])
        out.text("Accesses per clock cycle come from the static probabilities of A_MEN and A_WEN, which the "
                 "registers that drive them hold for whole cycles, and their toggles per cycle tell single "
                 "accesses from bursts. The A_CLK internal_power tables of the SRAM's Liberty give the energy of "
                 "each state at a clock rise.")
        out.text()
        out.table("sram", [("SRAM", None), ("cell", None), ("clock MHz", ".2f"), ("accesses/cycle", ".5f"),
                           ("A_MEN toggles/cycle", ".5f"), ("writes/cycle", ".5f"), ("writes at least", ".5f"),
                           ("reads/cycle", ".5f"), ("A_CLK estimate mW", ".4f"), ("A_CLK as the tool mW", ".4f"),
                           ("other inputs mW", ".4f"), ("table internal mW", ".4f"), ("table leakage mW", ".5f")],
                  rows)
        out.table("sram states", [("SRAM and state", None), ("cycles share", ".5f"), ("pJ per cycle", ".4f"),
                                  ("mW", ".4f")], energy_rows)
        out.table("sram inputs", [("SRAM and input", None), ("bits", "d"), ("toggles/cycle a bit", ".4f"),
                                  ("pJ per toggle", ".4f"), ("mW", ".4f")], pin_rows)
        out.text("The estimate takes the write strobe as raised only with the enable (both SRAM wrappers do so) "
                 "and reads as the other enabled cycles. The power figure weights each A_CLK condition with the "
                 "pins' static probabilities taken as independent, while A_WEN and A_MEN rise together. Its "
                 "A_CLK term and the other inputs' tables add up to the table's internal power.")
        out.text()
        for note in notes:
            out.text(note)
            out.text()

    @staticmethod
    def clock_energy(pin, probabilities):
        """Energy (pJ) of a clock rise on a macro's clock pin, each scalar table weighted by its condition"""
        total = 0.0
        for power in pin.children("internal_power"):
            share = When(power.attributes["when"]).probability(probabilities) if "when" in power.attributes else 1.0
            for edge in ("rise_power", "fall_power"):
                tables = power.children(edge)
                if tables:
                    total += share * Table(tables[0], {}).value(0.0)
        return total

    @staticmethod
    def pin_energy(pin, probabilities):
        """Mean energy (pJ) of a toggle on a macro input, its scalar tables weighted by their conditions"""
        groups = pin.children("internal_power")
        for child in pin.children("pin"):
            groups = groups or child.children("internal_power")
        total = 0.0
        for power in groups:
            share = When(power.attributes["when"]).probability(probabilities) if "when" in power.attributes else 1.0
            energies = [Table(tables[0], {}).value(0.0) for tables in
                        (power.children("rise_power"), power.children("fall_power")) if tables]
            if energies:
                total += share * sum(energies) / len(energies)
        return total

    # Nets, for long wires
    def nets(self):
        self.net_rows = []
        voltage = self.library.voltage
        for name, instance in self.instances.items():
            cell = self.cell(instance)
            if cell is None or len(cell.outputs) != 1 or cell.memory:
                continue
            net = self.design.net(instance, cell.outputs[0])
            if net is None or net[0] == netlist.CONSTANT:
                continue
            switching = self.power[name][1]
            if switching <= 0.0:
                continue
            net_name = netlist.bit_name(net)
            length = self.lengths.get(net_name)
            wire = self.caps.get(net_name)
            density = self.rate(name, cell.outputs[0])
            pins = 0.0
            known = True
            for load in self.design.loads.get(net, []):
                if load[0] == "port":
                    known = False
                    continue
                load_cell = self.cell(load[0])
                if load_cell is None or load[1] not in load_cell.capacitance:
                    known = False
                    continue
                pins += load_cell.capacitance[load[1]]
            check = None
            if wire is not None and known:
                check = 0.5 * (wire + pins) * 1e-12 * voltage ** 2 * density
            self.net_rows.append({"net": net_name, "driver": name, "cell": instance.cell, "switching": switching,
                                  "length": length, "wire": wire, "pins": pins, "check": check,
                                  "loads": len(self.design.loads.get(net, [])), "density": density,
                                  "clock": name in self.clock_role,
                                  "frequency": self.frequency[self.clock_of_cell.get(name, self.main_clock)]})

    def long_wires(self):
        out = self.out
        out.heading("Long wires")
        long = [row for row in self.net_rows if row["length"] is not None and row["length"] >= LONG_WIRE_UM]
        long.sort(key=lambda row: -row["switching"])
        rows = []
        shown = [row for row in long if row["clock"]][:10] + [row for row in long if not row["clock"]][:15]
        for row in shown:
            rows.append([row["net"], row["cell"], "clock" if row["clock"] else "data", row["loads"],
                         per_cycle(row["density"], row["frequency"]), row["length"], row["wire"] * 1e3
                         if row["wire"] is not None else None, row["switching"] * 1e6,
                         row["check"] * 1e6 if row["check"] is not None else None])
        total = sum(row["switching"] for row in long) * 1e3
        clock = sum(row["switching"] for row in long if row["clock"]) * 1e3
        out.text(f"{len(long)} nets are routed over {LONG_WIRE_UM:g} um and switch {total:.4f} mW, "
                 f"{clock:.4f} mW of it on clock nets (the driver's switching power in the table). The ten largest "
                 f"clock nets and fifteen largest data nets follow. Half the toggle rate times the SPEF's wire "
                 f"capacitance and the loads' pin capacitance times V squared should give the table's figure, "
                 f"in the last column.")
        out.text()
        out.table("long wires", [("net", None), ("driver", None), ("kind", None), ("loads", "d"),
                                 ("toggles/cycle", ".4f"), ("length um", ".0f"), ("wire fF", ".1f"),
                                 ("switching uW", ".3f"), ("C V^2 f/2 uW", ".3f")], rows)
        self.long = long

    def port_buses(self):
        """Port buses with a valid beside them, and the registers and buffers that carry them"""
        module = self.design.module
        frequency = self.frequency[self.main_clock]
        self.bus_rows = []
        for port in module.ports:
            if port not in module.ranges:
                continue
            prefix = port.rsplit("_", 1)[0] + "_"
            valids = [name for name in module.ports if name not in module.ranges and name.startswith(prefix)
                      and name.endswith("valid")]
            if not valids or valids[0] not in self.activity:
                continue
            valid = self.activity[valids[0]][1]
            bits = module.bits(port)
            toggles = sum(self.activity.get(netlist.bit_name(bit), (0.0, 0.0))[0] for bit in bits) / len(bits)
            if toggles == 0.0 or valid > 0.99:
                continue

            # Follow buffers and registers (D to Q) away from the port
            cells = set()
            nets = [self.design.find(bit) for bit in bits]
            direction = module.directions.get(port)
            while nets:
                net = nets.pop()
                if direction == "input":
                    steps = [(load[0], load[1]) for load in self.design.loads.get(net, []) if load[0] != "port"]
                else:
                    driver = self.driver(net)
                    steps = [(driver[0], driver[1])] if driver and driver[0] != "port" else []
                for instance, pin in steps:
                    cell = self.cell(instance)
                    if cell is None or instance.name in cells or instance.name in self.clock_role:
                        continue
                    if cell.chain:
                        following = cell.chain[1] if direction == "input" else cell.chain[0]
                    elif cell.register and "D" in cell.inputs and "Q" in cell.outputs:
                        if direction == "input" and pin != "D":
                            continue
                        following = "Q" if direction == "input" else "D"
                    else:
                        continue
                    cells.add(instance.name)
                    nets.append(self.design.net(instance, following))
            if not cells:
                continue

            # A pipeline from an input bus to an output bus is one path
            merged = next((row for row in self.bus_rows if len(row["cell_set"] & cells) > 0.5 * len(cells)), None)
            if merged:
                merged["bus"] += f", {port}"
                merged["direction"] += f", {direction}"
                merged["cell_set"] |= cells
                continue
            self.bus_rows.append({"bus": port, "valid_port": valids[0], "valid": valid, "cell_set": cells,
                                  "toggles": per_cycle(toggles, frequency), "width": len(bits),
                                  "direction": direction})
        for row in self.bus_rows:
            cells = row["cell_set"]
            units = Counter(self.unit.get(name, NO_UNIT) for name in cells)
            row["unit"] = units.most_common(1)[0][0]
            row["cells"] = len(cells)
            row["data_mw"] = sum(self.total_w(name) - self.pin_tool.get(name, 0.0) for name in sorted(cells)) * 1e3
            row["idle_mw"] = (1 - row["valid"]) * row["data_mw"]
        if self.bus_rows:
            out = self.out
            out.heading("Port buses and their valid")
            out.text("The buffers and registers that carry each bus from or to its port, their power without the "
                     "registers' clock pins, and the share of it spent in cycles without valid if the data toggle "
                     "alike in those cycles (the activity gives rates, not when the toggles fall).")
            out.text()
            out.table("port buses", [("bus", None), ("direction", None), ("bits", "d"), ("valid", None),
                                     ("valid high", ".4f"), ("toggles/cycle a bit", ".4f"), ("cells", "d"),
                                     ("data mW", ".4f"), ("without valid mW", ".4f")],
                      [[row["bus"], row["direction"], row["width"], row["valid_port"], row["valid"], row["toggles"],
                        row["cells"], row["data_mw"], row["idle_mw"]] for row in self.bus_rows])

    # Largest consumers the function may not need
    def consumers(self):
        out = self.out
        out.heading("Largest consumers the function may not need")
        items = []

        # Idle registers clocked every cycle
        for bank, unit, bits, clock_mw, liberty_mw, d_rate in self.idle_banks:
            items.append(["idle registers behind no gate", bank, unit, bits, clock_mw,
                          f"D toggles {d_rate * 1e3:.2f}/1000 cycles; {liberty_mw:.4f} mW with the default table only where no condition holds"])

        # Buffers by kind, family and size
        families = defaultdict(list)
        for name, kind in self.kind.items():
            if kind in ("repair buffers", "hold and delay cells", "port buffers"):
                families[(kind, self.table_cells[name], self.unit.get(name, NO_UNIT))].append(name)
            elif kind.startswith("clock") and kind != "clock gates":
                words = name.split("_")
                family = f"{kind}, {words[0]}" + (f"_{words[1]}" if len(words) > 1 and words[1].isalpha() else "")
                families[(family, self.table_cells[name], CLOCK_UNIT)].append(name)
        for (family, cell, unit), names in families.items():
            items.append([family, cell, unit, len(names), sum(self.total_w(name) for name in names) * 1e3, ""])

        # Port buses that toggle in cycles without their valid
        for bus in self.bus_rows:
            items.append(["idle toggling on a port bus", bus["bus"], bus["unit"], bus["cells"], bus["idle_mw"],
                          f"{bus['toggles']:.3f} toggles/cycle a bit, {bus['valid_port']} low in "
                          f"{1 - bus['valid']:.3f} of the cycles, {bus['data_mw']:.4f} mW on data"])

        # Data toggling that the registers do not take
        banks = defaultdict(list)
        for name in self.register_names:
            if self.kind[name] != "registers":
                continue
            banks[re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))].append(name)
        for bank, names in banks.items():
            d_rate = sum(self.rate(name, "D") for name in names)
            q_rate = sum(self.rate(name, "Q") for name in names)
            if d_rate <= 0 or q_rate > 0.2 * d_rate:
                continue
            drivers = set()
            for name in names:
                net = self.design.net(self.instances[name], "D")
                driver = self.driver(net) if net is not None else None
                if driver and driver[0] != "port":
                    drivers.add(driver[0].name)
            power_mw = sum(self.total_w(name) for name in sorted(drivers)) * 1e3
            frequency = self.frequency[self.sink_clock.get(names[0], self.main_clock)]
            items.append(["idle toggling at register inputs", bank, self.unit.get(names[0], NO_UNIT), len(names),
                          power_mw, f"D toggles {per_cycle(d_rate, frequency) / len(names):.4f}/cycle a bit, "
                                    f"Q {per_cycle(q_rate, frequency) / len(names):.4f}; D drivers only"])

        # SRAM work without an access
        for what, name, power_mw, note in self.sram_idle:
            items.append([what, name, self.unit.get(name, NO_UNIT), 1, power_mw, note])

        # Long wires
        for row in self.long:
            items.append(["long wire", row["net"], self.unit.get(row["driver"], NO_UNIT), 1, row["switching"] * 1e3,
                          f"{row['length']:.0f} um from {row['cell']}"])

        items.sort(key=lambda item: -item[4])
        out.text("The groups overlap where a cell serves two of them (a port buffer of a bus, a register of "
                 "an idle bank). Clock figures are as the tool counts the register clock pins.")
        out.text()
        out.table("consumers", [("what", None), ("name", None), ("unit", None), ("count", "d"), ("mW", ".4f"),
                                ("note", None)], items[:self.args.top])
        for item in items[self.args.top:]:
            for header, value in zip(["what", "unit", "count", "mW", "note"], [item[0]] + item[2:]):
                out.record("consumers more", item[1], header, value)

    def clock_summary(self):
        out = self.out
        out.heading("Clock network")
        for note in self.clock_notes:
            out.text(note + ".")
        out.text()
        roles = Counter(self.clock_role.values())
        sinks = Counter()
        for net, loads in self.sinks.items():
            for instance, pin in loads:
                sinks[f"{instance.cell}.{pin}"] += 1
        out.text(f"Traced from the clock ports through buffers, inverters and clock gates: "
                 + ", ".join(f"{count} {role}" for role, count in sorted(roles.items()))
                 + "; sinks " + ", ".join(f"{count} {pin}" for pin, count in sorted(sinks.items())) + ".")
        out.text(f"Clock cells by name (clk_*, clkbuf_*) that the trace did not reach: {len(self.named_only)}"
                 + (f" (first {', '.join(self.named_only[:3])})" if self.named_only else "")
                 + f"; traced clock buffers without such a name: {len(self.traced_only)}"
                 + (f" (first {', '.join(self.traced_only[:3])})" if self.traced_only else "") + ".")
        if self.clock_loads_odd:
            out.text(f"The clock reaches {len(self.clock_loads_odd)} pins other than register, macro and gate "
                     f"clock pins (first {self.clock_loads_odd[0]}).")
        out.text()

    def run(self):
        self.load()
        self.totals()
        self.progress("tracing the clock network")
        self.clocks()
        self.registers()
        self.kinds()
        self.clock_summary()
        self.kind_table()
        self.clock_pin_check()
        self.progress("tracing units")
        self.units()
        self.unit_table()
        self.gating()
        self.srams()
        self.nets()
        self.long_wires()
        self.port_buses()
        self.consumers()
        elapsed = time.time() - self.started
        self.out.text(f"Run time {elapsed:.1f} s.")
        self.out.write()
        print(f"power report {self.level} PASS ({elapsed:.1f} s)", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of one level's sign-off run")
    parser.add_argument("folder", help="the level's sign-off folder, e.g. build/signoff/trk_part")
    parser.add_argument("--part", help="the partition's sign-off folder (by default beside the level's)")
    parser.add_argument("--out", help="folder for LEVEL.rst and LEVEL.csv")
    parser.add_argument("--partitions-apart", action="store_true",
                        help="the top's power_mw leaves the partitions out, as a run of some checks does")
    parser.add_argument("--idle", type=float, default=0.01,
                        help="D toggles per clock cycle under which an ungated register counts as idle")
    parser.add_argument("--top", type=int, default=TOP_CONSUMERS, help="consumers listed")
    args = parser.parse_args()
    try:
        Analysis(args).run()
    except ReportError as error:
        print(f"power report FAIL: {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
