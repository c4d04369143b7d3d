#!/usr/bin/env python3
"""What a metal-only ECO changed between two DEFs of one level."""

import argparse
import collections
import re
import sys

LAYER = re.compile(r"\b(Metal[1-5]|TopMetal[12])\b")
VIA = re.compile(r"\b(Via[1-4]|TopVia[12])\w*")


def sections(path):
    """Components as name -> (cell, placement), and nets as name -> (pins, wiring)."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
                section = words[0]
                continue
            if words[:1] == ["END"] and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)\s+(.*)$", text)
            if not match:
                raise ValueError(f"{path}: unparsed {section[:-1].lower()}: {text[:80]}")
            name = match.group(1).replace("\\", "")
            body = match.group(2)
            if section == "COMPONENTS":
                cell = body.split()[0]
                placement = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\([^)]*\)\s*\w+", body)
                components[name] = (cell, placement.group(0) if placement else "")
            else:
                wiring_at = body.find("+ ROUTED")
                pins = body if wiring_at < 0 else body[:wiring_at]
                wiring = "" if wiring_at < 0 else body[wiring_at:]
                nets[name] = (" ".join(sorted(re.findall(r"\(\s*([^)]*?)\s*\)", pins))), wiring)
    if not components or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return components, nets


def layers(wiring):
    return set(LAYER.findall(wiring)) | {via.rstrip("_") for via in VIA.findall(wiring)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the release")
    parser.add_argument("changed", help="DEF after the ECO")
    args = parser.parse_args()

    try:
        start_cells, start_nets = sections(args.start)
        changed_cells, changed_nets = sections(args.changed)
    except (OSError, ValueError) as error:
        print(f"ECO report: FAULT: {error}")
        return 1

    faults = []
    added = sorted(set(changed_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(changed_cells))
    altered = sorted(name for name in set(start_cells) & set(changed_cells) if start_cells[name] != changed_cells[name])
    for label, names in (("added", added), ("removed", removed), ("moved or resized", altered)):
        if names:
            faults.append(f"{len(names)} cells {label}, {names[0]} first")
    print(f"ECO report: {len(changed_cells)} cells, {len(added)} added, {len(removed)} removed, "
          f"{len(altered)} moved or resized")

    # Nets whose pins or wires changed
    rewired = sorted(name for name in changed_nets if name not in start_nets or
                     start_nets[name][0] != changed_nets[name][0])
    rerouted = sorted(name for name in changed_nets if name in start_nets and
                      start_nets[name][0] == changed_nets[name][0] and start_nets[name][1] != changed_nets[name][1])
    gone = sorted(set(start_nets) - set(changed_nets))
    touched_layers = collections.Counter()
    for name in rewired + rerouted:
        before = layers(start_nets[name][1]) if name in start_nets else set()
        for layer in layers(changed_nets[name][1]) | before:
            touched_layers[layer] += 1
    print(f"ECO report: {len(rewired)} nets with new pins or new, {len(rerouted)} more routed again, "
          f"{len(gone)} gone")
    print("ECO report: layers of the touched nets: " +
          ", ".join(f"{layer} {count}" for layer, count in sorted(touched_layers.items())))
    for name in rewired:
        print(f"ECO report: rewired {name}: {changed_nets[name][0][:150]}")

    # Spares that the ECO put to use
    spares = sorted({pin for name in rewired if not re.match(r"spare_\d+_low_\d+$", name)
                     for pin in re.findall(r"spare_\w+", changed_nets[name][0]) if not re.search(r"_tie_\d+$", pin)})
    for name in spares:
        cell, placement = changed_cells[name]
        print(f"ECO report: spare {name} ({cell}) {placement}")
    print(f"ECO report: {len(spares)} spares in use")

    for fault in faults:
        print(f"ECO report: FAULT: {fault}")
    print(f"ECO report {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
