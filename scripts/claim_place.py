#!/usr/bin/env python3
"""Where the placer put the claim table against its data flow (make check-claim-place).

Reads the top's placed DEF, the lane's LEF and the ring memory's LEF, and prints the centroid and
the middle 80% box of the cells of the claim table, the dispatcher, the ring writer and the result
packer, and the mean of the lanes' claim pins (clm_* and est_* on each lane's south edge). It fails
when the table's centroid lies outside the span of the lanes' claim pins in x, or outside the band
from the ring memories' south edge up to the claim pins in y, or on a missing or unparsed input."""

import argparse
import re
import statistics
import sys
from pathlib import Path

ORIENT = {"N", "S", "FN", "FS", "R0", "R180", "MX", "MY"}


def fail(text):
    sys.exit(f"claim_place: {text}")


def lane_pins(lef, prefixes):
    text = Path(lef).read_text()
    size = re.search(r"MACRO feb_lane.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        fail(f"no feb_lane SIZE in {lef}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        name = match.group(1)
        if not name.startswith(prefixes):
            continue
        rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", match.group(2))
        if not rect:
            fail(f"pin {name} has no RECT")
        x0, y0, x1, y1 = map(float, rect.groups())
        pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        fail(f"no claim pins in {lef}")
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {path}")
    scale = float(units.group(1))
    block = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        fail(f"no COMPONENTS in {path}")
    cells = {}
    for line in block.group(1).split(";"):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line, re.S)
        if not match:
            if "+ UNPLACED" in line or "+ COVER" in line:
                fail(f"unplaced component: {line[:80]}")
            fail(f"unparsed component: {line[:80]}")
        name, master, x, y, orient = match.groups()
        if orient not in ORIENT:
            fail(f"orientation {orient} of {name}")
        cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return cells


def spread(points):
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    lo, hi = len(xs) // 10, len(xs) - 1 - len(xs) // 10
    return (statistics.fmean(xs), statistics.fmean(ys)), (xs[lo], ys[lo], xs[hi], ys[hi])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lane_lef")
    parser.add_argument("ring_lef")
    args = parser.parse_args()
    ring = re.search(r"MACRO \S+.*?SIZE ([\d.]+) BY ([\d.]+)", Path(args.ring_lef).read_text(), re.S)
    if not ring:
        fail(f"no SIZE in {args.ring_lef}")
    (width, height), pins = lane_pins(args.lane_lef, ("clm_", "est_"))
    cells = read_def(args.def_file)
    lane_points = []
    for lane in range(4):
        name = f"u_lane{lane}"
        if name not in cells:
            fail(f"no {name} in the DEF")
        _, lx, ly, orient = cells[name]
        if orient not in ("N", "R0"):
            fail(f"{name} is placed {orient}; only R0 is read")
        lane_points += [(lx + x, ly + y) for x, y in pins.values()]
    groups = {}
    for unit in ("u_claim_table.", "u_dispatcher.", "u_ring_writer.", "u_result_packer."):
        points = [(x, y) for name, (_, x, y, _) in cells.items() if name.startswith(unit)]
        if unit in ("u_claim_table.", "u_dispatcher.") and len(points) < 20:
            fail(f"only {len(points)} cells of {unit[:-1]}")
        if points:
            groups[unit[:-1]] = (len(points),) + spread(points)
    pin_mean = (statistics.fmean(p[0] for p in lane_points), statistics.fmean(p[1] for p in lane_points))
    pin_x = (min(p[0] for p in lane_points), max(p[0] for p in lane_points))
    print(f"lane claim pins: {len(lane_points)}, mean ({pin_mean[0]:.0f}, {pin_mean[1]:.0f}) um, "
          f"x {pin_x[0]:.0f} to {pin_x[1]:.0f}")
    for unit, (count, (cx, cy), (x0, y0, x1, y1)) in groups.items():
        print(f"{unit}: {count} cells, centroid ({cx:.0f}, {cy:.0f}) um, middle 80% x {x0:.0f} to {x1:.0f}, "
              f"y {y0:.0f} to {y1:.0f}")
    slots = [cells[name] for name in cells if re.fullmatch(r"u_ring\.u_slot\d\.u_macro", name)]
    if len(slots) != 4:
        fail(f"{len(slots)} ring memories in the DEF, not 4")
    ring_south = min(y for _, _, y, _ in slots)
    table = groups["u_claim_table"][1]
    inside_y = ring_south <= table[1] <= pin_mean[1]
    inside_x = pin_x[0] <= table[0] <= pin_x[1]
    distance = abs(table[0] - pin_mean[0]) + abs(table[1] - pin_mean[1])
    print(f"ring memories' south edge at y {ring_south:.0f} um; table centroid {distance:.0f} um (x plus y) "
          f"from the claim pins' mean")
    print(f"table centroid between the ring's south edge and the claim pins in y: {'yes' if inside_y else 'no'}; "
          f"within the pins' x span: {'yes' if inside_x else 'no'}")
    if not (inside_y and inside_x):
        sys.exit(1)


if __name__ == "__main__":
    main()
