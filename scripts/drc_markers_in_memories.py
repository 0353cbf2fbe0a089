#!/usr/bin/env python3
"""Place every marker of a DRC report against the kit's single-port memories inside the lanes.

    python3 scripts/drc_markers_in_memories.py REPORT.lyrdb --top-def build/fornax_feb/final/fornax_feb.def \
        --lane-def build/feb_lane/final/feb_lane.def --memory-lef $PDK_ROOT/.../RM_IHPSG13_1P_512x32_c2_bm_bist.lef

Prints one line for each rule with its count of markers inside and outside the memories, and exits 1
when a marker lies outside them or an input cannot be read.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MEMORY = "RM_IHPSG13_1P_512x32_c2_bm_bist"


def memory_boxes(top_def, lane_def, memory_lef):
    lef = Path(memory_lef).read_text()
    size = re.search(rf"MACRO {MEMORY}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", lef, re.S)
    lane = Path(lane_def).read_text()
    top = Path(top_def).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", lane)
    memories = re.findall(rf"{MEMORY} \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", lane)
    lanes = re.findall(r"- (\S+) feb_lane \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", top)
    if not size or not units or not memories or not lanes:
        raise ValueError("no memory size, units, memory or lane placement found")
    width, height = map(float, size.groups())
    scale = float(units.group(1))
    boxes = []
    for name, lane_x, lane_y, lane_orient in lanes:
        if lane_orient != "N":
            raise ValueError(f"{name} is placed {lane_orient}; only N is handled")
        for x, y, orient in memories:
            across, up = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
            left = (int(lane_x) + int(x)) / scale
            bottom = (int(lane_y) + int(y)) / scale
            boxes.append((left, bottom, left + across, bottom + up))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="a KLayout marker database")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--memory-lef", required=True)
    args = parser.parse_args()

    try:
        boxes = memory_boxes(args.top_def, args.lane_def, args.memory_lef)
        text = Path(args.report).read_text()
    except (OSError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    items = re.findall(r"<item>(.*?)</item>", text, re.S)
    inside, outside = Counter(), Counter()
    for item in items:
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        point = re.search(r"<value>[a-z-]*: ?\(?(-?[0-9.]+),(-?[0-9.]+)", item)
        if not category or not point:
            print(f"FAIL  unread marker: {item.strip()[:120]}")
            return 1
        x, y = map(float, point.groups())
        hit = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)
        (inside if hit else outside)[category.group(1)] += 1

    for rule in sorted(set(inside) | set(outside)):
        verdict = "FAIL" if outside[rule] else "PASS"
        print(f"{verdict}  {rule}: {inside[rule]} markers inside the {len(boxes)} memories, {outside[rule]} outside")
    print(f"{len(items)} markers, {sum(outside.values())} outside the memories")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
