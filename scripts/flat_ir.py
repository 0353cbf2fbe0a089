#!/usr/bin/env python3
"""Static IR drop and current density of the top and its four lanes as one resistive network.

The network is fed only at the top's TopMetal2 supply taps. Sign-off judges each level alone, and
a lane's sign-off treats every TopMetal2 crossing as an ideal source, so the flat solution is the
one that sees the current that the lanes draw along the top's TopMetal2 and their own TopMetal1.

    python3 scripts/flat_ir.py solve --top-def TOP.def --lane-def LANE.def --top-ir DIR --lane-ir DIR \\
        --top-power DIR --lane-power DIR --tech-lef TECH.lef --lef CELLS.lef ... --out SOLUTION.npz
    python3 scripts/flat_ir.py drop SOLUTION.npz --limit-pct 1.6 --report FILE
    python3 scripts/flat_ir.py density SOLUTION.npz --scale 1.25 --limit-pct 60 --report FILE

Each judged item prints one line that starts with PASS or FAIL. The script exits 1 when an item
fails and 2 when an input cannot be read.
"""

import argparse
import json
import re
import sys
import time
from pathlib import Path

import numpy as np

TAPS_PER_NET = 5
LEVEL_TOP = "top"

# the top alone, with the lanes as sinks at their pins, must come within this many percent of the
# supply of sign-off's own top figure, or the network read here is not the one that sign-off saw
CROSS_CHECK_PCT = 0.15


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# technology and cell LEF

def read_tech(path):
    """Routing and cut layers in order, with sheet or cut resistance and DC current limit, and the fixed vias."""
    layers, vias = [], {}
    layer = via = None
    for line in read_text(path, "technology LEF").splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0].upper()
        if via is not None:
            if key == "LAYER":
                via["layer"] = words[1]
                via["layers"].append(words[1])
            elif key == "RECT" and via["layer"]:
                via["rects"][via["layer"]] = via["rects"].get(via["layer"], 0) + 1
            elif key == "END" and len(words) == 2 and words[1] == via["name"]:
                vias[via["name"]] = via
                via = None
        elif layer is not None:
            if key == "TYPE":
                layer["type"] = words[1]
            elif words[:2] == ["RESISTANCE", "RPERSQ"]:
                layer["ohms"] = float(words[2])
            elif key == "RESISTANCE" and len(words) == 2:
                layer["ohms"] = float(words[1])
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                try:
                    layer["jmax"] = float(words[2])
                except (IndexError, ValueError):
                    raise InputError(f"{path}: DCCURRENTDENSITY of {layer['name']} is not a single value")
            elif key == "END" and len(words) == 2 and words[1] == layer["name"]:
                if layer["type"] in ("ROUTING", "CUT"):
                    layers.append(layer)
                layer = None
        elif key == "LAYER" and len(words) == 2:
            layer = {"name": words[1], "type": None, "ohms": None, "jmax": None}
        elif key == "VIA" and len(words) >= 2:
            via = {"name": words[1], "layer": None, "layers": [], "rects": {}}
    if not any(item["type"] == "ROUTING" for item in layers):
        raise InputError(f"{path}: no routing layer")
    index = {item["name"]: number for number, item in enumerate(layers)}
    fixed = {}
    for name, item in vias.items():
        cuts = [name for name in item["layers"] if name in index and layers[index[name]]["type"] == "CUT"]
        metals = sorted((index[name] for name in item["layers"] if name in index
                         and layers[index[name]]["type"] == "ROUTING"))
        if len(cuts) == 1 and len(metals) == 2:
            fixed[name] = {"bottom": layers[metals[0]]["name"], "cut": cuts[0], "top": layers[metals[1]]["name"],
                           "cuts": item["rects"].get(cuts[0], 1)}
    return layers, fixed


def read_masters(paths):
    masters = {}
    for path in paths:
        macro = None
        for line in read_text(path, "cell LEF").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": "", "size": None}
            elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                masters[macro]["class"] = words[1]
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return masters


# DEF

def def_section(text, name, path, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if required:
            raise InputError(f"{path}: no {name} section")
        return ""
    return match.group(1)


def read_def(path, tech, fixed_vias):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and design):
        raise InputError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    level = {"path": str(path), "design": design.group(1), "dbu": int(units.group(1)),
             "die": tuple(int(value) for value in die.groups())}

    kinds = {item["name"]: item["type"] for item in tech}
    vias = dict(fixed_vias)
    for statement in def_section(text, "VIAS", path, required=False).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "LAYERS" in words:
            at = words.index("LAYERS")
            bottom, cut, top = words[at + 1:at + 4]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                rows, columns = int(words[at + 1]), int(words[at + 2])
            vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns}
        else:
            layers = [words[at + 1] for at, word in enumerate(words) if word == "RECT"]
            cuts = [layer for layer in layers if kinds.get(layer) == "CUT"]
            metals = sorted({layer for layer in layers if kinds.get(layer) == "ROUTING"},
                            key=[item["name"] for item in tech].index)
            if len(set(cuts)) != 1 or len(metals) != 2:
                raise InputError(f"{path}: via {name} is neither a via rule nor a one-cut-layer via")
            vias[name] = {"bottom": metals[0], "cut": cuts[0], "top": metals[1], "cuts": len(cuts)}

    components = []
    for statement in def_section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((unescape(name), master, int(x), int(y), orient))
        elif statement.strip().startswith("-") and "UNPLACED" not in statement:
            raise InputError(f"{path}: component not understood: {statement.strip()[:80]}")
    level["components"] = components

    pins = []
    for statement in def_section(text, "PINS", path).split(";"):
        if not re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            continue
        if place.group(3) != "N":
            raise InputError(f"{path}: supply pin of {net} in orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x0, y0, x1, y1 = (int(value) for value in corners)
            pins.append((net, layer, x + x0, y + y0, x + x1, y + y1))
    level["pins"] = pins

    level["nets"] = {}
    for statement in def_section(text, "SPECIALNETS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = words[words.index("USE") + 1] if "USE" in words else ""
        if use not in ("POWER", "GROUND"):
            continue
        level["nets"][words[1]] = dict(use=use, **special_wiring(words, vias, path))
    level["vias"] = vias
    return level


def special_wiring(words, vias, path):
    """Wires as (layer, x0, y0, x1, y1, width) and vias as (name, x, y) of one special net."""
    wires, placed, skipped = [], [], 0
    count = len(words)
    at = 0
    while at < count and words[at] not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
        at += 1
    while at < count:
        word = words[at]
        if word == "+" and at + 1 < count and words[at + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            at += 1
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, width = words[at + 1], int(words[at + 2])
            at += 3
            shape = ""
            while at < count and words[at] == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[at + 1] == "SHAPE":
                    shape = words[at + 2]
                at += 3
            if at + 1 < count and words[at] == "+" and words[at + 1] == "RECT":
                raise InputError(f"{path}: RECT special wiring is not read")
            points = []
            while at < count and words[at] not in ("NEW", "+"):
                if words[at] == "(":
                    end = words.index(")", at)
                    x = points[-1][0] if words[at + 1] == "*" else int(words[at + 1])
                    y = points[-1][1] if words[at + 2] == "*" else int(words[at + 2])
                    points.append((x, y))
                    at = end + 1
                else:
                    name = words[at]
                    if name not in vias:
                        raise InputError(f"{path}: via {name} is defined in neither the DEF nor the LEF")
                    if at + 1 < count and words[at + 1] == "DO":
                        raise InputError(f"{path}: via arrays (DO ... BY) are not read")
                    if not points:
                        raise InputError(f"{path}: via {name} without a point")
                    placed.append((name, points[-1][0], points[-1][1]))
                    at += 1
            if shape == "DRCFILL":
                skipped += 1
                continue
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 != x1 and y0 != y1:
                    raise InputError(f"{path}: diagonal special wire on {layer}")
                wires.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
        elif word == "+" and at + 1 < count and words[at + 1] in ("POLYGON", "RECT", "VIA"):
            raise InputError(f"{path}: {words[at + 1]} special wiring is not read")
        else:
            at += 1
    return {"wires": wires, "vias": placed, "fill": skipped}


def orient_point(orient, x, y, width, height):
    """A point of a block's own frame in the frame of its placement, with the bounding box at the origin."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise InputError(f"unknown orientation {orient}")
    return table[orient]


def transform(level, origin, orient, scale):
    """Map a point of a block's DEF into the parent's DEF."""
    x_low, y_low, x_high, y_high = level["die"]
    width, height = x_high - x_low, y_high - y_low

    def apply(x, y):
        u, v = orient_point(orient, x - x_low, y - y_low, width, height)
        return origin[0] + round(u * scale), origin[1] + round(v * scale)
    return apply


# power

def read_ir_log(folder, net):
    """Supply, total power and worst drop of sign-off's own analysis of one net."""
    text = read_text(Path(folder) / f"{net}.log", "sign-off IR log")
    figures = {}
    for key, label, unit in (("supply_v", "Supply voltage", "V"), ("power_w", "Total power", "W"),
                             ("drop_v", "Worstcase IR drop", "V"), ("drop_pct", "Percentage drop", "%")):
        match = re.search(rf"^{label}\s*:\s*(\S+) {unit}$", text, re.M)
        try:
            figures[key] = float(match.group(1))
        except (AttributeError, ValueError):
            raise InputError(f"{folder}/{net}.log: no '{label}' line")
    return figures


def read_instance_power(folder):
    path = Path(folder) / "instances.tsv"
    lines = read_text(path, "per-instance power").splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    if "instance" not in header or "total_w" not in header:
        raise InputError(f"{path}: no instance or total_w column")
    name_at, power_at = header.index("instance"), header.index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            power[fields[name_at]] = float(fields[power_at])
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: not understood")
    return power


# network

class Network:
    """One supply net: wires cut into segments at every via, junction, tap and span end, and the vias."""

    def __init__(self, tech, dbu):
        self.tech = tech
        self.dbu = dbu
        self.layer_index = {item["name"]: number for number, item in enumerate(tech)}
        self.owners = []
        self.wires = []          # (layer, x0, y0, x1, y1, width, owner)
        self.via_list = []       # (cut layer, bottom layer, top layer, x, y, cuts, owner)
        self.loads = []          # rail loads: (wire, position, amps, owner); pad loads are added later

    def owner(self, name):
        if name not in self.owners:
            self.owners.append(name)
        return self.owners.index(name)

    def add(self, owner, wiring, vias, mapping, scale):
        number = self.owner(owner)
        for layer, x0, y0, x1, y1, width in wiring["wires"]:
            if layer not in self.layer_index:
                raise InputError(f"special wire on {layer}, which the technology LEF does not define")
            (a, b), (c, d) = mapping(x0, y0), mapping(x1, y1)
            self.wires.append((layer, min(a, c), min(b, d), max(a, c), max(b, d), round(width * scale), number))
        for name, x, y in wiring["vias"]:
            via = vias[name]
            a, b = mapping(x, y)
            self.via_list.append((via["cut"], via["bottom"], via["top"], a, b, via["cuts"], number))

    def index_wires(self):
        """Wires by layer and centre line, so that a point finds the wire under it."""
        self.by_line = {}
        self.points = []
        self.layer_wires = {}
        for number, (layer, x0, y0, x1, y1, width, owner) in enumerate(self.wires):
            if x0 == x1 and y0 == y1:
                self.points.append(set())
                continue
            kind = "h" if y0 == y1 else "v"
            line = y0 if kind == "h" else x0
            self.by_line.setdefault((layer, kind, line), []).append(number)
            self.points.append({x0, x1} if kind == "h" else {y0, y1})
            self.layer_wires.setdefault(layer, []).append(number)
        self.layer_arrays = {layer: np.array([self.wires[number][1:6] for number in numbers], dtype=np.int64)
                             for layer, numbers in self.layer_wires.items()}

    def wire_at(self, layer, x, y):
        """The wire of this layer under a point, and the point moved onto its centre line."""
        for kind, line, along in (("h", y, x), ("v", x, y)):
            for number in self.by_line.get((layer, kind, line), ()):
                _, x0, y0, x1, y1, width, _ = self.wires[number]
                low, high = (x0, x1) if kind == "h" else (y0, y1)
                if low - width // 2 <= along <= high + width // 2:
                    return number, min(max(along, low), high)
        if layer not in self.layer_arrays:
            return None, None
        boxes = self.layer_arrays[layer]
        half = boxes[:, 4] // 2
        inside = np.nonzero((boxes[:, 0] - half <= x) & (x <= boxes[:, 2] + half)
                            & (boxes[:, 1] - half <= y) & (y <= boxes[:, 3] + half))[0]
        for local in inside:
            number = self.layer_wires[layer][local]
            _, x0, y0, x1, y1, width, _ = self.wires[number]
            if y0 == y1 and x0 != x1:
                return number, min(max(x, x0), x1)
            if x0 == x1 and y0 != y1:
                return number, min(max(y, y0), y1)
        return None, None

    def key_on(self, number, along):
        layer, x0, y0, x1, y1 = self.wires[number][:5]
        self.points[number].add(along)
        return (layer, along, y0) if y0 == y1 else (layer, x0, along)

    def attach(self, layer, x, y):
        number, along = self.wire_at(layer, x, y)
        if number is None:
            self.pads.add((layer, x, y))
            return (layer, x, y)
        return self.key_on(number, along)

    def build(self, taps):
        """Nodes, segments and vias; taps are (layer, x, y) points on the net's wires."""
        self.index_wires()
        self.pads = set()
        via_keys = [(self.attach(bottom, x, y), self.attach(top, x, y)) for _, bottom, top, x, y, _, _ in self.via_list]

        # same-layer wires that touch are joined where they meet
        merges = []
        for layer, numbers in self.layer_wires.items():
            boxes = self.layer_arrays[layer]
            half = boxes[:, 4] // 2
            left, right = boxes[:, 0] - half, boxes[:, 2] + half
            bottom, top = boxes[:, 1] - half, boxes[:, 3] + half
            for start in range(0, len(boxes), 1024):
                rows = slice(start, start + 1024)
                touch = ((left[rows, None] <= right[None, :]) & (left[None, :] <= right[rows, None])
                         & (bottom[rows, None] <= top[None, :]) & (bottom[None, :] <= top[rows, None]))
                for first, second in zip(*np.nonzero(touch)):
                    if start + first < second:
                        merges.extend(self.junction(numbers[start + first], numbers[second]))

        tap_keys = []
        for layer, x, y in taps:
            number, along = self.wire_at(layer, x, y)
            if number is None:
                raise InputError(f"supply tap at ({x / self.dbu:.2f}, {y / self.dbu:.2f}) um on {layer} lies on no wire "
                                 "of the net")
            tap_keys.append(self.key_on(number, along))

        for number, along, amps, owner in self.loads:
            self.points[number].add(along)

        # nodes
        keys = {}
        segments = []
        self.wire_points = []
        for number, points in enumerate(self.points):
            layer, x0, y0, x1, y1, width, owner = self.wires[number]
            ordered = sorted(points)
            self.wire_points.append(np.array(ordered, dtype=np.int64))
            horizontal = y0 == y1
            ids = []
            for along in ordered:
                key = (layer, along, y0) if horizontal else (layer, x0, along)
                ids.append(keys.setdefault(key, len(keys)))
            segments.append(ids)
        for key in self.pads:
            keys.setdefault(key, len(keys))

        # union of touching wires
        parent = np.arange(len(keys))

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node
        for first, second in merges:
            a, b = root(keys[first]), root(keys[second])
            if a != b:
                parent[max(a, b)] = min(a, b)
        roots = np.array([root(node) for node in range(len(keys))])
        unique, label = np.unique(roots, return_inverse=True)
        self.count = len(unique)
        self.location = np.zeros((self.count, 3), dtype=np.int64)
        for key, node in keys.items():
            self.location[label[node]] = (self.layer_index[key[0]], key[1], key[2])
        self.node_wire_owner = np.full(self.count, -1)
        for number, ids in enumerate(segments):
            if ids:
                self.node_wire_owner[label[ids]] = self.wires[number][6]

        # elements: wire segments, then vias
        first, second, conductance = [], [], []
        info = []   # (kind, layer index, x0, y0, x1, y1, size, owner, wire)
        self.wire_first_edge = []
        for number, ids in enumerate(segments):
            layer, x0, y0, x1, y1, width, owner = self.wires[number]
            self.wire_first_edge.append(len(first))
            ordered = self.wire_points[number]
            sheet = self.tech[self.layer_index[layer]]["ohms"]
            if sheet is None:
                raise InputError(f"the technology LEF gives no RESISTANCE RPERSQ for {layer}")
            for step in range(len(ids) - 1):
                length = ordered[step + 1] - ordered[step]
                a, b = label[ids[step]], label[ids[step + 1]]
                first.append(a)
                second.append(b)
                conductance.append(width / (sheet * length) if length > 0 else 0.0)
                if y0 == y1:
                    box = (ordered[step], y0, ordered[step + 1], y0)
                else:
                    box = (x0, ordered[step], x0, ordered[step + 1])
                info.append((0, self.layer_index[layer], *box, width, owner, number))
        for (cut, bottom, top, x, y, cuts, owner), (low, high) in zip(self.via_list, via_keys):
            ohms = self.tech[self.layer_index[cut]]["ohms"]
            if ohms is None:
                raise InputError(f"the technology LEF gives no RESISTANCE for {cut}")
            first.append(label[keys[low]])
            second.append(label[keys[high]])
            conductance.append(cuts / ohms)
            info.append((1, self.layer_index[cut], x, y, x, y, cuts, owner, -1))
        self.first = np.array(first, dtype=np.int64)
        self.second = np.array(second, dtype=np.int64)
        self.conductance = np.array(conductance)
        self.info = np.array(info, dtype=np.int64).reshape(-1, 9)
        keep = self.first != self.second
        self.keep = keep

        self.tap_nodes = np.array([label[keys[key]] for key in tap_keys], dtype=np.int64)
        self.taps = np.unique(self.tap_nodes)
        self.pad_nodes = np.unique([label[keys[key]] for key in self.pads]) if self.pads else np.zeros(0, np.int64)
        degree = np.bincount(self.first[keep], minlength=self.count) + np.bincount(self.second[keep], minlength=self.count)
        self.degree = degree
        self.injection = np.zeros(self.count)

        # rail loads split between the two nodes of their span by the lever rule, which is exact
        # for the rest of the network; the drop inside the span is added after the solution
        if self.loads:
            wire = np.array([load[0] for load in self.loads], dtype=np.int64)
            along = np.array([load[1] for load in self.loads], dtype=np.int64)
            amps = np.array([load[2] for load in self.loads])
            step = np.empty(len(wire), dtype=np.int64)
            for number in np.unique(wire):
                chosen = wire == number
                points = self.wire_points[number]
                step[chosen] = np.clip(np.searchsorted(points, along[chosen], side="right") - 1, 0, len(points) - 2)
            edge = np.array(self.wire_first_edge, dtype=np.int64)[wire] + step
            start = np.array([self.wire_points[w][s] for w, s in zip(wire, step)])
            length = np.array([self.wire_points[w][s + 1] - self.wire_points[w][s] for w, s in zip(wire, step)])
            fraction = np.where(length > 0, (along - start) / np.maximum(length, 1), 0.0)
            self.rail_edge, self.rail_fraction, self.rail_amps = edge, fraction, amps
            np.add.at(self.injection, self.first[edge], amps * (1 - fraction))
            np.add.at(self.injection, self.second[edge], amps * fraction)
        else:
            self.rail_edge = np.zeros(0, np.int64)
            self.rail_fraction = np.zeros(0)
            self.rail_amps = np.zeros(0)

    def junction(self, first, second):
        """Node pairs that join two touching wires of one layer."""
        layer, a0, b0, a1, b1, width_a, _ = self.wires[first]
        _, c0, d0, c1, d1, width_b, _ = self.wires[second]
        kind_a = "h" if b0 == b1 and a0 != a1 else "v" if a0 == a1 and b0 != b1 else "dot"
        kind_b = "h" if d0 == d1 and c0 != c1 else "v" if c0 == c1 and d0 != d1 else "dot"
        if "dot" in (kind_a, kind_b):
            return []
        if kind_a != kind_b:
            if kind_a == "v":
                first, second = second, first
                layer, a0, b0, a1, b1, width_a, _ = self.wires[first]
                _, c0, d0, c1, d1, width_b, _ = self.wires[second]
            x = min(max(c0, a0), a1)
            y = min(max(b0, d0), d1)
            return [(self.key_on(first, x), self.key_on(second, y))]
        if kind_a == "h":
            low, high = max(a0, c0), min(a1, c1)
            if low > high:
                low = high = (low + high) // 2
            pairs = [(self.key_on(first, low), self.key_on(second, low))]
            if high != low:
                pairs.append((self.key_on(first, high), self.key_on(second, high)))
            return pairs
        low, high = max(b0, d0), min(b1, d1)
        if low > high:
            low = high = (low + high) // 2
        pairs = [(self.key_on(first, low), self.key_on(second, low))]
        if high != low:
            pairs.append((self.key_on(first, high), self.key_on(second, high)))
        return pairs

    def pads_in(self, box):
        """Nodes off every wire with one element only, inside a box: the ends of vias onto a macro's pins."""
        x0, y0, x1, y1 = box
        nodes = self.pad_nodes[self.degree[self.pad_nodes] == 1]
        where = self.location[nodes]
        inside = (where[:, 1] >= x0) & (where[:, 1] <= x1) & (where[:, 2] >= y0) & (where[:, 2] <= y1)
        return nodes[inside]

    def landings(self, owner):
        """Nodes on this owner's wires where a via of another owner lands."""
        number = self.owners.index(owner)
        vias = self.keep & (self.info[:, 0] == 1) & (self.info[:, 7] != number)
        nodes = np.unique(np.r_[self.first[vias], self.second[vias]])
        return nodes[self.node_wire_owner[nodes] == number]

    def solve(self, tolerance=1e-10, limit=200000):
        """Drop at every node, with the taps held at zero, by conjugate gradients with a diagonal preconditioner."""
        keep = self.keep
        first, second, conductance = self.first[keep], self.second[keep], self.conductance[keep]
        reach = connected(self.count, first, second, self.taps)
        stranded = ~reach & (np.abs(self.injection) > 0)
        if stranded.any():
            amps = self.injection[stranded].sum()
            where = self.location[np.nonzero(stranded)[0][0]]
            raise InputError(f"{stranded.sum()} loaded nodes ({amps * 1e3:.3f} mA) have no path to a tap, "
                             f"the first on {self.tech[where[0]]['name']} at ({where[1] / self.dbu:.2f}, "
                             f"{where[2] / self.dbu:.2f}) um")
        free = reach.copy()
        free[self.taps] = False
        number = -np.ones(self.count, dtype=np.int64)
        number[free] = np.arange(free.sum())
        size = int(free.sum())
        both = free[first] & free[second]
        diagonal = (np.bincount(number[first[free[first]]], conductance[free[first]], minlength=size)
                    + np.bincount(number[second[free[second]]], conductance[free[second]], minlength=size))
        row, column = number[first[both]], number[second[both]]
        order = np.argsort(np.r_[row, column], kind="stable")
        target = np.r_[row, column][order]
        source = np.r_[column, row][order]
        value = np.r_[conductance[both], conductance[both]][order]
        self.system = (free, size, diagonal, target, source, value)
        drop, self.iterations, self.residual = self.gradients(self.injection, tolerance, limit)
        self.drop = drop

        # current of each element, corrected at both ends of loaded rail spans
        current = self.conductance * (drop[self.second] - drop[self.first])
        magnitude = np.abs(current)
        if len(self.rail_edge):
            toward_first = np.bincount(self.rail_edge, self.rail_amps * (1 - self.rail_fraction), minlength=len(current))
            toward_second = np.bincount(self.rail_edge, self.rail_amps * self.rail_fraction, minlength=len(current))
            loaded = np.unique(self.rail_edge)
            end_first = current[loaded] + toward_first[loaded]
            end_second = -current[loaded] + toward_second[loaded]
            magnitude[loaded] = np.maximum(np.abs(end_first), np.abs(end_second))
        magnitude[~keep] = 0.0
        self.current = magnitude
        return drop

    def superpose(self, injection, tolerance=1e-10, limit=200000):
        """Drop at every node for a part of the loads alone, on the network of the last solution."""
        return self.gradients(injection, tolerance, limit)[0]

    def gradients(self, injection, tolerance, limit):
        free, size, diagonal, target, source, value = self.system

        def apply(vector):
            return diagonal * vector - np.bincount(target, value * vector[source], minlength=size)

        rhs = injection[free]
        inverse = 1.0 / diagonal
        solution = np.zeros(size)
        residual = rhs.copy()
        direction = inverse * residual
        rho = residual @ direction
        norm = np.linalg.norm(rhs)
        iterations = 0
        while np.linalg.norm(residual) > tolerance * norm:
            if iterations >= limit:
                raise InputError(f"the solver did not converge in {limit} iterations")
            product = apply(direction)
            alpha = rho / (direction @ product)
            solution += alpha * direction
            residual -= alpha * product
            preconditioned = inverse * residual
            rho, previous = residual @ preconditioned, rho
            direction = preconditioned + (rho / previous) * direction
            iterations += 1
        drop = np.zeros(self.count)
        drop[free] = solution
        return drop, iterations, float(np.linalg.norm(rhs - apply(solution)) / max(norm, 1e-30))

    def span_drops(self):
        """Drop at each rail load, inside its span: the ends' drops plus the span's own."""
        if not len(self.rail_edge):
            return np.zeros(0), np.zeros(0, np.int64)
        order = np.lexsort((self.rail_fraction, self.rail_edge))
        edge, fraction, amps = self.rail_edge[order], self.rail_fraction[order], self.rail_amps[order]
        resistance = 1.0 / np.maximum(self.conductance[edge], 1e-30)
        starts = np.r_[0, np.nonzero(np.diff(edge))[0] + 1]
        group = np.repeat(np.arange(len(starts)), np.diff(np.r_[starts, len(edge)]))
        near = amps * fraction
        far = amps * (1 - fraction)
        near_sum = np.cumsum(near)
        near_sum -= np.r_[0, near_sum][starts][group]
        far_total = np.bincount(group, far)[group]
        far_sum = np.cumsum(far)
        far_sum -= np.r_[0, far_sum][starts][group]
        own = resistance * ((1 - fraction) * near_sum + fraction * (far_total - far_sum))
        ends = self.drop[self.first[edge]] * (1 - fraction) + self.drop[self.second[edge]] * fraction
        return ends + own, order


def connected(count, first, second, seeds):
    """Nodes in a component with a seed, by hooking to the smaller label and pointer jumping."""
    label = np.arange(count)
    while True:
        low = np.minimum(label[first], label[second])
        before = label.copy()
        np.minimum.at(label, label[first], low)
        np.minimum.at(label, label[second], low)
        while True:
            jumped = label[label]
            if (jumped == label).all():
                break
            label = jumped
        if (label == before).all():
            break
    return np.isin(label, label[seeds])


# loads

def add_cells(network, level, owner, mapping, power, masters, volts, rail_layer, skip):
    """Each standard cell's current on the rail of this net along its top or bottom edge; macros apart."""
    rails = {}
    for number, (layer, x0, y0, x1, y1, width, wire_owner) in enumerate(network.wires):
        if layer == rail_layer and y0 == y1 and x0 != x1:
            rails.setdefault(y0, []).append(number)
    macros, strays = [], []
    dbu = level["dbu"]
    for name, master, x, y, orient in level["components"]:
        watts = power.get(name)
        if name in skip or not watts:
            continue
        cell = masters.get(master)
        if cell is None or cell["size"] is None:
            raise InputError(f"{level['path']}: no LEF size for {master} ({name})")
        width, height = cell["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        corners = mapping(x, y), mapping(x + round(width * dbu), y + round(height * dbu))
        box = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
               max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))
        amps = watts / volts
        if cell["class"] == "BLOCK":
            macros.append((name, box, amps))
            continue
        centre = (box[0] + box[2]) // 2
        candidates = [number for edge in (box[1], box[3]) for number in rails.get(edge, ())]
        inside = [number for number in candidates if network.wires[number][1] <= centre <= network.wires[number][3]]
        if inside:
            network.loads.append((inside[0], centre, amps, owner))
            continue
        # a cell at the end of a rail that stops short of its centre
        near = [(max(network.wires[number][1] - centre, centre - network.wires[number][3]), number)
                for number in candidates]
        near = [item for item in near if item[0] <= box[2] - box[0]]
        if near:
            number = min(near)[1]
            network.loads.append((number, min(max(centre, network.wires[number][1]), network.wires[number][3]),
                                  amps, owner))
        else:
            strays.append((name, centre, (box[1] + box[3]) // 2, amps))
    return macros, strays


def attach_strays(network, strays, rail_layer):
    """Cells with no rail along either edge, each on the nearest rail node of the net."""
    if not strays:
        return 0.0
    layer = network.layer_index[rail_layer]
    nodes = np.nonzero(network.location[:, 0] == layer)[0]
    where = network.location[nodes]
    amps = 0.0
    for name, x, y, current in strays:
        nearest = nodes[np.argmin(np.abs(where[:, 1] - x) + np.abs(where[:, 2] - y))]
        network.injection[nearest] += current
        amps += current
    return amps


def attach_macros(network, macros, net):
    for name, box, amps in macros:
        pads = network.pads_in(box)
        if not len(pads):
            raise InputError(f"{name} has no via onto its {net} pins")
        network.injection[pads] += amps / len(pads)


# solve

def level_box(level, mapping):
    corners = mapping(level["die"][0], level["die"][1]), mapping(level["die"][2], level["die"][3])
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def signature(args):
    """Path, size and time of every input file, and of this script."""
    files = [args.top_def, args.lane_def, args.tech_lef, *args.lef, __file__]
    for folder in (args.top_ir, args.lane_ir, args.top_power, args.lane_power):
        if not Path(folder).is_dir():
            raise InputError(f"no folder {folder}")
        files += sorted(str(path) for path in Path(folder).iterdir() if path.is_file())
    stamps = []
    for name in files:
        try:
            status = Path(name).stat()
        except OSError as error:
            raise InputError(f"cannot read {name}: {error.strerror}")
        stamps.append([str(Path(name).resolve()), status.st_size, status.st_mtime_ns])
    return stamps


def solve_command(args):
    stamps = signature(args)
    if args.reuse and Path(args.out).exists():
        try:
            with np.load(args.out, allow_pickle=False) as data:
                previous = json.loads(str(data["summary"])).get("signature")
        except (OSError, KeyError, ValueError):
            previous = None
        if previous == stamps:
            print(f"flat_ir: inputs unchanged, {args.out} reused")
            return 0
    tech, fixed = read_tech(args.tech_lef)
    masters = read_masters(args.lef)
    top = read_def(args.top_def, tech, fixed)
    lane = read_def(args.lane_def, tech, fixed)
    routing = [item["name"] for item in tech if item["type"] == "ROUTING"]
    rail_layer = routing[0]
    scale = top["dbu"] / lane["dbu"]
    identity = lambda x, y: (x, y)

    placements = [(name, x, y, orient) for name, master, x, y, orient in top["components"] if master == lane["design"]]
    if not placements:
        raise InputError(f"{args.top_def}: no instance of {lane['design']}")
    lane_names = {name for name, *_ in placements}
    mappings = {name: transform(lane, (x, y), orient, scale) for name, x, y, orient in placements}

    top_power = read_instance_power(args.top_power)
    lane_power = read_instance_power(args.lane_power)
    for power, level in ((top_power, top), (lane_power, lane)):
        placed = {component[0] for component in level["components"]}
        missing = [name for name in power if name not in placed]
        if missing:
            raise InputError(f"{len(missing)} instances of the power report are not in {level['path']}, "
                             f"e.g. {missing[0]}")
    top_sum = sum(value for name, value in top_power.items() if name not in lane_names)
    lane_sum = sum(lane_power.values())
    memory_sums = []
    for power, level, skip in ((top_power, top, lane_names), (lane_power, lane, set())):
        kinds = {name: masters.get(master, {}).get("class") for name, master, *_ in level["components"]}
        memory_sums.append(sum(value for name, value in power.items() if name not in skip and kinds[name] == "BLOCK"))

    nets = {}
    for use in ("POWER", "GROUND"):
        top_nets = [name for name, net in top["nets"].items() if net["use"] == use]
        lane_nets = [name for name, net in lane["nets"].items() if net["use"] == use]
        if len(top_nets) != 1 or len(lane_nets) != 1:
            raise InputError(f"expected one {use} net in each DEF, found {top_nets} and {lane_nets}")
        nets[use] = (top_nets[0], lane_nets[0])
    volts = read_ir_log(args.top_ir, nets["POWER"][0])["supply_v"]
    if volts <= 0:
        raise InputError(f"{args.top_ir}/{nets['POWER'][0]}.log: supply voltage {volts} V")

    summary = {"inputs": {key: str(getattr(args, key)) for key in
                          ("top_def", "lane_def", "top_ir", "lane_ir", "top_power", "lane_power", "tech_lef")},
               "lanes": sorted(lane_names), "resistance": "technology LEF (RESISTANCE RPERSQ, cut RESISTANCE)",
               "top_mw": top_sum * 1e3, "lane_mw": lane_sum * 1e3, "top_memory_mw": memory_sums[0] * 1e3,
               "lane_memory_mw": memory_sums[1] * 1e3, "dbu": top["dbu"], "signature": stamps,
               "nets": {}}
    arrays = {}
    for use, (net, lane_net) in nets.items():
        top_log = read_ir_log(args.top_ir, net)
        lane_log = read_ir_log(args.lane_ir, lane_net)
        # the top's own analysis counts the lanes' power while no lane run has passed, and only its
        # own cells once one has
        for label, expected, sums in (("top", top_log["power_w"], (top_sum + len(placements) * lane_sum, top_sum)),
                                      ("lane", lane_log["power_w"], (lane_sum,))):
            got = min(sums, key=lambda value: abs(value - expected))
            if label == "top":
                lanes_counted = len(placements) > 0 and got == sums[0]
            if abs(got - expected) > 0.01 * expected + 0.005 * 10 ** np.floor(np.log10(max(expected, 1e-30))):
                raise InputError(f"{label} {net}: instance power adds up to {got * 1e3:.2f} mW, sign-off's IR "
                                 f"run used {expected * 1e3:.2f} mW; the power and IR folders are from different runs")

        pins = [pin for pin in top["pins"] if pin[0] == net]
        if not pins:
            raise InputError(f"{args.top_def}: no supply pin on {net}")
        tap_layer = max((pin[1] for pin in pins), key=routing.index)
        taps = [(layer, (x0 + x1) // 2, (y0 + y1) // 2) for _, layer, x0, y0, x1, y1 in pins if layer == tap_layer]
        if len(taps) != TAPS_PER_NET:
            raise InputError(f"{args.top_def}: {len(taps)} {net} taps on {tap_layer}, not {TAPS_PER_NET}")
        results = {"use": use, "volts": volts, "signoff_top": top_log, "signoff_lane": lane_log,
                   "taps": [[layer, x / top["dbu"], y / top["dbu"]] for layer, x, y in taps]}

        # flat: the top and every lane
        started = time.time()
        flat = Network(tech, top["dbu"])
        flat.add(LEVEL_TOP, top["nets"][net], top["vias"], identity, 1.0)
        for name, *_ in placements:
            flat.add(name, lane["nets"][lane_net], lane["vias"], mappings[name], scale)
        macros, strays = add_cells(flat, top, flat.owner(LEVEL_TOP), identity, top_power, masters, volts,
                                   rail_layer, lane_names)
        for name, *_ in placements:
            more, lost = add_cells(flat, lane, flat.owner(name), mappings[name], lane_power, masters, volts,
                                   rail_layer, set())
            macros += more
            strays += lost
        flat.build(taps)
        stray_amps = attach_strays(flat, strays, rail_layer)
        before = flat.injection.copy()
        attach_macros(flat, macros, net)
        memory = flat.injection - before
        flat.solve()
        results["flat"] = report_network(flat, tech, volts, top["dbu"])
        results["flat"].update(strays=len(strays), stray_ma=stray_amps * 1e3, seconds=round(time.time() - started, 1))
        results["flat"]["lane_pins"] = lane_pin_drops(flat, {name: level_box(lane, mappings[name]) for name in lane_names},
                                                      volts)
        arrays[net] = element_table(flat)

        # the memories' loads alone, for the part of each figure that rests on their model
        memory_drop = flat.superpose(memory)
        arrays[net].update(node_table(flat, memory_drop))
        results["flat"]["tap_ma"] = (tap_currents(flat, flat.drop, flat.injection) * 1e3).tolist()
        results["flat"]["tap_memory_ma"] = (tap_currents(flat, memory_drop, memory) * 1e3).tolist()
        results["flat"]["memory_ma"] = float(memory.sum() * 1e3)
        print(f"{net} flat: {flat.count} nodes, {int(flat.keep.sum())} elements, {flat.iterations} iterations, "
              f"worst {results['flat']['worst_mv']:.3f} mV ({results['flat']['worst_pct']:.3f}%), "
              f"{results['flat']['seconds']} s", flush=True)

        # top alone, each lane's pins a wire of the top and the lane a sink where the top's vias land on
        # them, with the lanes' current only where sign-off's top analysis counted it
        pin_layers = {pin[1] for pin in lane["pins"] if pin[0] == lane_net}
        pin_wires = {"wires": [wire for wire in lane["nets"][lane_net]["wires"] if wire[0] in pin_layers], "vias": []}
        if not pin_wires["wires"]:
            raise InputError(f"{args.lane_def}: no {lane_net} wire on the layer of its pins")
        alone = Network(tech, top["dbu"])
        alone.add(LEVEL_TOP, top["nets"][net], top["vias"], identity, 1.0)
        for name, *_ in placements:
            alone.add(name, pin_wires, lane["vias"], mappings[name], scale)
        macros, strays = add_cells(alone, top, alone.owner(LEVEL_TOP), identity, top_power, masters, volts,
                                   rail_layer, lane_names)
        alone.build(taps)
        attach_strays(alone, strays, rail_layer)
        attach_macros(alone, macros, net)
        for name, *_ in placements:
            nodes = alone.landings(name)
            if not len(nodes):
                raise InputError(f"no via of the top lands on a {lane_net} pin of {name}")
            if lanes_counted:
                alone.injection[nodes] += lane_sum / volts / len(nodes)
        alone.solve()
        results["top_alone"] = report_network(alone, tech, volts, top["dbu"])
        print(f"{net} top alone: worst {results['top_alone']['worst_mv']:.3f} mV "
              f"({results['top_alone']['worst_pct']:.3f}%)", flush=True)

        # one lane alone, fed where the top's vias land on its pins, as in its own sign-off
        name, x, y, orient = placements[0]
        inverse = inverse_transform(lane, (x, y), orient, scale)
        single = Network(tech, lane["dbu"])
        single.add(name, lane["nets"][lane_net], lane["vias"], identity, 1.0)
        single.index_wires()
        feeds = set()
        for via_name, x, y in top["nets"][net]["vias"]:
            via = top["vias"][via_name]
            u, v = inverse(x, y)
            if single.wire_at(via["bottom"], u, v)[0] is not None and lane["die"][0] <= u <= lane["die"][2] \
                    and lane["die"][1] <= v <= lane["die"][3]:
                feeds.add((via["bottom"], u, v))
        if not feeds:
            raise InputError(f"no via of the top lands on a {lane_net} wire of {name}")
        macros, strays = add_cells(single, lane, single.owner(name), identity, lane_power, masters, volts,
                                   rail_layer, set())
        single.build(sorted(feeds))
        attach_strays(single, strays, rail_layer)
        attach_macros(single, macros, lane_net)
        single.solve()
        results["lane_alone"] = report_network(single, tech, volts, lane["dbu"])
        results["lane_alone"]["feeds"] = len(feeds)
        print(f"{net} lane alone: worst {results['lane_alone']['worst_mv']:.3f} mV "
              f"({results['lane_alone']['worst_pct']:.3f}%)", flush=True)
        summary["nets"][net] = results

    summary["layers"] = [{"name": item["name"], "type": item["type"], "jmax": item["jmax"]} for item in tech]
    payload = {"summary": np.array(json.dumps(summary))}
    for net, table in arrays.items():
        for key, value in table.items():
            payload[f"{net}.{key}"] = value
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.stem + ".partial.npz")
    np.savez_compressed(partial, **payload)
    partial.replace(out)
    return 0


def inverse_transform(level, origin, orient, scale):
    x_low, y_low, x_high, y_high = level["die"]
    width, height = x_high - x_low, y_high - y_low
    inverse = {"N": "N", "S": "S", "FN": "FN", "FS": "FS", "W": "E", "E": "W", "FW": "FW", "FE": "FE"}[orient]

    def apply(x, y):
        u, v = (x - origin[0]) / scale, (y - origin[1]) / scale
        if orient in ("W", "E", "FW", "FE"):
            u, v = orient_point(inverse, u, v, height, width)
        else:
            u, v = orient_point(inverse, u, v, width, height)
        return round(u + x_low), round(v + y_low)
    return apply


def report_network(network, tech, volts, dbu):
    """Worst drop overall and for each owner, at nodes and at rail loads."""
    node_owner = np.full(network.count, -1)
    kept = network.keep
    node_owner[network.first[kept]] = network.info[kept, 7]
    node_owner[network.second[kept]] = network.info[kept, 7]
    load_drop, order = network.span_drops()
    load_where = np.zeros((len(order), 3))
    load_owner = np.zeros(len(order), dtype=np.int64)
    if len(order):
        edge = network.rail_edge[order]
        fraction = network.rail_fraction[order]
        load_where[:, 0] = network.info[edge, 1]
        load_where[:, 1] = network.info[edge, 2] + fraction * (network.info[edge, 4] - network.info[edge, 2])
        load_where[:, 2] = network.info[edge, 3] + fraction * (network.info[edge, 5] - network.info[edge, 3])
        load_owner = network.info[edge, 7]
    drops = np.r_[network.drop, load_drop]
    owners = np.r_[node_owner, load_owner]
    where = np.r_[network.location.astype(float), load_where]

    def worst(mask):
        if not mask.any():
            return None
        index = np.nonzero(mask)[0][np.argmax(drops[mask])]
        return {"mv": float(drops[index] * 1e3), "pct": float(100 * drops[index] / volts),
                "layer": tech[int(where[index, 0])]["name"], "x": float(where[index, 1] / dbu),
                "y": float(where[index, 2] / dbu),
                "owner": network.owners[int(owners[index])] if owners[index] >= 0 else "none"}
    overall = worst(np.ones(len(drops), dtype=bool))
    result = {"nodes": int(network.count), "elements": int(network.keep.sum()), "iterations": int(network.iterations),
              "residual": network.residual, "loads_ma": float(network.injection.sum() * 1e3),
              "rail_loads": int(len(network.rail_amps)), "worst_mv": overall["mv"], "worst_pct": overall["pct"],
              "worst": overall, "owners": {}}
    for number, name in enumerate(network.owners):
        found = worst(owners == number)
        if found:
            result["owners"][name] = found
    return result


def lane_pin_drops(network, boxes, volts):
    """Worst drop where the top's vias land on each lane's pins: the top's share of the lane's drop."""
    result = {}
    top_owner = network.owners.index(LEVEL_TOP)
    info = network.info[network.keep]
    first, second = network.first[network.keep], network.second[network.keep]
    for name, (x0, y0, x1, y1) in boxes.items():
        inside = (info[:, 0] == 1) & (info[:, 7] == top_owner) & (info[:, 2] >= x0) & (info[:, 2] <= x1) \
            & (info[:, 3] >= y0) & (info[:, 3] <= y1)
        if inside.any():
            result[name] = float(max(network.drop[first[inside]].max(), network.drop[second[inside]].max())
                                 * 100 / volts)
    return result


def element_table(network):
    keep = network.keep
    return {"info": network.info[keep], "current": network.current[keep], "owners": np.array(network.owners)}


def tap_currents(network, drop, injection):
    """Current that each tap feeds into the network, in tap order."""
    keep = network.keep
    first, second = network.first[keep], network.second[keep]
    flow = network.conductance[keep] * (drop[second] - drop[first])
    out = np.bincount(first, flow, minlength=network.count) - np.bincount(second, flow, minlength=network.count)
    return out[network.tap_nodes] + injection[network.tap_nodes]


def node_table(network, memory_drop):
    """Drops at the nodes and inside loaded rail spans, and the signed flow of each element, with the
    part of each that the memories' loads alone give."""
    keep = network.keep
    first, second = network.first[keep], network.second[keep]
    conductance = network.conductance[keep]
    load_drop, order = network.span_drops()
    loads = np.zeros((len(order), 6))
    if len(order):
        edge = network.rail_edge[order]
        fraction = network.rail_fraction[order]
        loads[:, 0] = network.info[edge, 1]
        loads[:, 1] = network.info[edge, 2] + fraction * (network.info[edge, 4] - network.info[edge, 2])
        loads[:, 2] = network.info[edge, 3] + fraction * (network.info[edge, 5] - network.info[edge, 3])
        loads[:, 3] = load_drop
        loads[:, 4] = memory_drop[network.first[edge]] * (1 - fraction) + memory_drop[network.second[edge]] * fraction
        loads[:, 5] = network.info[edge, 7]
    return {"first": first, "second": second,
            "flow": conductance * (network.drop[second] - network.drop[first]),
            "memory_flow": conductance * (memory_drop[second] - memory_drop[first]),
            "drop": network.drop, "memory_drop": memory_drop, "location": network.location,
            "node_owner": network.node_wire_owner, "loads": loads, "tap_nodes": network.tap_nodes}


# reports

def load_solution(path):
    try:
        data = np.load(path, allow_pickle=False)
        summary = json.loads(str(data["summary"]))
    except (OSError, KeyError, ValueError) as error:
        raise InputError(f"cannot read the solution {path}: {error}")
    return data, summary


def write_report(path, lines):
    text = "\n".join(lines) + "\n"
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)
    sys.stdout.write(text)


def describe(found):
    return f"on {found['layer']} at ({found['x']:.2f}, {found['y']:.2f}) um in {found['owner']}"


def drop_command(args):
    data, summary = load_solution(args.solution)
    lines = ["Flat static IR drop: the top and its lanes as one network, fed only at the top's supply taps.",
             f"Resistance from the {summary['resistance']}.", ""]
    failed = False
    for net, results in summary["nets"].items():
        flat, alone, lane = results["flat"], results["top_alone"], results["lane_alone"]
        volts = results["volts"]
        word = "drop" if results["use"] == "POWER" else "bounce"
        lines.append(f"{net}: {flat['nodes']} nodes, {flat['elements']} elements, {flat['rail_loads']} rail loads, "
                     f"{flat['loads_ma']:.2f} mA, {flat['iterations']} iterations (residual {flat['residual']:.1e})")
        if flat["strays"]:
            lines.append(f"{net}: {flat['strays']} cells ({flat['stray_ma']:.3f} mA) had no rail along an edge "
                         "and were put on the nearest rail node")
        for name, found in flat["owners"].items():
            share = flat["lane_pins"].get(name)
            at_pins = f", {share:.3f}% where the top's vias land on its pins" if share is not None else ""
            lines.append(f"{net}: worst in {name} {found['mv']:.3f} mV ({found['pct']:.3f}%){at_pins}")
        lines.append(f"{net}: top alone, lanes as sinks at their pins: {alone['worst_mv']:.3f} mV "
                     f"({alone['worst_pct']:.3f}%); sign-off's top analysis {results['signoff_top']['drop_pct']:.2f}%")
        lines.append(f"{net}: lane alone, fed at its {lane['feeds']} TopMetal2 crossings: {lane['worst_mv']:.3f} mV "
                     f"({lane['worst_pct']:.3f}%); sign-off's lane analysis {results['signoff_lane']['drop_pct']:.2f}%")
        agree = abs(alone["worst_pct"] - results["signoff_top"]["drop_pct"]) <= CROSS_CHECK_PCT
        lines.append(f"{'PASS' if agree else 'FAIL'} {net} model: top-alone {alone['worst_pct']:.3f}% against "
                     f"sign-off's {results['signoff_top']['drop_pct']:.2f}% (within {CROSS_CHECK_PCT}%)")
        failed |= not agree
        passed = flat["worst_pct"] <= args.limit_pct
        lines.append(f"{'PASS' if passed else 'FAIL'} {net} {word} {flat['worst_mv']:.3f} mV "
                     f"({flat['worst_pct']:.3f}% of {volts:.2f} V, limit {args.limit_pct}%) {describe(flat['worst'])}")
        failed |= not passed
        lines.append("")
    write_report(args.report, lines)
    return 1 if failed else 0


def density_command(args):
    data, summary = load_solution(args.solution)
    layers = summary["layers"]
    dbu = summary["dbu"]
    lines = [f"Current density of every grid segment and via of the flat solution at {args.scale} times the "
             f"workload's power, against {args.limit_pct}% of the technology LEF's DCCURRENTDENSITY AVERAGE "
             "(mA per um of width for wires, mA per cut for vias).", ""]
    worst = {}
    for net in summary["nets"]:
        info, current = data[f"{net}.info"], data[f"{net}.current"]
        owners = [str(name) for name in data[f"{net}.owners"]]
        top_owner = owners.index(LEVEL_TOP)
        for layer in np.unique(info[:, 1]):
            jmax = layers[layer]["jmax"]
            if jmax is None:
                raise InputError(f"the technology LEF gives no DCCURRENTDENSITY for {layers[layer]['name']}")
            on_layer = info[:, 1] == layer
            for scope, chosen in (("all", on_layer), ("lanes", on_layer & (info[:, 7] != top_owner))):
                chosen = np.nonzero(chosen)[0]
                if not len(chosen):
                    continue
                size = info[chosen, 6] / (dbu if layers[layer]["type"] == "ROUTING" else 1)
                ratio = 100 * args.scale * current[chosen] * 1e3 / (size * jmax)
                pick = int(np.argmax(ratio))
                row = info[chosen[pick]]
                found = {"net": net, "pct": float(ratio[pick]), "ma": float(args.scale * current[chosen[pick]] * 1e3),
                         "size": float(size[pick]), "x0": row[2] / dbu, "y0": row[3] / dbu, "x1": row[4] / dbu,
                         "y1": row[5] / dbu, "owner": owners[row[7]], "jmax": jmax}
                key = (layers[layer]["name"], scope)
                if key not in worst or found["pct"] > worst[key]["pct"]:
                    worst[key] = found
    if not worst:
        raise InputError("the solution holds no element")
    failed = False
    order = [item["name"] for item in layers]
    for name in sorted({key[0] for key in worst}, key=order.index):
        cut = layers[order.index(name)]["type"] == "CUT"
        for scope in ("all", "lanes"):
            found = worst.get((name, scope))
            if found is None:
                continue
            where = (f"at ({found['x0']:.2f}, {found['y0']:.2f})" if cut else
                     f"from ({found['x0']:.2f}, {found['y0']:.2f}) to ({found['x1']:.2f}, {found['y1']:.2f})")
            size = f"{found['size']:.0f} cuts" if cut else f"{found['size']:.2f} um wide"
            text = (f"{found['pct']:.1f}% of {found['jmax']:g} {'mA per cut' if cut else 'mA/um'}: "
                    f"{found['ma']:.3f} mA in a {'via' if cut else 'segment'} of {size}, {found['net']} {where} um "
                    f"in {found['owner']}")
            if scope == "all":
                passed = found["pct"] <= args.limit_pct
                failed |= not passed
                lines.append(f"{'PASS' if passed else 'FAIL'} {name} {text} (limit {args.limit_pct}%)")
            else:
                lines.append(f"  worst in a lane {text}")
    write_report(args.report, lines)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    solve = commands.add_parser("solve", help="build and solve the flat network")
    solve.add_argument("--top-def", required=True)
    solve.add_argument("--lane-def", required=True)
    solve.add_argument("--top-ir", required=True, help="sign-off's ir folder of the top")
    solve.add_argument("--lane-ir", required=True, help="sign-off's ir folder of the lane")
    solve.add_argument("--top-power", required=True, help="sign-off's power folder of the top")
    solve.add_argument("--lane-power", required=True, help="sign-off's power folder of the lane")
    solve.add_argument("--tech-lef", required=True)
    solve.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    solve.add_argument("--out", required=True)
    solve.add_argument("--reuse", action="store_true", help="keep the solution if no input file changed")
    drop = commands.add_parser("drop", help="judge the worst drop of each rail")
    drop.add_argument("solution")
    drop.add_argument("--limit-pct", type=float, required=True)
    drop.add_argument("--report")
    density = commands.add_parser("density", help="judge the current density of each layer")
    density.add_argument("solution")
    density.add_argument("--scale", type=float, required=True)
    density.add_argument("--limit-pct", type=float, required=True)
    density.add_argument("--report")
    args = parser.parse_args()
    try:
        return {"solve": solve_command, "drop": drop_command, "density": density_command}[args.command](args)
    except InputError as error:
        print(f"FAIL flat_ir {args.command}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
