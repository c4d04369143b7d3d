#!/usr/bin/env python3
# Partition output clamp check

import argparse
import re
import sys

import netlist

PARTITIONS = [f"u_part{index}" for index in range(4)]
CLAMP_CELL = "sg13g2_and2_1"
ENABLE_SOURCE = re.compile(r"^u_pwrseq[./]u_open_test_gate$")
ENABLE_PIN = "X"


def single_input_function(design, instance):
    """'A' for a buffer, '!A' for an inverter, else None"""
    cell = design.cells.get(instance.cell)
    if cell is None:
        return None
    inputs = [pin for pin, info in cell.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in cell.items() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (cell[outputs[0]]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return "A"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "!A"
    return None


def trace_enable(design, net):
    """Walk back from a clamp's enable through buffers and inverters"""
    inversions = 0
    path = []
    for _ in range(64):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inversions, path, f"{len(drivers)} drivers on {netlist.bit_name(net)}"
        driver = drivers[0]
        if driver[0] == "port":
            return None, inversions, path, f"driven by port {netlist.bit_name(driver[1])}"
        instance, pin, _ = driver
        path.append(instance.name)
        if ENABLE_SOURCE.match(instance.name) and pin == ENABLE_PIN:
            return instance, inversions, path, None
        function = single_input_function(design, instance)
        if function is None:
            return None, inversions, path, f"driven by {instance.cell} {instance.name}, which is not a buffer or inverter"
        if function == "!A":
            inversions += 1
        input_pin = [pin for pin, info in design.cells[instance.cell].items() if info["direction"] == "input"][0]
        net = design.net(instance, input_pin)
        if net is None:
            return None, inversions, path, f"{instance.name} has no input"
    return None, inversions, path, "enable tree deeper than 64 cells"


def main():
    parser = argparse.ArgumentParser(description="Check that every partition output drives one clamp and nothing else")
    parser.add_argument("netlist", help="the top's netlist, with trk_part as a black box")
    parser.add_argument("--part", required=True,
                        help="the partition's netlist, read for its port directions only")
    parser.add_argument("--top", default="organdy_trk")
    parser.add_argument("--strict-diodes", action="store_true",
                        help="count antenna diodes on partition outputs as faults")
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        if len(failures) <= 40:
            print(f"FAULT: {text}")

    # Read both netlists
    print(f"clamp check: reading {arguments.netlist}")
    try:
        modules = netlist.read_modules([arguments.netlist])
        part_modules = netlist.read_modules([arguments.part])
    except (OSError, netlist.NetlistError) as error:
        print(f"FAULT: {error}")
        print("clamp check FAIL: the netlists cannot be read")
        return 1
    if "trk_part" not in part_modules:
        print(f"FAULT: {arguments.part} has no module trk_part")
        print("clamp check FAIL: no partition ports")
        return 1

    # Keep the partition a black box, known by its ports alone
    box = netlist.Module("trk_part")
    box.ports = part_modules["trk_part"].ports
    box.directions = part_modules["trk_part"].directions
    box.ranges = part_modules["trk_part"].ranges
    modules.pop("trk_part", None)
    modules["trk_part"] = box
    design = netlist.Design(modules, arguments.top)
    print(f"clamp check: {len(design.module.instances)} instances in {arguments.top}")

    # Every partition output, one by one
    # Antenna diodes have no output and carry no logic, so they are counted apart unless strict.
    def is_diode(instance):
        pins = design.cells.get(instance.cell, {})
        return bool(pins) and not any(info["direction"] == "output" for info in pins.values())

    diodes = 0
    sources = set()
    clamps_seen = 0
    bits_checked = 0
    for name in PARTITIONS:
        instance = design.module.instances.get(name)
        if instance is None:
            fail(f"no instance {name}")
            continue
        if instance.cell != "trk_part":
            fail(f"{name} is a {instance.cell}, not a trk_part")
            continue
        outputs = [port for port in box.ports if box.directions.get(port) == "output"]
        for port in outputs:
            width = len(box.bits(port))
            bits = instance.pins.get(port, [])
            if len(bits) != width:
                fail(f"{name}.{port} has {len(bits)} of its {width} bits connected")
            for index, bit in enumerate(bits):
                pin_name = f"{name}.{port}[{width - 1 - index}]" if width > 1 else f"{name}.{port}"
                net = design.find(bit)
                bits_checked += 1
                if net[0] == netlist.CONSTANT:
                    fail(f"{pin_name} is tied to a constant")
                    continue
                drivers = design.drivers.get(net, [])
                if len(drivers) != 1:
                    fail(f"{pin_name}: net {netlist.bit_name(net)} has {len(drivers)} drivers")
                loads = design.loads.get(net, [])
                clamp_loads = [load for load in loads if load[0] != "port" and load[0].cell == CLAMP_CELL
                               and load[1] == "A" and "u_clamp" in load[0].name]
                others = [load for load in loads if load not in clamp_loads]
                if not arguments.strict_diodes:
                    diodes += sum(1 for load in others if load[0] != "port" and is_diode(load[0]))
                    others = [load for load in others if load[0] == "port" or not is_diode(load[0])]
                for load in others:
                    if load[0] == "port":
                        fail(f"{pin_name} reaches port {netlist.bit_name(load[1])} without a clamp")
                    else:
                        fail(f"{pin_name} drives {load[0].cell} {load[0].name} pin {load[1]}, which is not a clamp")
                if len(clamp_loads) != 1:
                    if not others:
                        fail(f"{pin_name} drives {len(clamp_loads)} clamps")
                    continue
                clamp = clamp_loads[0][0]
                clamps_seen += 1

                # Trace the clamp's enable back to the sequencer
                enable = design.net(clamp, "B")
                if enable is None:
                    fail(f"clamp {clamp.name} has no enable")
                    continue
                source, inversions, path, problem = trace_enable(design, enable)
                if problem is not None:
                    fail(f"clamp {clamp.name} enable: {problem}")
                elif inversions % 2:
                    fail(f"clamp {clamp.name} enable passes {inversions} inverters from {source.name}")
                else:
                    sources.add(source.name)

    # The enables share one source
    if len(sources) > 1:
        fail(f"clamp enables come from {len(sources)} sources: {sorted(sources)}")

    # Clamps that no partition output drives
    clamp_cells = [instance for instance in design.instances_of(CLAMP_CELL) if "u_clamp" in instance.name]
    print(f"clamp check: {bits_checked} partition output bits, {clamps_seen} clamped, "
          f"{len(clamp_cells)} clamp cells, enable from {', '.join(sorted(sources)) or 'nowhere'}")
    if diodes:
        print(f"clamp check: note: {diodes} antenna diodes sit on partition outputs, allowed as they carry no logic")
    if len(clamp_cells) != clamps_seen:
        fail(f"{len(clamp_cells)} clamp cells for {clamps_seen} clamped outputs")
    if bits_checked == 0:
        fail("no partition output found")

    if failures:
        print(f"clamp check FAIL: {len(failures)} faults")
        return 1
    print("clamp check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
