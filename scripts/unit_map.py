#!/usr/bin/env python3
"""Picture of the top's placement by unit (make check-claim-place): the lanes and ring memories as
outlines, and each cell of the claim table, the dispatcher, the ring writer and the result packer
in its own colour, the rest in grey. Needs the klayout module ($PYTHON_EXE)."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from claim_place import read_def  # noqa: E402

UNITS = [("u_claim_table.", 0xE03030), ("u_dispatcher.", 0x30C030), ("u_ring_writer.", 0x3070F0),
         ("u_result_packer.", 0xE0A000)]
OTHER = 0x505050
CELL = 8.0


def sizes(lefs):
    result = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                result[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros (lane, memories)")
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not die or not units:
        sys.exit("unit_map: no DIEAREA or UNITS in the DEF")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) / scale for v in die.groups())
    macro_sizes = sizes(args.lef)
    cells = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("map")
    layers = {}

    def layer(colour):
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        return layers[colour]

    outline = layer(0xFFFFFF)
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    counts = {}
    for name, (master, x, y, orient) in cells.items():
        if master in macro_sizes and not master.startswith("sg13g2_"):
            w, h = macro_sizes[master]
            if orient in ("E", "W", "FE", "FW", "R90", "R270"):
                w, h = h, w
            top.shapes(outline).insert(db.DBox(x, y, x + w, y + h))
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
            continue
        colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
        counts[colour] = counts.get(colour, 0) + 1
        top.shapes(layer(colour)).insert(db.DBox(x, y, x + CELL, y + CELL))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    cellview = view.create_layout(True)
    view.cellview(cellview).layout().assign(layout)
    view.cellview(cellview).cell_name = "map"
    for colour, number in sorted(layers.items(), key=lambda item: item[1]):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@{cellview + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if colour == 0xFFFFFF else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 1400, int(1400 * (y1 - y0) / (x1 - x0)) + 10)
    for prefix, colour in UNITS:
        print(f"{prefix[:-1]}: {counts.get(colour, 0)} cells, colour #{colour:06x}")
    print(f"other cells: {counts.get(OTHER, 0)}, grey")


if __name__ == "__main__":
    main()
