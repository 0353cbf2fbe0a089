#!/usr/bin/env python3
"""Measure each minimum-area marker of a DRC report on the project's own stream.

    $PYTHON_EXE scripts/drc_marker_areas.py REPORT.lyrdb --gds build/fornax_feb/final/fornax_feb.gds

For every marker of a metal area rule (Metal1 to Metal5, rules M1.d to M5.d), the script merges that
metal's shapes of the whole hierarchy in a window round the marker, takes each merged polygon that
touches the marker, and holds its area to the rule's limit, read from the rule's description in the
report ("... area (um2) = 0.144"). One line per marker; it exits 1 when a polygon is below its
limit, when a marker touches no polygon, when a marker belongs to any other rule, or when an input
cannot be read. It needs the klayout module.
"""

import argparse
import re
import sys
from pathlib import Path

# the kit's GDS layer of each metal named by an area rule (drawing datatype 0)
METAL_LAYERS = {"M1": 8, "M2": 10, "M3": 30, "M4": 50, "M5": 67}
WINDOW_UM = 5.0


def read_report(path):
    text = Path(path).read_text()
    limits = {}
    for category in re.findall(r"<category>(.*?)</category>", text, re.S):
        name = re.search(r"<name>'?([^<']*)'?</name>", category)
        description = re.search(r"<description>([^<]*)</description>", category)
        if name and description:
            limit = re.search(r"area[^=]*=\s*([0-9.]+)", description.group(1))
            if limit:
                limits[name.group(1)] = float(limit.group(1))
    markers = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        value = re.search(r"<value>polygon: \(([^)]*)\)</value>", item)
        if not category or not value:
            raise ValueError(f"unread marker: {item.strip()[:120]}")
        points = [tuple(map(float, pair.split(","))) for pair in value.group(1).split(";")]
        markers.append((category.group(1), points))
    return limits, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="a KLayout marker database")
    parser.add_argument("--gds", required=True, help="the stream to measure")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"FAIL  inputs: {error}")
        return 1
    try:
        limits, markers = read_report(args.report)
        if not Path(args.gds).is_file():
            raise ValueError(f"no stream at {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  inputs: {error}")
        return 1
    if not markers:
        print(f"FAIL  inputs: no marker in {args.report}")
        return 1

    top = layout.top_cell()
    failed = 0
    for rule, points in markers:
        match = re.fullmatch(r"(M[1-5])\.d", rule)
        if not match or rule not in limits:
            print(f"FAIL  {rule}: not a metal area rule with a limit in the report")
            failed += 1
            continue
        layer = layout.find_layer(METAL_LAYERS[match.group(1)], 0)
        marker = db.DPolygon([db.DPoint(x, y) for x, y in points]).to_itype(layout.dbu)
        box = marker.bbox().enlarged(int(WINDOW_UM / layout.dbu))
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, layer, box, False)) if layer is not None \
            else db.Region()
        shapes.merge()
        touching = [poly for poly in shapes.each() if poly.bbox().overlaps(marker.bbox())
                    and not (db.Region(poly) & db.Region(marker)).is_empty()]
        x, y = points[0]
        if not touching:
            print(f"FAIL  {rule} at ({x:.3f}, {y:.3f}): no {match.group(1)} shape there in the stream")
            failed += 1
            continue
        for poly in touching:
            area = poly.area() * layout.dbu ** 2
            verdict = "PASS" if area >= limits[rule] - 1e-9 else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict}  {rule} at ({x:.3f}, {y:.3f}): merged {match.group(1)} polygon of "
                  f"{area:.4f} um2 in the stream against {limits[rule]} um2")
    print(f"{len(markers)} markers, {failed} failing in the stream")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
