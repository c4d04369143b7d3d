#!/usr/bin/env python3
"""RTL file list of a design description."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design JSON, such as design.json")
    parser.add_argument("--field", default="files", choices=["files", "inc", "top"])
    args = parser.parse_args()

    # Read the design's own list when it exists
    path = pathlib.Path(args.design)
    if path.is_file():
        design = json.loads(path.read_text())
        value = design[args.field]
        print(" ".join(value) if isinstance(value, list) else value)
        return

    # Fall back on the package first and every other RTL file
    print(f"{path} is missing: taking every file in rtl/", file=sys.stderr)
    if args.field == "files":
        files = sorted(str(p) for p in pathlib.Path("rtl").glob("*.sv"))
        files.sort(key=lambda name: not name.endswith("_pkg.sv"))
        print(" ".join(files))
    elif args.field == "top":
        print(path.stem if path.stem != "design" else "organdy_trk")


if __name__ == "__main__":
    main()
