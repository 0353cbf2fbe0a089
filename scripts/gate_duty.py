#!/usr/bin/env python3
"""Tabulate the clock gates' enable duty in the bench's workload run.

    gate_duty.py LOG --netlist feb_lane.v [--netlist fornax_feb.v] [--expect N] [--out TABLE.rst]

LOG is the workload run of the bench with scripts/gate_duty.sv bound into every clock gate
wrapper: each gate prints "GATE_DUTY <instance> <enabled cycles> <cycles>". The four lanes' copies
of a gate are taken together (u_lane0 to u_lane3 as u_laneN). The netlists (after synthesis) give
the flip-flops and memory clock pins behind each gate: the cells whose clock pin is on the net that
the kit's clock gate drives. Writes a reStructuredText table and fails on a log without a GATE_DUTY
line, on a line it cannot read, on a run of no cycles, on a gate that no netlist holds or that
drives no register, and where --expect gives another count of gates.
"""
import argparse
import collections
import re
import sys

LINE = re.compile(r"^GATE_DUTY (\S+) (\d+) (\d+)$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
GATE_CELL = "sg13g2_slgcp_1"


def read_netlist(path):
    """Module name -> {gate instance (RTL path without the cell): [registers, memory pins]}."""
    modules = {}
    module = None
    cell = None
    pins = {}
    instances = []
    for raw in open(path):
        line = raw.rstrip("\n")
        match = re.match(r"^module (\w+)", line)
        if match:
            module = match.group(1)
            instances = []
            modules[module] = instances
            continue
        match = CELL.match(line)
        if match and module is not None and not line.strip().startswith(("input", "output", "wire")):
            cell = (match.group(1), match.group(2).lstrip("\\"))
            pins = {}
            continue
        if cell is not None:
            match = PIN.match(line)
            if match:
                pins[match.group(1)] = match.group(2).strip()
            if line.strip().startswith(");"):
                instances.append((cell[0], cell[1], dict(pins)))
                cell = None
    result = {}
    for module, instances in modules.items():
        loads = collections.defaultdict(lambda: [0, 0])
        for master, name, pins in instances:
            for pin, net in pins.items():
                if pin == "CLK" and ("df" in master or "sdf" in master):
                    loads[net][0] += 1
                elif pin.endswith("_CLK") and master.startswith("RM_IHPSG13_"):
                    loads[net][1] += 1
        gates = {}
        for master, name, pins in instances:
            if master != GATE_CELL:
                continue
            # the wrapper's cell is u_cell; the table names the wrapper
            wrapper = re.sub(r"\.u_cell$", "", name)
            gates[wrapper] = loads.get(pins.get("GCLK", ""), [0, 0])
        result[module] = gates
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--expect", type=int, default=None, help="gates in the log, lanes counted once")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    duty = collections.defaultdict(lambda: [0, 0, 0])
    seen = 0
    for raw in open(args.log):
        line = raw.strip()
        if not line.startswith("GATE_DUTY"):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"gate_duty: cannot read: {line}")
        path, enabled, cycles = match.group(1), int(match.group(2)), int(match.group(3))
        if cycles == 0:
            sys.exit(f"gate_duty: {path} counted no cycles")
        parts = path.split(".")
        # bench.dut.[u_laneK.]...wrapper.u_duty
        inner = parts[2:-1]
        if inner and re.fullmatch(r"u_lane\d", inner[0]):
            level, name = "feb_lane", ".".join(inner[1:])
        else:
            level, name = "fornax_feb", ".".join(inner)
        entry = duty[(level, name)]
        entry[0] += enabled
        entry[1] += cycles
        entry[2] += 1
        seen += 1
    if not seen:
        sys.exit(f"gate_duty: no GATE_DUTY line in {args.log}")
    if args.expect is not None and len(duty) != args.expect:
        sys.exit(f"gate_duty: {len(duty)} gates in the log, {args.expect} expected")

    gates = {}
    for path in args.netlist:
        for module, found in read_netlist(path).items():
            for name, loads in found.items():
                gates[(module, name)] = loads
    rows = []
    failed = []
    for (level, name), (enabled, cycles, copies) in sorted(duty.items()):
        loads = gates.get((level, name))
        if not args.netlist:
            loads = [0, 0]
        elif loads is None:
            failed.append(f"{level} {name}: in no netlist")
            loads = [0, 0]
        elif args.netlist and loads == [0, 0]:
            failed.append(f"{level} {name}: drives no register")
        rows.append((level, name, copies, loads[0], loads[1], 100.0 * enabled / cycles))

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Gate",
        "     - Copies",
        "     - Flip-flops",
        "     - Memory clocks",
        "     - Enabled (% of cycles)",
    ]
    for level, name, copies, flops, memories, share in rows:
        lines += [f"   * - ``{level}``", f"     - ``{name}``", f"     - {copies}", f"     - {flops}",
                  f"     - {memories}", f"     - {share:.2f}"]
    flops = collections.Counter()
    weighted = collections.Counter()
    for level, name, copies, count, memories, share in rows:
        flops[level] += count
        weighted[level] += count * share
    summary = [f"{level}: {len([r for r in rows if r[0] == level])} gates, {flops[level]} flip-flops behind them, "
               f"enabled in {weighted[level] / flops[level] if flops[level] else 0:.2f}% of cycles on average "
               f"(weighted by flip-flops)" for level in sorted(flops)]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(".. Written by scripts/gate_duty.py (make gate-duty) from the bench's test=workload run\n"
                         "   with scripts/gate_duty.sv bound into every clock gate.\n\n" + text)
    print(text)
    print("\n".join(summary))
    if failed:
        print("\n".join("FAIL " + item for item in failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
