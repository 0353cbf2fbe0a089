#!/usr/bin/env python3
"""IR and EM reports of the hand-off, from the flat solution that scripts/flat_ir.py solves.

    python3 scripts/ir_em_report.py SOLUTION.npz --out DIR --scale 1.25 --drop-limit-pct 2 \\
        --density-limit-pct 60 --top-limits signoff/fornax_feb.limits.toml --lane-limits signoff/feb_lane.limits.toml

DIR receives ir_drop.rpt, current_density.rpt, taps.rpt, summary.rpt and ir_map_NET.png. The
reports state each figure against its limit in words, and the script exits 0 whatever they say;
check-flat-ir and check-current-density judge the limits. It exits 2 when a report cannot be
written: a missing or damaged input, a missing tap, an unread line.
"""

import argparse
import json
import re
import struct
import sys
import tomllib
import zipfile
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_ir import LEVEL_TOP, TAPS_PER_NET, InputError  # noqa: E402

NODE_KEYS = ("info", "current", "owners", "first", "second", "flow", "memory_flow", "drop", "memory_drop",
             "location", "node_owner", "loads", "tap_nodes")

# a figure is marked as an estimate when the memories' loads give this share of it or more
ESTIMATE_PCT = 10.0

OUTPUTS = ("ir_drop.rpt", "current_density.rpt", "taps.rpt", "summary.rpt")


# inputs

def load(path):
    """The summary and every array of each net, read in full so that a damaged file fails here."""
    try:
        with np.load(path, allow_pickle=False) as data:
            summary = json.loads(str(data["summary"]))
            nets = {}
            for net in summary["nets"]:
                missing = [key for key in NODE_KEYS if f"{net}.{key}" not in data.files]
                if missing:
                    raise InputError(f"{path}: no {net}.{missing[0]} (a solution of an older flat_ir.py; solve again)")
                nets[net] = {key: data[f"{net}.{key}"] for key in NODE_KEYS}
    except (OSError, KeyError, ValueError, EOFError, zipfile.BadZipFile, zlib.error) as error:
        raise InputError(f"cannot read the solution {path}: {error}")
    for key in ("layers", "dbu", "top_mw", "lane_mw", "top_memory_mw", "lane_memory_mw", "inputs", "lanes"):
        if key not in summary:
            raise InputError(f"{path}: the summary has no {key}")
    uses = sorted(results.get("use", "") for results in summary["nets"].values())
    if uses != ["GROUND", "POWER"]:
        raise InputError(f"{path}: the solution holds the nets {list(summary['nets'])}, not one supply and one ground")
    for net, results in summary["nets"].items():
        for key in ("tap_ma", "tap_memory_ma", "memory_ma", "worst", "owners", "loads_ma"):
            if key not in results["flat"]:
                raise InputError(f"{path}: the summary of {net} has no {key}")
        if len(results["taps"]) != TAPS_PER_NET or len(results["flat"]["tap_ma"]) != TAPS_PER_NET:
            raise InputError(f"{path}: {net} has {len(results['taps'])} taps with {len(results['flat']['tap_ma'])} "
                             f"currents, not {TAPS_PER_NET}")
    return summary, nets


def share_limit(path):
    try:
        with open(path, "rb") as handle:
            value = tomllib.load(handle)["limits"]["ir_drop_pct"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"cannot read limits.ir_drop_pct from {path}: {error}")
    return float(value)


def power_record(path):
    """Run, mode and corner of sign-off's power figure, and its notes."""
    try:
        report = json.loads(Path(path).read_text())
        check = report["checks"]["power"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the power check of {path}: {error}")
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not match:
        raise InputError(f"{path}: power item 'total' not understood: {total!r}")
    return {"mw": float(match.group(1)), "run": match.group(2), "mode": match.group(3), "corner": match.group(4),
            "notes": list(check.get("notes", [])), "verdict": report.get("verdict", "")}


# figures

class Rail:
    """One supply net of the solution, with drops at nodes and inside rail spans."""

    def __init__(self, net, results, arrays, summary):
        self.net = net
        self.results = results
        self.flat = results["flat"]
        self.volts = results["volts"]
        self.dbu = summary["dbu"]
        self.layers = [item["name"] for item in summary["layers"]]
        self.owners = [str(name) for name in arrays["owners"]]
        self.top = self.owners.index(LEVEL_TOP)
        self.arrays = arrays
        loads = arrays["loads"]
        location = arrays["location"]
        self.drops = np.r_[arrays["drop"], loads[:, 3]]
        self.memory = np.r_[arrays["memory_drop"], loads[:, 4]]
        self.where = np.r_[location.astype(float), loads[:, :3]]
        self.node_count = len(arrays["drop"])
        if len(location) != self.node_count or len(arrays["first"]) != len(arrays["info"]):
            raise InputError(f"{net}: the node or element arrays of the solution do not match in length")

    def point(self, index):
        layer, x, y = self.where[index]
        return {"mv": float(self.drops[index] * 1e3), "memory_mv": float(self.memory[index] * 1e3),
                "layer": self.layers[int(layer)], "x": x / self.dbu, "y": y / self.dbu}

    def find(self, found):
        """The node or rail load that the summary names as a worst point."""
        layer = self.layers.index(found["layer"])
        close = np.nonzero(np.isclose(self.drops * 1e3, found["mv"], rtol=1e-9, atol=0)
                           & (self.where[:, 0] == layer)
                           & (np.abs(self.where[:, 1] / self.dbu - found["x"]) < 0.01)
                           & (np.abs(self.where[:, 2] / self.dbu - found["y"]) < 0.01))[0]
        if not len(close):
            raise InputError(f"{self.net}: the worst point of the summary, {found['mv']:.3f} mV on {found['layer']} "
                             f"at ({found['x']:.2f}, {found['y']:.2f}) um, is not among the solution's nodes")
        return self.point(close[0]) | {"owner": found["owner"]}

    def boundary(self, lane):
        """Drops where the top's vias land on a lane's wires: the lane's TopMetal1 boundary."""
        info, first, second = self.arrays["info"], self.arrays["first"], self.arrays["second"]
        owner = self.arrays["node_owner"]
        number = self.owners.index(lane)
        vias = (info[:, 0] == 1) & (info[:, 7] == self.top)
        nodes = np.unique(np.r_[first[vias], second[vias]])
        nodes = nodes[owner[nodes] == number]
        if not len(nodes):
            raise InputError(f"{self.net}: no via of the top lands on a wire of {lane}")
        drops = self.arrays["drop"][nodes]
        return self.point(nodes[np.argmax(drops)]), self.point(nodes[np.argmin(drops)]), len(nodes)


def pct(rail, mv):
    return 100 * mv / (rail.volts * 1e3)


def memory_note(value, part):
    return part_note(100 * part / value if value > 0 else 0.0)


def part_note(share):
    return f"{int(round(share))}%" + (" estimate" if share >= ESTIMATE_PCT else "")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def verdict(value, limit, what):
    return f"{what} {value:.3f}%, {'is within' if value <= limit else 'is OVER'} the limit of {limit:g}%"


def drop_section(rails, scale, limit, top_share, lane_share):
    lines = []
    checks = []
    for rail in rails:
        word = "drop" if rail.results["use"] == "POWER" else "bounce"
        worst = rail.find(rail.flat["worst"])
        lines += [f"{rail.net} ({word}, supply {rail.volts:.2f} V, {rail.flat['loads_ma']:.2f} mA at the workload's "
                  "power)", ""]
        rows = [["worst", f"{worst['mv']:.3f}", f"{pct(rail, worst['mv']):.3f}", f"{scale * worst['mv']:.3f}",
                 f"{scale * pct(rail, worst['mv']):.3f}", f"{worst['layer']} ({worst['x']:.2f}, {worst['y']:.2f})",
                 worst["owner"], memory_note(worst["mv"], worst["memory_mv"])]]

        top_own = rail.find(rail.flat["owners"][LEVEL_TOP])
        rows.append([f"{LEVEL_TOP}, own grid", f"{top_own['mv']:.3f}", f"{pct(rail, top_own['mv']):.3f}",
                     f"{scale * top_own['mv']:.3f}", f"{scale * pct(rail, top_own['mv']):.3f}",
                     f"{top_own['layer']} ({top_own['x']:.2f}, {top_own['y']:.2f})", LEVEL_TOP,
                     memory_note(top_own["mv"], top_own["memory_mv"])])
        top_part, lane_part = top_own["mv"], 0.0
        splits = {}
        for lane in sorted(name for name in rail.flat["owners"] if name != LEVEL_TOP):
            total = rail.find(rail.flat["owners"][lane])
            high, low, count = rail.boundary(lane)
            inside = total["mv"] - high["mv"]
            inside_memory = total["memory_mv"] - high["memory_mv"]
            splits[lane] = (high["mv"], inside)
            top_part = max(top_part, high["mv"])
            lane_part = max(lane_part, inside)
            for label, figure, memory, where in (
                    (f"{lane}, worst", total["mv"], total["memory_mv"], total),
                    ("  top to its TopMetal1", high["mv"], high["memory_mv"], high),
                    ("  inside the lane", inside, inside_memory, None)):
                place = f"{where['layer']} ({where['x']:.2f}, {where['y']:.2f})" if where else "from the highest landing"
                rows.append([label, f"{figure:.3f}", f"{pct(rail, figure):.3f}", f"{scale * figure:.3f}",
                             f"{scale * pct(rail, figure):.3f}", place, lane if where is not high else LEVEL_TOP,
                             memory_note(figure, memory)])
            rows.append([f"  lowest of {count} landings", f"{low['mv']:.3f}", f"{pct(rail, low['mv']):.3f}",
                         f"{scale * low['mv']:.3f}", f"{scale * pct(rail, low['mv']):.3f}",
                         f"{low['layer']} ({low['x']:.2f}, {low['y']:.2f})", LEVEL_TOP,
                         memory_note(low["mv"], low["memory_mv"])])
        lines += table(["point", "mV at 1.0", "% at 1.0", f"mV at {scale}", f"% at {scale}", "layer, x y (um)",
                        "level", "memories"], rows)
        lines.append("")
        if worst["owner"] == LEVEL_TOP:
            lines.append(f"The worst point lies in the top's own grid, so the whole of its {word} is the top's.")
        else:
            high, inside = splits[worst["owner"]]
            lines.append(f"Of the worst point's {worst['mv']:.3f} mV, {high:.3f} mV ({100 * high / worst['mv']:.0f}%) "
                         f"falls in the top up to {worst['owner']}'s TopMetal1 and {inside:.3f} mV inside the lane.")
        alone, single = rail.results["top_alone"], rail.results["lane_alone"]
        lines.append(f"Top alone, lanes as sinks at their pins: {alone['worst_pct']:.3f}% (sign-off's top analysis "
                     f"{rail.results['signoff_top']['drop_pct']:.2f}%). Lane alone, fed at its {single['feeds']} "
                     f"TopMetal2 crossings: {single['worst_pct']:.3f}% (sign-off's lane analysis "
                     f"{rail.results['signoff_lane']['drop_pct']:.2f}%).")
        items = [(scale * pct(rail, worst["mv"]), limit, f"The worst {rail.net} {word} at {scale} times the power,"),
                 (scale * pct(rail, top_part), scale * top_share,
                  f"The top's share (its own grid, or up to a lane's TopMetal1) at {scale} times,"),
                 (scale * pct(rail, lane_part), scale * lane_share, f"The largest share inside a lane at {scale} times,")]
        for value, bound, what in items:
            lines.append(verdict(value, bound, what) + ".")
            checks.append(value <= bound)
        lines.append("")
    return lines, all(checks)


def density_section(rails, layers, scale, limit, count):
    lines = []
    worst_all = []
    bare = []
    dbu = rails[0].dbu
    for number, layer in enumerate(layers):
        candidates = []
        for rail in rails:
            info, current = rail.arrays["info"], rail.arrays["current"]
            on_layer = info[:, 1] == number
            if not on_layer.any():
                continue
            if layer["jmax"] is None:
                raise InputError(f"the technology LEF gives no DCCURRENTDENSITY for {layer['name']}")
            cut = layer["type"] == "CUT"
            for chosen in (np.nonzero(on_layer)[0], np.nonzero(on_layer & (info[:, 7] != rail.top))[0]):
                size = info[chosen, 6] / (1 if cut else dbu)
                share = 100 * scale * current[chosen] * 1e3 / (size * layer["jmax"])
                # one row for each wire or via position, at its worst segment
                key = np.c_[info[chosen, 2], info[chosen, 3]] if cut else info[chosen, 8:9]
                seen = set()
                for index in np.argsort(-share, kind="stable"):
                    mark = tuple(key[index])
                    if mark in seen:
                        continue
                    seen.add(mark)
                    element = chosen[index]
                    flow, memory = rail.arrays["flow"][element], rail.arrays["memory_flow"][element]
                    part = memory * np.sign(flow) / current[element] if current[element] > 0 else 0.0
                    row = info[element]
                    candidates.append({"share": float(share[index]), "ma": float(scale * current[element] * 1e3),
                                       "limit": float(size[index] * layer["jmax"]), "size": float(size[index]),
                                       "net": rail.net, "owner": rail.owners[row[7]], "cut": cut, "part": 100 * part,
                                       "box": tuple(row[2:6] / dbu)})
                    if len(seen) >= count:
                        break
        if not candidates:
            bare.append(layer["name"])
            continue
        candidates.sort(key=lambda item: -item["share"])
        shown = []
        for item in candidates:
            if len(shown) < count and item not in shown:
                shown.append(item)
        in_lane = next((item for item in candidates if item["owner"] != LEVEL_TOP), None)
        if in_lane is not None and in_lane not in shown:
            shown.append(in_lane)
        unit = "mA per cut" if layer["type"] == "CUT" else "mA per um of width"
        lines.append(f"{layer['name']} ({layer['type'].lower()}, DC limit {layer['jmax']:g} {unit})")
        rows = []
        for item in shown:
            x0, y0, x1, y1 = item["box"]
            where = f"({x0:.2f}, {y0:.2f})" if item["cut"] else f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
            size = f"{item['size']:.0f} cuts" if item["cut"] else f"{item['size']:.2f} um"
            rows.append([f"{item['share']:.1f}%", f"{item['ma']:.3f}", f"{item['limit']:.3f}", size, item["net"],
                         item["owner"], where, part_note(item["part"])])
        lines += ["  " + line for line in table(["share", f"mA at {scale}", "limit mA", "size", "net", "level",
                                                 "where (um)", "memories"], rows)]
        best = candidates[0]
        lines.append(f"  {'Within' if best['share'] <= limit else 'OVER'} the limit of {limit:g}%: worst "
                     f"{best['share']:.1f}%.")
        lines.append("")
        worst_all.append((layer["name"], best))
    if bare:
        lines += [f"No grid segment or via of either net on {', '.join(bare)}.", ""]
    if not worst_all:
        raise InputError("the solution holds no element")
    return lines, worst_all


def tap_rows(rails, scale):
    rows = []
    for rail in rails:
        total = sum(rail.flat["tap_ma"])
        if abs(total - rail.flat["loads_ma"]) > 1e-3 * rail.flat["loads_ma"]:
            raise InputError(f"{rail.net}: the taps feed {total:.3f} mA but the loads draw {rail.flat['loads_ma']:.3f} mA")
        middle = (rail.where[:, 2].min() + rail.where[:, 2].max()) / 2 / rail.dbu
        for (layer, x, y), amps, memory in zip(rail.results["taps"], rail.flat["tap_ma"], rail.flat["tap_memory_ma"]):
            if amps <= 0:
                raise InputError(f"{rail.net}: the tap at ({x:.2f}, {y:.2f}) um carries {amps:.3f} mA")
            rows.append([rail.net, "north" if y > middle else "south", f"{x:.2f}", f"{y:.2f}", layer, f"{amps:.2f}",
                         f"{scale * amps:.2f}", f"{100 * amps / total:.1f}%", memory_note(amps, memory)])
        rows.append([rail.net, "all", "", "", "", f"{total:.2f}", f"{scale * total:.2f}", "100.0%",
                     memory_note(total, rail.flat["memory_ma"])])
    return table(["net", "edge", "x (um)", "y (um)", "layer", "mA at 1.0", f"mA at {scale}", "share", "memories"],
                 rows)


# picture

GLYPHS = """
A0e11111f111111 B1e11111e11111e C0e11101010110e D1e11111111111e E1f10101e10101f F1f10101e101010
G0e11101711110f H1111111f111111 I0e04040404040e J0702020202120c K11121418141211 L1010101010101f
M111b1515111111 N11111915131111 O0e11111111110e P1e11111e101010 Q0e11111115120d R1e11111e141211
S0f10100e01011e T1f040404040404 U1111111111110e V11111111110a04 W1111111515150a X11110a040a1111
Y11110a04040404 Z1f01020408101f a00000e010f110f b1010161911111e c00000e1010110e d01010d1311110f
e00000e111f100e f0609081c080808 g00000f11110f010e h10101619111111 i04000c0404040e j020006020202120c
k10101214181412 l0c04040404040e m00001a15151111 n00001619111111 o00000e1111110e p00001e11111e1010
q00000f11110f0101 r00001619101010 s00000e100e011e t08081c08080906 u0000111111130d v00001111110a04
w0000111115150a x0000110a040a11 y00001111110f010e z00001f0204081f 00e11131519110e 1040c040404040e
20e11010204081f 31f02040201110e 402060a121f0202 51f101e0101110e 60608101e11110e 71f010204080808
80e11110e11110e 90e11110f01020c .00000000000c0c ,000000000c0408 %18190204081303 -0000001f000000
+0004041f040400 :000c0c000c0c00 (02040808080402 )08040202020408 /00010204081000 '04040800000000
=00001f001f0000 ;000c0c000c0408
"""
# g, j, p, q and y have an eighth row, below the line
FONT = {word[0]: [int(word[at:at + 2], 16) for at in range(1, len(word), 2)] for word in GLYPHS.split()}
FONT[" "] = [0] * 7

RAMP = 240
BACKGROUND, WHITE, BLACK, PAPER = 250, 251, 252, 253
MAP_WIDTH = 1100
MARGIN = 24


def palette():
    anchors = np.array([[0.0, 30, 40, 120], [0.25, 30, 120, 200], [0.5, 70, 190, 140], [0.75, 240, 200, 50],
                        [1.0, 190, 30, 30]])
    table_ = np.zeros((256, 3))
    steps = np.linspace(0, 1, RAMP)
    for channel in range(3):
        table_[:RAMP, channel] = np.interp(steps, anchors[:, 0], anchors[:, channel + 1])
    table_[BACKGROUND] = (205, 205, 205)
    table_[WHITE] = (255, 255, 255)
    table_[BLACK] = (0, 0, 0)
    table_[PAPER] = (255, 255, 255)
    return table_.astype(np.uint8)


def text(canvas, x, y, words, colour=BLACK, size=2):
    for character in words:
        rows = FONT.get(character)
        if rows is None:
            raise InputError(f"no glyph for {character!r}")
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    canvas[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size
    return x


def write_png(path, pixels, colours, comment):
    height, width = pixels.shape
    raw = np.zeros((height, width + 1), dtype=np.uint8)
    raw[:, 1:] = pixels

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    body = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", colours.tobytes()) + chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1"))
            + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)) + chunk(b"IEND", b""))
    Path(path).write_bytes(body)


def drop_map(rail, scale):
    """Worst drop over the layers in each pixel, with the lanes' outlines, the taps and the worst point."""
    arrays = rail.arrays
    location = arrays["location"]
    left, right = location[:, 1].min(), location[:, 1].max()
    bottom, top = location[:, 2].min(), location[:, 2].max()
    step = (right - left) / (MAP_WIDTH - 1)
    height = int((top - bottom) / step) + 1
    image = np.full(height * MAP_WIDTH, -1.0)

    def pixel(x, y):
        column = np.clip(((x - left) / step).astype(np.int64), 0, MAP_WIDTH - 1)
        row = np.clip(height - 1 - ((y - bottom) / step).astype(np.int64), 0, height - 1)
        return row, column

    # wires sampled along their length, vias and rail loads as points
    info, first, second, drop = arrays["info"], arrays["first"], arrays["second"], arrays["drop"]
    length = np.maximum(np.abs(info[:, 4] - info[:, 2]), np.abs(info[:, 5] - info[:, 3]))
    samples = (np.ceil(length / step) + 1).astype(np.int64)
    element = np.repeat(np.arange(len(info)), samples)
    start = np.repeat(np.cumsum(samples) - samples, samples)
    fraction = (np.arange(len(element)) - start) / np.maximum(samples[element] - 1, 1)
    x = info[element, 2] + fraction * (info[element, 4] - info[element, 2])
    y = info[element, 3] + fraction * (info[element, 5] - info[element, 3])
    value = drop[first[element]] + fraction * (drop[second[element]] - drop[first[element]])
    loads = arrays["loads"]
    x, y, value = np.r_[x, loads[:, 1]], np.r_[y, loads[:, 2]], np.r_[value, loads[:, 3]]
    row, column = pixel(x, y)
    order = np.argsort(value, kind="stable")
    image[(row * MAP_WIDTH + column)[order]] = value[order]
    image = image.reshape(height, MAP_WIDTH)

    # gaps of a pixel or two between rails take their neighbours' worst
    for _ in range(2):
        padded = np.pad(image, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + MAP_WIDTH]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        empty = image < 0
        image[empty] = around[empty]

    highest = rail.drops.max()
    shade = np.where(image < 0, BACKGROUND, np.clip(np.round(image / highest * (RAMP - 1)), 0, RAMP - 1))
    shade = shade.astype(np.uint8)

    owner = arrays["node_owner"]
    for number, name in enumerate(rail.owners):
        if name == LEVEL_TOP:
            continue
        mine = location[owner == number]
        rows, columns = pixel(np.array([mine[:, 1].min(), mine[:, 1].max()]),
                              np.array([mine[:, 2].min(), mine[:, 2].max()]))
        shade[rows[1]:rows[0] + 1, [columns[0], columns[1]]] = WHITE
        shade[[rows[1], rows[0]], columns[0]:columns[1] + 1] = WHITE
    for node in arrays["tap_nodes"]:
        rows, columns = pixel(location[node:node + 1, 1], location[node:node + 1, 2])
        r, c = int(rows[0]), int(columns[0])
        shade[max(r - 6, 0):r + 7, max(c - 6, 0):c + 7] = WHITE
        shade[max(r - 4, 0):r + 5, max(c - 4, 0):c + 5] = BLACK
    worst = int(np.argmax(rail.drops))
    rows, columns = pixel(rail.where[worst:worst + 1, 1], rail.where[worst:worst + 1, 2])
    r, c = int(rows[0]), int(columns[0])
    for radius, colour in ((11, WHITE), (9, BLACK)):
        angle = np.linspace(0, 2 * np.pi, 200)
        shade[np.clip(r + np.round(radius * np.sin(angle)).astype(int), 0, height - 1),
              np.clip(c + np.round(radius * np.cos(angle)).astype(int), 0, MAP_WIDTH - 1)] = colour

    # canvas: title, map, colour bar
    width = MAP_WIDTH + 2 * MARGIN
    canvas = np.full((height + 175, width), PAPER, dtype=np.uint8)
    word = "drop" if rail.results["use"] == "POWER" else "bounce"
    mv = highest * 1e3
    text(canvas, MARGIN, 10, f"{rail.net} {word}, top and lanes flat, fed at the ten TopMetal2 taps")
    text(canvas, MARGIN, 30, f"worst {mv:.2f} mV ({pct(rail, mv):.3f}%) at the workload's power, "
                             f"{scale * mv:.2f} mV ({scale * pct(rail, mv):.3f}%) at {scale} times")
    canvas[52:52 + height, MARGIN:MARGIN + MAP_WIDTH] = shade
    bar_top = 52 + height + 16
    bar = np.linspace(0, RAMP - 1, 600).astype(np.uint8)
    canvas[bar_top:bar_top + 16, MARGIN:MARGIN + 600] = bar
    for tick in range(5):
        x = MARGIN + int(tick * 599 / 4)
        canvas[bar_top + 16:bar_top + 22, x] = BLACK
        label = f"{tick * mv / 4:.2f}"
        text(canvas, max(MARGIN, min(x - len(label) * 6, MARGIN + 600 - len(label) * 12)), bar_top + 26, label)
    text(canvas, MARGIN, bar_top + 50, f"mV at the workload's power; multiply by {scale:g} for {scale:g} times it")
    text(canvas, MARGIN, bar_top + 72, "black squares: taps; white outlines: lanes; ring: worst point; grey: no wire")
    return canvas


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("solution")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, required=True, help="power against the workload's, for the limits")
    parser.add_argument("--drop-limit-pct", type=float, required=True, help="drop limit per rail at that power")
    parser.add_argument("--density-limit-pct", type=float, required=True)
    parser.add_argument("--top-limits", required=True, help="the top's limits file, with ir_drop_pct")
    parser.add_argument("--lane-limits", required=True, help="the lane's limits file, with ir_drop_pct")
    parser.add_argument("--top-signoff", help="the top's sign-off report.json (default: beside its power folder)")
    parser.add_argument("--lane-signoff", help="the lane's sign-off report.json (default: beside its power folder)")
    parser.add_argument("--worst", type=int, default=3, help="rows for each layer")
    args = parser.parse_args()
    out = Path(args.out)
    try:
        out.mkdir(parents=True, exist_ok=True)
        for name in OUTPUTS:
            (out / name).unlink(missing_ok=True)
        for stale in out.glob("ir_map_*.png"):
            stale.unlink()
        return report(args, out)
    except InputError as error:
        print(f"FAIL ir_em_report: {error}", file=sys.stderr)
        return 2
    except (KeyError, IndexError, TypeError) as error:
        print(f"FAIL ir_em_report: a field of the solution or of sign-off's report is missing or not understood: "
              f"{error!r}", file=sys.stderr)
        return 2


def report(args, out):
    summary, arrays = load(args.solution)
    inputs = summary["inputs"]
    top_share, lane_share = share_limit(args.top_limits), share_limit(args.lane_limits)
    top_power = power_record(args.top_signoff or Path(inputs["top_power"]).parent / "report.json")
    lane_power = power_record(args.lane_signoff or Path(inputs["lane_power"]).parent / "report.json")
    rails = [Rail(net, results, arrays[net], summary) for net, results in summary["nets"].items()]
    scale = args.scale
    lanes = len(summary["lanes"])
    memory_mw = summary["top_memory_mw"] + lanes * summary["lane_memory_mw"]
    total_mw = summary["top_mw"] + lanes * summary["lane_mw"]

    linear = (f"Figures at {scale} times are those at the workload's power times {scale}: the network is resistive "
              "and every load is a fixed current, so drops and currents scale linearly.")
    marks = ("The memories column gives the part of a figure that the memories' loads alone give (superposition). "
             "The memories' power is the kit's typical Liberty on sign-off's workload, and their current is spread "
             f"evenly over the vias onto their LEF pins with no grid inside them, so a figure with {ESTIMATE_PCT:g}% "
             "or more from them is marked as an estimate.")
    heading = [f"Solution {args.solution}", f"Layouts {inputs['top_def']} and {inputs['lane_def']}",
               f"Power {inputs['top_power']} and {inputs['lane_power']}: {total_mw:.2f} mW, of which "
               f"{memory_mw:.2f} mW in the memories", ""]

    drop_lines, drop_pass = drop_section(rails, scale, args.drop_limit_pct, top_share, lane_share)
    ir_text = ([f"Static IR drop of the top and its {lanes} lanes as one network, fed only at the ten TopMetal2 taps.",
                *heading, linear, f"Limits: {args.drop_limit_pct:g}% per rail at {scale} times the power; shares of "
                f"{top_share:g}% for the top and {lane_share:g}% for a lane at the workload's power "
                f"({scale * top_share:g}% and {scale * lane_share:g}% at {scale} times). A lane's part is split at the highest drop where the "
                "top's vias land on its TopMetal1: the top's share runs from the taps to that landing, the lane's "
                "from there to its worst point.", marks, ""] + drop_lines)

    density_lines, worst_layers = density_section(rails, summary["layers"], scale, args.density_limit_pct, args.worst)
    taps = tap_rows(rails, scale)
    density_pass = all(item["share"] <= args.density_limit_pct for _, item in worst_layers)
    density_text = ([f"Current density of the grid's segments and vias at {scale} times the workload's power, as a "
                     "share of the technology LEF's DCCURRENTDENSITY AVERAGE (per um of width for a wire, per cut for "
                     f"a via), against {args.density_limit_pct:g}%. The worst {args.worst} of each layer over both "
                     "nets, one row for each wire or via position, and the worst in a lane where it is not among them.",
                     *heading, linear, marks, ""] + density_lines + ["Current of each tap", ""] + taps)
    tap_text = ["Current that each TopMetal2 tap feeds into the flat network (VSS: the current it returns).",
                *heading, linear, marks, ""] + taps

    pictures = {rail.net: drop_map(rail, scale) for rail in rails}

    limits = [f"IR drop: {'within' if drop_pass else 'OVER'} the limits ({args.drop_limit_pct:g}% per rail at {scale} "
              f"times, top {top_share:g}% and lane {lane_share:g}% at the workload's power).",
              f"Current density: {'within' if density_pass else 'OVER'} {args.density_limit_pct:g}% of the LEF's DC "
              f"limit at {scale} times on every layer."]
    rows = []
    for rail in rails:
        worst = rail.find(rail.flat["worst"])
        rows.append([rail.net, f"{worst['mv']:.3f}", f"{pct(rail, worst['mv']):.3f}%",
                     f"{scale * pct(rail, worst['mv']):.3f}%", f"{worst['layer']} in {worst['owner']}",
                     memory_note(worst["mv"], worst["memory_mv"])])
    layer_rows = [[name, f"{item['share']:.1f}%", item["net"], item["owner"], part_note(item["part"])]
                  for name, item in worst_layers]
    notes = [f"  top: {note}" for note in top_power["notes"]] + [f"  lane: {note}" for note in lane_power["notes"]]
    summary_text = (["IR and EM of the flat grid: summary", *heading,
                     f"Power source: sign-off's power check, {top_power['mw']:.2f} mW at the top and "
                     f"{lane_power['mw']:.2f} mW in a lane, on the run {top_power['run']} (mode {top_power['mode']}, "
                     f"corner {top_power['corner']}); the top's run ended {top_power['verdict'] or 'without a verdict'}, "
                     f"the lane's {lane_power['verdict'] or 'without a verdict'}.",
                     f"Each of the {lanes} lanes carries the instance power of the lane's own run; the top's instances "
                     f"of the lanes are left out. Memories: {summary['top_memory_mw']:.2f} mW at the top and "
                     f"{summary['lane_memory_mw']:.2f} mW in each lane.", "Sign-off's notes on the power:", *notes,
                     "Left out: the package and the pad ring (the taps are ideal), the memories' own grid, dynamic "
                     "drop, and any resistance beyond the LEF's sheet and cut values.", linear, "", *limits, ""]
                    + table(["net", "worst mV at 1.0", "% at 1.0", f"% at {scale}", "where", "memories"], rows) + [""]
                    + table(["layer", f"worst at {scale}", "net", "level", "memories"], layer_rows) + [""]
                    + [f"Details: ir_drop.rpt, current_density.rpt, taps.rpt, "
                       + ", ".join(f"ir_map_{net}.png" for net in pictures)])

    for name, lines in (("ir_drop.rpt", ir_text), ("current_density.rpt", density_text), ("taps.rpt", tap_text)):
        (out / name).write_text("\n".join(lines) + "\n")
    colours = palette()
    for net, canvas in pictures.items():
        write_png(out / f"ir_map_{net}.png", canvas, colours,
                  f"written by scripts/ir_em_report.py from {Path(inputs['top_def']).name} and "
                  f"{Path(inputs['lane_def']).name}")
    (out / "summary.rpt").write_text("\n".join(summary_text) + "\n")
    sys.stdout.write("\n".join(summary_text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
