#!/usr/bin/env python3
# Probe module over the top's registers

import argparse
import sys

import netlist

WIDTH = 16384


def main():
    parser = argparse.ArgumentParser(description="Write a module that gathers the Q pins of the top's registers")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="organdy_trk")
    parser.add_argument("--path", required=True, help="hierarchical path of the top in the testbench")
    parser.add_argument("--module", default="register_probe")
    arguments = parser.parse_args()

    modules = netlist.read_modules([arguments.netlist])
    if arguments.top not in modules:
        print(f"register probe: no module {arguments.top} in {arguments.netlist}")
        return 1
    cells = netlist.read_liberty_pins([netlist.CELL_LIBERTY])
    registers = []
    for instance in modules[arguments.top].instances.values():
        pins = cells.get(instance.cell, {})
        if "Q" in pins and ("CLK" in pins or "GATE" in pins or "GATE_N" in pins) and instance.pins.get("Q"):
            registers.append(instance.name)
    registers.sort()
    if len(registers) > WIDTH:
        print(f"register probe: {len(registers)} registers, more than the testbench's {WIDTH}")
        return 1
    if not registers:
        print(f"register probe: no register in {arguments.top}")
        return 1

    # One bit a register, and its name for the report
    with open(arguments.output, "w") as handle:
        handle.write(f"// Written by tests/register_probe.py from {arguments.netlist}\n")
        handle.write(f"module {arguments.module};\n")
        handle.write(f"  localparam int COUNT = {len(registers)};\n")
        handle.write(f"  logic [{WIDTH - 1}:0] state;\n")
        handle.write(f"  assign state[{WIDTH - 1}:COUNT] = '0;\n")
        for index, name in enumerate(registers):
            handle.write(f"  assign state[{index}] = {arguments.path}.{netlist.identifier(name)}.Q;\n")
        handle.write("  function automatic string name_of(int index);\n    case (index)\n")
        for index, name in enumerate(registers):
            handle.write(f"      {index}: return \"{name}\";\n")
        handle.write("      default: return \"?\";\n    endcase\n  endfunction\nendmodule\n")
    print(f"register probe: {len(registers)} registers of {arguments.top} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
