#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


class ArrivalError(Exception):
    pass


CLOCK = re.compile(r"^create_clock -name (\S+) ")
NAME = r"(?:\{([^}]+)\}|([^\s\]]+))"
REFERENCE = re.compile(rf"-clock \[get_clocks {NAME}\].*-reference_pin \[get_pins {NAME}\]")
DERATE = re.compile(r"^set_timing_derate -(early|late) (\S+)$")

# the timer's arrival lines, one for each clock edge: "(clk ^) r 1.964609:2.171411 f ---:---"
ARRIVAL = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")
HEADER = re.compile(r"^(corner|units|source|register)(?: (.*))?$")
UNIT = re.compile(r"^ (\w+) (\S+)$")


# every clock of the constraints with the one register that its port budgets name
def read_constraints(path):
    clocks = []
    references = {}
    derates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = CLOCK.match(line)
        if found:
            clocks.append(found.group(1))
        if "-reference_pin" in line:
            found = REFERENCE.search(line)
            if not found:
                raise ArrivalError(f"{path}:{number}: no clock and reference pin read from {line!r}")
            clock = found.group(1) or found.group(2)
            references.setdefault(clock, set()).add(found.group(3) or found.group(4))
        found = DERATE.match(line)
        if found:
            derates[found.group(1)] = float(found.group(2))

    if not clocks:
        raise ArrivalError(f"{path}: creates no clock")
    for clock in references:
        if clock not in clocks:
            raise ArrivalError(f"{path}: a port budget names the clock {clock}, which the file does not create")
    for clock in clocks:
        pins = sorted(references.get(clock, ()))
        if len(pins) != 1:
            raise ArrivalError(f"{path}: the port budgets of {clock} name {len(pins)} reference registers "
                               f"({' '.join(pins) or 'none'}), not one")
    for side in ("early", "late"):
        if side not in derates:
            raise ArrivalError(f"{path}: sets no {side} timing derate")
    return [(clock, references[clock].pop()) for clock in clocks], derates


# {(clock, 'source' or 'register'): (pin, early, late)} of the rising edge, from one corner's session
def read_report(path, corner):
    arrivals = {}
    current = None
    time_unit = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = HEADER.match(line)
        unit = UNIT.match(line)
        arrival = ARRIVAL.match(line)
        if header:
            kind, rest = header.groups()
            if kind == "corner":
                if rest != corner:
                    raise ArrivalError(f"{path}:{number}: the session was of corner {rest}, not {corner}")
            elif kind == "units":
                current = "units"
            else:
                clock, pin = rest.split(" ", 1)
                current = (clock, kind, pin)
        elif unit and current == "units":
            if unit.group(1) == "time":
                time_unit = unit.group(2)
        elif arrival and isinstance(current, tuple):
            clock, kind, pin = current
            if arrival.group(1) == clock and arrival.group(2) == "^":
                early, late = arrival.group(3), arrival.group(4)
                try:
                    arrivals[clock, kind] = (pin, float(early), float(late))
                except ValueError:
                    raise ArrivalError(f"{path}:{number}: no rising arrival of {clock} at {pin}: {line!r}")
        else:
            raise ArrivalError(f"{path}:{number}: unparsed line {line!r}")
    if time_unit != "1ns":
        raise ArrivalError(f"{path}: the session's time unit is {time_unit}, not 1ns")
    return arrivals


def references_command(args):
    references, _ = read_constraints(Path(args.sdc))
    Path(args.out).write_text("".join(f"{clock} {pin}\n" for clock, pin in references))
    for clock, pin in references:
        print(f"clock arrivals: {clock} counts from {pin}")


def table_command(args):
    if len(args.corners) != len(args.reports):
        raise ArrivalError(f"{len(args.corners)} corners and {len(args.reports)} reports")
    references, derates = read_constraints(Path(args.sdc))
    rows = []
    for clock, pin in references:
        for corner, report in zip(args.corners, args.reports):
            arrivals = read_report(Path(report), corner)
            for kind in ("source", "register"):
                if (clock, kind) not in arrivals:
                    raise ArrivalError(f"{report}: no rising arrival of {clock} at its {kind}")
            _, source_early, source_late = arrivals[clock, "source"]
            measured, early, late = arrivals[clock, "register"]
            if measured != pin:
                raise ArrivalError(f"{report}: {clock} was measured at {measured}, and the constraints name {pin}")
            early -= source_early
            late -= source_late
            if late < early:
                raise ArrivalError(f"{report}: {clock} arrives at {pin} later early ({early}) than late ({late})")
            rows.append([clock, corner, pin, f"{early:.3f}", f"{late:.3f}", f"{(early + late) / 2:.3f}",
                         f"{derates['early']:.2f}", f"{derates['late']:.2f}"])

    with Path(args.out).open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["clock", "corner", "reference_pin", "early_ns", "late_ns", "mean_ns",
                         "derate_early", "derate_late"])
        writer.writerows(rows)
    for row in rows:
        print(f"clock arrivals: {row[0]} at {row[1]}: early {row[3]} ns, late {row[4]} ns, mean {row[5]} ns")


def main():
    parser = argparse.ArgumentParser(description="reads each clock's reference register from a written SDC, and "
                                     "tables the rising edge's arrival there from one timer session per corner")
    commands = parser.add_subparsers(dest="command", required=True)
    references = commands.add_parser("references", help="writes 'clock pin' for each clock of the SDC")
    references.add_argument("--sdc", required=True)
    references.add_argument("--out", required=True)
    table = commands.add_parser("table", help="writes the arrivals of every clock at every corner as CSV")
    table.add_argument("--sdc", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--reports", nargs="+", required=True, help="one session's report for each corner, in order")
    table.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "references":
            references_command(args)
        else:
            table_command(args)
    except (ArrivalError, OSError) as error:
        print(f"clock arrivals: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
