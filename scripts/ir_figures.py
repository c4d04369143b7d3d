#!/usr/bin/env python3
"""Static drop figures and drop maps from sign-off runs' voltage files."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

NETS = ("VDD", "VDD_TRK", "VSS")


def read_voltages(path):
    """Return instance names, x, y and voltage of every node in a voltage file."""
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:1] != ["Instance"] or header[-1] != "Voltage":
            raise ValueError(f"{path}: not a voltage file (header {header})")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields, expected 6")
            names.append(row[0])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not volts:
        raise ValueError(f"{path}: no nodes")
    return names, np.array(xs), np.array(ys), np.array(volts)


def drops(net, volts, supply):
    """Drop of each node in volts: below the supply for a power net, above 0 for ground."""
    return volts if net == "VSS" else supply - volts


def write_png(path, pixels):
    """Write an RGB image given as a height x width x 3 array of bytes."""
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, xs, ys, node_drops, die, width):
    """Draw the worst drop in each bin, from dark blue at 0 to red at the worst, grey where no node."""
    die_width, die_height = die
    height = max(1, round(width * die_height / die_width))
    columns = np.clip((xs / die_width * width).astype(int), 0, width - 1)
    rows = np.clip((ys / die_height * height).astype(int), 0, height - 1)
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), node_drops)
    scale = max(float(node_drops.max()), 1e-12)
    level = np.clip(worst / scale, 0.0, 1.0)
    pixels = np.zeros((height, width, 3), dtype=np.uint8)
    pixels[..., 0] = (255 * level).astype(np.uint8)
    pixels[..., 1] = (255 * (1.0 - np.abs(2.0 * level - 1.0))).astype(np.uint8)
    pixels[..., 2] = (255 * (1.0 - level)).astype(np.uint8)
    pixels[worst < 0] = (200, 200, 200)
    write_png(path, pixels)


def block_places(def_path, master):
    """Origin, orientation and instance name of each placed instance of a master in a DEF, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    found = re.findall(r"-\s+(\S+)\s+" + re.escape(master) +
                       r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    if not found:
        raise ValueError(f"{def_path}: no placed {master}")
    return [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in found]


def place_nodes(xs, ys, origin_x, origin_y, orient, size):
    """Nodes of a block at its place in the level above, for the DEF orientations N, FN, FS and S."""
    width, height = size
    mirror_x = orient in ("FN", "S")
    mirror_y = orient in ("FS", "S")
    if orient not in ("N", "FN", "FS", "S"):
        raise ValueError(f"orientation {orient} is not read")
    return (origin_x + (width - xs if mirror_x else xs), origin_y + (height - ys if mirror_y else ys))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LEVEL=FOLDER of a sign-off run with an ir folder")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the run")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's power")
    parser.add_argument("--map-level", help="level whose rails get a drop map")
    parser.add_argument("--die", help="WIDTHxHEIGHT of that level's die in um")
    parser.add_argument("--map-dir", help="folder for the maps, ir_NET.png")
    parser.add_argument("--width", type=int, default=420, help="map width in pixels")
    parser.add_argument("--block", help="MASTER=WIDTHxHEIGHT of a block whose own drop the maps place in the level "
                                        "above, from that block's run and the level's DEF")
    parser.add_argument("--def", dest="def_file", help="DEF of the mapped level, for --block")
    args = parser.parse_args()

    worst_by_net = {}
    block_nodes = {}
    failures = 0
    print("level,net,nodes,drop_mv,drop_pct,scaled_mv,scaled_pct,instance,x_um,y_um")
    for run in args.runs:
        level, _, folder = run.partition("=")
        for net in NETS:
            path = Path(folder) / "ir" / f"{net}.voltage.csv"
            if not path.is_file():
                if level == "trk_part" and net == "VDD":
                    continue
                print(f"ir figures: FAIL: {path} is missing", file=sys.stderr)
                failures += 1
                continue
            names, xs, ys, volts = read_voltages(path)
            node_drops = drops(net, volts, args.supply)
            index = int(np.argmax(node_drops))
            drop = float(node_drops[index])
            worst_by_net.setdefault(net, []).append(drop)
            if args.block and level == args.block.split("=")[0]:
                block_nodes[net] = (xs, ys, node_drops)
            print(f"{level},{net},{len(volts)},{1000 * drop:.3f},{100 * drop / args.supply:.4f},"
                  f"{1000 * args.scale * drop:.3f},{100 * args.scale * drop / args.supply:.4f},"
                  f"{names[index]},{xs[index]:.2f},{ys[index]:.2f}")
            if level == args.map_level:
                if not args.die or not args.map_dir:
                    parser.error("--map-level needs --die and --map-dir")
                die = tuple(float(value) for value in args.die.split("x"))

                # Add each block's own drop, on top of the level's drop at the block's pins
                if args.block and net in block_nodes:
                    master, size = args.block.split("=")
                    size = tuple(float(value) for value in size.split("x"))
                    block_xs, block_ys, block_drops = block_nodes[net]
                    for name, origin_x, origin_y, orient in block_places(args.def_file, master):
                        at_pins = node_drops[[index for index, node in enumerate(names) if node == name]]
                        base = float(at_pins.max()) if len(at_pins) else 0.0
                        placed_x, placed_y = place_nodes(block_xs, block_ys, origin_x, origin_y, orient, size)
                        xs = np.concatenate([xs, placed_x])
                        ys = np.concatenate([ys, placed_y])
                        node_drops = np.concatenate([node_drops, base + block_drops])
                drop_map(Path(args.map_dir) / f"ir_{net}.png", xs, ys, node_drops, die, args.width)
    for net, values in worst_by_net.items():
        total = sum(values)
        print(f"sum,{net},,{1000 * total:.3f},{100 * total / args.supply:.4f},"
              f"{1000 * args.scale * total:.3f},{100 * args.scale * total / args.supply:.4f},,,")
    if failures:
        print(f"ir figures FAIL: {failures} voltage files missing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
