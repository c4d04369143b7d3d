#!/usr/bin/env python3
"""Floorplan check of a placed level."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

FLOW = pathlib.Path(__file__).resolve().parent
RULES = FLOW / "check_floorplan.tcl"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="trk_part", choices=["trk_part", "organdy_trk"])
    parser.add_argument("--def", dest="def_file", help="placed DEF, by default build/pnr/LEVEL/5_place.def")
    parser.add_argument("--part-lef", default="build/pnr/trk_part/trk_part.lef",
                        help="abstract of the placed partition, for the top")
    parser.add_argument("--chains", action="store_true", help="check the scan chains too")
    parser.add_argument("--timeout", type=int, default=600, help="seconds before the check fails")
    args = parser.parse_args()

    # Find the tool and the inputs, or fail
    tool = shutil.which("openroad")
    if tool is None:
        print("FAIL check: openroad is not on PATH")
        return 1
    def_file = args.def_file or f"build/pnr/{args.level}/5_place.def"
    inputs = [def_file] + ([args.part_lef] if args.level == "organdy_trk" else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL check: missing {' '.join(missing)}")
        return 1

    # Run the rules on the placed design
    env = dict(os.environ, LEVEL=args.level, DEF=def_file, PART_LEF=args.part_lef,
               CHECK_CHAINS="1" if args.chains else "0")
    try:
        run = subprocess.run([tool, "-no_init", "-exit", str(RULES)], env=env, text=True,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL check: no answer within {args.timeout} s")
        return 1

    # Show the verdicts and trust only a whole run
    for line in run.stdout.splitlines():
        if line.startswith(("PASS", "FAIL", "NOTE", "Checking")) or SUMMARY.match(line):
            print(line)
    summary = SUMMARY.search(run.stdout)
    if run.returncode != 0 or summary is None or int(summary.group(2)) > 0:
        if summary is None:
            print(f"FAIL check: the rules ended early, with exit code {run.returncode}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
