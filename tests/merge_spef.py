#!/usr/bin/env python3
# Flat parasitics of the top and its partitions in one file

import argparse
import re
import sys

NODE = re.compile(r"\*(\d+)")


def read_sections(path):
    """Header, name map, ports and net blocks of a file, as lines"""
    header, name_map, ports, nets = [], [], [], []
    section = header
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = name_map
                continue
            if line.startswith("*PORTS"):
                section = ports
                continue
            if line.startswith("*D_NET"):
                section = nets
            section.append(line)
    return header, name_map, ports, nets


def prefix_names(line, instance):
    """Put an instance path before each name of a file without a name map"""
    words = line.split()
    if not words:
        return line
    if words[0] in ("*D_NET", "*I"):
        words[1] = f"{instance}/{words[1]}"
    elif words[0][0].isdigit() and len(words) >= 3:
        for position in range(1, len(words) - 1):
            words[position] = f"{instance}/{words[position]}"
    return " ".join(words) + "\n"


def units(header):
    """Capacitance and resistance units of a header, in farads and ohms"""
    scale = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
    found = {}
    for line in header:
        words = line.split()
        if len(words) == 3 and words[0] in ("*C_UNIT", "*R_UNIT"):
            found[words[0]] = float(words[1]) * scale[words[2].upper()]
    return found


def net_blocks(lines):
    block = []
    for line in lines:
        block.append(line)
        if line.startswith("*END"):
            yield block
            block = []


def main():
    parser = argparse.ArgumentParser(description="Merge a top's parasitics with its partitions' under each instance")
    parser.add_argument("top")
    parser.add_argument("part")
    parser.add_argument("--instances", nargs="+", default=[f"u_part{index}" for index in range(4)])
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    print(f"merge parasitics: {arguments.top} with {arguments.part} under {' '.join(arguments.instances)}")
    header, top_map, top_ports, top_nets = read_sections(arguments.top)
    part_header, part_map, part_ports, part_nets = read_sections(arguments.part)
    top_units = units(header)
    part_units = units(part_header)
    capacitance = part_units.get("*C_UNIT", 1.0) / top_units.get("*C_UNIT", 1.0)
    resistance = part_units.get("*R_UNIT", 1.0) / top_units.get("*R_UNIT", 1.0)
    part_port_names = {line.split()[0] for line in part_ports if line.strip()}

    # Number every partition name after the top's, once for each instance
    def highest(lines):
        return max((int(match.group(1)) for match in map(NODE.match, lines) if match), default=0)

    offset = highest(top_map)
    step = highest(part_map)
    dropped = 0
    grounded = 0
    with open(arguments.output, "w") as out:
        out.write("".join(header))
        if top_map or part_map:
            out.write("*NAME_MAP\n")
        out.write("".join(top_map))
        for index, instance in enumerate(arguments.instances):
            base = offset + index * step
            for line in part_map:
                words = line.split(None, 1)
                if len(words) == 2 and words[0].startswith("*"):
                    out.write(f"*{int(words[0][1:]) + base} {instance}/{words[1]}")
        out.write("\n*PORTS\n")
        out.write("".join(top_ports))
        out.write("".join(top_nets))

        # Nets inside each partition; the nets on its ports belong to the top's file
        for index, instance in enumerate(arguments.instances):
            base = offset + index * step

            def renumber(text):
                if not part_map:
                    return prefix_names(text, instance)
                return NODE.sub(lambda match: f"*{int(match.group(1)) + base}", text)

            for block in net_blocks(part_nets):
                if any(line.startswith("*P ") for line in block):
                    dropped += 1 if index == 0 else 0
                    continue
                section = None
                for line in block:
                    if line.startswith("*D_NET"):
                        words = line.split()
                        line = f"{words[0]} {words[1]} {float(words[2]) * capacitance:.6g}\n"
                    if line.startswith("*"):
                        section = line.split()[0]
                        out.write(renumber(line))
                        continue
                    words = line.split()
                    if section in ("*CAP", "*RES") and len(words) >= 3:
                        factor = capacitance if section == "*CAP" else resistance
                        words[-1] = f"{float(words[-1]) * factor:.6g}"
                        line = " ".join(words) + "\n"
                    if section == "*CAP" and len(words) == 4:
                        # Coupling to a port net is kept as a capacitance to ground
                        first, second = words[1], words[2]
                        if second.split(":")[0] in part_port_names:
                            out.write(renumber(f"{words[0]} {first} {words[3]}\n"))
                            grounded += 1 if index == 0 else 0
                            continue
                        if first.split(":")[0] in part_port_names:
                            out.write(renumber(f"{words[0]} {second} {words[3]}\n"))
                            grounded += 1 if index == 0 else 0
                            continue
                    out.write(renumber(line))
    print(f"merge parasitics: {len(arguments.instances)} copies, {dropped} port nets of each left to the top, "
          f"{grounded} couplings to them grounded, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
