#!/usr/bin/env python3
# Cell pin activity from a simulation's net activity

import argparse
import re
import sys

import netlist

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
PLAIN = re.compile(r"[A-Za-z0-9_]")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return "".join(character if PLAIN.match(character) else "\\" + character for character in name)


def read_saif(path):
    """Header fields and the nets of every instance, keyed by the instance path"""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    header = {}
    nets = {}
    path_stack = []
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "INSTANCE":
                path_stack.append(unescape(tokens[position + 2]))
                stack.append("INSTANCE")
                position += 3
                continue
            if keyword in ("DURATION", "TIMESCALE", "DIVIDER", "SAIFVERSION", "DESIGN", "PROGRAM_NAME", "DIRECTION"):
                end = tokens.index(")", position)
                header[keyword] = tokens[position + 2:end]
                position = end + 1
                continue
            if keyword == "NET":
                stack.append("NET")
                position += 2
                continue
            if stack and stack[-1] == "NET":
                # One net: (name (T0 a) (T1 b) (TX c) (TC d) ...)
                name = unescape(keyword)
                fields = {}
                position += 2
                while tokens[position] == "(":
                    fields[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                position += 1
                nets.setdefault(tuple(path_stack), {})[name] = fields
                continue
            stack.append(keyword)
            position += 2
            continue
        if token == ")":
            if stack:
                kind = stack.pop()
                if kind == "INSTANCE":
                    path_stack.pop()
            position += 1
            continue
        position += 1
    return header, nets


def constant_fields(value, duration):
    return {"T0": duration, "T1": 0, "TX": 0, "TC": 0} if value == 0 else {"T0": 0, "T1": duration, "TX": 0, "TC": 0}


def field_text(fields):
    return " ".join(f"({key} {fields.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))


def main():
    parser = argparse.ArgumentParser(description="Write the activity of every cell pin from the activity of the nets")
    parser.add_argument("saif", help="net activity from the simulator")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--top-module", default="organdy_trk")
    parser.add_argument("--scope", required=True, help="instance path of the top in the simulation, with /")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    header, nets = read_saif(arguments.saif)
    if "DURATION" not in header or not nets:
        print(f"pin activity FAIL: {arguments.saif} holds no duration or no nets")
        return 1
    duration = int(header["DURATION"][0])
    scope = tuple(arguments.scope.split("/"))
    print(f"pin activity: {arguments.saif}, {sum(len(found) for found in nets.values())} nets in "
          f"{len(nets)} scopes, duration {duration} x {' '.join(header.get('TIMESCALE', ['?']))}")

    modules = netlist.read_modules([arguments.top, arguments.part])
    if arguments.top_module not in modules:
        print(f"pin activity FAIL: no module {arguments.top_module} in {arguments.top}")
        return 1

    # Walk the hierarchy and give each cell pin the activity of its net in its own scope
    written = 0
    missing = []
    constants = 0
    lines = []

    def walk(module, path, depth):
        nonlocal written, constants
        scope_nets = nets.get(scope + path, {})
        indent = "  " * depth
        for name, instance in module.instances.items():
            if instance.cell in modules:
                lines.append(f"{indent}(INSTANCE {escape(name)}")
                walk(modules[instance.cell], path + (name,), depth + 1)
                lines.append(f"{indent})")
                continue
            pins = []
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(reversed(bits)):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    net, net_index = bit
                    if net == netlist.CONSTANT:
                        if bit[1] in (0, 1):
                            pins.append((pin_name, constant_fields(bit[1], duration)))
                            constants += 1
                        continue
                    net_name = netlist.bit_name(bit)
                    fields = scope_nets.get(net_name)
                    if fields is None:
                        missing.append("/".join(path + (name, pin_name)) + f" on {net_name}")
                        continue
                    pins.append((pin_name, fields))
            if pins:
                lines.append(f"{indent}(INSTANCE {escape(name)}")
                lines.append(f"{indent}  (NET")
                lines.extend(f"{indent}    ({escape(pin_name)} {field_text(fields)})" for pin_name, fields in pins)
                lines.append(f"{indent}  )")
                lines.append(f"{indent})")
                written += len(pins)

    top = modules[arguments.top_module]
    walk(top, (), len(scope))

    # Ports of the top, for the input drivers
    port_lines = []
    top_nets = nets.get(scope, {})
    for bit in top.port_bits():
        name = netlist.bit_name(bit)
        if name in top_nets:
            port_lines.append(f"{'  ' * len(scope)}  ({escape(name)} {field_text(top_nets[name])})")

    with open(arguments.output, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        handle.write(f"(DIVIDER / )\n(TIMESCALE {' '.join(header.get('TIMESCALE', ['1', 'ps']))})\n")
        handle.write(f"(DURATION {duration})\n")
        for depth, name in enumerate(scope):
            handle.write(f"{'  ' * depth}(INSTANCE {escape(name)}\n")
        handle.write(f"{'  ' * len(scope)}(NET\n" + "\n".join(port_lines) + f"\n{'  ' * len(scope)})\n")
        handle.write("\n".join(lines) + "\n")
        for depth in reversed(range(len(scope))):
            handle.write(f"{'  ' * depth})\n")
        handle.write(")\n")

    print(f"pin activity: {written} cell pins written, {constants} of them tied, {len(missing)} on nets the "
          f"simulation did not record")
    for text in missing[:10]:
        print(f"pin activity: no net activity for {text}")
    print(f"pin activity: written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
