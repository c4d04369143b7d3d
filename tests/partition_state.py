#!/usr/bin/env python3
# Partition state for the power-cycle simulation

import argparse
import os
import re
import sys

import netlist

PART = "trk_part"
CLOCK_PORT = "clk"
CELL_MODEL = os.path.join(netlist.KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
UDP_MODEL = os.path.join(netlist.KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_CORE_MODEL = os.path.join(netlist.KIT_REF, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
SRAM_ARRAY = "i_SRAM_1P_behavioral_bm_bist.memory"
SRAM_SHAPE = re.compile(r"^RM_IHPSG13_1P_(\d+)x(\d+)_")
BUFFER = "u_buffer.u_sram.u_macro"
HISTORY = "u_smoother.u_history.u_macro"
RESET_SYNC_OUTPUT = ("u_reset_sync.u_bypass.u_cell", "X")
RTL_RESET_SYNC_OUTPUT = "u_reset_sync.rst_n_out"
TRACE_LIMIT = 64


class StateError(Exception):
    pass


def read_storage_models():
    """Storage primitives of each kit cell: the pins that show, reset and set them, and their notifier"""
    with open(UDP_MODEL) as handle:
        primitives = {name: [port.strip() for port in ports.split(",")]
                      for name, ports in re.findall(r"^primitive\s+(\w+)\s*\(([^)]*)\)", handle.read(), re.M)}
    with open(CELL_MODEL) as handle:
        text = handle.read()
    models = {}
    for name, header, body in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
        ports = {port.strip() for port in header.split(",")}
        gates = {output: (kind, source) for kind, output, source
                 in re.findall(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body, re.M)}
        elements = []
        for primitive, connections in re.findall(r"^\s*(ihp_(?:dff|latch)\w*)\s*\(([^)]*)\)", body, re.M):
            if primitive not in primitives:
                raise StateError(f"{name}: no primitive {primitive} in {UDP_MODEL}")
            roles = dict(zip(primitives[primitive], [net.strip() for net in connections.split(",")]))
            if roles["v"] in ports:
                raise StateError(f"{name}: the notifier of {primitive} is a port")

            # Pins that reset or set the element, with their active level
            controls = []
            for role in ("r", "s"):
                if role not in roles:
                    continue
                kind, source = gates.get(roles[role], (None, None))
                pin = source[len("delayed_"):] if source and source.startswith("delayed_") else source
                if pin not in ports:
                    raise StateError(f"{name}: {role} of {primitive} does not come from a pin through one gate")
                controls.append((pin, 0 if kind == "not" else 1))

            # The pin that shows the element, if any
            shown = [output for output, (kind, source) in gates.items()
                     if kind == "buf" and source == roles["q"] and output in ports]
            elements.append({"notifier": roles["v"], "state": shown[0] if shown else roles["q"],
                             "internal": not shown, "controls": controls})
        if elements:
            models[name] = {"elements": elements, "clock_gate": "GCLK" in ports,
                            "kind": "register" if "ihp_dff" in body else "latch"}
    return models


def single_input_function(design, instance):
    """'A' for a buffer, '!A' for an inverter, else None"""
    cell = design.cells.get(instance.cell)
    if cell is None:
        return None, None
    inputs = [pin for pin, info in cell.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in cell.items() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None, None
    function = (cell[outputs[0]]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return "A", inputs[0]
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "!A", inputs[0]
    return None, None


def control_root(design, instance, pin):
    """Highest point of a reset or set tree below the partition's pins: a cell output and its parity to the pin"""
    net = design.net(instance, pin)
    parity = 0
    chosen = None
    for _ in range(TRACE_LIMIT):
        if net is None or net[0] == netlist.CONSTANT:
            return None
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise StateError(f"{instance.name}.{pin}: {len(drivers)} drivers on {netlist.bit_name(net)}")
        driver = drivers[0]
        if driver[0] == "port":
            if chosen is None:
                raise StateError(f"{instance.name}.{pin} is driven by a pin of the partition")
            return chosen
        cell, output, _ = driver
        kind, source = single_input_function(design, cell)
        chosen = (cell.name, output, parity)
        if kind is None:
            return chosen
        parity ^= kind == "!A"
        net = design.net(cell, source)
    raise StateError(f"{instance.name}.{pin}: no root within {TRACE_LIMIT} cells")


def classify(design, models):
    """Registers, latches, clock-gate latches and SRAMs of the partition, by instance name"""
    groups = {"register": [], "latch": [], "clock_gate": [], "sram": []}
    for instance in sorted(design.module.instances.values(), key=lambda item: item.name):
        if SRAM_SHAPE.match(instance.cell):
            groups["sram"].append(instance)
            continue
        model = models.get(instance.cell)
        pins = design.cells.get(instance.cell)
        if pins is None:
            raise StateError(f"cell {instance.cell} of {instance.name} is neither a kit cell nor an SRAM")
        if model is None:
            if "GCLK" in pins or ("Q" in pins and ("CLK" in pins or "GATE" in pins or "GATE_N" in pins)):
                raise StateError(f"storage cell {instance.cell} ({instance.name}) has no primitive in {CELL_MODEL}")
            continue
        groups["clock_gate" if model["clock_gate"] else model["kind"]].append(instance)
    return groups


def release_points(design, groups, models):
    """Cell outputs to force so that no reset or set reaches a storage element"""
    points = {}
    for instance in groups["register"] + groups["latch"]:
        for element in models[instance.cell]["elements"]:
            for pin, active in element["controls"]:
                root = control_root(design, instance, pin)
                if root is None:
                    continue
                name, output, parity = root
                value = (1 - active) ^ parity
                if points.get((name, output), value) != value:
                    raise StateError(f"{name}.{output} would have to release one element and hold another")
                points[(name, output)] = value
    return sorted(points.items())


def sram_words(instance):
    return int(SRAM_SHAPE.match(instance.cell).group(1))


def case_block(handle, partitions, lines_of):
    handle.write("    case (partition)\n")
    for number, partition in enumerate(partitions):
        handle.write(f"      {number}: begin\n")
        for line in lines_of(partition):
            handle.write(f"        {line}\n")
        handle.write("      end\n")
    handle.write("      default: ;\n    endcase\n")


def write_module(handle, partitions, groups, models, points, path, source):
    # The RTL keeps the hierarchy, a netlist flattens it into escaped names
    storage = groups["register"] + groups["latch"] + groups["clock_gate"]
    name_of = netlist.identifier if storage else str

    def scope(partition, name):
        return f"{path}.{partition}.{name_of(name)}"

    handle.write(f"// Written by tests/partition_state.py from {source}\n")
    handle.write("module partition_state;\n")
    handle.write(f"  localparam int PARTITIONS = {len(partitions)};\n")
    for kind, name in (("register", "REGISTERS"), ("latch", "LATCHES"), ("clock_gate", "CLOCK_GATES")):
        count = sum(len(models[instance.cell]["elements"]) for instance in groups[kind])
        handle.write(f"  localparam int {name} = {count};\n")
    handle.write(f"  localparam int SRAM_WORDS = {sum(sram_words(sram) for sram in groups['sram'])};\n")
    handle.write(f"  localparam bit NETLIST = {1 if storage else 0};\n\n")

    # Stop the partition's clock and lift its resets and sets
    handle.write("  task automatic hold(int partition);\n")
    case_block(handle, partitions, lambda partition: [f"force {path}.{partition}.{CLOCK_PORT} = 1'b0;"] + [
        f"force {scope(partition, name)}.{output} = 1'b{value};" for (name, output), value in points])
    handle.write("  endtask\n\n")

    # Notifier edges and unknown words
    def upset_lines(partition):
        lines = []
        for instance in storage:
            for element in models[instance.cell]["elements"]:
                notifier = f"{scope(partition, instance.name)}.{element['notifier']}"
                lines.append(f"{notifier} = {notifier} === 1'b0;")
        for sram in groups["sram"]:
            lines.append(f"for (int row = 0; row < {sram_words(sram)}; row++) "
                         f"{scope(partition, sram.name)}.{SRAM_ARRAY}[row] = 'x;")
        return lines

    handle.write("  task automatic upset(int partition);\n")
    case_block(handle, partitions, upset_lines)
    handle.write("  endtask\n\n")

    handle.write("  task automatic restore(int partition);\n")
    case_block(handle, partitions, lambda partition: [f"release {path}.{partition}.{CLOCK_PORT};"] + [
        f"release {scope(partition, name)}.{output};" for (name, output), _ in points])
    handle.write("  endtask\n\n")

    # Unknown elements by kind, read at their pins where the cell shows them
    # A clock gate's latch is open while its clock is held low, so it counts as lost when it follows a known
    # enable: it then holds nothing from before the rail went down.
    def lost(partition, instance, element, kind):
        state = f"$isunknown({scope(partition, instance.name)}.{element['state']})"
        if kind != "clock_gate":
            return state
        cell = scope(partition, instance.name)
        return f"{state} || ({cell}.CLK === 1'b0 && !$isunknown({cell}.GATE | {cell}.SCE))"

    for kind, function in (("register", "unknown_registers"), ("latch", "unknown_latches"),
                           ("clock_gate", "unknown_clock_gates")):
        handle.write(f"  function automatic int {function}(int partition);\n    int count;\n    count = 0;\n")
        case_block(handle, partitions, lambda partition: [
            f"count += int'({lost(partition, instance, element, kind)});"
            for instance in groups[kind] for element in models[instance.cell]["elements"]])
        handle.write("    return count;\n  endfunction\n\n")

    handle.write("  function automatic int unknown_words(int partition);\n    int count;\n    count = 0;\n")
    case_block(handle, partitions, lambda partition: [
        f"for (int row = 0; row < {sram_words(sram)}; row++) "
        f"count += int'($isunknown({scope(partition, sram.name)}.{SRAM_ARRAY}[row]));" for sram in groups["sram"]])
    handle.write("    return count;\n  endfunction\n\n")

    # Sample buffer port and words, and the reset synchronizers' outputs
    reset_output = f"{name_of(RESET_SYNC_OUTPUT[0])}.{RESET_SYNC_OUTPUT[1]}" if storage else RTL_RESET_SYNC_OUTPUT
    handle.write("  function automatic logic [73:0] buffer_port(int partition);\n    case (partition)\n")
    for number, partition in enumerate(partitions):
        macro = scope(partition, BUFFER)
        handle.write(f"      {number}: return {{{macro}.A_MEN & {macro}.A_WEN, {macro}.A_ADDR, {macro}.A_DIN}};\n")
    handle.write("      default: return 'x;\n    endcase\n  endfunction\n\n")

    handle.write("  function automatic logic [63:0] buffer_word(int partition, int row);\n    case (partition)\n")
    for number, partition in enumerate(partitions):
        handle.write(f"      {number}: return {scope(partition, BUFFER)}.{SRAM_ARRAY}[row];\n")
    handle.write("      default: return 'x;\n    endcase\n  endfunction\n\n")

    handle.write("  function automatic logic [PARTITIONS-1:0] reset_released();\n")
    handle.write("    return {" + ", ".join(f"{path}.{partition}.{reset_output}"
                                           for partition in reversed(partitions)) + "};\n")
    handle.write("  endfunction\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Write a module that makes the partitions' state unknown")
    parser.add_argument("top_netlist", help="the top's netlist, for the partition instances")
    parser.add_argument("output")
    parser.add_argument("--part", help="the partition's netlist")
    parser.add_argument("--rtl", action="store_true", help="the partition is simulated as RTL")
    parser.add_argument("--path", required=True, help="hierarchical path of the top in the testbench")
    parser.add_argument("--top", default="organdy_trk")
    arguments = parser.parse_args()
    if bool(arguments.part) == arguments.rtl:
        print("partition state: give either --part or --rtl")
        return 1

    try:
        # Partition instances of the top
        top = netlist.read_modules([arguments.top_netlist]).get(arguments.top)
        if top is None:
            raise StateError(f"no module {arguments.top} in {arguments.top_netlist}")
        partitions = sorted(instance.name for instance in top.instances.values() if instance.cell == PART)
        if not partitions:
            raise StateError(f"no {PART} instance in {arguments.top}")
        with open(SRAM_CORE_MODEL) as handle:
            if not re.search(r"\breg\b[^;]*\bmemory\b", handle.read()):
                raise StateError(f"no memory array in {SRAM_CORE_MODEL}")

        # Storage of the partition, or its SRAMs alone for RTL
        models = read_storage_models()
        if arguments.rtl:
            groups = {"register": [], "latch": [], "clock_gate": [],
                      "sram": [netlist.Instance(BUFFER, "RM_IHPSG13_1P_512x64_c2_bm_bist"),
                               netlist.Instance(HISTORY, "RM_IHPSG13_1P_256x32_c2_bm_bist")]}
            points = []
            source = "the partition's RTL"
        else:
            modules = netlist.read_modules([arguments.part])
            if PART not in modules:
                raise StateError(f"no module {PART} in {arguments.part}")
            design = netlist.Design(modules, PART)
            if CLOCK_PORT not in design.module.ports:
                raise StateError(f"no port {CLOCK_PORT} on {PART}")
            groups = classify(design, models)
            if not groups["register"]:
                raise StateError(f"no register in {PART}")
            if BUFFER not in design.module.instances or RESET_SYNC_OUTPUT[0] not in design.module.instances:
                raise StateError(f"no {BUFFER} or {RESET_SYNC_OUTPUT[0]} in {PART}")
            points = release_points(design, groups, models)
            source = arguments.part
        if not any(sram.cell.startswith("RM_IHPSG13_1P_512x64") for sram in groups["sram"]):
            raise StateError("no sample buffer SRAM in the partition")
    except (StateError, netlist.NetlistError, OSError) as error:
        print(f"partition state: {error}")
        return 1

    with open(arguments.output, "w") as handle:
        write_module(handle, partitions, groups, models, points, arguments.path, source)
    words = sum(sram_words(sram) for sram in groups["sram"])
    if arguments.rtl:
        print(f"partition state: {len(partitions)} partitions as RTL, each {words} SRAM words and no register, "
              f"in {arguments.output}")
        return 0
    print(f"partition state: {len(partitions)} partitions, each {len(groups['register'])} registers, "
          f"{len(groups['latch'])} latches, {len(groups['clock_gate'])} clock-gate latches and {words} SRAM words, "
          f"in {arguments.output}")
    held = [f"{name}.{output}={value}" for (name, output), value in points]
    print(f"partition state: resets lifted at {len(held)} cell outputs while VDD_TRK is down: {', '.join(held[:3])}"
          + (f" and {len(held) - 3} more" if len(held) > 3 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
