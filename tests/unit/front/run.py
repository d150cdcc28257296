#!/usr/bin/env python3
# Front end unit test

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
MODULES = [
    "aiu_clock_gate",
    "aiu_tile_store",
    "aiu_quad_walker",
    "aiu_index_cache",
    "aiu_vertex_tags",
    "aiu_gather",
    "aiu_fetch",
    "aiu_reorder_buffer",
    "aiu_issue_queue",
    "aiu_vertex_reader",
    "aiu_operand_store",
    "aiu_front",
]
SOURCES = [ROOT / "rtl" / f"{module}.sv" for module in MODULES] + [
    HERE / "clock_gate_cell.sv",
    HERE / "front_tb.sv",
]

# name, plusargs
CASES = [
    ("random_n4_seed1", ["+test=random", "+attr=4", "+seed=1"]),
    ("random_n4_seed2", ["+test=random", "+attr=4", "+seed=2", "+tiles=6"]),
    ("random_n1", ["+test=random", "+attr=1", "+seed=3"]),
    ("random_n12", ["+test=random", "+attr=12", "+seed=4"]),
    ("errors_n4", ["+test=random", "+attr=4", "+seed=5", "+errors=15"]),
    ("errors_n2", ["+test=random", "+attr=2", "+seed=6", "+errors=30"]),
    ("fills", ["+test=fills", "+seed=7"]),
    ("strip", ["+test=strip", "+seed=8"]),
    ("stream", ["+test=stream", "+seed=10"]),
    ("slow_vertices", ["+test=random", "+attr=3", "+seed=9", "+tiles=2", "+vertex_latency=150"]),
] + [
    # every memory latency at which a fill can meet a lookup or an entry write
    (f"latency_{latency}", ["+test=random", "+attr=5", f"+seed={100 + latency}", "+tiles=1",
                            f"+latency={latency}"])
    for latency in range(0, 41)
]


def simulate(binary, name, plusargs, seed):
    print(f"running {name}", flush=True)
    process = subprocess.Popen(
        [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + plusargs,
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    summary = None
    for line in process.stdout:
        print("  " + line, end="", flush=True)
        match = re.match(r"(\d+) passed, (\d+) failed", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
    process.wait()

    # a crash or a missing summary is a failure
    if process.returncode != 0 or summary is None:
        print(f"FAIL {name}: simulation ended with code {process.returncode} and no summary")
        return False
    if summary != (1, 0):
        print(f"FAIL {name}")
        return False
    print(f"PASS {name}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit" / "front")
    arguments = parser.parse_args()

    directory = arguments.build
    directory.mkdir(parents=True, exist_ok=True)
    print(f"building front_tb in {directory}", flush=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "front_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
         "-Mdir", str(directory), "-o", "front_tb"]
        + [str(source) for source in SOURCES],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        print(build.stdout)
        print("FAIL build")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for number, (name, plusargs) in enumerate(CASES):
        if simulate(directory / "front_tb", name, plusargs, number + 1):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
