#!/usr/bin/env python3
"""Run every testbench run of a design file in the four-state simulator, side by side.

    python3 tools/bench_sim.py designs/fornax_feb.json [--seed N] [--random-start N] [--jobs N]
        [--rtl DIR] [--extra FILE ...] [--checkers N]

Each run passes when its last line is BENCH PASS and nothing failed. With --checkers, a run also
needs exactly N lines CHECKER from the extra files' bound checkers and no ERROR line. Exits 1 on any
other outcome.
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

# the kit's cell models, for the cells that the RTL instantiates by name (the clock gate)
CELL_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-start", type=int, default=None,
                        help="start every register of the design from random values with this seed")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/bench_sim")
    parser.add_argument("--rtl", default=None, help="folder that stands in for the design's rtl/")
    parser.add_argument("--extra", action="append", default=[], help="a source after the bench's")
    parser.add_argument("--checkers", type=int, default=None,
                        help="checker instances that every run must report")
    parser.add_argument("--threads", type=int, default=None, help="threads of a run and its build")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.out, exist_ok=True)

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        for name in CELL_MODELS:
            path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", name)
            if not os.path.isfile(path):
                sys.exit(f"bench_sim: no cell model {path}")
            handle.write(path + "\n")
        for name in SRAM_MODELS:
            handle.write(name + "\n")
        for name in design["files"]:
            if args.rtl is not None and name.startswith("rtl/"):
                name = os.path.join(args.rtl, name[len("rtl/"):])
            handle.write(name + "\n")
        for name in bench["files"] + args.extra:
            handle.write(name + "\n")

    def run(plusargs):
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(args.out, name + ".log")
        command = ["poppy", "sim", "-f", file_list, "--top", bench["top"], "--seed", str(args.seed)]
        if args.random_start is not None:
            command += [f"--two-state=random:{args.random_start}", "--two-state-module", design["top"]]
        if args.threads is not None:
            command += ["--threads", str(args.threads), "--build-threads", str(args.threads)]
        if args.checkers is not None:
            # a broken checker can fire in every cycle, so the run ends at the 20th error
            command += ["--stop-after-errors", "20"]
        command += plusargs.split() + [f"+period_ns={period}"]
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        lines = [line.strip() for line in open(log) if line.strip()]
        bench_lines = [line for line in lines if line.startswith("BENCH")]
        passed = (result.returncode == 0 and bench_lines and bench_lines[-1] == "BENCH PASS"
                  and not any(line.startswith("BENCH FAIL") for line in bench_lines))
        checkers = sum(line.startswith("CHECKER ") for line in lines)
        errors = []
        for index, line in enumerate(lines):
            if line.startswith("ERROR"):
                after = lines[index + 1] if index + 1 < len(lines) else ""
                errors.append(line + ("  " + after if after.startswith("Time:") else ""))
        if args.checkers is not None:
            passed = passed and checkers == args.checkers and not errors
        return name, passed, log, checkers, errors

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, bench["plusargs"]))

    failed = 0
    for name, passed, log, checkers, errors in results:
        if args.checkers is None:
            print(f"{'PASS' if passed else 'FAIL'}  {name}  ({log})")
        else:
            verdict = "PASS" if passed else "FAIL"
            print(f"{verdict}  {name}  {checkers} checkers, {len(errors)} errors  ({log})")
            for line in errors[:3]:
                print(f"      {line}")
        failed += not passed
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
