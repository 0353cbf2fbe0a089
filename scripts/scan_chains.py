#!/usr/bin/env python3
"""Trace the scan chains of the final netlists from each scan_out bit back to its scan_in bit.

    python3 scripts/scan_chains.py --top-netlist TOP.v --lane-netlist LANE.v --cells CELLS.v
        [--macros SRAM.v ...] [--top-log LOG] [--lane-log LOG] --out CHAINS.txt

A chain passes through scan flops (SCD to Q), buffers and inverters, and through the lane
instances from their scan_out pins to their scan_in pins. CHAINS.txt has one line a chain
(index, length, inversion, first and last flop) for the shift testbench. Each chain must reach its
own scan_in bit, lane n's chain k must sit on bit 8n+k, every flop of a chain must be clocked from
its chain's port, no chain may exceed 600 flops, and every scan flop must be on exactly one chain.
The lengths and end flops are compared with the chain lines of the stitch logs where they are
given. Prints PASS, NOTE and FAIL lines and exits 1 on any failure.
"""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
LONGEST = 600
STITCH_LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops, (\S+) to (\S+)\s*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def parse_range(words, position):
    """[msb:lsb] at words[position]; returns (msb, lsb, next position) or None."""
    if position + 4 < len(words) and words[position] == "[" and words[position + 2] == ":":
        msb = int(words[position + 1])
        lsb = int(words[position + 3])
        return msb, lsb, position + 5
    return None


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"FAIL cannot read {path}")
    with open(path) as handle:
        return handle.read()


def parse_ports(path):
    """the port directions and widths of every module of a model file"""
    modules = {}
    text = re.sub(r"//[^\n]*", " ", read_text(path))
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
        module = Module(name)
        for direction, width, names in re.findall(
                r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);", body):
            span = tuple(int(value) for value in re.findall(r"\d+", width)) if width else None
            for port in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                module.ports[port] = direction
                module.widths[port] = span
        modules[name] = module
    return modules


def parse_verilog(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"FAIL cannot read netlist {path}")
    with open(path) as handle:
        words = tokens(handle.read())
    try:
        modules = parse_modules(words)
    except (IndexError, ValueError) as error:
        raise SystemExit(f"FAIL cannot parse netlist {path}: it ends inside a statement ({error})")
    if not modules or words[-1] != "endmodule":
        raise SystemExit(f"FAIL cannot parse netlist {path}: it does not end with endmodule")
    return modules


def parse_modules(words):
    modules = {}
    position = 0
    current = None
    while position < len(words):
        word = words[position]
        if word == "module":
            current = Module(words[position + 1])
            modules[current.name] = current
            position = words.index(";", position) + 1
        elif word == "endmodule":
            current = None
            position += 1
        elif current is None:
            position += 1
        elif word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            end = words.index(";", position)
            statement = words[position + 1:end]
            index = 0
            width = None
            while index < len(statement):
                if statement[index] == "[":
                    width = (int(statement[index + 1]), int(statement[index + 3]))
                    index += 5
                    continue
                name = statement[index]
                if name not in (",", "logic", "wire", "reg", "signed"):
                    current.widths[name] = width
                    if word in ("input", "output", "inout"):
                        current.ports[name] = word
                index += 1
            position = end + 1
        elif word == "assign":
            end = words.index(";", position)
            equals = words.index("=", position)
            current.assigns.append((words[position + 1:equals], words[equals + 1:end]))
            position = end + 1
        elif word in ("specify", "primitive", "table"):
            closing = "end" + word
            position = words.index(closing, position) + 1
        elif (re.match(r"[A-Za-z_\\]", word) and position + 2 < len(words)
              and (words[position + 2] == "(" or words[position + 1] == "#")):
            position = parse_instance(current, words, position)
        else:
            position = words.index(";", position) + 1
    return modules


def parse_instance(module, words, position):
    cell = words[position]
    position += 1
    if words[position] == "#":
        depth = 0
        while True:
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = words[position]
    position += 2
    pins = {}
    while words[position] != ")":
        if words[position] == ",":
            position += 1
            continue
        if words[position] != ".":
            raise SystemExit(f"FAIL positional connection in {module.name}.{name} is not read")
        pin = words[position + 1]
        position += 3
        depth = 1
        start = position
        while depth:
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                depth -= 1
            position += 1
        pins[pin] = words[start:position - 1]
    module.instances.append((cell, name, pins))
    return words.index(";", position) + 1


def bits(module, expression):
    """the bits of a connection, most significant first, as net names or constants"""
    result = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if not re.search(r"[xXzZ]", digits) else 0
            width = int(size)
            result += [f"const:{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
            index += 1
            continue
        selection = parse_range(expression, index + 1)
        if selection:
            msb, lsb, index = selection
            step = -1 if msb >= lsb else 1
            result += [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
            continue
        if index + 2 < len(expression) and expression[index + 1] == "[" and expression[index + 3] == "]":
            result.append(f"{word}[{expression[index + 2]}]")
            index += 4
            continue
        width = module.widths.get(word)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            result += [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            result.append(word)
        index += 1
    return result


def pin_bits(cell_module, pin, count):
    width = cell_module.widths.get(pin) if cell_module else None
    if width:
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
    else:
        names = [pin] if count == 1 else [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]
    if len(names) != count:
        raise SystemExit(f"FAIL pin {pin} of {cell_module.name if cell_module else '?'} has {len(names)} bits, "
                         f"connected to {count}")
    return names


class Netlist:
    """drivers and connections of one module"""

    def __init__(self, module, library):
        self.module = module
        self.driver = {}
        self.connections = {}
        for cell, name, pins in module.instances:
            definition = library.get(cell)
            if definition is None:
                raise SystemExit(f"FAIL cell {cell} of {module.name}.{name} has no model")
            connected = {}
            for pin, expression in pins.items():
                nets = bits(module, expression)
                for pin_bit, net in zip(pin_bits(definition, pin, len(nets)), nets):
                    connected[pin_bit] = net
                    if definition.ports.get(pin) == "output":
                        if net in self.driver:
                            raise SystemExit(f"FAIL net {net} of {module.name} has two drivers")
                        self.driver[net] = (name, pin_bit)
            self.connections[name] = (cell, connected)
        for left, right in module.assigns:
            for target, source in zip(bits(module, left), bits(module, right)):
                self.driver[target] = ("assign", source)


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp_", cell) is not None


def trace(netlists, module_name, index, cache, limit=100000):
    """flops of one chain of a module from its scan_in end, its inversion, and the inner chains it takes"""
    key = (module_name, index)
    if key in cache:
        return cache[key]
    netlist = netlists[module_name]
    net = f"scan_out[{index}]"
    flops = []
    inverted = 0
    crossings = []
    for _ in range(limit):
        if net == f"scan_in[{index}]":
            result = (list(reversed(flops)), inverted, list(reversed(crossings)))
            cache[key] = result
            return result
        if net not in netlist.driver:
            if net.startswith("scan_in["):
                raise ChainError(f"{module_name} chain {index} reaches {net}")
            raise ChainError(f"{module_name} chain {index} is broken at net {net}: it has no driver")
        instance, pin = netlist.driver[net]
        if instance == "assign":
            net = pin
            continue
        cell, connected = netlist.connections[instance]
        if is_scan_flop(cell) and pin == "Q":
            flops.append(instance)
            net = connected.get("SCD")
        elif is_buffer(cell):
            net = connected.get("A")
        elif is_inverter(cell):
            inverted ^= 1
            net = connected.get("A")
        elif cell in netlists and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            inner_flops, inner_inverted, _ = trace(netlists, cell, inner, cache)
            flops += [f"{instance}/{flop}" for flop in reversed(inner_flops)]
            inverted ^= inner_inverted
            crossings.append((instance, inner))
            net = connected.get(f"scan_in[{inner}]")
        else:
            raise ChainError(f"{module_name} chain {index} is broken at net {net}: driven by "
                             f"{cell} {instance} pin {pin}")
        if net is None or net.startswith("const:"):
            raise ChainError(f"{module_name} chain {index} is broken at {instance}: its input is "
                             f"{net or 'unconnected'}")
    raise ChainError(f"{module_name} chain {index} does not end within {limit} steps")


def clock_root(netlist, net, cache):
    """the port or the first cell that is neither buffer, inverter nor clock gate behind a clock
    net; a clock gate passes its CLK pin's clock (in shift, scan_en opens every gate)"""
    start = net
    if start in cache:
        return cache[start]
    while net in netlist.driver:
        instance, pin = netlist.driver[net]
        if instance == "assign":
            net = pin
            continue
        cell, connected = netlist.connections[instance]
        if is_clock_gate(cell):
            net = connected.get("CLK")
            continue
        if not (is_buffer(cell) or is_inverter(cell)):
            net = f"{cell} {instance}"
            break
        net = connected.get("A")
    cache[start] = net
    return net


def chain_clocks(netlists, top, flops, cache):
    """the top's clock ports or other roots that clock a chain's flops"""
    roots = set()
    for flop in flops:
        if "/" in flop:
            instance, inner = flop.split("/", 1)
            cell, connected = netlists[top].connections[instance]
            root = clock_root(netlists[cell], netlists[cell].connections[inner][1].get("CLK"),
                              cache.setdefault(cell, {}))
            if root in connected:
                root = clock_root(netlists[top], connected[root], cache.setdefault(top, {}))
            else:
                root = f"{instance}/{root}"
        else:
            root = clock_root(netlists[top], netlists[top].connections[flop][1].get("CLK"),
                              cache.setdefault(top, {}))
        roots.add(root)
    return roots


class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_stitch_log(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.match(line.strip())
            if match:
                chains[int(match.group(1))] = (int(match.group(3)), plain(match.group(4)),
                                               plain(match.group(5)))
    return chains


def scan_flops(netlist):
    return {name for name, (cell, _) in netlist.connections.items() if is_scan_flop(cell)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--cells", required=True, nargs="+", help="the standard-cell Verilog models")
    parser.add_argument("--macros", nargs="*", default=[], help="the SRAM Verilog models")
    parser.add_argument("--top", default="fornax_feb")
    parser.add_argument("--lane", default="feb_lane")
    parser.add_argument("--top-log", help="log with the top's stitch lines")
    parser.add_argument("--lane-log", help="log with the lane's stitch lines")
    parser.add_argument("--clocks", nargs="+", default=["0:42:clk", "43:43:hclk"],
                        help="FIRST:LAST:PORT, the clock port of each range of chains")
    parser.add_argument("--lane-chains", type=int, default=8, help="chains of each lane, from scan bit 0 up")
    parser.add_argument("--out", required=True)
    parser.add_argument("--order", help="write every chain's flops here, from scan_in to scan_out")
    args = parser.parse_args()

    library = {}
    for path in args.cells + args.macros:
        library.update(parse_ports(path))
    lane_modules = parse_verilog(args.lane_netlist)
    top_modules = parse_verilog(args.top_netlist)
    for level, modules, name in (("lane", lane_modules, args.lane), ("top", top_modules, args.top)):
        if name not in modules:
            print(f"FAIL the {level} netlist has no module {name}")
            return 1
    library[args.lane] = lane_modules[args.lane]
    netlists = {args.lane: Netlist(lane_modules[args.lane], library),
                args.top: Netlist(top_modules[args.top], library)}

    scan_in = top_modules[args.top].widths.get("scan_in")
    scan_out = top_modules[args.top].widths.get("scan_out")
    if not scan_in or scan_in != scan_out:
        print(f"FAIL the top's scan_in and scan_out differ or are missing ({scan_in}, {scan_out})")
        return 1
    count = max(scan_in) + 1

    failures = 0
    cache = {}
    chains = {}
    for index in range(count):
        try:
            chains[index] = trace(netlists, args.top, index, cache)
        except ChainError as error:
            print(f"FAIL chain {index}: {error}")
            failures += 1

    # every scan flop sits on exactly one chain
    lane_instances = [name for name, (cell, _) in netlists[args.top].connections.items() if cell == args.lane]
    expected = scan_flops(netlists[args.top])
    for instance in lane_instances:
        expected |= {f"{instance}/{flop}" for flop in scan_flops(netlists[args.lane])}
    seen = {}
    for index, (flops, _, _) in chains.items():
        for flop in flops:
            if flop in seen:
                print(f"FAIL flop {plain(flop)} is on chains {seen[flop]} and {index}")
                failures += 1
            seen[flop] = index
    if not failures:
        missing = sorted(expected - set(seen))
        for flop in missing[:20]:
            print(f"FAIL scan flop {plain(flop)} is on no chain")
        if missing:
            print(f"FAIL {len(missing)} of {len(expected)} scan flops are on no chain")
            failures += 1
        else:
            print(f"PASS all {len(expected)} scan flops are on the {count} chains")

    # the stitch logs, where given
    logs = {}
    for level, path in (("top", args.top_log), ("lane", args.lane_log)):
        if not path:
            print(f"NOTE no stitch log of the {level} was given; its lengths are not compared")
        elif not os.path.isfile(path):
            print(f"NOTE the {level}'s stitch log {path} does not exist; its lengths are not compared")
        else:
            logs[level] = read_stitch_log(path)
            if not logs[level]:
                print(f"FAIL the {level}'s stitch log {path} has no chain lines")
                failures += 1
    clock_cache = {}
    clock_ranges = [(int(first), int(last), port) for first, last, port in
                    (text.split(":") for text in args.clocks)]
    for index, (flops, inverted, crossings) in sorted(chains.items()):
        names = [plain(flop) for flop in flops]
        own = [name for name in names if "/" not in name]
        level = "lane" if crossings and not own else "top"
        if crossings and own:
            print(f"FAIL chain {index} holds flops of the top and of {crossings[0][0]}")
            failures += 1
            continue
        if len(crossings) > 1:
            print(f"FAIL chain {index} runs through {len(crossings)} lane chains")
            failures += 1
            continue
        if crossings and crossings[0] != (f"u_lane{index // args.lane_chains}", index % args.lane_chains):
            print(f"FAIL chain {index} runs through chain {crossings[0][1]} of {crossings[0][0]}, expected chain "
                  f"{index % args.lane_chains} of u_lane{index // args.lane_chains}")
            failures += 1
        roots = chain_clocks(netlists, args.top, flops, clock_cache)
        expected_clock = [port for first, last, port in clock_ranges if first <= index <= last]
        if roots != set(expected_clock):
            print(f"FAIL chain {index} is clocked by {', '.join(sorted(roots))}, expected {', '.join(expected_clock)}")
            failures += 1
        if len(flops) > LONGEST:
            print(f"FAIL chain {index} holds {len(flops)} flops, more than {LONGEST}")
            failures += 1
        if not flops:
            print(f"FAIL chain {index} holds no flop")
            failures += 1
            continue
        if level not in logs:
            print(f"PASS chain {index}: {len(flops)} flops traced")
            continue
        logged = index
        if level == "lane":
            logged = crossings[0][1]
            names = [name.split("/", 1)[1] for name in names]
        if logged not in logs[level]:
            print(f"FAIL chain {index}: {len(flops)} flops traced, the {level}'s stitch log has no chain {logged}")
            failures += 1
            continue
        length, first, last = logs[level][logged]
        if (length, first, last) != (len(flops), names[0], names[-1]):
            print(f"FAIL chain {index}: traced {len(flops)} flops from {names[0]} to {names[-1]}, the {level}'s "
                  f"stitch log gives {length} from {first} to {last} for its chain {logged}")
            failures += 1
        else:
            print(f"PASS chain {index}: {len(flops)} flops, as the {level}'s stitch log gives for its chain {logged}")

    with open(args.out, "w") as handle:
        for index in range(count):
            if index in chains:
                flops, inverted, _ = chains[index]
                handle.write(f"{index} {len(flops)} {inverted} {plain(flops[0]) if flops else '-'} "
                             f"{plain(flops[-1]) if flops else '-'}\n")
            else:
                handle.write(f"{index} 0 0 - -\n")
    if args.order:
        with open(args.order, "w") as handle:
            for index, (flops, _, _) in sorted(chains.items()):
                for position, flop in enumerate(flops):
                    handle.write(f"{index} {position} {plain(flop)}\n")
    print(f"{'FAIL' if failures else 'PASS'} scan chains: {len(chains)} of {count} traced, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
