#!/usr/bin/env python3
# Faulty netlist copies for the checks' failure runs

import argparse
import sys

import netlist

FLOP_RESET_PIN = "RESET_B"


def find_pin_bit(design, instance_name, pin, index):
    instance = design.module.instances[instance_name]
    bits = instance.pins[pin]
    width = len(bits)
    return design.find(bits[width - 1 - index])


def rewire(design, old_net, new_bit, keep):
    """Move every input that reads old_net onto new_bit, except the pin in keep"""
    moved = 0
    for instance in design.module.instances.values():
        for pin, bits in instance.pins.items():
            if (instance.name, pin) == keep or design.pin_direction(instance.cell, pin) == "output":
                continue
            for position, bit in enumerate(bits):
                if design.find(bit) == old_net:
                    bits[position] = new_bit
                    moved += 1
    for position, (left, right) in enumerate(design.module.assigns):
        if design.find(right) == old_net and left != right:
            design.module.assigns[position] = (left, new_bit)
            moved += 1
    return moved


def bypass_clamp(design, arguments):
    """Wire one partition output past its clamp"""
    net = find_pin_bit(design, arguments.partition, arguments.port, arguments.bit)
    clamps = [load[0] for load in design.loads.get(net, []) if load[0] != "port" and load[1] == "A"
              and load[0].cell == "sg13g2_and2_1"]
    if len(clamps) != 1:
        raise SystemExit(f"{arguments.partition}.{arguments.port}[{arguments.bit}] drives {len(clamps)} clamps")
    clamp = clamps[0]
    clamped = design.net(clamp, "X")
    source = design.module.instances[arguments.partition].pins[arguments.port]
    source_bit = source[len(source) - 1 - arguments.bit]
    moved = rewire(design, clamped, source_bit, (clamp.name, "X"))
    for port_bit in design.module.port_bits("output"):
        if design.find(port_bit) == clamped:
            raise SystemExit("the clamp drives a port directly; pick another output")
    pin = f"{arguments.partition}.{arguments.port}" + (f"[{arguments.bit}]" if len(source) > 1 else "")
    print(f"bypassed clamp {clamp.name}: {moved} loads of its output now read {pin} directly")


def combinational_fanin(design, net, limit=2000):
    """Registers that reach a net through combinational cells"""
    registers = []
    seen = set()
    queue = [net]
    while queue and len(seen) < limit:
        current = queue.pop(0)
        if current in seen:
            continue
        seen.add(current)
        for driver in design.drivers.get(current, []):
            if driver[0] == "port":
                continue
            instance = driver[0]
            pins = design.cells.get(instance.cell, {})
            if FLOP_RESET_PIN in pins and "CLK" in pins:
                if instance not in registers:
                    registers.append(instance)
                continue
            for pin, info in pins.items():
                if info["direction"] == "input":
                    input_net = design.net(instance, pin)
                    if input_net is not None:
                        queue.append(input_net)
    return registers


def layer_registers(design, layer, depth=4):
    """Registers with a reset within a few register stages of the first layer"""
    found = []
    seen = set()
    for _ in range(depth):
        following = []
        for register in layer:
            if register.name in seen:
                continue
            seen.add(register.name)
            found.append(register)
            cone = combinational_fanin(design, design.net(register, "D"))
            following.extend(item for item in cone if FLOP_RESET_PIN in item.pins)
        layer = following
    return found


def drop_reset(design, arguments):
    """Tie the reset of a register behind a port to inactive"""
    port_net = design.find((arguments.port, None))
    layer = [register for register in combinational_fanin(design, port_net) if FLOP_RESET_PIN in register.pins]
    if not layer:
        raise SystemExit(f"no register with a reset drives {arguments.port}")

    # Take the register named, or else the nearest one that holds its own value
    chosen = None
    if arguments.register:
        chosen = next((register for register in layer_registers(design, layer) if register.name == arguments.register),
                      None)
        if chosen is None:
            raise SystemExit(f"no register {arguments.register} with a reset drives {arguments.port}")
    seen = set()
    for _ in range(0 if chosen is not None else 4):
        following = []
        for register in layer:
            if register.name in seen:
                continue
            seen.add(register.name)
            cone = combinational_fanin(design, design.net(register, "D"))
            if chosen is None and register in cone:
                chosen = register
            following.extend(item for item in cone if FLOP_RESET_PIN in item.pins)
        if chosen is not None:
            break
        layer = following
    if chosen is None:
        chosen = layer[0]
    chosen.pins[FLOP_RESET_PIN] = [(netlist.CONSTANT, 1)]
    print(f"removed the reset of {chosen.cell} {chosen.name}, behind {arguments.port}")


def break_chain(design, arguments):
    """Tie the scan input of one register of a chain low"""
    scan_registers = [instance for instance in design.module.instances.values()
                      if "SCD" in design.cells.get(instance.cell, {}) and instance.pins.get("SCD")]
    if not scan_registers:
        raise SystemExit("no scan register in the netlist")
    scan_registers.sort(key=lambda instance: instance.name)
    chosen = scan_registers[min(arguments.index, len(scan_registers) - 1)]
    chosen.pins["SCD"] = [(netlist.CONSTANT, 0)]
    print(f"tied the scan input of {chosen.cell} {chosen.name} low")


def gate_clock(design, arguments):
    """Gate every partition's clock with the sequencer's partitions-up register, so that it runs in UP alone"""
    enable = design.find((arguments.enable, None))
    drivers = [driver for driver in design.drivers.get(enable, []) if driver[0] != "port"]
    if len(drivers) != 1 or drivers[0][1] != "Q":
        raise SystemExit(f"{arguments.enable} is not driven by one register's Q")
    test_mode = design.find(("test_mode", None))
    if test_mode not in [design.find(bit) for bit in design.module.port_bits("input")]:
        raise SystemExit("no test_mode input on the top")
    partitions = sorted((instance for instance in design.module.instances.values() if instance.cell == "trk_part"),
                        key=lambda instance: instance.name)
    if not partitions:
        raise SystemExit("no partition in the top")
    for partition in partitions:
        clock = partition.pins.get("clk")
        if not clock or len(clock) != 1:
            raise SystemExit(f"{partition.name} has no one-bit clk")
        gated = (f"{partition.name}_gated_clk", None)
        gate = netlist.Instance(f"{partition.name}_clk_gate", "sg13g2_slgcp_1")
        gate.pins = {"CLK": list(clock), "GATE": [enable], "SCE": [test_mode], "GCLK": [gated]}
        design.module.instances[gate.name] = gate
        partition.pins["clk"] = [gated]
        print(f"gated {partition.name}.clk ({netlist.bit_name(clock[0])}) with {gate.name}, "
              f"GATE {netlist.bit_name(enable)}, SCE test_mode")


def load_clock(arguments):
    """Add capacitance to one leaf net of the clock tree in a parasitics file"""
    names = {}
    with open(arguments.netlist) as handle:
        lines = handle.readlines()
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1].startswith("clknet_leaf"):
            names[words[0]] = words[1]
    if not names:
        raise SystemExit("no leaf clock net in the parasitics")
    target = sorted(names, key=lambda index: names[index])[0]
    inside = False
    caps = False
    with open(arguments.output, "w") as handle:
        for line in lines:
            words = line.split()
            if line.startswith("*D_NET"):
                inside = words[1] == target
                if inside:
                    line = f"*D_NET {target} {float(words[2]) + arguments.cap}\n"
            elif inside and line.startswith("*CAP"):
                caps = True
            elif caps:
                # Put the load on the driver's node, the first one listed
                handle.write(f"999999 {words[1]} {arguments.cap}\n")
                caps = False
            handle.write(line)
    print(f"added {arguments.cap} pF to clock net {names[target]}")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one fault")
    parser.add_argument("fault", choices=["bypass-clamp", "drop-reset", "break-chain", "gate-clock", "load-clock"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="organdy_trk")
    parser.add_argument("--part", help="the partition's netlist, for its port directions")
    parser.add_argument("--partition", default="u_part0")
    parser.add_argument("--port", default="acc_valid")
    parser.add_argument("--register", help="drop-reset: the register whose reset is removed")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--index", type=int, default=0, help="which scan register, in name order")
    parser.add_argument("--cap", type=float, default=2.0, help="pF added to a clock net")
    parser.add_argument("--enable", default="u_pwrseq.parts_up_q", help="the register net that opens the clock gates")
    arguments = parser.parse_args()

    # A parasitics file is changed as text
    if arguments.fault == "load-clock":
        load_clock(arguments)
        return 0

    modules = netlist.read_modules([arguments.netlist])
    if arguments.part:
        part = netlist.read_modules([arguments.part])["trk_part"]
        box = netlist.Module("trk_part")
        box.ports, box.directions, box.ranges = part.ports, part.directions, part.ranges
        modules.setdefault("trk_part", box)
    others = [module for name, module in modules.items() if name != arguments.top and module.instances]
    design = netlist.Design(modules, arguments.top)
    faults = {"bypass-clamp": bypass_clamp, "drop-reset": drop_reset, "break-chain": break_chain,
              "gate-clock": gate_clock}
    faults[arguments.fault](design, arguments)

    # Write the changed module, and the others as they were read
    with open(arguments.output, "w") as handle:
        handle.write(f"// Written by tests/bad_netlist.py {arguments.fault} from {arguments.netlist}\n")
        netlist.write_module(design.module, handle)
        for module in others:
            netlist.write_module(module, handle)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
