#!/usr/bin/env python3
"""Hold a placed or routed level and the flow's settings to the floorplan and scan targets.

    python3 scripts/check_floorplan.py lane build/feb_lane/place/feb_lane.def
    python3 scripts/check_floorplan.py top build/fornax_feb/place/fornax_feb.def --lef build/feb_lane/views/feb_lane.lef
    python3 scripts/check_floorplan.py lane build/feb_lane/final/feb_lane.def --final

Each target prints one line, PASS or FAIL, and the script exits 1 if any fails or cannot be judged.
"""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

# the lane's routed cells and memories over its core, fill and decap left out; a placed lane is
# projected with the growth from placement to the routed layout of the release 1.0 lane
# (302,237 against 287,867 um2 of standard cells)
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
PLACE_TO_ROUTE = 1.05
TOP_ASPECT = 2.0
TOP_ASPECT_TOLERANCE = 0.01
SCAN_MAX_FLOPS = 600
LANE_CHANNEL_UM = 40.0
CLOCK_CORNER_UM = 100.0
ROW_HEIGHT = 3.78
NEAR_LOGIC_UM = 300.0
NEAR_CHAIN_UM = 300.0

LEVELS = {
    "lane": {"top": "feb_lane", "chains": {"clk": 8}},
    "top": {"top": "fornax_feb", "chains": {"clk": 11, "hclk": 1}},
}

# orientations that mirror a macro's y axis, so pins drawn at its bottom face north
FLIPPED_Y = {"MX", "R180", "FS", "S"}


def kit_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    return [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef",
            sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.lef", sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]


def read_lefs(paths):
    """Routing layers in order, and each macro's class, size, pin directions and signal pin heights."""
    layers, masters = [], {}
    for path in paths:
        layer = macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer and layer not in layers:
                layers.append(layer)
            elif words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": "", "size": (0.0, 0.0), "outputs": set(), "pin_y": []}
            elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                masters[macro]["class"] = " ".join(words[1:])
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[macro]["outputs"].add(pin)
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin = None
            elif macro and pin and words[0] == "RECT":
                masters[macro]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    return layers, masters


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) ", text, re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    components = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = words[1].replace("\\", ""), words[2]
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if place is None:
            components[name] = (master, None, None)
        else:
            components[name] = (master, (float(words[place + 2]) / units, float(words[place + 3]) / units),
                                 words[place + 5])
    pins = {}
    for words in def_statements(text, "PINS"):
        name = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        location = None if place is None else (float(words[place + 2]) / units, float(words[place + 3]) / units)
        pins[name] = {"use": use, "layers": layers, "at": location}
    nets = []
    for words in def_statements(text, "NETS"):
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets.append([(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in members])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Checker:
    def __init__(self):
        self.failed = 0

    def judge(self, ok, target, detail):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {target}: {detail}")


def box(design, masters, name):
    master, (x, y), orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "R90", "R270", "FE", "FW", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pins_face(masters, master, orient):
    heights = masters[master]["pin_y"]
    low = sum(heights) / len(heights) < masters[master]["size"][1] / 2
    return "south" if low != (orient in FLIPPED_Y) else "north"


def side_of(design, location, tolerance=1.0):
    x0, y0, x1, y1 = design["die"]
    x, y = location
    for side, distance in (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y)):
        if abs(distance) <= tolerance:
            return side
    return "inside"


def placement_checks(check, design, masters, settings, level, final):
    components = design["components"]
    unplaced = [name for name, (_, at, _) in components.items() if at is None]
    check.judge(not unplaced, "placed", f"{len(unplaced)} instances without a place" + (f", e.g. {unplaced[0]}" if unplaced else ""))

    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = [name for name, (master, _, _) in components.items()
             if masters[master]["class"].startswith("CORE") and "SPACER" not in masters[master]["class"]]
    macros = [name for name, (master, _, _) in components.items() if masters[master]["class"].startswith("BLOCK")]
    cell_area = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1] for name in cells)
    macro_area = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1] for name in macros)
    placed = 100 * (cell_area + macro_area) / core_area
    projected = 100 * (cell_area * PLACE_TO_ROUTE + macro_area) / core_area
    target = f"target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.1f}%"
    if level == "lane" and final:
        # the routed lane holds its tree and repair, so its own figure is held to the target
        check.judge(abs(placed - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
                    f"{placed:.1f}% routed, {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
                    f"in a core of {core_area:.0f} um2, fill and decap left out ({target})")
    elif level == "lane":
        check.judge(placed <= UTILIZATION_PCT and abs(projected - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                    "utilization",
                    f"{placed:.1f}% placed ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, core "
                    f"{core_area:.0f} um2), {projected:.1f}% projected to the routed lane with "
                    f"{100 * (PLACE_TO_ROUTE - 1):.0f}% more cell area ({target})")
    else:
        check.judge(placed <= 100, "utilization", f"{placed:.1f}% {'routed' if final else 'placed'}")

    halo_x, halo_y = (float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()[:2])
    check.judge(halo_x > 0 and halo_y > 0, "halo setting", f"MACRO_PLACE_HALO is {halo_x:g} {halo_y:g} um")
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = box(design, masters, macro)
        keepout = (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
        for name in cells:
            cx0, cy0, cx1, cy1 = box(design, masters, name)
            if cx0 < keepout[2] - 1e-3 and cx1 > keepout[0] + 1e-3 and cy0 < keepout[3] - 1e-3 and cy1 > keepout[1] + 1e-3:
                intruders.append(f"{name} at {macro}")
    check.judge(not intruders, "keep-outs", f"{len(intruders)} cells inside a macro's halo"
                + (f", e.g. {intruders[0]}" if intruders else ""))
    return core, macros


def lane_macros(check, design, masters, core, macros):
    def one(pattern):
        found = [name for name in macros if re.fullmatch(pattern, name)]
        check.judge(len(found) == 1, f"macro {pattern}", f"found {found}")
        return found[0] if len(found) == 1 else None

    bank0, bank1, window = one(r"u_bank0\..*"), one(r"u_bank1\..*"), one(r"u_win_mem\..*")
    if not (bank0 and bank1 and window):
        return
    for name, face in ((bank0, "south"), (window, "south"), (bank1, "north")):
        master, _, orient = design["components"][name]
        check.judge(pins_face(masters, master, orient) == face, f"orientation {name}",
                    f"{orient}, pins face {pins_face(masters, master, orient)} (target {face})")
    for name in (bank0, window):
        gap = core[3] - box(design, masters, name)[3]
        check.judge(0 <= gap < ROW_HEIGHT, f"north edge {name}", f"{gap:.2f} um below the core's north edge")
    upper, lower = box(design, masters, bank0), box(design, masters, bank1)
    check.judge(lower[3] <= upper[1] and abs(lower[0] - upper[0]) < 1.0, f"under bank 0 {bank1}",
                f"x {lower[0]:.2f} against {upper[0]:.2f}, channel {upper[1] - lower[3]:.2f} um")


def top_macros(check, design, masters, core, macros):
    lanes = sorted(name for name in macros if re.fullmatch(r"u_lane[0-3]", name))
    rings = sorted(name for name in macros if design["components"][name][0].startswith("RM_IHPSG13_2P"))
    check.judge(len(lanes) == 4 and len(rings) == 4, "macros", f"lanes {lanes}, ring memories {rings}")
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    check.judge(abs(aspect - TOP_ASPECT) <= TOP_ASPECT * TOP_ASPECT_TOLERANCE, "outline",
                f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f} to 1 (target {TOP_ASPECT:g} to 1 "
                f"+- {100 * TOP_ASPECT_TOLERANCE:g}%)")
    boxes = [box(design, masters, name) for name in lanes]
    south = [name for name, lane in zip(lanes, boxes) if lane[1] < (y0 + y1) / 2]
    check.judge(bool(lanes) and not south, "lanes in the north half",
                f"{len(lanes) - len(south)} of {len(lanes)} lanes above the die's middle"
                + (f"; below: {' '.join(south)}" if south else ""))
    order = [name for _, name in sorted(zip([b[0] for b in boxes], lanes))]
    check.judge(order == lanes, "lane order", f"west to east: {' '.join(order)}")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)] if order == lanes else []
    check.judge(bool(channels) and max(channels) <= LANE_CHANNEL_UM, "lane channels",
                f"{', '.join(f'{value:.1f}' for value in channels)} um (at most {LANE_CHANNEL_UM:g})")
    if order == lanes:
        west, east = boxes[0][0] - core[0], core[2] - boxes[-1][2]
        print(f"INFO  outer channels: {west:.1f} um west of {lanes[0]} and {east:.1f} um east of {lanes[-1]} "
              f"to the core's edge, {boxes[0][0] - design['die'][0]:.1f} and {design['die'][2] - boxes[-1][2]:.1f} um "
              "to the die's edge")
    for name in lanes:
        master, _, orient = design["components"][name]
        check.judge(orient in ("N", "R0"), f"orientation {name}", f"{orient} (target R0)")
    for name in rings:
        master, _, orient = design["components"][name]
        check.judge(pins_face(masters, master, orient) == "north", f"orientation {name}",
                    f"{orient}, pins face {pins_face(masters, master, orient)} (target north)")


def pin_checks(check, design, level, layers, top_layer):
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if level == "lane":
        wanted = {name: "south" for name in signal}
    else:
        wanted = {name: "west" if name.startswith("s_") else "east" if name.startswith("m_") else "south"
                  for name in signal}
    wrong = [f"{name} {side_of(design, pin['at']) if pin['at'] else 'unplaced'}"
             for name, pin in signal.items() if not pin["at"] or side_of(design, pin["at"]) != wanted[name]]
    check.judge(not wrong, "pin sides", f"{len(signal) - len(wrong)} of {len(signal)} signal pins on their edge"
                + (f"; wrong: {', '.join(sorted(wrong)[:5])}" if wrong else ""))
    if level == "top" and "clk" in signal and signal["clk"]["at"]:
        x, y = signal["clk"]["at"]
        distance = x - design["die"][0] + y - design["die"][1]
        check.judge(distance <= CLOCK_CORNER_UM, "clock entry", f"clk {distance:.1f} um from the south-west corner")
    high = [name for name, pin in signal.items()
            if any(layer not in layers or layers.index(layer) > layers.index(top_layer) for layer in pin["layers"])]
    check.judge(not high, "pin layers", f"{len(high)} signal pins above {top_layer}" + (f", e.g. {high[0]}" if high else ""))


def stretch_checks(check, design, pins_file, ends):
    """The top's pins in the stretches that the floorplan generator planned, and near their logic."""
    groups = re.findall(r"\{(bottom|top|left|right) ([\d.]+) ([\d.]+) \{([^}]*)\}\}", Path(pins_file).read_text())
    if not groups:
        raise ValueError(f"{pins_file}: no pin group")
    pins = design["pins"]
    outside, counted, group_of = [], 0, {}
    for side, low, high, names in groups:
        names = names.split()
        for name in names:
            members = [pin for pin in pins if pin == name or re.fullmatch(re.escape(name) + r"\[\d+\]", pin)]
            if not members:
                outside.append(f"{name} (no such pin)")
            for pin in members:
                group_of[pin] = names
                at = pins[pin]["at"]
                value = None if at is None else at[0] if side in ("bottom", "top") else at[1]
                counted += 1
                if value is None or not float(low) - 1.0 <= value <= float(high) + 1.0:
                    outside.append(f"{pin} at {value} ({low} to {high})")
    check.judge(not outside, "pin stretches", f"{counted - len(outside)} of {counted} pins in their planned stretch"
                + (f"; outside: {', '.join(outside[:4])}" if outside else ""))

    # the bus and tap pins in front of their logic, the scan ports near the ends of their chains
    def middle(prefix):
        xs = sorted(at[0] for name, (_, at, _) in design["components"].items() if name.startswith(prefix) and at)
        if not xs:
            raise ValueError(f"no placed cell of {prefix}")
        return xs[len(xs) // 2]
    # the tap's own signals only: scan_en and test_mode share its stretch but drive the whole die
    tap_signals = {"tck", "tms", "tdi", "tdo", "tdo_en", "trst_n"}
    for label, pin, prefix in (("register port", "hsel", "u_ahb_port."), ("tap", "tck", "u_tap.")):
        centre = middle(prefix)
        far = max(abs(pins[member]["at"][0] - centre) for member, names in group_of.items()
                  if names is group_of[pin] and pins[member]["at"] and (label != "tap" or member in tap_signals))
        check.judge(far <= NEAR_LOGIC_UM, f"pins near the {label}",
                    f"farthest {far:.0f} um from the middle of {prefix[:-1]}'s cells at x {centre:.0f} um (at most {NEAR_LOGIC_UM:.0f})")
    components = design["components"]
    gaps = []
    for chain, (head, tail) in ends.items():
        for port, inst in ((f"scan_in[{chain}]", head), (f"scan_out[{chain}]", tail)):
            if pins.get(port, {}).get("at") and components[inst][1]:
                gaps.append((abs(pins[port]["at"][0] - components[inst][1][0]), port, inst))
    if not gaps:
        raise ValueError("no chain end to measure")
    worst = max(gaps)
    check.judge(worst[0] <= NEAR_CHAIN_UM, "scan pins near their chains",
                f"{len(gaps)} ports, farthest {worst[0]:.0f} um in x from its chain's end ({worst[1]}, {worst[2]}; "
                f"at most {NEAR_CHAIN_UM:.0f})")


def scan_checks(check, design, masters, settings, level):
    components = design["components"]
    by_pin, drivers, sinks = {}, {}, {}
    for index, net in enumerate(design["nets"]):
        for inst, pin in net:
            by_pin[(inst, pin)] = index
            master = components.get(inst, (None,))[0]
            if inst == "PIN":
                continue
            if pin in masters.get(master, {}).get("outputs", ()):
                drivers[index] = (inst, pin)
            else:
                sinks.setdefault(index, []).append((inst, pin))
    def clock_of(inst):
        """The port that clocks a register, back through buffers, delay cells, inverters and clock gates."""
        net = by_pin.get((inst, "CLK"))
        for _ in range(100):
            ports = [pin for owner, pin in design["nets"][net] if owner == "PIN"] if net is not None else []
            if ports or net not in drivers:
                return ports[0] if ports else None
            owner, _ = drivers[net]
            if re.match(r"sg13g2_s?lgcp", components[owner][0]):
                net = by_pin.get((owner, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", components[owner][0]):
                net = by_pin.get((owner, "A"))
            else:
                return None
        return None

    scan_flops = {name for name, (master, _, _) in components.items() if master.startswith("sg13g2_sdf")}
    # the tap's registers control the test and stay off the chains
    plain = [name for name, (master, _, _) in components.items()
             if re.match(r"sg13g2_df", master) and clock_of(name) != "tck"]

    limit = int(settings.get("SCAN_MAX_LENGTH", "0") or 0)
    check.judge(0 < limit <= SCAN_MAX_FLOPS, "chain length setting", f"SCAN_MAX_LENGTH is {limit} (at most {SCAN_MAX_FLOPS})")
    check.judge(not plain, "scan flops", f"{len(scan_flops)} scan flops, {len(plain)} flops left out of scan"
                + (f", e.g. {plain[0]}" if plain else ""))

    wanted = LEVELS[level]["chains"]
    first = 32 if level == "top" else 0
    def reach(net):
        """The scan inputs and ports that a net reaches through buffers and inverters, which repair may add."""
        found, queue, visited = [], [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            found += [("PIN", pin) for inst, pin in design["nets"][net] if inst == "PIN"]
            for inst, pin in sinks.get(net, []):
                if pin == "SCD" and inst in scan_flops:
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", components[inst][0]):
                    queue.append(by_pin.get((inst, "X"), by_pin.get((inst, "Y"))))
        return found

    lengths, broken, seen, tails, clocks, ends = [], [], set(), [], {}, {}
    for chain in range(first, first + sum(wanted.values())):
        end = ("PIN", f"scan_out[{chain}]")
        step = [("PIN", f"scan_in[{chain}]")]
        count, inst = 0, None
        while True:
            step = [point for point in reach(by_pin.get(step[0] if inst is None else (inst, "Q")))
                    if point == end or point[1] == "SCD"]
            if step == [end]:
                if inst and re.search(r"\.stage1\b", inst):
                    tails.append(inst)
                break
            if len(step) != 1 or step[0][0] in seen:
                broken.append(f"scan_in[{chain}] after {count} flops")
                break
            inst = step[0][0]
            seen.add(inst)
            ends.setdefault(chain, [inst, inst])[1] = inst
            clocks.setdefault(chain, set()).add(clock_of(inst))
            count += 1
        lengths.append(count)
    check.judge(not broken, "chains stitched", f"{sum(wanted.values()) - len(broken)} of {sum(wanted.values())} chains "
                "reach their scan_out" + (f"; broken: {', '.join(broken[:5])}" if broken else ""))
    check.judge(bool(lengths) and max(lengths) <= SCAN_MAX_FLOPS, "chain length",
                f"{min(lengths, default=0)} to {max(lengths, default=0)} flops a chain (at most {SCAN_MAX_FLOPS})")
    mixed = [f"scan_in[{chain}] ({' '.join(sorted(map(str, ports)))})" for chain, ports in clocks.items() if len(ports) > 1]
    check.judge(not mixed, "chain clocks", f"{len(mixed)} chains cross clock domains" + (f": {mixed[0]}" if mixed else ""))
    check.judge(not tails, "chain ends", f"{len(tails)} chains end on a synchronizer's first stage"
                + (f", e.g. {tails[0]}" if tails else ""))
    missed = len(scan_flops - seen)
    check.judge(not missed, "chain cover", f"{len(seen)} of {len(scan_flops)} scan flops on a chain")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("def_file", help="the placed design after scan stitching, or the routed one")
    parser.add_argument("--lef", nargs="*", default=[], help="views beside the kit's, such as the lane's abstract")
    parser.add_argument("--pins", help="the floorplan generator's pin stretches (the top's pins.tcl); by default beside the DEF's folder")
    parser.add_argument("--final", action="store_true", help="the routed design, which holds its tree and repair")
    args = parser.parse_args()

    name = LEVELS[args.level]["top"]
    root = Path(__file__).resolve().parent.parent
    check = Checker()
    try:
        limits = tomllib.loads((root / f"signoff/{name}.limits.toml").read_text())
        layers, masters = read_lefs(kit_lefs() + args.lef)
        design = read_def(args.def_file)
        settings = read_settings(root / f"flow/{name}/config.mk")
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    top_layer = limits["routing"]["top_layer"]
    check.judge(settings.get("MAX_ROUTING_LAYER") == top_layer, "routing layers",
                f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')} (target {top_layer})")
    missing = sorted({master for master, _, _ in design["components"].values() if master not in masters})
    if missing:
        print(f"FAIL  views: no LEF for {', '.join(missing[:5])}")
        return 1
    core, macros = placement_checks(check, design, masters, settings, args.level, args.final)
    x0, y0, x1, y1 = design["die"]
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    check.judge(len(goals) == 1 and (x1 - x0) * (y1 - y0) <= goals[0], "die area",
                f"{(x1 - x0) * (y1 - y0):.0f} um2 (goal at most {goals[0] if len(goals) == 1 else 'not set'})")
    if args.level == "lane":
        lane_macros(check, design, masters, core, macros)
    else:
        top_macros(check, design, masters, core, macros)
    pin_checks(check, design, args.level, layers, top_layer)
    ends = scan_checks(check, design, masters, settings, args.level)
    if args.level == "top":
        pins_file = args.pins or Path(args.def_file).resolve().parent.parent / "floorplan" / "pins.tcl"
        try:
            stretch_checks(check, design, pins_file, ends)
        except (OSError, ValueError, KeyError) as error:
            check.judge(False, "pin stretches", f"cannot be judged: {error}")
    print(f"{name}: {'floorplan and scan targets met' if not check.failed else f'{check.failed} targets missed'}")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
