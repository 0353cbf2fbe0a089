#!/usr/bin/env python3
"""Hold the TopMetal2 shapes of a streamed layout to the wide-line spacing of the power grid.

    python3 scripts/check_tm2_spacing.py build/fornax_feb/final/fornax_feb.gds \
        --map $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map

Two TopMetal2 shapes keep 5 um apart wherever either is wider than 5 um and they run side by side
for more than 50 um. Each item prints one line, PASS or FAIL, and the script exits 1 if any fails or
the layout cannot be read.
"""

import argparse
import bisect
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

SPACING_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 100.0
NET_PROPERTY = 1
PURPOSES = {"NET", "SPNET", "PIN", "LEFPIN", "VIA", "FILL"}


def layer_numbers(map_path, name):
    """The GDS layers and datatypes that carry a routing layer's metal, from the kit's layer map."""
    numbers = set()
    for line in Path(map_path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == name and PURPOSES & set(words[1].split(",")):
            numbers.add((int(words[2]), int(words[3])))
    if not numbers:
        raise ValueError(f"{map_path} has no drawn layer for {name}")
    return sorted(numbers)


def read_shapes(layout, numbers):
    """Merged shapes by net; shapes without a net join the one net they touch, or stand alone."""
    top = layout.top_cell()
    nets = defaultdict(db.Region)
    loose = db.Region()
    count = 0
    for layer, datatype in numbers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(shapes.trans())
                net = shape.property(NET_PROPERTY)
                if net is None:
                    loose.insert(polygon)
                else:
                    nets[str(net)].insert(polygon)
                count += 1
            shapes.next()

    loose.merge()
    owners = defaultdict(list)
    for net, region in nets.items():
        for polygon in loose.interacting(region).each():
            owners[polygon].append(net)
    groups = {net: region.dup() for net, region in nets.items()}
    unnamed = 0
    for polygon in loose.each():
        if len(owners[polygon]) == 1:
            groups[owners[polygon][0]].insert(polygon)
        else:
            unnamed += 1
            groups[f"(no net {unnamed})"] = db.Region(polygon)
    for region in groups.values():
        region.merge()
    return groups, count, unnamed


def find_shorts(groups):
    """Shapes of different nets that touch or overlap, as the merged shape and each overlap."""
    everything = db.Region()
    for region in groups.values():
        everything += region
    everything.merge()
    members = defaultdict(set)
    for name, region in groups.items():
        for polygon in everything.interacting(region).each():
            members[polygon].add(name)
    shorts = []
    for polygon, nets in members.items():
        if len(nets) < 2:
            continue
        within = db.Region(polygon)
        overlaps = []
        for first in sorted(nets):
            for second in sorted(nets):
                if first < second:
                    overlaps += [(first, second, box) for box in
                                 (groups[first] & groups[second] & within).merged().each()]
        shorts.append((polygon, overlaps or [(*sorted(nets)[:2], polygon)]))
    return shorts


class Shape:
    def __init__(self, net, polygon, half):
        self.net = net
        self.polygon = polygon
        # the wide part: what survives an opening by half the width limit
        wide = db.Region(polygon).sized(-half).sized(half)
        self.wide_edges = (wide.edges() & db.Region(polygon).edges()) if not wide.is_empty() else db.Edges()
        self.edges = {"top": [], "bottom": [], "left": [], "right": []}
        for edge in polygon.each_edge():
            # the inside lies to the right of each edge
            if edge.dy() == 0:
                side = "top" if edge.dx() > 0 else "bottom"
                self.edges[side].append((edge.y1, min(edge.x1, edge.x2), max(edge.x1, edge.x2)))
            else:
                side = "left" if edge.dy() > 0 else "right"
                self.edges[side].append((edge.x1, min(edge.y1, edge.y2), max(edge.y1, edge.y2)))

    def thickness(self, side, position, low, high):
        """The shape's width behind one of its edges, over the run from low to high."""
        behind = {"top": "bottom", "bottom": "top", "right": "left", "left": "right"}[side]
        distances = [abs(position - other) for other, start, end in self.edges[behind]
                     if min(end, high) > max(start, low) and (other < position) == (side in ("top", "right"))]
        return min(distances, default=0)

    def wide_run(self, horizontal, position, low, high):
        """The longest stretch of the run along which this shape is wider than the limit."""
        longest = 0
        for edge in self.wide_edges.each():
            if horizontal and edge.dy() == 0 and edge.y1 == position:
                start, end = sorted((edge.x1, edge.x2))
            elif not horizontal and edge.dx() == 0 and edge.x1 == position:
                start, end = sorted((edge.y1, edge.y2))
            else:
                continue
            longest = max(longest, min(end, high) - max(start, low))
        return longest


def facing_pairs(shapes, search):
    """Edges of two shapes that face each other across a gap of less than search, with no shape between."""
    for near, far, horizontal in (("top", "bottom", True), ("right", "left", False)):
        ends = sorted((position, low, high, index) for index, shape in enumerate(shapes)
                      for position, low, high in shape.edges[far])
        keys = [end[0] for end in ends]
        for index, shape in enumerate(shapes):
            for position, low, high in shape.edges[near]:
                open_runs = [(low, high)]
                first = bisect.bisect_right(keys, position)
                last = bisect.bisect_left(keys, position + search)
                for other_position, other_low, other_high, other in ends[first:last]:
                    if not open_runs:
                        break
                    if other != index:
                        for start, end in open_runs:
                            start, end = max(start, other_low), min(end, other_high)
                            if end > start:
                                yield (index, near, position, other, far, other_position, start, end, horizontal)
                    # a nearer edge hides what lies behind it
                    open_runs = [piece for start, end in open_runs
                                 for piece in ((start, min(end, other_low)), (max(start, other_high), end))
                                 if piece[1] > piece[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", help="the streamed layout, with the nets' names as shape properties")
    parser.add_argument("--map", required=True, help="the kit's layer map of the layout's stream")
    parser.add_argument("--layer", default="TopMetal2")
    args = parser.parse_args()

    failed = 0

    def judge(ok, item, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")

    try:
        numbers = layer_numbers(args.map, args.layer)
        if not Path(args.gds).is_file():
            raise OSError(f"no layout at {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        if len(layout.top_cells()) != 1:
            raise ValueError(f"{args.gds} has {len(layout.top_cells())} top cells")
        groups, count, unnamed = read_shapes(layout, numbers)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    def um(value):
        return value * layout.dbu

    layers = " ".join(f"{layer}/{datatype}" for layer, datatype in numbers)
    half = round(WIDE_UM / 2 / layout.dbu)
    shapes = [Shape(net, polygon, half) for net, region in sorted(groups.items()) for polygon in region.each()]
    named = len([net for net in groups if not net.startswith("(")])
    judge(bool(shapes), f"{args.layer} shapes",
          f"{count} shapes on {layers} of {layout.top_cell().name}, merged into {len(shapes)} on {named} nets"
          + (f" and {unnamed} without a net" if unnamed else ""))
    if not shapes:
        return 1
    crooked = [shape for shape in shapes if not shape.polygon.is_rectilinear()]
    judge(not crooked, "manhattan", f"{len(crooked)} shapes with edges off the axes")

    shorts = find_shorts(groups)
    overlaps = [overlap for _, found in shorts for overlap in found]
    judge(not shorts, "shorts", f"{len(overlaps)} places where shapes of different nets touch or overlap"
          + "".join(f"; {first} and {second} at ({um(box.bbox().left):.2f}, {um(box.bbox().bottom):.2f}) to "
                    f"({um(box.bbox().right):.2f}, {um(box.bbox().top):.2f})" for first, second, box in overlaps[:4])
          + ("; ..." if len(overlaps) > 4 else ""))

    # shapes that touch another net's are not held to a spacing against it
    cluster = {}
    for number, (polygon, _) in enumerate(shorts):
        outline = db.Region(polygon)
        for index, shape in enumerate(shapes):
            if shape.polygon.bbox().inside(polygon.bbox()) and not outline.interacting(db.Region(shape.polygon)).is_empty():
                cluster[index] = number

    # each pair of shapes is held at its closest facing edges
    space, run = round(SPACING_UM / layout.dbu), round(RUN_UM / layout.dbu)
    ruled, closest = {}, {}
    for index, near, position, other, far, other_position, start, end, horizontal in \
            facing_pairs(shapes, round(SEARCH_UM / layout.dbu)):
        first, second = shapes[index], shapes[other]
        if index in cluster and cluster[index] == cluster.get(other):
            continue
        gap = other_position - position
        widths = (first.thickness(near, position, start, end), second.thickness(far, other_position, start, end))
        where = ((start + end) / 2, position + gap / 2) if horizontal else (position + gap / 2, (start + end) / 2)
        record = (gap, end - start, widths, where, first.net, second.net, ("x" if horizontal else "y", start, end))
        pair = (min(index, other), max(index, other))
        if end - start > run and (pair not in closest or gap < closest[pair][0]):
            closest[pair] = record
        wide_run = max(first.wide_run(horizontal, position, start, end),
                       second.wide_run(horizontal, other_position, start, end))
        if wide_run > run and (pair not in ruled or gap < ruled[pair][0]):
            ruled[pair] = record

    def describe(record):
        gap, length, widths, (x, y), first, second, (axis, start, end) = record
        return (f"{um(gap):.2f} um between {first} and {second} at ({um(x):.2f}, {um(y):.2f}), "
                f"{um(widths[0]):.2f} and {um(widths[1]):.2f} um wide, side by side for {um(length):.2f} um "
                f"({axis} {um(start):.2f} to {um(end):.2f})")

    wide_shapes = sum(1 for shape in shapes if not shape.wide_edges.is_empty())
    violations = sorted(record for record in ruled.values() if record[0] < space)
    worst = min(ruled.values(), default=None)
    judge(not violations, "wide-line spacing",
          f"{len(ruled)} pairs with a shape wider than {WIDE_UM:g} um over a run of more than {RUN_UM:g} um "
          f"({wide_shapes} of {len(shapes)} shapes are that wide), {len(violations)} closer than {SPACING_UM:g} um; "
          + (f"worst {describe(worst)}" if worst else f"no such pair within {SEARCH_UM:g} um"))
    nearest = min(closest.values(), default=None)
    print(f"INFO  closest pair over a run of more than {RUN_UM:g} um, whatever its width: "
          + (describe(nearest) if nearest else f"none within {SEARCH_UM:g} um"))
    for record in violations[1:10]:
        print(f"INFO  also {describe(record)}")
    print(f"{args.layer}: {'spacing met' if not failed else f'{failed} items failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
