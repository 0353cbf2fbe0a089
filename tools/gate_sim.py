#!/usr/bin/env python3
"""Run one gate-level testbench on the final netlists in Poppy, from an unknown start.

    python3 tools/gate_sim.py --name NAME --top TB --bench TB.sv [...] --netlist LANE.v TOP.v
        --out DIR --report FILE [--plusarg +NAME=VALUE ...] [--threads N] [--timeout S]

The kit's cell and SRAM models are read with the netlists, and the cells run without delays or
timing checks. The run passes when the simulator exits 0, the testbench's last verdict line is
CHECK PASS and no line says FAIL. Any other line that the simulator prints fails the run as well,
since it is not read. Exits 1 on any other outcome, and when an input is missing or empty.
"""

import argparse
import os
import shlex
import subprocess
import sys

CELL_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]

SRAM_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

VERDICTS = ("PASS ", "FAIL ", "WAIVED ", "NOTE ", "CHECK PASS", "CHECK FAIL")


def readable(path):
    return os.path.isfile(path) and os.access(path, os.R_OK) and os.path.getsize(path) > 0


def finish(report, name, lines, problems):
    with open(report, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        for problem in problems:
            handle.write(f"FAIL {problem}\n")
        handle.write(f"{'FAIL' if problems else 'PASS'} {name}\n")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{'FAIL' if problems else 'PASS'} {name} (report {report})")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True, help="the testbench's top module")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the lane's netlist, then the top's")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    if os.path.exists(args.report):
        os.remove(args.report)

    library = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    models = [os.path.join(library, name) for name in CELL_MODELS + SRAM_MODELS]
    inputs = models + args.netlist + args.bench
    missing = [path for path in inputs if not readable(path)]
    if missing:
        return finish(args.report, args.name, [], [f"cannot read {path}" for path in missing])

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        for path in inputs:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, args.name + ".log")
    command = ["poppy", "sim", "-f", file_list, "--top", args.top, "--seed", str(args.seed),
               "-nospecify", "--threads", str(args.threads)] + args.plusarg
    with open(log + ".cmd", "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")

    problems = []
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = result.returncode
    except FileNotFoundError:
        return finish(args.report, args.name, [], ["the simulator (poppy) is not installed"])
    except subprocess.TimeoutExpired:
        status = None
        problems.append(f"the simulation did not end within {args.timeout} s (log {log})")

    lines = [line.rstrip() for line in open(log, errors="replace") if line.strip()]
    verdicts = [line for line in lines if line.startswith(VERDICTS)]
    others = [line for line in lines if not line.startswith(VERDICTS)]
    checks = [line for line in verdicts if line.startswith("CHECK ")]
    if status not in (0, None):
        problems.append(f"the simulator exited with {status} (log {log})")
    for line in others[:20]:
        problems.append(f"unread simulator output: {line}")
    if len(others) > 20:
        problems.append(f"{len(others) - 20} more lines of unread simulator output (log {log})")
    if not checks:
        problems.append(f"the testbench gave no verdict (log {log})")
    elif len(checks) > 1:
        problems.append(f"the testbench gave {len(checks)} verdicts, the last: {checks[-1]}")
    elif checks[0].startswith("CHECK FAIL"):
        problems.append(f"the testbench's verdict: {checks[0]}")
    failed = [line for line in verdicts if line.startswith("FAIL ")]
    if failed and not problems:
        problems.append(f"{len(failed)} FAIL lines under a passing verdict")
    return finish(args.report, args.name, verdicts, problems)


if __name__ == "__main__":
    sys.exit(main())
