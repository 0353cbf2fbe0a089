#!/usr/bin/env python3
"""Decoupling capacitance of the kit's decap cells in the final DEFs (make decap-report).

Neither the kit's Liberty nor its LEF states a capacitance for sg13g2_decap_4 and sg13g2_decap_8,
so each cell's small-signal capacitance between VDD and VSS is simulated: the cell's transistors as
the kit's CDL netlist gives them, the kit's typical MOS models, 1.2 V across the cell, an AC
analysis at 100 MHz. The counts come from each DEF's COMPONENTS. Fails on a missing input, a
failed simulation or an unparsed line."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")


def fail(text):
    sys.exit(f"decap_capacitance: {text}")


def subckts(cdl):
    text = Path(cdl).read_text()
    result = {}
    for cell in CELLS:
        match = re.search(rf"^\.SUBCKT {cell} (.*?)^\.ENDS", text, re.S | re.M | re.I)
        if not match:
            fail(f"no subcircuit {cell} in {cdl}")
        lines = []
        for line in match.group(0).splitlines():
            if line.startswith("*"):
                continue
            # the kit's transistors are subcircuits in its models, and m=1 is their default
            line = re.sub(r"^M", "XM", line)
            lines.append(re.sub(r"\s+m=1\b", "", line))
        result[cell] = "\n".join(lines)
    return result


def simulate(ngspice_dir, cdl, volts, freq):
    bodies = subckts(cdl)
    with tempfile.TemporaryDirectory() as folder:
        Path(folder, ".spiceinit").write_text(f"osdi {ngspice_dir}/osdi/psp103.osdi\n")
        deck = [f"* decap cells at {volts} V, {freq:g} Hz", f".lib {ngspice_dir}/models/cornerMOSlv.lib mos_tt"]
        deck += [bodies[cell] for cell in CELLS]
        for index, cell in enumerate(CELLS):
            deck += [f"V{index} n{index} 0 DC {volts} AC 1", f"X{index} n{index} 0 {cell}"]
        deck += [".control", f"ac lin 1 {freq:g} {freq:g}"]
        deck += [f"print -imag(i(V{index}))/(2*pi*{freq:g})" for index in range(len(CELLS))]
        deck += [".endc", ".end"]
        Path(folder, "decap.sp").write_text("\n".join(deck) + "\n")
        run = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=folder, capture_output=True, text=True,
                             timeout=300, env=dict(os.environ, HOME=folder))
        values = [float(v) for v in re.findall(r"^\S+ = ([-+0-9.eE]+)$", run.stdout, re.M)]
        if run.returncode != 0 or len(values) != len(CELLS):
            fail(f"simulation failed (status {run.returncode}):\n{run.stdout[-800:]}{run.stderr[-800:]}")
    return dict(zip(CELLS, values))


def count(def_file):
    text = Path(def_file).read_text()
    block = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        fail(f"no COMPONENTS in {def_file}")
    masters = re.findall(r"^\s*- \S+ (\S+)", block.group(1), re.M)
    if not masters:
        fail(f"no components read in {def_file}")
    return {cell: masters.count(cell) for cell in CELLS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cdl", required=True)
    parser.add_argument("--ngspice", required=True, help="the kit's libs.tech/ngspice folder")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--copies", nargs=2, action="append", metavar=("NAME", "N"), default=[])
    args = parser.parse_args()
    farads = simulate(args.ngspice, args.cdl, 1.2, 100e6)
    for cell in CELLS:
        if not 1e-16 < farads[cell] < 1e-12:
            fail(f"{cell}: {farads[cell]} F is not a cell's capacitance")
        print(f"{cell}: {farads[cell] * 1e15:.2f} fF (typical models, 1.2 V, 100 MHz)")
    copies = {name: int(n) for name, n in args.copies}
    total = 0.0
    for name, def_file in args.level:
        counts = count(def_file)
        level = sum(counts[cell] * farads[cell] for cell in CELLS)
        n = copies.get(name, 1)
        total += n * level
        print(f"{name}: " + ", ".join(f"{counts[cell]} {cell}" for cell in CELLS)
              + f"; {level * 1e12:.1f} pF" + (f", {n} copies" if n > 1 else ""))
    print(f"block: {total * 1e9:.2f} nF")


if __name__ == "__main__":
    main()
