#!/usr/bin/env python3
# Netlist simulation runner

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
               os.path.join(KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
SRAM_MODELS = [os.path.join(KIT_REF, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")] + \
              [os.path.join(KIT_REF, "sg13g2_sram", "verilog", f"{name}.v") for name in SRAMS]


def part_rtl_files():
    with open("designs/trk_part.json") as handle:
        return [path for path in json.load(handle)["files"]]


def main():
    parser = argparse.ArgumentParser(description="Run a testbench on netlists and judge its log")
    parser.add_argument("--simulator", required=True, help="command line with {files}, {top} and {seed}")
    parser.add_argument("--name", required=True, help="the check's name, for the last line")
    parser.add_argument("--top", required=True, help="the testbench module")
    parser.add_argument("--bench", required=True, nargs="+", help="testbench sources")
    parser.add_argument("--netlist", required=True, nargs="+", help="netlists or RTL of the design")
    parser.add_argument("--part-rtl", action="store_true", help="add the partition's RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--pass-line", required=True, help="the line that the bench prints on success")
    parser.add_argument("--bench-srams", action="store_true", help="the bench brings its own SRAM models")
    parser.add_argument("--activity", default="", help="SAIF file of the switching activity")
    parser.add_argument("--activity-scope", default="", help="instance whose activity is written")
    parser.add_argument("--activity-from-ns", type=float, default=0.0, help="start of the activity window")
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_args()

    # Check the inputs before starting
    sources = CELL_MODELS + ([] if arguments.bench_srams else SRAM_MODELS) + list(arguments.netlist)
    if arguments.part_rtl:
        sources += part_rtl_files()
    sources += arguments.bench
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"{arguments.name}: missing {path}")
        print(f"{arguments.name} FAIL: inputs missing")
        return 1

    # Write the file list and the command
    os.makedirs(arguments.work, exist_ok=True)
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        handle.write("".join(f"{os.path.abspath(path)}\n" for path in sources))
    # The benches' precision of 1 ps sets the simulator's tick
    command = shlex.split(arguments.simulator.format(files=files, top=arguments.top, seed=arguments.seed,
                                                     activity=arguments.activity, scope=arguments.activity_scope,
                                                     start_ps=round(arguments.activity_from_ns * 1000.0)))
    command += [f"+{plusarg.lstrip('+')}" for plusarg in arguments.plusargs]
    log_path = os.path.join(arguments.work, "sim.log")
    print(f"{arguments.name}: {' '.join(shlex.quote(word) for word in command)}")
    print(f"{arguments.name}: log in {log_path}")

    # Run, passing progress through
    start = time.time()
    status = None
    seen_pass = False
    faults = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if arguments.pass_line in line:
                    seen_pass = True
                if line.startswith("FAULT"):
                    faults += 1
                if line.startswith(("[edge", "FAULT", "case ", "played", "chain", "reset", "scan", "power-cycle", "load switch",
                                    "power mode", "Error", "error", "%Error")) or arguments.pass_line in line or " FAIL" in line:
                    print(line.rstrip()[:300], flush=True)
                if time.time() - start > arguments.timeout:
                    process.kill()
                    print(f"{arguments.name}: timed out after {arguments.timeout} s")
                    break
            status = process.wait()
        except KeyboardInterrupt:
            process.kill()
            raise
    elapsed = time.time() - start

    # Judge: exit status, the bench's own verdict, no fault and the activity file if one was asked for
    if arguments.activity and not (os.path.isfile(arguments.activity) and os.path.getsize(arguments.activity) > 0):
        print(f"{arguments.name} FAIL: no activity written to {arguments.activity} ({elapsed:.0f} s)")
        return 1
    if status == 0 and seen_pass and faults == 0:
        print(f"{arguments.name} PASS ({elapsed:.0f} s)")
        return 0
    print(f"{arguments.name} FAIL: simulator exit {status}, {faults} faults, "
          f"{'verdict PASS seen' if seen_pass else 'no PASS verdict'} ({elapsed:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
