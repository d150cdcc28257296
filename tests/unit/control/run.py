#!/usr/bin/env python3
# Register block and core control unit test

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [
    ROOT / "rtl" / "aiu_reset_sync.sv",
    ROOT / "rtl" / "aiu_register_block.sv",
    ROOT / "rtl" / "aiu_core_control.sv",
    HERE / "control_tb.sv",
]


def report(passed, failed):
    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


def simulate(binary, seed):
    passed = 0
    failed = 0
    summary = None
    process = subprocess.Popen(
        [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        print(line, end="", flush=True)
        if line.startswith("PASS "):
            passed += 1
        elif line.startswith("FAIL "):
            failed += 1
        match = re.match(r"(\d+) passed, (\d+) failed", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
    process.wait()

    # a crash or a missing summary is a failure
    if process.returncode != 0 or summary is None:
        print(f"FAIL simulation ended with code {process.returncode} and no summary")
        failed += 1
    elif summary != (passed, failed):
        print("FAIL summary does not match the case lines")
        failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit" / "control")
    parser.add_argument("--seeds", type=int, default=4)
    arguments = parser.parse_args()

    # The design's synchronizer has a fixed latency. The model resolves every transition
    # after two or three cycles at random, which exposes timing that the fixed latency hides.
    variants = [
        ("rtl_sync", ROOT / "rtl" / "aiu_sync.sv", [1]),
        ("metastable_sync", HERE / "metastable_sync.sv", range(1, arguments.seeds + 1)),
    ]
    passed = 0
    failed = 0
    for name, synchronizer, seeds in variants:
        directory = arguments.build / name
        directory.mkdir(parents=True, exist_ok=True)
        print(f"building {name} in {directory}", flush=True)
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "control_tb",
             "--timescale", "1ps/1ps", "--no-sched-zero-delay",
             "--x-assign", "unique", "--x-initial", "unique",
             "-Mdir", str(directory), "-o", "control_tb", str(synchronizer)]
            + [str(source) for source in SOURCES],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if build.returncode != 0:
            print(build.stdout)
            print(f"FAIL build of {name}")
            failed += 1
            continue

        # random initial values in every flop without reset
        for seed in seeds:
            print(f"running {name} with seed {seed}", flush=True)
            run_passed, run_failed = simulate(directory / "control_tb", seed)
            passed += run_passed
            failed += run_failed
    return report(passed, failed)


if __name__ == "__main__":
    sys.exit(main())
