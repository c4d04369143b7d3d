# Structural netlist reader

import os
import re

CONSTANT = "<const>"

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT_REF, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBERTY = [os.path.join(KIT_REF, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib")
                for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [(CONSTANT, (value >> index) & 1) for index in range(32)]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == 10:
        value = int(digits)
        return [(CONSTANT, (value >> index) & 1) for index in range(width)]
    step = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in reversed(digits.lower()):
        if digit in "xz?":
            bits.extend([(CONSTANT, digit)] * step)
        else:
            value = int(digit, base)
            bits.extend((CONSTANT, (value >> index) & 1) for index in range(step))
    bits = bits[:width]
    while len(bits) < width:
        bits.append((CONSTANT, 0))
    return bits


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}

    def __repr__(self):
        return f"{self.cell} {self.name}"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
            return [(name, index) for index in order]
        return [(name, None)]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of the netlist")
        if value is not None and token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} (token {self.position})")
        self.position += 1
        return token[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                result[module.name] = module
            else:
                self.take()
        return result

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, in_header=True)
                    continue
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                self.assignment(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"module {module.name}: cannot read {value!r}")

    def declaration(self, module, kind, in_header=False):
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if in_header:
                    module.ports.append(name)
            following = self.peek()[1]
            if in_header:
                if following == "," and self.peek(1)[1] not in ("input", "output", "inout", ")"):
                    self.take()
                    continue
                if following == ",":
                    self.take()
                return
            if following == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            if self.peek()[1] == "{":
                count = int(value)
                self.take()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            return list(reversed(constant_bits(value)))
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                order = range(first, second - 1, -1) if first >= second else range(first, second + 1)
                return [(name, index) for index in order]
            self.take("]")
            return [(name, first)]
        return module.bits(name)

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(right) < len(left):
            right = [(CONSTANT, 0)] * (len(left) - len(right)) + right
        right = right[len(right) - len(left):]
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        instance = Instance(self.take(), cell)
        self.take("(")
        while self.peek()[1] != ")":
            if self.take() != ".":
                continue
            pin = self.take()
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    return modules


def read_liberty_pins(paths):
    """Pin directions and functions of every cell in the Liberty files"""
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)")
    bus_pattern = re.compile(r"^\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line) or bus_pattern.match(line)
                if match:
                    pin = match.group(1).split("[")[0]
                    cell.setdefault(pin, {"direction": None, "function": None})
                    continue
                if pin is None:
                    continue
                match = direction_pattern.match(line)
                if match and cell[pin]["direction"] is None:
                    cell[pin]["direction"] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell[pin]["function"] is None:
                    cell[pin]["function"] = match.group(1)
    return cells


class Design:
    """One module with its connectivity, for tracing"""

    def __init__(self, modules, top, liberty_paths=None):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        self.modules = modules
        self.module = modules[top]
        self.cells = read_liberty_pins(liberty_paths or [CELL_LIBERTY] + SRAM_LIBERTY)
        self.parent = {}
        for left, right in self.module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        for bit in self.module.port_bits("input"):
            self.drivers.setdefault(self.find(bit), []).append(("port", bit))
        for bit in self.module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append(("port", bit))
        self.unknown_pins = set()
        for instance in self.module.instances.values():
            for pin, bits in instance.pins.items():
                direction = self.pin_direction(instance.cell, pin)
                if direction is None:
                    self.unknown_pins.add((instance.cell, pin))
                    continue
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, pin, index))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, index))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent and self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        # Keep a constant or a port as the name of a joined net
        if left[0] == CONSTANT or left in self.module.port_bits():
            self.parent[right] = left
        else:
            self.parent[left] = right

    def pin_direction(self, cell, pin):
        if cell in self.cells and pin in self.cells[cell]:
            return self.cells[cell][pin]["direction"]
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        return None

    def pin_function(self, cell, pin):
        if cell in self.cells and pin in self.cells[cell]:
            return self.cells[cell][pin]["function"]
        return None

    def net(self, instance, pin, index=0):
        bits = instance.pins.get(pin, [])
        if index >= len(bits):
            return None
        return self.find(bits[index])

    def instances_of(self, cell):
        return [instance for instance in self.module.instances.values() if instance.cell == cell]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def load_design(paths, top, liberty_paths=None):
    return Design(read_modules(paths), top, liberty_paths)



# Writing a module back
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def identifier(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def bit_text(bit):
    name, index = bit
    if name == CONSTANT:
        return f"1'b{index}"
    return identifier(name) if index is None else f"{identifier(name)}[{index}]"


def bits_text(bits):
    if len(bits) == 1:
        return bit_text(bits[0])
    return "{" + ", ".join(bit_text(bit) for bit in bits) + "}"


def range_text(module, name):
    if name not in module.ranges:
        return ""
    msb, lsb = module.ranges[name]
    return f"[{msb}:{lsb}] "


def write_module(module, handle):
    handle.write(f"module {identifier(module.name)} (" + ", ".join(identifier(port) for port in module.ports) + ");\n")
    for port in module.ports:
        handle.write(f"  {module.directions[port]} {range_text(module, port)}{identifier(port)};\n")

    # Declare every other net that the module uses
    used = {}
    for instance in module.instances.values():
        for bits in instance.pins.values():
            for name, index in bits:
                used.setdefault(name, set()).add(index)
    for left, right in module.assigns:
        for name, index in (left, right):
            used.setdefault(name, set()).add(index)
    for name in sorted(used):
        if name == CONSTANT or name in module.directions:
            continue
        indices = [index for index in used[name] if index is not None]
        if name not in module.ranges and indices:
            module.ranges[name] = (max(indices), min(indices))
        handle.write(f"  wire {range_text(module, name)}{identifier(name)};\n")

    for left, right in module.assigns:
        handle.write(f"  assign {bit_text(left)} = {bit_text(right)};\n")
    for instance in module.instances.values():
        pins = ",\n".join(f"    .{pin}({bits_text(bits)})" for pin, bits in instance.pins.items())
        handle.write(f"  {identifier(instance.cell)} {identifier(instance.name)} (\n{pins}\n  );\n")
    handle.write("endmodule\n")
