#!/usr/bin/env python3
"""Run every testbench run of a design file in the four-state simulator, side by side.

    python3 tools/bench_sim.py designs/fornax_feb.json [--seed N] [--random-start N] [--jobs N]

Each run passes when its last line is BENCH PASS and nothing failed. Exits 1 on any other outcome.
"""

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# the project's memory models, which the bench can give faults, package first
SRAM_MODELS = [
    "tb/models/feb_sram_fault_pkg.sv",
    "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
    "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-start", type=int, default=None,
                        help="start every register of the design from random values with this seed")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/bench_sim")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.out, exist_ok=True)

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        for name in SRAM_MODELS:
            handle.write(name + "\n")
        for name in design["files"] + bench["files"]:
            handle.write(name + "\n")

    def run(plusargs):
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(args.out, name + ".log")
        command = ["poppy", "sim", "-f", file_list, "--top", bench["top"], "--seed", str(args.seed)]
        if args.random_start is not None:
            command += [f"--two-state=random:{args.random_start}", "--two-state-module", design["top"]]
        command += plusargs.split() + [f"+period_ns={period}"]
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        lines = [line.strip() for line in open(log) if line.strip()]
        bench_lines = [line for line in lines if line.startswith("BENCH")]
        passed = (result.returncode == 0 and bench_lines and bench_lines[-1] == "BENCH PASS"
                  and not any(line.startswith("BENCH FAIL") for line in bench_lines))
        return name, passed, log

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, bench["plusargs"]))

    failed = 0
    for name, passed, log in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}  ({log})")
        failed += not passed
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
