#!/usr/bin/env python3
"""Cell counts of a gate netlist, with and without buffers."""

import re
import sys
from collections import Counter
from pathlib import Path

BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")


def main():
    path, top = sys.argv[1], sys.argv[2]
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    body = text[start.end():text.find("endmodule", start.end())]
    masters = Counter(match.group(1) for match in
                      re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
                      if match.group(1) not in ("module", "input", "output", "inout", "wire"))
    cells = sum(masters.values())
    buffers = sum(count for master, count in masters.items() if BUFFERS.match(master))
    flops = sum(count for master, count in masters.items() if re.match(r"^sg13g2_s?df", master))
    # the kit's clock gates count as cells, and apart
    clock_gates = sum(count for master, count in masters.items() if re.match(r"^sg13g2_s?lgcp", master))
    macros = {master: count for master, count in masters.items() if not master.startswith("sg13g2_")}
    print(f"cells {cells}")
    print(f"buffers {buffers}")
    print(f"cells_without_buffers {cells - buffers}")
    print(f"flops {flops}")
    print(f"clock_gates {clock_gates}")
    for master, count in sorted(macros.items()):
        print(f"macro {master} {count}")


if __name__ == "__main__":
    main()
