#!/usr/bin/env python3
import argparse
import shutil
import sys
from collections import Counter

import klayout.db as db


class GdsError(Exception):
    pass


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"{path} cannot be read ({error})") from None
    return layout


def only_top(layout, path, name):
    names = [cell.name for cell in layout.top_cells()]
    if names != [name]:
        raise GdsError(f"{path}: top cells are {names}, not {name} alone")
    return layout.top_cell()


def own_content(layout, cell):
    content = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            geometry = shape.text if shape.is_text() else shape.polygon
            content[(info.layer, info.datatype, str(geometry))] += 1
    for instance in cell.each_inst():
        content[("instance", layout.cell(instance.cell_index).name, str(instance.cplx_trans))] += 1
    return content


# every cell below and including name, by name, with its own shapes and instances counted
def hierarchy(layout, name):
    cell = layout.cell(name)
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        found[child.name] = own_content(layout, child)
    return found


def is_empty(layout, name):
    cell = layout.cell(name)
    return cell is None or cell.is_empty()


# every shape and instance of the block's cells is in the top's copy of them. The top's copy may
# hold more where the stream merged cells of one name from several files, as it does with the
# library cells that the block's GDS carries: those are counted, and told by layer
def compare(block, merged, block_name):
    missing = sorted(set(block) - set(merged))
    if missing:
        raise GdsError(f"{block_name} in the top lacks {len(missing)} cells of the block's own GDS, "
                       f"such as {missing[:5]}")
    lost = sorted(name for name in block if set(block[name]) - set(merged[name]))
    if lost:
        raise GdsError(f"{block_name} in the top lacks shapes or instances of the block's own GDS in "
                       f"{len(lost)} cells, such as {lost[:5]}")
    extra = {}
    for name in block:
        for key in set(merged[name]) - set(block[name]):
            extra.setdefault(name, set()).add("instance" if key[0] == "instance" else f"{key[0]}/{key[1]}")
    repeated = sorted(name for name in block if any(merged[name][key] > count for key, count in block[name].items()))
    return extra, repeated


def placements(layout, top, block_name):
    return sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name == block_name)


def merge(top_layout, block_path, block_name):
    # the empty block cell is made a ghost cell, which the reader fills from the block's GDS, while
    # cells that the top already holds, such as the standard cells, are kept as they are
    top_layout.cell(block_name).ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    top_layout.read(block_path, options)


def main():
    parser = argparse.ArgumentParser(description="checks a level's GDS for the hand-off and merges a block "
                                     "into the top where the stream left it empty")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="name of the hardened block placed in the top")
    parser.add_argument("--block-gds")
    parser.add_argument("--placements", type=int, default=0, help="copies of the block in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = load(args.gds)
        top = only_top(layout, args.gds, args.top)
        if top.is_empty():
            raise GdsError(f"{args.gds}: {args.top} is empty")
        if not args.block:
            shutil.copyfile(args.gds, args.out)
            print("copied")
            return 0

        found = placements(layout, top, args.block)
        if found != args.placements:
            raise GdsError(f"{args.gds}: {found} placements of {args.block}, not {args.placements}")
        block_layout = load(args.block_gds)
        only_top(block_layout, args.block_gds, args.block)
        block = hierarchy(block_layout, args.block)
        if is_empty(layout, args.block):
            merge(layout, args.block_gds, args.block)
            extra, repeated = compare(block, hierarchy(layout, args.block), args.block)
            layout.write(args.out)
            print("merged")
        else:
            extra, repeated = compare(block, hierarchy(layout, args.block), args.block)
            shutil.copyfile(args.gds, args.out)
            print("copied")
        print(f"gds: {args.top} places {args.block} {found} times, and its {len(block)} cells hold the shapes "
              f"and instances of {args.block_gds}", file=sys.stderr)
        for name, layers in sorted(extra.items()):
            print(f"gds: note: {name} holds more in the top than in the block, on {' '.join(sorted(layers))}",
                  file=sys.stderr)
        if repeated:
            print(f"gds: note: {len(repeated)} of the block's cells hold some shapes or instances more than once "
                  f"in the top, such as {' '.join(repeated[:3])}", file=sys.stderr)
    except GdsError as error:
        print(f"gds: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
