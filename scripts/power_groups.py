#!/usr/bin/env python3
"""Workload power by group, before and after, from sign-off's power instance tables.

    power_groups.py --level NAME --before A/power/instances.tsv --after B/power/instances.tsv
                    [--blocks feb_lane --block-before A2/report.json --block-after B2/report.json]

Each table row is one instance with its internal, switching, leakage and total power in watts.
The groups:

- flip-flops: the kit's flip-flop cells (sg13g2_*df*);
- clock tree and gates: the clock gates (sg13g2_*lgcp*) and every cell whose instance name starts
  with "clk" (the tree builder's clkbuf_* and clkload*, the trunk's clk_* buffers, the memories'
  clkbuf_memory_* and the balance step's clkdly_* delay cells);
- memories: the kit's SRAM macros (RM_IHPSG13_*), whose power comes from their typical-corner
  Liberty alone and is marked as an estimate;
- other logic: every other standard cell;
- hardened blocks: instances of the named block, which the table gives as zero; their power is
  the block's own sign-off run's (report.json's power_mw) times the number of instances.

Prints a reStructuredText table in mW and fails on a missing file, an unreadable row, a table
without instances, or a block that the table holds but whose report is not given.
"""
import argparse
import csv
import json
import re
import sys

GROUPS = ["flip-flops", "clock tree and gates", "memories (estimate)", "other logic"]


def group_of(instance, cell):
    leaf = re.split(r"[./]", instance)[-1]
    if re.match(r"sg13g2_\w*lgcp", cell):
        return "clock tree and gates"
    if re.match(r"sg13g2_\w*df", cell):
        return "flip-flops"
    if leaf.startswith("clk") and cell.startswith("sg13g2_"):
        return "clock tree and gates"
    if cell.startswith("RM_IHPSG13_"):
        return "memories (estimate)"
    if cell.startswith("sg13g2_"):
        return "other logic"
    return None


def read_table(path, blocks):
    totals = {group: 0.0 for group in GROUPS}
    counts = {group: 0 for group in GROUPS}
    block_count = {block: 0 for block in blocks}
    rows = 0
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: {path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"power_groups: {path}: unreadable row {row}")
            instance, cell = row[0], row[1]
            try:
                total = float(row[5])
            except ValueError:
                sys.exit(f"power_groups: {path}: unreadable power in row {row}")
            rows += 1
            if cell in blocks:
                block_count[cell] += 1
                continue
            group = group_of(instance, cell)
            if group is None:
                sys.exit(f"power_groups: {path}: no group for cell {cell} ({instance})")
            totals[group] += total * 1e3
            counts[group] += 1
    if not rows:
        sys.exit(f"power_groups: {path}: no instances")
    return totals, counts, block_count


def block_power(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"power_groups: {path}: {error}")
    figures = report.get("figures", report)
    if "power_mw" not in figures:
        sys.exit(f"power_groups: {path}: no power_mw")
    return float(figures["power_mw"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--block-before", nargs="*", default=[])
    parser.add_argument("--block-after", nargs="*", default=[])
    args = parser.parse_args()
    if len(args.block_before) != len(args.blocks) or len(args.block_after) != len(args.blocks):
        sys.exit("power_groups: give a report before and after for each block")

    columns = []
    for path, reports in ((args.before, args.block_before), (args.after, args.block_after)):
        totals, counts, block_count = read_table(path, args.blocks)
        for block, report in zip(args.blocks, reports):
            if not block_count[block]:
                sys.exit(f"power_groups: {path} holds no instance of {block}")
            totals[f"{block_count[block]} x {block}"] = block_count[block] * block_power(report)
            counts[f"{block_count[block]} x {block}"] = block_count[block]
        columns.append((totals, counts))

    names = list(columns[0][0])
    for name in columns[1][0]:
        if name not in names:
            names.append(name)
    lines = [".. list-table::", "   :header-rows: 1", "", f"   * - ``{args.level}``", "     - before (mW)",
             "     - instances", "     - after (mW)", "     - instances", "     - change (mW)"]
    sums = [0.0, 0.0]
    for name in names:
        values = [column[0].get(name, 0.0) for column in columns]
        counts = [column[1].get(name, 0) for column in columns]
        sums = [sums[0] + values[0], sums[1] + values[1]]
        lines += [f"   * - {name}", f"     - {values[0]:.2f}", f"     - {counts[0]:,}", f"     - {values[1]:.2f}",
                  f"     - {counts[1]:,}", f"     - {values[1] - values[0]:+.2f}"]
    lines += ["   * - total", f"     - {sums[0]:.2f}", "     -", f"     - {sums[1]:.2f}", "     -",
              f"     - {sums[1] - sums[0]:+.2f}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
