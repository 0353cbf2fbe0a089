#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# corner: standard cells' and memories' Liberty corner; the parasitics are named after the first
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ["func", "shift", "capture", "mbist"]
JUDGED_CLOCK = "clk"
INSERTION_LIMIT_NS = 5.9
SKEW_LIMIT_NS = 0.7
NO_PATH_NS = 1e20
SESSION_TIMEOUT_S = 1800

# a warning on reading parasitics means that they do not fit the netlist
MISFIT = re.compile(r"^\[(WARNING|ERROR) [A-Z]+-\d+\] .*\.spef\b")


class InputError(Exception):
    pass


def readable(path, what):
    path = Path(path)
    try:
        with path.open("rb") as handle:
            if not handle.read(1):
                raise InputError(f"{what} {path} is empty")
    except OSError as error:
        raise InputError(f"{what} {path} cannot be read ({error.strerror})") from None
    return path


def verilog_instances(netlist):
    text = netlist.read_text()
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for cell, name in pattern.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = cell
    if not found:
        raise InputError(f"netlist {netlist} has no instances")
    return found


def def_sections(path, name):
    text = path.read_text()
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"DEF {path} has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


# cells of the layout that the netlist leaves out but that sit on signal nets (antenna diodes),
# as {name: (master, [(pin, net)])}
def layout_cells(def_path, netlist):
    instances = verilog_instances(netlist)
    masters = {}
    for statement in def_sections(def_path, "COMPONENTS"):
        words = statement.split()
        if words[0] == "-" and len(words) >= 3:
            masters[unescape(words[1])] = words[2]
    missing = {}
    for statement in def_sections(def_path, "NETS"):
        words = statement.split()
        if words[0] != "-":
            continue
        net = unescape(words[1])
        head = statement.split(" + ")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            instance = unescape(instance)
            if instance == "PIN" or instance in instances:
                continue
            if instance not in masters:
                raise InputError(f"DEF {def_path}: net {net} names {instance}, which is no component")
            missing.setdefault(instance, (masters[instance], []))[1].append((pin, net))
    return missing, instances


def tcl_word(text):
    if re.search(r"[\s{}\\]", text):
        raise InputError(f"name {text!r} cannot be passed to the timer")
    return "{" + text + "}"


def write_layout_cells(path, top_cells, block_cells, blocks):
    lines = []
    for prefix, cells in [("", top_cells)] + [(block + "/", block_cells) for block in blocks]:
        for name, (master, pins) in sorted(cells.items()):
            connections = " ".join(f"{pin} {tcl_word(prefix + net)}" for pin, net in pins)
            lines.append(f"add_layout_cell {tcl_word(prefix + name)} {master} {{{connections}}}")
    path.write_text("\n".join(lines) + "\n")
    return len(lines)


# a corner's own extraction, or with nominal set the flow's, which is nominal RC and so optimistic
# at the slow corner (about 0.1 ns of setup on the lanes' edge paths)
def parasitics(folder, final, corner, level, nominal, notes):
    own = Path(folder) / f"{CORNERS[corner][0]}.spef"
    if own.exists():
        return readable(own, f"{level} parasitics")
    if not nominal:
        raise InputError(f"{level} parasitics {own} cannot be read; run sign-off on the {level} first, "
                         "or allow the flow's nominal extraction")
    notes.append(f"{level}: no {own}, so the flow's nominal extraction {final / '6_final.spef'} serves at "
                 f"{corner}, and its figures are not that corner's")
    return readable(final / "6_final.spef", f"{level} parasitics")


def gather(args):
    notes = []
    top_dir = Path(args.top_dir)
    block_dir = Path(args.block_dir)
    top_netlist = readable(top_dir / f"{args.top}.v", "top netlist")
    block_netlist = readable(block_dir / f"{args.block}.v", "block netlist")
    top_def = readable(top_dir / f"{args.top}.def", "top DEF")
    block_def = readable(block_dir / f"{args.block}.def", "block DEF")

    top_cells, top_instances = layout_cells(top_def, top_netlist)
    block_cells, block_instances = layout_cells(block_def, block_netlist)
    blocks = sorted(name for name, cell in top_instances.items() if cell == args.block)
    if not blocks:
        raise InputError(f"top netlist {top_netlist} has no instance of {args.block}")

    cell_types = set(top_instances.values()) | set(block_instances.values())
    memories = sorted(cell for cell in cell_types if cell.startswith("RM_IHPSG13_"))
    kit = Path(args.kit)
    memory_dir = Path(args.sram_dir)
    lefs = [readable(kit / "lef" / "sg13g2_tech.lef", "LEF"), readable(kit / "lef" / "sg13g2_stdcell.lef", "LEF")]
    lefs += [readable(memory_dir / "lef" / f"{memory}.lef", "LEF") for memory in memories]

    corners = {}
    for corner in args.corners:
        cells, memory_corner = CORNERS[corner]
        libs = [readable(kit / "lib" / f"sg13g2_stdcell_{cells}.lib", "Liberty")]
        libs += [readable(memory_dir / "lib" / f"{memory}_{memory_corner}.lib", "Liberty") for memory in memories]
        corners[corner] = {
            "libs": libs,
            "top_spef": parasitics(args.top_parasitics, top_dir, corner, "top", args.nominal, notes),
            "block_spef": parasitics(args.block_parasitics, block_dir, corner, "block", args.nominal, notes),
        }
    sdcs = {mode: readable(Path(args.constraints) / f"{args.top}_{mode}.sdc", "constraints") for mode in args.modes}
    return {
        "netlists": [block_netlist, top_netlist],
        "lefs": lefs,
        "blocks": blocks,
        "top_cells": top_cells,
        "block_cells": block_cells,
        "corners": corners,
        "sdcs": sdcs,
        "notes": notes,
    }


def run_session(args, inputs, cells_tcl, mode, corner):
    folder = Path(args.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    view = inputs["corners"][corner]
    env = dict(os.environ)
    env.update({
        "FLAT_LEFS": " ".join(map(str, inputs["lefs"])),
        "FLAT_LIBS": " ".join(map(str, view["libs"])),
        "FLAT_NETLISTS": " ".join(map(str, inputs["netlists"])),
        "FLAT_TOP": args.top,
        "FLAT_BLOCKS": " ".join(inputs["blocks"]),
        "FLAT_LAYOUT_CELLS": str(cells_tcl),
        "FLAT_TOP_SPEF": str(view["top_spef"]),
        "FLAT_BLOCK_SPEF": str(view["block_spef"]),
        "FLAT_SDC": str(inputs["sdcs"][mode]),
        "FLAT_OUT": str(folder),
    })
    command = [args.openroad, "-no_splash", "-exit", "-threads", str(args.threads), args.script]
    log = folder / "session.log"
    with log.open("w") as handle:
        try:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S, cwd=args.root).returncode
        except subprocess.TimeoutExpired:
            return folder, f"timed out after {SESSION_TIMEOUT_S} s"
        except OSError as error:
            return folder, f"cannot start {args.openroad} ({error.strerror})"
    text = log.read_text(errors="replace")
    if status != 0:
        errors = [line for line in text.splitlines() if "rror" in line]
        return folder, f"session exit {status}: {errors[-1] if errors else 'no message'} ({log})"
    misfit = [line for line in text.splitlines() if MISFIT.search(line)]
    if misfit:
        return folder, f"{len(misfit)} parasitics that do not fit the netlist, first: {misfit[0]} ({log})"
    return folder, None


def key_values(path, keys):
    values = {}
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise InputError(f"{path} cannot be read") from None
    for line in lines:
        words = line.split()
        if len(words) != 2 or words[0] not in keys:
            raise InputError(f"{path}: unparsed line {line!r}")
        values[words[0]] = float(words[1])
    if set(values) != set(keys):
        raise InputError(f"{path}: missing {sorted(set(keys) - set(values))}")
    return values


def class_slack(path):
    try:
        checks = json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError):
        raise InputError(f"{path} cannot be read as a path report") from None
    if not checks:
        return None
    return min(check["slack"] for check in checks) * 1e9


CLASSES = [("blocks", "inside the blocks"), ("block_to_top", "block to top"),
           ("top_to_block", "top to block"), ("top", "in the top")]


# the clock gates' enable checks, apart from the rest: every GATE pin must be timed, and the
# worst setup and hold there must not be negative
def judge_gating(folder, mode, corner):
    path = folder / "gating.txt"
    values = {}
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise InputError(f"{path} cannot be read") from None
    for line in lines:
        words = line.split()
        if words and words[0] == "gates" and len(words) == 2:
            values["gates"] = int(words[1])
        elif words and words[0] in ("setup_worst", "hold_worst") and len(words) == 3:
            values[words[0]] = (float(words[1]), words[2])
        elif words and words[0] in ("setup_unchecked", "hold_unchecked") and len(words) in (2, 3):
            values[words[0]] = (int(words[1]), words[2] if len(words) == 3 else "")
        else:
            raise InputError(f"{path}: unparsed line {line!r}")
    if "gates" not in values:
        raise InputError(f"{path}: no count of clock gates")
    if not values["gates"]:
        return [("FAIL", f"gating/{mode}/{corner}", "no clock gate's GATE pin found in the flat netlist")]
    items = []
    for side in ("setup", "hold"):
        name = f"gating_{side}/{mode}/{corner}"
        unchecked, first = values.get(f"{side}_unchecked", (None, ""))
        if unchecked is None:
            raise InputError(f"{path}: no count of unchecked {side} pins")
        if f"{side}_worst" not in values:
            items.append(("FAIL", name, f"no {side} check at any of {values['gates']} GATE pins"))
            continue
        slack, pin = values[f"{side}_worst"]
        detail = f"worst {slack:+.3f} ns at {pin}, over {values['gates']} GATE pins"
        verdict = "PASS" if slack >= 0 and not unchecked else "FAIL"
        if unchecked:
            detail += f", {unchecked} with no {side} check, such as {first}"
        items.append((verdict, name, detail))
    return items


def judge_timing(folder, mode, corner):
    items = []
    values = key_values(folder / "results.txt", ["setup_worst_ns", "setup_tns_ns", "hold_worst_ns", "hold_tns_ns"])
    for side in ("setup", "hold"):
        worst = values[f"{side}_worst_ns"]
        tns = values[f"{side}_tns_ns"]
        parts = []
        for name, label in CLASSES:
            slack = class_slack(folder / f"{side}_{name}.json")
            parts.append(f"{label} {'no paths' if slack is None else f'{slack:+.3f}'}")
        if worst >= NO_PATH_NS:
            items.append(("FAIL", f"{side}/{mode}/{corner}", "no constrained path"))
            continue
        verdict = "PASS" if worst >= 0 and tns >= 0 else "FAIL"
        items.append((verdict, f"{side}/{mode}/{corner}",
                      f"worst {worst:+.3f} ns, TNS {tns:.3f} ns ({', '.join(parts)})"))

    items += judge_gating(folder, mode, corner)

    references = []
    for line in (folder / "references.txt").read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            raise InputError(f"{folder / 'references.txt'}: unparsed line {line!r}")
        references.append(f"{words[0]} at {words[1]} (arrival {float(words[2]):.3f} ns)")
    note = f"{mode}/{corner}: port budgets count from " + ("; ".join(references) or "no register")

    # the worst hold at an output port, from the timer's endpoint table
    ports = []
    for line in (folder / "hold_outputs.txt").read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[-1] in ("(MET)", "(VIOLATED)") and \
                all(re.fullmatch(r"-?\d+\.\d+", word) for word in words[-4:-1]):
            ports.append((float(words[-2]), words[0]))
    if not ports:
        raise InputError(f"{folder / 'hold_outputs.txt'}: no output port's hold slack")
    slack, port = min(ports)
    outputs = f"{mode}/{corner}: worst hold at an output port {slack:+.3f} ns at {port}"
    return items, [note, outputs]


def read_clock_files(folder):
    registers = []
    sources = {}
    odd = []
    gates = []
    for line in (folder / "arrivals.txt").read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 11 and words[10] in ("flop", "gated", "memory"):
            clock, edge, pin, cell, transition = words[1:6]
            early, late, rise, fall = map(float, words[6:10])
            registers.append({"clock": clock, "pin": pin, "cell": cell, "early": early, "late": late,
                              "slew": {"rise": rise, "fall": fall}, "transition": transition, "kind": words[10]})
        elif words[0] == "gate" and len(words) == 4:
            gates.append({"gate": words[1], "pin": words[2], "late": float(words[3])})
        elif words[0] == "behind_gate" and len(words) == 3:
            odd.append(words)
        elif words[0] == "diode" and len(words) == 4:
            odd.append(words)
        elif words[0] == "source" and len(words) == 6:
            sources[(words[1], words[2])] = (words[3], float(words[4]), float(words[5]))
        elif words[0] in ("skipped", "unreached") and len(words) == 5:
            odd.append(words)
        else:
            raise InputError(f"{folder / 'arrivals.txt'}: unparsed line {line!r}")
    limits = []
    port_slews = {}
    for line in (folder / "limits.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == "limit" and len(words) == 5:
            limits.append({"value": float(words[1]), "kind": words[2], "name": words[3],
                           "flags": set() if words[4] == "all" else set(words[4].split(","))})
        elif words and words[0] == "port_slew" and len(words) == 4:
            port_slews[words[1]] = {"rise": float(words[2]), "fall": float(words[3])}
        elif words:
            raise InputError(f"{folder / 'limits.txt'}: unparsed line {line!r}")
    return registers, sources, odd, limits, port_slews, gates


def spread(registers):
    if not registers:
        return "none"
    latest = max(register["late"] for register in registers)
    earliest = min(register["late"] for register in registers)
    return f"{earliest:.3f} to {latest:.3f} ns"


def judge_clock(folder, mode, corner, blocks):
    items = []
    registers, sources, odd, limits, port_slews, gates = read_clock_files(folder)
    clocks = sorted({register["clock"] for register in registers} | {key[0] for key in sources})
    if JUDGED_CLOCK not in clocks:
        raise InputError(f"{folder}: no register of {JUDGED_CLOCK}")

    # insertion delay and skew: late arrivals of the active edge, from the clock's port
    for clock in clocks:
        own = [register for register in registers if register["clock"] == clock]
        unreached = [words[3] for words in odd if words[0] == "unreached" and words[1] == clock]
        skipped = [words[3] for words in odd if words[0] == "skipped" and words[1] == clock]
        judged = clock == JUDGED_CLOCK
        if not own:
            items.append(("FAIL" if judged else "INFO", f"insertion/{clock}/{mode}/{corner}", "no registers"))
            continue
        latest = max(own, key=lambda register: register["late"])
        earliest = min(own, key=lambda register: register["late"])
        skew = latest["late"] - earliest["late"]
        early_skew = max(r["early"] for r in own) - min(r["early"] for r in own)
        memories = sum(1 for register in own if register["kind"] == "memory")
        behind = [register for register in own if register["kind"] == "gated"]
        inside = {block: sum(1 for register in own if register["pin"].startswith(block + "/")) for block in blocks}
        port = sources.get((clock, "rise"), ("?", 0.0, 0.0))
        flops = [register["late"] for register in own if register["kind"] != "memory"]
        top = [register for register in own if not any(register["pin"].startswith(block + "/") for block in blocks)]
        detail = (f"{len(own)} clock pins ({memories} memory, {len(behind)} flops behind clock gates, "
                  + ", ".join(f"{block} {count}" for block, count in inside.items())
                  + f"), from port {port[0]} (arrival there {port[2]:.3f} ns)")
        detail += (f"; arrivals: top flops not gated {spread([r for r in top if r['kind'] == 'flop'])}, "
                   f"top flops behind gates {spread([r for r in top if r['kind'] == 'gated'])}, "
                   f"block flops not gated {spread([r for r in own if r not in top and r['kind'] == 'flop'])}, "
                   f"block flops behind gates {spread([r for r in own if r not in top and r['kind'] == 'gated'])}, "
                   f"memory clock pins {spread([r for r in own if r['kind'] == 'memory'])}")
        if flops and memories:
            detail += f", skew of the flops alone {max(flops) - min(flops):.3f} ns"
        if unreached:
            detail += f", {len(unreached)} not reached, such as {unreached[0]}"
        if skipped:
            detail += f", {len(skipped)} clock gates or dividers left out"
        if judged:
            # skew is judged over every sink of the clock: flip-flops, those behind clock gates,
            # memory clock pins and the lanes' sinks; the flip-flops' own spread is given for
            # information, and a sink behind a gate that is not among them fails
            lost = [words[2] for words in odd if words[0] == "behind_gate"]
            insertion_ok = latest["late"] <= INSERTION_LIMIT_NS and not unreached and not lost
            skew_ok = skew <= SKEW_LIMIT_NS and not unreached and not lost
            if lost:
                detail += f", {len(lost)} pins behind clock gates not judged, such as {lost[0]}"
            diodes = [words[2] for words in odd if words[0] == "diode"]
            if diodes:
                detail += f", {len(diodes)} antenna diode pins behind clock gates left out, such as {diodes[0]}"
            if any(count == 0 for count in inside.values()):
                insertion_ok = skew_ok = False
                detail += ", a block has no register on this clock"
            if not memories:
                skew_ok = False
                detail += ", no memory clock pin found"
            items.append(("PASS" if insertion_ok else "FAIL", f"insertion/{clock}/{mode}/{corner}",
                          f"latest {latest['late']:.3f} ns at {latest['pin']} (limit {INSERTION_LIMIT_NS}); {detail}"))
            items.append(("PASS" if skew_ok else "FAIL", f"skew/{clock}/{mode}/{corner}",
                          f"{skew:.3f} ns over {len(own)} sinks ({memories} memory clock pins), "
                          f"{earliest['late']:.3f} at {earliest['pin']} to "
                          f"{latest['late']:.3f} at {latest['pin']} (limit {SKEW_LIMIT_NS}; early arrivals "
                          f"{early_skew:.3f})"))
        else:
            items.append(("INFO", f"insertion/{clock}/{mode}/{corner}",
                          f"latest {latest['late']:.3f} ns at {latest['pin']}, skew {skew:.3f} ns "
                          f"from {earliest['pin']}; {detail}"))

    # the clock gates' own clock pins, for information
    if gates:
        latest = max(gates, key=lambda gate: gate["late"])
        earliest = min(gates, key=lambda gate: gate["late"])
        items.append(("INFO", f"gates/{mode}/{corner}",
                      f"{len(gates)} clock gates, clock pin arrival {earliest['late']:.3f} at {earliest['pin']} "
                      f"to {latest['late']:.3f} at {latest['pin']}"))
    else:
        items.append(("INFO", f"gates/{mode}/{corner}", "no clock gate in the flat netlist"))

    # clock-pin slew where the constraints limit it
    worst = max(registers, key=lambda register: max(register["slew"].values()))
    worst_text = f"{max(worst['slew'].values()):.3f} ns at {worst['pin']}"
    applicable = [limit for limit in limits if not (limit["flags"] & {"data_path"} and not limit["flags"] & {"clock_path"})]
    if not applicable:
        items.append(("N/A", f"clock_slew/{mode}/{corner}",
                      "the constraints set no max transition on a clock, a clock port or the design, "
                      f"so nothing is judged (worst clock-pin slew {worst_text}, for information)"))
    for limit in applicable:
        edges = [edge for edge in ("rise", "fall") if edge in limit["flags"]] or ["rise", "fall"]
        if limit["kind"] == "port":
            slews = [(port_slews[limit["name"]][edge], limit["name"]) for edge in edges]
        else:
            pins = [register for register in registers
                    if limit["kind"] == "design" or register["clock"] == limit["name"]]
            slews = [(register["slew"][edge], register["pin"]) for register in pins for edge in edges]
        if not slews:
            items.append(("FAIL", f"clock_slew/{mode}/{corner}/{limit['kind']}:{limit['name']}",
                          f"limit {limit['value']} ns reaches no clock pin"))
            continue
        slew, pin = max(slews)
        items.append(("PASS" if slew <= limit["value"] else "FAIL", f"clock_slew/{mode}/{corner}/{limit['kind']}:{limit['name']}",
                      f"worst {slew:.3f} ns at {pin} against {limit['value']} ns "
                      f"(set_max_transition on the {limit['kind']}, {','.join(sorted(limit['flags'])) or 'all'})"))
    return items


# Liberty's slew limits: each cell pin's max_transition, else its library's default_max_transition
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^;"\n]*)"?\s*;')


def liberty_limits(paths):
    limits = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        stack = []
        default = None
        cells = {}
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, close, attribute, value = match.groups()
            if group:
                stack.append((group, name.strip().strip('"')))
            elif close:
                if not stack:
                    raise InputError(f"Liberty {path}: unbalanced braces")
                stack.pop()
            elif attribute in ("default_max_transition", "max_transition"):
                kinds = [kind for kind, _ in stack]
                if attribute == "default_max_transition" and kinds == ["library"]:
                    default = float(value)
                elif attribute == "max_transition" and len(kinds) == 3 and kinds[1] == "cell" and kinds[2] in ("pin", "bus"):
                    cells.setdefault(stack[1][1], {})[stack[2][1]] = float(value)
                elif attribute == "max_transition" and len(kinds) == 4 and kinds[1] == "cell" and kinds[2] == "bus" \
                        and kinds[3] == "pin":
                    cells.setdefault(stack[1][1], {})[stack[3][1]] = float(value)
        if stack:
            raise InputError(f"Liberty {path}: unbalanced braces")
        for cell, pins in cells.items():
            limits.setdefault(cell, {"default": default, "pins": {}})["pins"].update(pins)
    return limits


def read_slew_files(folder):
    pins = []
    for line in (folder / "clock_pins.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 9 and words[0] == "pin" and words[8] in ("port", "register", "memory", "tree"):
            pin, master, port, direction, clocks = words[1:6]
            pins.append({"pin": pin, "master": master, "port": port, "direction": direction,
                         "clocks": set(clocks.split(",")), "kind": words[8],
                         "slew": {"rise": float(words[6]), "fall": float(words[7])}})
        elif words:
            raise InputError(f"{folder / 'clock_pins.txt'}: unparsed line {line!r}")
    limits = []
    for line in (folder / "limits.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == "limit" and len(words) == 5:
            limits.append({"value": float(words[1]), "kind": words[2], "name": words[3],
                           "flags": set() if words[4] == "all" else set(words[4].split(","))})
        elif words:
            raise InputError(f"{folder / 'limits.txt'}: unparsed line {line!r}")
    return pins, limits


# the limit at one pin and edge: the tighter of the SDC's set_max_transition on the design, on the
# pin's clock (not -data_path) or on the port, where one applies, and Liberty's for the pin
def pin_limit(pin, edge, sdc, liberty):
    found = []
    for limit in sdc:
        if limit["flags"] & {"data_path"} and not limit["flags"] & {"clock_path"}:
            continue
        edges = [name for name in ("rise", "fall") if name in limit["flags"]] or ["rise", "fall"]
        if edge not in edges:
            continue
        if limit["kind"] == "design" or (limit["kind"] == "clock" and limit["name"] in pin["clocks"]) or \
                (limit["kind"] == "port" and limit["name"] == pin["pin"]):
            found.append((limit["value"], f"SDC set_max_transition on the {limit['kind']} {limit['name']}"))
    if pin["kind"] == "port":
        return min(found) if found else None
    cell = liberty.get(pin["master"])
    if cell is None:
        raise InputError(f"no Liberty cell {pin['master']} for {pin['pin']}")
    if pin["port"] in cell["pins"]:
        found.append((cell["pins"][pin["port"]], f"Liberty max_transition of {pin['master']}/{pin['port']}"))
    elif cell["default"] is not None:
        found.append((cell["default"], f"Liberty default_max_transition of {pin['master']}'s library"))
    else:
        raise InputError(f"no Liberty slew limit for {pin['pin']} ({pin['master']}/{pin['port']})")
    return min(found)


def judge_slew(folder, mode, corner, liberty):
    pins, sdc = read_slew_files(folder)
    name = f"clock_slew/{mode}/{corner}"
    if not pins:
        return [("FAIL", name, "no pin on a clock network")]
    over = []
    least = None
    sources = {}
    kinds = {"port": 0, "register": 0, "memory": 0, "tree": 0}
    for pin in pins:
        for edge in ("rise", "fall"):
            limit = pin_limit(pin, edge, sdc, liberty)
            if limit is None:
                continue
            value, source = limit
            sources[source.split(" of ")[0] if source.startswith("Liberty") else source] = True
            margin = value - pin["slew"][edge]
            if least is None or margin < least[0]:
                least = (margin, pin, edge, value, source)
            if margin < 0:
                over.append((margin, pin, edge, value, source))
        kinds[pin["kind"]] += 1
    counts = (f"{len(pins)} pins ({kinds['tree']} of buffers, inverters, gates and muxes, {kinds['register']} "
              f"register clock pins of flops and clock gates, {kinds['memory']} memory pins, "
              f"{kinds['port']} clock ports)")
    slowest = max(pins, key=lambda pin: max(pin["slew"].values()))
    counts += f", slowest edge {max(slowest['slew'].values()):.3f} ns at {slowest['pin']} ({slowest['master']})"
    limits = "limits: " + "; ".join(sorted(sources))
    if least is None:
        return [("FAIL", name, f"no limit applies to any pin; {counts}")]
    margin, pin, edge, value, source = least
    worst = (f"least margin {margin:+.3f} ns: {pin['slew'][edge]:.3f} ns {edge} at {pin['pin']} "
             f"({pin['master']}) against {value:.3f} ns ({source})")
    if over:
        over.sort(key=lambda item: item[0])
        first = over[0]
        return [("FAIL", name, f"{len(over)} pin edges over their limit, worst {first[1]['slew'][first[2]]:.3f} ns "
                               f"{first[2]} at {first[1]['pin']} against {first[3]:.3f} ns ({first[4]}); "
                               f"{counts}; {limits}")]
    return [("PASS", name, f"{worst}; {counts}; {limits}")]


def main():
    parser = argparse.ArgumentParser(description="timing of the top with its blocks linked flat")
    parser.add_argument("check", choices=["timing", "clock", "slew"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-dir", required=True)
    parser.add_argument("--top-parasitics", required=True)
    parser.add_argument("--block-parasitics", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--nominal", action="store_true",
                        help="time a level whose corner has no extraction of its own on the flow's final SPEF")
    args = parser.parse_args()
    args.root = str(Path(__file__).resolve().parent.parent)
    args.script = str(Path(args.script).resolve())

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    title = f"flat {args.check}"
    lines = []

    def finish(items, notes):
        passed = sum(1 for item in items if item[0] == "PASS")
        failed = sum(1 for item in items if item[0] == "FAIL")
        other = len(items) - passed - failed
        verdict = "FAIL" if failed or not passed else "PASS"
        lines.extend(f"{status} {name}: {detail}" for status, name, detail in items)
        lines.extend(f"note: {note}" for note in notes)
        lines.append(f"summary: {passed} passed, {failed} failed, {other} not judged; {title.upper()} {verdict}")
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if verdict == "PASS" else 1

    try:
        inputs = gather(args)
    except InputError as error:
        return finish([("FAIL", "inputs", str(error))], [])

    cells_tcl = out / "layout_cells.tcl"
    count = write_layout_cells(cells_tcl, inputs["top_cells"], inputs["block_cells"], inputs["blocks"])
    notes = list(inputs["notes"])
    notes.append(f"{len(inputs['blocks'])} instances of {args.block} linked from {inputs['netlists'][0]}; "
                 f"{count} layout cells that the netlists leave out put back from the DEFs")

    liberty = {}
    if args.check == "slew":
        try:
            liberty = {corner: liberty_limits(inputs["corners"][corner]["libs"]) for corner in args.corners}
        except (InputError, OSError, ValueError) as error:
            return finish([("FAIL", "inputs", f"Liberty limits unreadable: {error}")], [])

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    items = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, inputs, cells_tcl, mode, corner): (mode, corner)
                   for mode, corner in sessions}
        results = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}
    for mode, corner in sessions:
        folder, problem = results[(mode, corner)]
        if problem:
            items.append(("FAIL", f"session/{mode}/{corner}", problem))
            continue
        try:
            if args.check == "timing":
                found, more = judge_timing(folder, mode, corner)
                items += found
                notes += more
            elif args.check == "clock":
                items += judge_clock(folder, mode, corner, inputs["blocks"])
            else:
                items += judge_slew(folder, mode, corner, liberty[corner])
        except (InputError, OSError, ValueError) as error:
            items.append(("FAIL", f"session/{mode}/{corner}", f"results unreadable: {error}"))
    return finish(items, notes)


if __name__ == "__main__":
    sys.exit(main())
