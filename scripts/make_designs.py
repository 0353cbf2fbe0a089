#!/usr/bin/env python3
"""Write designs/fornax_feb.json and designs/feb_lane.json from the files in rtl/ and tb/.

Run it from the repository's root after adding or removing an RTL or testbench file:

    python3 scripts/make_designs.py          # rewrite both files
    python3 scripts/make_designs.py --check  # fail if either file is out of date
"""

import argparse
import json
import re
import sys
from pathlib import Path

TOP = "fornax_feb"
LANE = "feb_lane"
LANE_INSTANCE = "dut.u_lane0"
BENCH_TOP = "fornax_feb_tb"
KIT_MACRO = re.compile(r"\b(RM_IHPSG13_\w+)\s+\w+\s*\(")

CLOCKS = [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0},
]
PLUSARGS = [
    "+test=workload",
    "+test=collide_down",
    "+test=strong_late",
    "+test=half_bin",
    "+test=slot_order",
    "+test=malformed",
    "+test=early_release",
    "+test=missing_up",
    "+test=claim_expiry",
    "+test=resets",
    "+test=regs",
    "+test=mbist",
]
JTAG_REFERENCE = "JTAG-Interface: Überblick über Aufbau, Funktion und Nutzung"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Source:
    def __init__(self, path):
        self.path = path
        self.text = strip_comments(path.read_text())
        self.modules = re.findall(r"^\s*module\s+(\w+)", self.text, re.M)
        self.packages = re.findall(r"^\s*package\s+(\w+)", self.text, re.M)
        self.macros = set(KIT_MACRO.findall(self.text))

    def uses_module(self, name):
        pattern = r"^\s*%s\b\s*(#\s*\(|[A-Za-z_]\w*\s*\()" % re.escape(name)
        return re.search(pattern, self.text, re.M) is not None

    def uses_package(self, name):
        return re.search(r"\b%s::" % re.escape(name), self.text) is not None


def read_sources(folder):
    return [Source(path) for path in sorted(Path(folder).glob("*.sv"))]


def closure(root, sources):
    """The files that define root and everything it instantiates or imports, packages first."""
    defines = {}
    for source in sources:
        for name in source.modules + source.packages:
            if name in defines:
                sys.exit(f"make_designs: {name} is defined in {defines[name].path} and {source.path}")
            defines[name] = source
    if root not in defines:
        sys.exit(f"make_designs: no file defines {root}")
    needed = []
    queue = [defines[root]]
    while queue:
        source = queue.pop()
        if source in needed:
            continue
        needed.append(source)
        for name, other in defines.items():
            if other is source or other in needed:
                continue
            if name in other.packages and source.uses_package(name):
                queue.append(other)
            elif name in other.modules and source.uses_module(name):
                queue.append(other)
    return order(needed)


def order(sources):
    """Packages ahead of their users, then the rest by name."""
    packages = [source for source in sources if source.packages]
    ordered = []
    while packages:
        for source in packages:
            waits = [other for other in packages if other is not source
                     and any(source.uses_package(name) for name in other.packages)]
            if not waits:
                ordered.append(source)
                packages.remove(source)
                break
        else:
            sys.exit("make_designs: packages import each other in a loop")
    rest = sorted((source for source in sources if not source.packages), key=lambda source: source.path.name)
    return ordered + rest


def names(sources):
    return [source.path.as_posix() for source in sources]


def kit_macros(sources):
    return sorted(set().union(*(source.macros for source in sources)))


def design(top, files, macros, bench, flow):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": CLOCKS if top == TOP else CLOCKS[:1],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "hresetn", "active": "low", "sync": False},
                        {"port": "trst_n", "active": "low", "sync": False}] if top == TOP else [],
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/feb_model.py",
        "macros": macros,
        "platform": "ihp-sg13g2",
        "flow": flow,
        "goal": None,
        "lineage": {"kind": "own", "documents": [JTAG_REFERENCE] if top == TOP else []},
    }


def build():
    rtl = read_sources("rtl")
    bench_sources = read_sources("tb")
    top_files = closure(TOP, rtl)
    lane_files = closure(LANE, rtl)
    unused = sorted(set(source.path.name for source in rtl) - set(source.path.name for source in top_files))
    if unused:
        sys.exit("make_designs: rtl files that the top never reaches: " + ", ".join(unused))
    bench_files = closure(BENCH_TOP, bench_sources + rtl)
    bench_only = [source for source in bench_files if source.path.parts[0] == "tb"]
    data = ["tests/cases"] if Path("tests/cases").is_dir() else []

    top_bench = {"top": BENCH_TOP, "files": names(bench_only), "inc": [], "data": data,
                 "seconds": 40, "plusargs": PLUSARGS}
    lane_bench = {"top": BENCH_TOP, "instance": LANE_INSTANCE,
                  "files": names([source for source in top_files if source not in lane_files] + bench_only),
                  "inc": [], "data": data, "seconds": 40, "plusargs": PLUSARGS}

    return {
        TOP: design(TOP, names(top_files), kit_macros(top_files) + [LANE], top_bench, flow(TOP)),
        LANE: design(LANE, names(lane_files), kit_macros(lane_files), lane_bench, flow(LANE)),
    }


def flow(level):
    config = Path(f"flow/{level}/config.mk")
    return {"config": config.as_posix() if config.exists() else None, "sdc": [f"constraints/{level}_func.sdc"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    args = parser.parse_args()

    stale = []
    for name, content in build().items():
        path = Path("designs") / f"{name}.json"
        text = json.dumps(content, indent=2, ensure_ascii=False) + "\n"
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.as_posix())
        else:
            path.write_text(text)
            print(f"wrote {path}: {len(content['files'])} rtl files, {len(content['bench']['files'])} bench files")
    if stale:
        sys.exit("make_designs: out of date, run python3 scripts/make_designs.py: " + ", ".join(stale))


if __name__ == "__main__":
    main()
