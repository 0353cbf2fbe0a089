#!/usr/bin/env python3
"""Measure the space around the clock trunk's wires in a streamed layout.

    python3 scripts/check_trunk_spacing.py build/fornax_feb/final/fornax_feb.gds \
        --map $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map --nets build/checks/trunk.nets

The nets file, from flow/check_trunk.tcl, lists the trunk's nets, their pins and the spacing each
layer needs. Within 3 um of a pin the router tapers the wire to the default rule, so places there are
counted apart and not judged.
The routed wires of those nets must keep that spacing to every shape of another net on their layer.
Each item prints one line, PASS or FAIL, and the script exits 1 if any fails or an input cannot be read.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

NET_PROPERTY = 1
PIN_REACH_UM = 3.0
PURPOSES = {"NET", "SPNET", "PIN", "LEFPIN", "VIA", "FILL"}


def read_nets(path):
    layers, nets, pins = {}, [], []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "layer":
            layers[words[1]] = float(words[2])
        elif len(words) == 2 and words[0] == "net":
            nets.append(words[1])
        elif len(words) == 5 and words[0] == "pin":
            pins.append(tuple(float(word) for word in words[1:]))
        elif words:
            raise ValueError(f"{path}: cannot read '{line}'")
    if not layers or not nets or not pins:
        raise ValueError(f"{path} lists no trunk layers, nets or pins")
    return layers, nets, pins


def near_pin(pins, x, y):
    return any(x0 - PIN_REACH_UM <= x <= x1 + PIN_REACH_UM and y0 - PIN_REACH_UM <= y <= y1 + PIN_REACH_UM
               for x0, y0, x1, y1 in pins)


def layer_numbers(map_path, name):
    numbers = set()
    for line in Path(map_path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == name and PURPOSES & set(words[1].split(",")):
            numbers.add((int(words[2]), int(words[3])))
    if not numbers:
        raise ValueError(f"{map_path} has no drawn layer for {name}")
    return sorted(numbers)


def net_of(shape):
    net = shape.property(NET_PROPERTY)
    return None if net is None else str(net)


def trunk_wires(layout, indexes, trunk):
    """The routed wires of the trunk's nets, which lie in the top cell."""
    wires = {net: db.Region() for net in trunk}
    for index in indexes:
        for shape in layout.top_cell().shapes(index).each():
            if net_of(shape) in wires and (shape.is_box() or shape.is_polygon() or shape.is_path()):
                wires[net_of(shape)].insert(shape.polygon)
    return wires


def neighbours(layout, indexes, box, net):
    """Shapes of other nets near a box, and shapes that carry no net."""
    others, loose, names = db.Region(), db.Region(), []
    for index in indexes:
        shapes = layout.top_cell().begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                owner = net_of(shape)
                if owner is None:
                    loose.insert(shape.polygon.transformed(shapes.trans()))
                elif owner != net:
                    others.insert(shape.polygon.transformed(shapes.trans()))
                    names.append((shape.polygon.transformed(shapes.trans()), owner))
            shapes.next()
    return others, loose.merged(), names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", help="the streamed layout, with the nets' names as shape properties")
    parser.add_argument("--map", required=True, help="the kit's layer map of the layout's stream")
    parser.add_argument("--nets", required=True, help="the trunk's nets and the spacing of each layer")
    args = parser.parse_args()

    try:
        layers, trunk, pins = read_nets(args.nets)
        numbers = {layer: layer_numbers(args.map, layer) for layer in layers}
        if not Path(args.gds).is_file():
            raise OSError(f"no layout at {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    failed = 0
    at_pins = 0
    found = set()
    summary, closest, places = [], None, []
    for layer, spacing in layers.items():
        indexes = [index for index in (layout.find_layer(*number) for number in numbers[layer]) if index is not None]
        need = round(spacing / layout.dbu)
        close = 0
        pieces = 0
        for net, region in trunk_wires(layout, indexes, trunk).items():
            if region.is_empty():
                continue
            found.add(net)
            for polygon in region.merged().each():
                pieces += 1
                wire = db.Region(polygon)
                others, loose, names = neighbours(layout, indexes, polygon.bbox().enlarged(need, need), net)
                # shapes without a net that touch the wire (vias, pins) are its own
                foreign = others + loose.not_interacting(wire)
                for pair in wire.separation_check(foreign, need).each():
                    distance = pair.distance() * layout.dbu
                    center = pair.bbox().center()
                    if near_pin(pins, center.x * layout.dbu, center.y * layout.dbu):
                        at_pins += 1
                        continue
                    close += 1
                    touching = db.Region(pair.second.bbox().enlarged(1, 1))
                    other = next((owner for polygon, owner in names
                                  if not db.Region(polygon).interacting(touching).is_empty()), "a shape without a net")
                    places.append((distance, layer, net, other, center.x * layout.dbu, center.y * layout.dbu))
                    if closest is None or distance < closest[0]:
                        closest = (distance, layer, net, (center.x * layout.dbu, center.y * layout.dbu))
        summary.append(f"{layer} {close} places on {pieces} wire pieces (needs {spacing:.2f} um)")
        failed += close

    missing = [net for net in trunk if net not in found]
    nets_ok = not missing
    print(f"{'PASS' if nets_ok else 'FAIL'}  trunk in the stream: {len(found)} of {len(trunk)} trunk nets have wires "
          "named in the stream" + (f"; none for {' '.join(missing[:5])}" if missing else ""))
    detail = "; ".join(summary)
    if closest:
        distance, layer, net, (x, y) = closest
        detail += f"; closest {distance:.3f} um from {net} on {layer} at ({x:.2f}, {y:.2f})"
    print(f"{'PASS' if not failed else 'FAIL'}  trunk spacing: {failed} places where another net's shape comes "
          f"closer than twice the minimum spacing ({at_pins} more within {PIN_REACH_UM:.0f} um of a pin, "
          f"not judged); {detail}")
    for distance, layer, net, other, x, y in sorted(places)[:20]:
        print(f"INFO  close: {distance:.3f} um from {net} to {other} on {layer} at ({x:.2f}, {y:.2f})")
    if len(places) > 20:
        print(f"INFO  close: {len(places) - 20} more")
    return 1 if failed or not nets_ok else 0


if __name__ == "__main__":
    sys.exit(main())
