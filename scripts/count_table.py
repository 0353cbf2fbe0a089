#!/usr/bin/env python3
"""Table of cell counts for the claim table's sizes: four lanes and the top's own cells after
synthesis, with buffers and without, against the planned 81,000 (make count-entries).

usage: count_table.py --lane LANE_COUNT N=TOP_COUNT ...
Each count file is flow/cell_count.py's output. Fails on a missing or unparsed file."""

import argparse
import sys
from pathlib import Path

PLAN = 81000


def read(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "buffers", "cells_without_buffers", "flops", "clock_gates"):
            figures[words[0]] = int(words[1])
        elif words and words[0] == "macro" and len(words) == 3:
            continue
        else:
            sys.exit(f"count_table: unparsed line in {path}: {line!r}")
    for key in ("cells", "cells_without_buffers"):
        if key not in figures:
            sys.exit(f"count_table: {path} has no {key} line")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("tops", nargs="+")
    args = parser.parse_args()
    lane = read(args.lane)
    rows = []
    for item in args.tops:
        entries, _, path = item.partition("=")
        if not entries.isdigit() or not path:
            sys.exit(f"count_table: expected N=FILE, got {item!r}")
        top = read(path)
        total = 4 * lane["cells"] + top["cells"]
        bare = 4 * lane["cells_without_buffers"] + top["cells_without_buffers"]
        rows.append((int(entries), top, total, bare))
    rows.sort(key=lambda row: row[0])
    print(f"lane {lane['cells']} ({lane['cells_without_buffers']} without buffers)")
    print("entries top_cells top_without_buffers total total_without_buffers off_plan")
    for entries, top, total, bare in rows:
        print(f"{entries} {top['cells']} {top['cells_without_buffers']} {total} {bare} {total - PLAN:+d}")
    best = min(rows, key=lambda row: (abs(row[2] - PLAN), row[0]))
    print(f"nearest {best[0]} {best[2]} {best[2] - PLAN:+d}")


if __name__ == "__main__":
    main()
