#!/usr/bin/env python3
# Scan chain tracer across the top and its partitions

import argparse
import json
import os
import sys

import netlist

SCAN_PINS = ("SCD", "SI")
TOP_CHAINS = 19
DEPTH_LIMIT = 24


class TraceError(Exception):
    pass


def cell_kind(design, instance):
    pins = design.cells.get(instance.cell)
    if pins is None:
        return "module" if instance.cell in design.modules else None
    if any(pin in pins for pin in SCAN_PINS):
        return "scan"
    if "CLK" in pins and "Q" in pins:
        return "flop"
    if "GATE" in pins or "GATE_N" in pins:
        return "latch"
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    if len(outputs) == 1 and len(inputs) == 1:
        return "pass"
    if instance.cell.startswith("sg13g2_and2"):
        return "clamp"
    return None


def is_spare(instance):
    return instance.name.lstrip("\\").startswith("spare_")


def output_of(design, instance):
    pins = design.cells[instance.cell]
    outputs = [name for name, info in pins.items() if info["direction"] == "output"]
    return outputs[0], design.net(instance, outputs[0])


def inverting(design, instance):
    pins = design.cells[instance.cell]
    output = [name for name, info in pins.items() if info["direction"] == "output"][0]
    function = (pins[output]["function"] or "").replace(" ", "")
    return function.startswith("!")


class Level:
    """One module of the hierarchy, traced on its own connectivity"""

    def __init__(self, modules, name, liberty):
        self.design = netlist.Design(modules, name, liberty)
        self.name = name

    def sinks(self, net):
        """Nearest scan elements reached from a net through buffers, inverters, lockup latches and clamps"""
        found = []
        frontier = [(net, 0, [])]
        seen = set()
        for depth in range(DEPTH_LIMIT):
            following = []
            for current, parity, path in frontier:
                if current in seen or current is None or current[0] == netlist.CONSTANT:
                    continue
                seen.add(current)
                for load in self.design.loads.get(current, []):
                    if load[0] == "port":
                        if load[1][0] == "scan_out":
                            found.append(("port", load[1], parity, path))
                        continue
                    instance, pin, index = load
                    kind = cell_kind(self.design, instance)
                    if kind == "scan" and pin in SCAN_PINS:
                        found.append(("scan", instance, parity, path))
                    elif kind == "module" and pin == "scan_in":
                        found.append(("child", (instance, index), parity, path))
                    elif kind == "pass":
                        _, output = output_of(self.design, instance)
                        following.append((output, parity ^ inverting(self.design, instance), path + [instance.name]))
                    elif kind == "latch" and pin == "D":
                        following.append((self.design.net(instance, "Q"), parity, path + [instance.name]))
                    elif kind == "clamp" and pin == "A":
                        _, output = output_of(self.design, instance)
                        following.append((output, parity, path + [instance.name]))
            if found:
                return found
            frontier = following
            if not frontier:
                return []
        return []


def trace(levels, level_name, start_net, prefix, visited):
    """Follow one chain from a net to a scan_out port of its level"""
    level = levels[level_name]
    design = level.design
    registers = []
    parity = 0
    net = start_net
    while True:
        sinks = level.sinks(net)
        if not sinks:
            last = registers[-1] if registers else "its scan_in"
            raise TraceError(f"chain breaks in {level_name} after {last}: no scan input or scan_out follows")
        if len(sinks) > 1:
            names = [sink[1].name if sink[0] == "scan" else str(sink[1]) for sink in sinks[:4]]
            raise TraceError(f"chain forks in {level_name} after {registers[-1] if registers else 'scan_in'}: "
                             f"{', '.join(names)}")
        kind, item, step_parity, _ = sinks[0]
        parity ^= step_parity
        if kind == "port":
            return registers, parity, item
        if kind == "scan":
            key = (prefix, item.name)
            if key in visited:
                raise TraceError(f"chain loops at {prefix}{item.name}")
            visited.add(key)
            registers.append(prefix + item.name)
            net = design.net(item, "Q")
            if net is None:
                net = design.net(item, "Q_N")
                parity ^= 1
            if net is None:
                raise TraceError(f"{prefix}{item.name} has no output")
            continue

        # Descend into a partition and come back at its scan_out pin
        instance, index = item
        child = levels.get(instance.cell)
        if child is None:
            raise TraceError(f"no netlist for {instance.cell} {instance.name}")
        width = len(instance.pins["scan_in"])
        bit = width - 1 - index
        inner, inner_parity, out_port = trace(levels, instance.cell, child.design.find(("scan_in", bit)),
                                              f"{prefix}{instance.name}/", visited)
        registers.extend(inner)
        parity ^= inner_parity
        out_bits = instance.pins.get("scan_out", [])
        out_index = len(out_bits) - 1 - out_port[1]
        if out_index < 0 or out_index >= len(out_bits):
            raise TraceError(f"{instance.name}.scan_out[{out_port[1]}] is not connected")
        net = design.find(out_bits[out_index])


def read_order(path):
    """Chain order file: chain, position and register name on each line"""
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain from scan_in to scan_out")
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("part", help="the partition's netlist")
    parser.add_argument("--top-order", help="the top's chain order file, compared when it exists")
    parser.add_argument("--part-order", help="the partition's chain order file, compared when it exists")
    parser.add_argument("--json", required=True, help="chains found, for the shift simulation")
    arguments = parser.parse_args()

    faults = []
    print(f"scan chains: reading {arguments.netlist} and {arguments.part}")
    try:
        modules = netlist.read_modules([arguments.netlist, arguments.part])
    except (OSError, netlist.NetlistError) as error:
        print(f"FAULT: {error}")
        print("scan chains FAIL: netlists cannot be read")
        return 1
    liberty = [netlist.CELL_LIBERTY] + netlist.SRAM_LIBERTY
    levels = {"organdy_trk": Level(modules, "organdy_trk", liberty), "trk_part": Level(modules, "trk_part", liberty)}

    # Trace each chain of the top
    chains = []
    visited = set()
    for index in range(TOP_CHAINS):
        start = levels["organdy_trk"].design.find(("scan_in", index))
        try:
            registers, parity, end = trace(levels, "organdy_trk", start, "", visited)
        except TraceError as error:
            faults.append(f"chain {index}: {error}")
            print(f"FAULT: chain {index}: {error}")
            chains.append({"index": index, "length": -1, "inverted": False, "registers": []})
            continue
        if end != ("scan_out", index):
            faults.append(f"chain {index} ends at {netlist.bit_name(end)}")
            print(f"FAULT: chain {index} from scan_in[{index}] ends at {netlist.bit_name(end)}")
        if not registers:
            faults.append(f"chain {index} holds no register")
            print(f"FAULT: chain {index} holds no register")
        chains.append({"index": index, "length": len(registers), "inverted": bool(parity), "registers": registers})
        print(f"chain {index}: {len(registers)} registers{', inverted' if parity else ''}")

    # Registers left off every chain
    for name, level in levels.items():
        scan_cells = [instance for instance in level.design.module.instances.values()
                      if cell_kind(level.design, instance) == "scan" and not is_spare(instance)]
        spares = [instance for instance in level.design.module.instances.values()
                  if cell_kind(level.design, instance) == "scan" and is_spare(instance)]
        plain = [instance for instance in level.design.module.instances.values()
                 if cell_kind(level.design, instance) == "flop"]
        copies = 4 if name == "trk_part" else 1
        on_chains = sum(1 for chain in chains for register in chain["registers"]
                        if (register.count("/") == 1) == (name == "trk_part"))
        print(f"scan chains: {name} has {len(scan_cells)} scan registers ({copies} copies), "
              f"{len(plain)} registers without scan, {len(spares)} spare flops off the chains")
        if on_chains != len(scan_cells) * copies:
            faults.append(f"{name}: {on_chains} registers on chains, {len(scan_cells) * copies} scan registers")
            print(f"FAULT: {name}: {on_chains} registers on the chains of {len(scan_cells) * copies} scan registers")

    # Compare with the chain order files of the layout
    if arguments.top_order and os.path.isfile(arguments.top_order):
        order = read_order(arguments.top_order)
        for chain, names in order.items():
            traced = chains[chain]["registers"] if chain < len(chains) else []
            if names != traced:
                faults.append(f"chain {chain} differs from {arguments.top_order}")
                print(f"FAULT: chain {chain}: {len(traced)} registers traced, {len(names)} in {arguments.top_order}")
        print(f"scan chains: compared {len(order)} chains with {arguments.top_order}")
    elif arguments.top_order:
        print(f"scan chains: note: no {arguments.top_order}, chains taken from the netlist alone")
    if arguments.part_order and os.path.isfile(arguments.part_order):
        order = read_order(arguments.part_order)
        for chain, names in order.items():
            for partition in range(4):
                index = 3 + 4 * partition + chain
                traced = [name.split("/", 1)[1] for name in chains[index]["registers"]] if index < len(chains) else []
                if names != traced:
                    faults.append(f"chain {index} differs from {arguments.part_order}")
                    print(f"FAULT: chain {index} (u_part{partition} chain {chain}): {len(traced)} registers traced, "
                          f"{len(names)} in {arguments.part_order}")
        print(f"scan chains: compared {len(order)} partition chains with {arguments.part_order}, in each partition")
    elif arguments.part_order:
        print(f"scan chains: note: no {arguments.part_order}, chains taken from the netlist alone")

    # Lengths for the shift simulation
    os.makedirs(os.path.dirname(os.path.abspath(arguments.json)), exist_ok=True)
    with open(arguments.json, "w") as handle:
        json.dump({"chains": chains}, handle, indent=1)
    plusargs = " ".join(f"+chain_length_{chain['index']}={chain['length']} "
                        f"+chain_inverted_{chain['index']}={int(chain['inverted'])}" for chain in chains)
    with open(os.path.splitext(arguments.json)[0] + ".plusargs", "w") as handle:
        handle.write(plusargs + "\n")

    if faults:
        print(f"scan chains FAIL: {len(faults)} faults")
        return 1
    print(f"scan chains PASS: {len(chains)} chains, {sum(chain['length'] for chain in chains)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
