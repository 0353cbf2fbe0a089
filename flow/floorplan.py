#!/usr/bin/env python3
"""Die, core, macro places, pin sides and supply taps of one level, from its netlist and LEF files."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

# the top's TopMetal1 risers: two straps of 8 um, 6 um apart, in each channel beside a lane
RISER_PAIR = 22.0

# the top's south edge: a stretch for each scan port, the top's own chains on clk, and the least
# pitch of the bus and test pins
SCAN_STRETCH = 20.0
TOP_CHAINS = 11
MIN_PIN_PITCH = 1.0

# the lane's core holds the specification's 52% of the routed cells and memories; the routed
# standard cell area (fill and decap aside) was 1.105 times that of the synthesized netlist with
# scan flops in the release 1.0 lane (302,237 against 273,385 um2), for repair, the tree and scan
UTILIZATION = 0.52
TREE_AND_REPAIR = 1.105

# scan flops that replace the plain ones after the floorplan
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def core_box(margin, width, height):
    """Core on the site and row grid, which the floorplan counts from the die's origin."""
    x = snap_up(margin, SITE_WIDTH)
    y = snap_up(margin, ROW_HEIGHT)
    return (x, y, round(x + width, 3), round(y + height, 3))


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None, "pins": {}}
                pin = None
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT" and pin not in macros[name]["pins"]:
                macros[name]["pins"][pin] = ((float(words[1]) + float(words[3])) / 2, (float(words[2]) + float(words[4])) / 2)
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_netlist(path, top):
    """Instances of the top module as (name, master) and its ports as (name, direction, width)."""
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?\(",
                             body, re.M | re.S):
        master, name = match.group(1), match.group(2)
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances.append((name.lstrip("\\"), master))
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = 1
        if match.group(2):
            width = abs(int(match.group(3)) - int(match.group(4))) + 1
        for name in match.group(5).split(","):
            ports.append((name.strip(), match.group(1), width))
    return instances, ports


def find(instances, masters, pattern):
    """Macro instances whose name matches a pattern, in name order."""
    found = sorted(name for name, master in instances
                   if masters.get(master, {}).get("class") == "BLOCK" and re.fullmatch(pattern, name))
    if not found:
        sys.exit(f"floorplan: no macro matches {pattern}")
    return found


def cell_area(instances, masters):
    area = 0.0
    missing = set()
    for _, master in instances:
        lef = masters.get(SCAN_TWINS.get(master, master))
        if lef is None or lef["size"] is None:
            missing.add(master)
            continue
        if lef["class"] != "BLOCK":
            area += lef["size"][0] * lef["size"][1]
    if missing:
        sys.exit("floorplan: no LEF size for " + ", ".join(sorted(missing)))
    return area


def lane_plan(instances, masters, ports, margin, halo, channel):
    bank0 = find(instances, masters, r"u_bank0\..*")[0]
    bank1 = find(instances, masters, r"u_bank1\..*")[0]
    window = find(instances, masters, r"u_win_mem\..*")[0]
    size = {name: masters[master]["size"] for name, master in instances
            if name in (bank0, bank1, window)}
    macro_area = sum(w * h for w, h in size.values())
    std_area = cell_area(instances, masters)

    # core sized from the cells at the planned utilization, about square
    core_area = (std_area * TREE_AND_REPAIR + macro_area) / UTILIZATION
    side = math.sqrt(core_area)
    least_width = size[bank0][0] + size[window][0] + 2 * halo
    width = snap_up(max(side, least_width), SITE_WIDTH * 10)
    height = snap_up(core_area / width, ROW_HEIGHT)
    core = core_box(margin, width, height)
    die = (0.0, 0.0, snap_up(core[2] + margin, GRID), snap_up(core[3] + margin, GRID))

    # bank 0 in the north-west corner with its pins down, bank 1 mirrored under it,
    # the window memory in the north-east corner with its pins down
    top = core[3]
    places = []
    h0 = size[bank0][1]
    y0 = math.floor((top - h0 - core[1]) / ROW_HEIGHT) * ROW_HEIGHT + core[1]
    places.append((bank0, core[0], y0, "R0"))
    h1 = size[bank1][1]
    y1 = math.floor((y0 - channel - h1 - core[1]) / ROW_HEIGHT) * ROW_HEIGHT + core[1]
    places.append((bank1, core[0], y1, "MX"))
    ww, hw = size[window]
    xw = math.floor((core[2] - ww - core[0]) / SITE_WIDTH) * SITE_WIDTH + core[0]
    yw = math.floor((top - hw - core[1]) / ROW_HEIGHT) * ROW_HEIGHT + core[1]
    places.append((window, xw, yw, "R0"))

    # every signal pin on the south edge, grouped by interface from west to east; the scan pins
    # may go anywhere along it, next to the ends of their chains, which cross the whole lane
    order = ["bist_", "win_", "clk", "rst_n", "clm_", "est_", "cfg_"]
    anywhere = ["scan_", "test_mode"]
    groups = {prefix: [] for prefix in order + anywhere}
    for name, _, width in ports:
        prefix = next((p for p in order + anywhere if name == p or (p.endswith("_") and name.startswith(p))), None)
        if prefix is None:
            sys.exit(f"floorplan: port {name} has no pin group")
        groups[prefix].append((name, width))
    bits = sum(width for prefix in order for _, width in groups[prefix])
    pitch = (core[2] - core[0]) / bits
    x = core[0]
    sides = [("bottom", [name for prefix in anywhere for name, _ in groups[prefix]], core[0], core[2])]
    for prefix in order:
        count = sum(width for _, width in groups[prefix])
        if not count:
            continue
        names = [name for name, _ in groups[prefix]]
        sides.append(("bottom", names, round(x, 3), round(x + count * pitch, 3)))
        x += count * pitch

    report = {
        "standard cell area (scan flops), um2": std_area,
        "macro area, um2": macro_area,
        "core area, um2": (core[2] - core[0]) * (core[3] - core[1]),
        "core width x height, um": f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}",
        "die width x height, um": f"{die[2]:.2f} x {die[3]:.2f}",
        "utilization at floorplan (cells and macros), %": 100 * (std_area + macro_area)
        / ((core[2] - core[0]) * (core[3] - core[1])),
        "utilization planned for the routed lane, %": 100 * (std_area * TREE_AND_REPAIR + macro_area)
        / ((core[2] - core[0]) * (core[3] - core[1])),
        "signal pin bits in stretches": bits,
        "pin pitch, um": pitch,
    }
    return die, core, [(n, round(x, 3), round(y, 3), o, halo) for n, x, y, o in places], sides, [], report


def top_plan(instances, masters, ports, margin, halo, channel, band):
    lanes = find(instances, masters, r"u_lane[0-3]")
    rings = sorted(name for name, master in instances
                   if masters.get(master, {}).get("class") == "BLOCK" and master.startswith("RM_IHPSG13_2P"))
    if len(lanes) != 4 or len(rings) != 4:
        sys.exit(f"floorplan: expected four lanes and four ring memories, found {lanes} and {rings}")
    master_of = dict(instances)
    lane_w, lane_h = masters[master_of[lanes[0]]]["size"]
    ring_w, ring_h = masters[master_of[rings[0]]]["size"]
    std_area = cell_area(instances, masters)

    # lanes in a row along the north edge, channels between them and beside the outer ones
    # for the grid's risers; the die is twice as wide as it is high. The lanes' pitch is snapped
    # down to 2.4 um, on the site grid and on the grid's step for the risers at a fifth of it,
    # and the core's width down to 4.8 um, so that no channel is wider than the plan's
    pitch = snap_down(lane_w + channel, SITE_WIDTH * 5)
    gap = pitch - lane_w
    width = snap_down(3 * pitch + lane_w + 2 * gap, SITE_WIDTH * 10)
    origin = core_box(margin, 0, 0)
    height = snap_up((origin[0] + width + margin) / 2 - origin[1] - margin, ROW_HEIGHT)
    core = core_box(margin, width, height)
    die = (0.0, 0.0, snap_up(core[2] + margin, GRID), snap_up(core[3] + margin, GRID))

    places = []
    y_lane = math.floor((core[3] - lane_h - core[1]) / ROW_HEIGHT) * ROW_HEIGHT + core[1]
    lane_x = []
    for index, name in enumerate(lanes):
        x = round(core[0] + snap_down((width - 3 * pitch - lane_w) / 2, SITE_WIDTH) + index * pitch, 3)
        lane_x.append(x)
        places.append((name, x, y_lane, "R0", halo))

    # the channel band under the lanes, then the ring memories mirrored so that their pins face
    # north into it, and the register port, tap and test logic along the south edge
    y_ring = math.floor((y_lane - band - ring_h - core[1]) / ROW_HEIGHT) * ROW_HEIGHT + core[1]
    gap = ((core[2] - core[0]) - 4 * ring_w) / 5
    for index, name in enumerate(rings):
        x = core[0] + gap + index * (ring_w + gap)
        x = math.floor((x - core[0]) / SITE_WIDTH) * SITE_WIDTH + core[0]
        places.append((name, x, y_ring, "MX", halo))

    sides = []
    names = [name for name, _, _ in ports]
    width_of = {name: width for name, _, width in ports}
    west = [name for name in names if name.startswith("s_")]
    east = [name for name in names if name.startswith("m_")]
    band_low, band_high = y_ring + ring_h + halo, y_lane - halo
    # clk and rst_n apart in the corner, since the trunk leaves the clk pin at three times the
    # minimum width and took the next track from rst_n's wire
    sides.append(("bottom", ["clk"], core[0], core[0] + 20))
    sides.append(("bottom", ["rst_n"], core[0] + 30, core[0] + 50))
    sides.append(("left", west, band_low, band_high))
    sides.append(("right", east, band_low, band_high))

    # each lane's scan ports under the lane's own scan pins, since its chains end there
    lane_pins = masters[master_of[lanes[0]]]["pins"]
    lane_chains = sum(1 for pin in lane_pins if pin.startswith("scan_in["))
    scan_x = {}
    for index, x in enumerate(lane_x):
        for chain in range(lane_chains):
            for port in ("scan_in", "scan_out"):
                pin = f"{port}[{chain}]"
                if pin not in lane_pins:
                    sys.exit(f"floorplan: the lane's abstract has no pin {pin}")
                scan_x[f"{port}[{index * lane_chains + chain}]"] = x + lane_pins[pin][0]
    for name, x in scan_x.items():
        sides.append(("bottom", [name], round(x - SCAN_STRETCH / 2, 3), round(x + SCAN_STRETCH / 2, 3)))

    # the tap and the register port in the gap between the middle lanes' scan pins, the bus
    # clock, bus reset and the bus chain's ports with the bus; test controls with the tap
    middle = sorted(scan_x.values())
    gap_low = max(x for x in middle if x < (core[0] + core[2]) / 2) + SCAN_STRETCH
    gap_high = min(x for x in middle if x > (core[0] + core[2]) / 2) - SCAN_STRETCH
    bus_chain = 4 * lane_chains + TOP_CHAINS
    bus = [name for name in names if name.startswith("h")] + [f"scan_in[{bus_chain}]", f"scan_out[{bus_chain}]"]
    test = ["tck", "trst_n", "tms", "tdi", "tdo", "tdo_en", "scan_en", "test_mode"]
    bus_bits = sum(width_of.get(name, 1) for name in bus)
    test_bits = sum(width_of[name] for name in test)
    pitch = (gap_high - gap_low - SCAN_STRETCH) / (bus_bits + test_bits)
    if pitch < MIN_PIN_PITCH:
        sys.exit(f"floorplan: {bus_bits + test_bits} bus and test pins do not fit between {gap_low:.1f} and {gap_high:.1f} um")
    test_high = gap_low + test_bits * pitch
    sides.append(("bottom", test, round(gap_low, 3), round(test_high, 3)))
    sides.append(("bottom", bus, round(test_high + SCAN_STRETCH, 3), round(gap_high, 3)))

    # the top's own chains are stitched on the rough placement, so their ports may take any place
    # along the edge; flow/scan_pins.tcl moves each one to its chain's end after global placement
    top_scan = [f"{port}[{4 * lane_chains + chain}]" for chain in range(TOP_CHAINS) for port in ("scan_in", "scan_out")]
    sides.append(("bottom", top_scan, core[0] + 60, core[2] - 60))
    placed = {name for _, group, _, _ in sides for name in group}
    missing = [name for name in names if name not in placed and not name.startswith("scan_")]
    missing += [f"{port}[{index}]" for port in ("scan_in", "scan_out") for index in range(width_of[port])
                if f"{port}[{index}]" not in placed]
    if missing:
        sys.exit(f"floorplan: ports without a stretch: {' '.join(missing)}")

    # grid: TopMetal1 risers in the channels beside the lanes, at the lanes' pitch
    riser_pitch = round(lane_x[1] - lane_x[0], 3)
    riser_offset = round((lane_x[0] - core[0] - RISER_PAIR) / 2, 3)

    # supply taps on TopMetal2: three of each net on the north edge, two on the south
    taps = [("pitch", "risers", riser_pitch), ("offset", "risers", riser_offset)]
    for net, shift in (("VDD", -30.0), ("VSS", 30.0)):
        for share in (0.25, 0.5, 0.75):
            taps.append((net, "north", round(die[2] * share + shift, 3)))
        for share in (1 / 3, 2 / 3):
            taps.append((net, "south", round(die[2] * share + shift, 3)))

    macro_area = 4 * lane_w * lane_h + 4 * ring_w * ring_h
    report = {
        "standard cell area (scan flops), um2": std_area,
        "macro area, um2": macro_area,
        "core width x height, um": f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}",
        "die width x height, um": f"{die[2]:.2f} x {die[3]:.2f}",
        "lane width x height, um": f"{lane_w:.2f} x {lane_h:.2f}",
        "channel between lanes, um": lane_x[1] - lane_x[0] - lane_w,
        "channel band height, um": band,
        "utilization at floorplan (cells and macros), %": 100 * (std_area + macro_area)
        / ((core[2] - core[0]) * (core[3] - core[1])),
    }
    return die, core, [(n, round(x, 3), round(y, 3), o, h) for n, x, y, o, h in places], sides, taps, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--channel", type=float, default=100.0,
                        help="between the lane's memory banks, or between the top's lanes")
    parser.add_argument("--band", type=float, default=300.0, help="the top's channel band under the lanes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef_macros(args.lef)
    instances, ports = read_netlist(args.netlist, args.top)
    if args.level == "lane":
        die, core, places, sides, taps, report = lane_plan(instances, masters, ports, args.margin, args.halo,
                                                           args.channel)
    else:
        die, core, places, sides, taps, report = top_plan(instances, masters, ports, args.margin, args.halo,
                                                          args.channel, args.band)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
    lines = ["# written by flow/floorplan.py", "set macro_places {"]
    for name, x, y, orient, halo in places:
        lines.append(f"  {{{{{name}}} {x:.3f} {y:.3f} {orient} {halo}}}")
    lines.append("}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")
    lines = ["# written by flow/floorplan.py", "set pin_groups {"]
    for side, names, low, high in sides:
        lines.append(f"  {{{side} {low:.3f} {high:.3f} {{{' '.join(names)}}}}}")
    lines.append("}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")
    lines = ["# written by flow/floorplan.py", "set supply_taps {"]
    for net, side, x in taps:
        lines.append(f"  {{{net} {side} {x:.3f}}}")
    lines.append("}")
    (out / "taps.tcl").write_text("\n".join(lines) + "\n")
    (out / "floorplan.rpt").write_text(
        "".join(f"{key}: {value:.1f}\n" if isinstance(value, float) else f"{key}: {value}\n"
                for key, value in report.items()))
    sys.stdout.write((out / "floorplan.rpt").read_text())


if __name__ == "__main__":
    main()
