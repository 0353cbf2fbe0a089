#!/usr/bin/env python3
"""Copy of a netlist for eqcheck with some output ports taken off (their nets stay as wires)."""

import re
import sys
from pathlib import Path


def main():
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    text = Path(source).read_text()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_netlist: no output {port} in {source}")
    Path(target).write_text(text)


if __name__ == "__main__":
    main()
