#!/usr/bin/env python3
# Power by mode and rail, from the runs of each mode

import argparse
import json
import os
import re
import sys

RAILS = ("VDD", "VDD_TRK")
KINDS = ("internal", "switching", "leakage")
# Modes whose partitions are off, so that VDD_TRK counts 0
RAIL_OFF = {"trk_off", "trk_off_idle"}
LABELS = {
    "func": "func, workload",
    "trk_off": "trk_off, workload traffic",
    "trk_off_idle": "trk_off, idle top",
    "shift": "shift, 25 MHz",
}


class Fault(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Fault(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def saif_window_ns(path):
    """Length of the SAIF's window, from its header"""
    header = ""
    with open(path) as handle:
        for _ in range(20):
            header += handle.readline()
    scale = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\s*\)", header)
    duration = re.search(r"\(DURATION\s+([0-9.]+)\s*\)", header)
    if not scale or not duration:
        raise Fault(f"no TIMESCALE or DURATION in {path}")
    unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return float(duration.group(1)) * float(scale.group(1)) * unit_ns


def mode_result(directory, mode):
    log = read_text(os.path.join(directory, "sim.log"))
    if f"power mode simulation {mode} PASS" not in log:
        raise Fault(f"the simulation of {mode} did not pass ({directory}/sim.log)")
    window = re.search(r"activity window closes at ([0-9.]+) ns: ([0-9.]+) ns, ([0-9]+) clk edges", log)
    if not window:
        raise Fault(f"no activity window in {directory}/sim.log")
    length_ns = float(window.group(2))
    edges = int(window.group(3))
    saif_ns = saif_window_ns(os.path.join(directory, "pins.saif"))
    if abs(saif_ns - length_ns) > 1.0:
        raise Fault(f"{mode}: the activity covers {saif_ns:.1f} ns, the bench's window {length_ns:.1f} ns")

    rails = {rail: 0.0 for rail in RAILS}
    kinds = {rail: {kind: 0.0 for kind in KINDS} for rail in RAILS}
    flops = {rail: 0.0 for rail in RAILS}
    for line in read_text(os.path.join(directory, "rails.tsv")).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] != mode or fields[1] not in RAILS:
            raise Fault(f"unreadable line in {directory}/rails.tsv: {line}")
        rails[fields[1]] += float(fields[7])
        for kind, value in zip(KINDS, fields[4:7]):
            kinds[fields[1]][kind] += float(value)
        if fields[2] == "flops":
            flops[fields[1]] = float(fields[4])
    annotation = {}
    for line in read_text(os.path.join(directory, "annotation.tsv")).splitlines():
        name, value = line.split("\t")
        annotation[name] = int(value)
    return {"window_ns": length_ns, "edges": edges, "rails": rails, "kinds": kinds, "flops": flops,
            "annotation": annotation}


def signoff_power(top_report, part_report, partitions):
    """Sign-off's power of the func workload by rail and by kind; the top's figure holds the partitions' run"""
    top = json.loads(read_text(top_report))["figures"]
    part = json.loads(read_text(part_report))["figures"]
    if top["period_clk_ns"] != part["period_clk_ns"]:
        raise Fault(f"the top's run is at {top['period_clk_ns']} ns, the partition's at {part['period_clk_ns']} ns")
    rails = {"VDD": top["power_mw"] - partitions * part["power_mw"], "VDD_TRK": partitions * part["power_mw"]}
    kinds = {kind: top[f"{kind}_power_mw"] + partitions * part[f"{kind}_power_mw"] for kind in KINDS}
    leakage = {"VDD": top["leakage_power_mw"], "VDD_TRK": partitions * part["leakage_power_mw"]}
    return rails, kinds, top["power_mw"], leakage, top["period_clk_ns"]


def compare(lines, title, own, own_kinds, reference, reference_kinds):
    own_total = sum(own.values())
    reference_total = sum(reference.values())
    lines.append(f"{title}: {own_total:.2f} mW against {reference_total:.2f} mW, "
                 f"{own_total - reference_total:+.2f} mW ({100.0 * (own_total / reference_total - 1.0):+.1f}%)")
    for rail in RAILS:
        lines.append(f"  {rail}: {own[rail]:.2f} mW against {reference[rail]:.2f} mW, "
                     f"{own[rail] - reference[rail]:+.2f} mW ({100.0 * (own[rail] / reference[rail] - 1.0):+.1f}%)")
    for kind in KINDS:
        if kind in reference_kinds:
            lines.append(f"  {kind}: {own_kinds[kind]:.3f} mW against {reference_kinds[kind]:.3f} mW, "
                         f"{own_kinds[kind] - reference_kinds[kind]:+.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="Table of power by mode and rail")
    parser.add_argument("--dir", required=True, help="folder with one subfolder a mode")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff-top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--signoff-part", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the simulated grade")
    arguments = parser.parse_args()

    results = {}
    faults = []
    for mode in arguments.modes:
        try:
            results[mode] = mode_result(os.path.join(arguments.dir, mode), mode)
        except (Fault, ValueError) as error:
            faults.append(str(error))
    try:
        reference, reference_kinds, reference_total, reference_leakage, reference_period = signoff_power(
            arguments.signoff_top, arguments.signoff_part, arguments.partitions)
    except (Fault, KeyError, ValueError) as error:
        faults.append(f"sign-off's power: {error}")
        reference = None

    lines = []
    header = f"{'mode':28} {'window':>24} {'VDD mW':>8} {'VDD_TRK mW':>11} {'total mW':>9} {'pins annotated':>15}"
    lines.append(header)
    lines.append("-" * len(header))
    for mode in arguments.modes:
        if mode not in results:
            continue
        result = results[mode]
        vdd = result["rails"]["VDD"]
        vdd_trk = 0.0 if mode in RAIL_OFF else result["rails"]["VDD_TRK"]
        trk_text = "0 (off)" if mode in RAIL_OFF else f"{vdd_trk:.2f}"
        annotation = result["annotation"]
        share = 100.0 * (annotation["pins"] - annotation["pins_unannotated"]) / max(annotation["pins"], 1)
        window = f"{result['window_ns'] / 1000.0:.1f} us, {result['edges']} cycles"
        lines.append(f"{LABELS.get(mode, mode):28} {window:>24} {vdd:8.2f} {trk_text:>11} {vdd + vdd_trk:9.2f} "
                     f"{share:14.2f}%")
    lines.append("")
    for mode in arguments.modes:
        if mode in RAIL_OFF and mode in results:
            lines.append(f"{LABELS.get(mode, mode)}: the partitions, held in reset in the simulation, would draw "
                         f"{results[mode]['rails']['VDD_TRK']:.2f} mW on VDD_TRK; it is off and counts 0")
    for mode in arguments.modes:
        if mode in results:
            annotation = results[mode]["annotation"]
            lines.append(f"{LABELS.get(mode, mode)}: activity on {annotation['pins'] - annotation['pins_unannotated']} "
                         f"of {annotation['pins']} cell pins, parasitics on every net but "
                         f"{annotation['drivers_without_parasitics']} drivers, "
                         f"{annotation['loaded_drivers_without_parasitics']} of them with a load")

    for mode in arguments.modes:
        if mode in results:
            counted = ("VDD",) if mode in RAIL_OFF else RAILS
            lines.append(f"{LABELS.get(mode, mode)}: internal power of the flops "
                         f"{sum(results[mode]['flops'][rail] for rail in counted):.2f} mW of the counted rails")

    # Own func figure against sign-off's
    if reference is not None and "func" in results:
        own = results["func"]["rails"]
        own_kinds = {kind: sum(results["func"]["kinds"][rail][kind] for rail in RAILS) for kind in KINDS}
        lines.append("")
        lines.append(f"sign-off runs {os.path.dirname(arguments.signoff_top)} and "
                     f"{os.path.dirname(arguments.signoff_part)}: clk {reference_period} ns, "
                     f"simulated clk {arguments.period_ns} ns")
        compare(lines, "func against sign-off", own, own_kinds, reference, reference_kinds)

        # Scale a run of another grade to the simulated clock, at the same energy a cycle
        if abs(reference_period - arguments.period_ns) > 1e-6:
            ratio = reference_period / arguments.period_ns
            scaled = {rail: (reference[rail] - reference_leakage[rail]) * ratio + reference_leakage[rail]
                      for rail in RAILS}
            scaled_kinds = {kind: reference_kinds[kind] * (1.0 if kind == "leakage" else ratio) for kind in KINDS}
            lines.append(f"note: the sign-off run is at clk {reference_period} ns, not the simulated "
                         f"{arguments.period_ns} ns; its dynamic power is scaled by {ratio:.4f} below")
            compare(lines, "func against sign-off, scaled", own, own_kinds, scaled, scaled_kinds)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(arguments.dir, "power_modes.txt"), "w") as handle:
        handle.write(text)

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults or len(results) != len(arguments.modes):
        print("power modes FAIL")
        return 1
    print("power modes PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
