#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# PORT GROUPS
GROUPS = [
    ("clock", re.compile(r"clk_(core|fabric)$")),
    ("intake", re.compile(r"(s_axis_\w+|rst_core_n)(\[\d+\])?$")),
    ("verdict", re.compile(r"m_verdict_\w+(\[\d+\])?$")),
    ("ahb", re.compile(r"(ahb_\w+|rst_fabric_n)(\[\d+\])?$")),
    ("irq", re.compile(r"irq$")),
    ("scan", re.compile(r"scan_(in|out)\[\d+\]$")),
    ("test", re.compile(r"(scan_en|test_mode)$")),
]


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return "other"


def fail(check, message):
    print(f"FAIL {check} {message}")
    sys.exit(1)


# TOP PORTS
def netlist_ports(path, module):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def connected_names(path, module):
    """Nets that the module body reads or drives, by instance pin or assign."""
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S).group(1)
    names = set(re.findall(r"\.\w+\(\s*(\S+?)\s*\)", body))
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M):
        names.add(left)
        names.update(re.findall(r"[\w\[\]]+", right))
    return names


# LIBERTY
def liberty_pins(path, cell):
    """{pin: {"direction": str, "arcs": [(related_pin, timing_type, early)]}} of one cell."""
    pins = {}
    stack = []
    in_cell = False
    pin = None
    timing = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind == "cell":
                in_cell = name == cell
            elif in_cell and kind == "pin":
                pin = name
                pins.setdefault(pin, {"direction": None, "arcs": []})
            elif in_cell and kind == "timing" and pin is not None:
                timing = {"related_pin": None, "timing_type": "combinational", "early": False}
            continue
        if line.startswith("}"):
            for _ in range(line.count("}")):
                if not stack:
                    raise ValueError(f"{path}:{number}: unbalanced brace")
                kind = stack.pop()
                if kind == "timing" and timing is not None:
                    pins[pin]["arcs"].append((timing["related_pin"], timing["timing_type"], timing["early"]))
                    timing = None
                elif kind == "pin":
                    pin = None
                elif kind == "cell":
                    in_cell = False
            continue
        if not in_cell or pin is None:
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if not attribute:
            continue
        key, value = attribute.groups()
        if timing is not None:
            if key in ("related_pin", "timing_type"):
                timing[key] = value
            elif key == "sdf_cond":
                timing["early"] = True
        elif key == "direction":
            pins[pin]["direction"] = value
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return pins


def missing_arcs(direction, arcs):
    """What an input or output port lacks: both checks, or a launch, each early and late."""
    kinds = {(kind, early) for _, kind, early in arcs}
    if direction == "input":
        wanted = [("setup_rising", False), ("hold_rising", False)]
    else:
        wanted = [("rising_edge", True), ("rising_edge", False)]
    return [f"{kind}{' early' if early else ''}" for kind, early in wanted if (kind, early) not in kinds]


def check_arcs(args):
    check = f"top_liberty_arcs:{Path(args.liberty).name}"
    ports = netlist_ports(args.netlist, args.cell)
    if not ports:
        fail(check, f"no ports of {args.cell} read from {args.netlist}")
    try:
        pins = liberty_pins(args.liberty, args.cell)
    except (OSError, ValueError) as error:
        fail(check, f"cannot read the view: {error}")
    if not pins:
        fail(check, f"no cell {args.cell} in {args.liberty}")

    connected = connected_names(args.netlist, args.cell)
    counts = {}
    faults = []
    unconnected = []
    for port, direction in sorted(ports.items()):
        group = group_of(port)
        entry = counts.setdefault(group, {"ports": 0, "arcs": 0, "setup": 0, "hold": 0, "launch": 0})
        entry["ports"] += 1
        if port not in pins:
            faults.append(f"{port}: not in the view")
            continue
        arcs = pins[port]["arcs"]
        entry["arcs"] += len(arcs)
        entry["setup"] += sum(kind == "setup_rising" for _, kind, _ in arcs)
        entry["hold"] += sum(kind == "hold_rising" for _, kind, _ in arcs)
        entry["launch"] += sum(kind == "rising_edge" for _, kind, _ in arcs)
        if pins[port]["direction"] != direction:
            faults.append(f"{port}: direction {pins[port]['direction']} in the view, {direction} in the netlist")
        elif group == "clock":
            if not any(kind.endswith("clock_tree_path") for _, kind, _ in arcs):
                faults.append(f"{port}: no clock tree arcs")
        elif not arcs and port not in connected:
            unconnected.append(port)
        elif not arcs:
            faults.append(f"{port}: no arcs")
        else:
            faults += [f"{port}: no {kind} arc" for kind in missing_arcs(direction, arcs)]
    extra = sorted(set(pins) - set(ports))
    faults += [f"{pin}: in the view, not in the netlist" for pin in extra]

    print(f"{'group':8} {'ports':>6} {'arcs':>6} {'setup':>6} {'hold':>6} {'launch':>6}")
    for group, entry in counts.items():
        print(f"{group:8} {entry['ports']:6} {entry['arcs']:6} {entry['setup']:6} {entry['hold']:6} {entry['launch']:6}")
    if unconnected:
        print(f"  no arcs, unconnected in the netlist: {' '.join(unconnected)}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(check, f"{len(faults)} ports without their arcs, first {faults[0]}")
    print(f"PASS {check} {len(ports)} ports in {len(counts)} groups, {sum(e['arcs'] for e in counts.values())} arcs")


# VIEWS CONSTRAINTS
def check_views_sdc(args):
    check = f"top_liberty_sdc:{Path(args.copy).name}"
    try:
        original = Path(args.original).read_text().splitlines()
        copy = Path(args.copy).read_text().splitlines()
    except OSError as error:
        fail(check, f"cannot read: {error}")
    kept = [line for line in original if not line.startswith("set_driving_cell") and line.strip() != args.dropped]
    faults = []
    if any("set_driving_cell" in line for line in copy):
        faults.append("the copy still sets a driving cell")
    if any(line.strip() == args.dropped for line in copy):
        faults.append(f"the copy still holds: {args.dropped}")
    if sum(line.strip() == args.dropped for line in original) != 1:
        faults.append(f"the committed constraints hold {args.dropped!r} other than once")
    comments = [line for line in copy if line.strip().startswith("#") and line not in original]
    if len(comments) != 1:
        faults.append(f"{len(comments)} added comments, one wanted for the dropped exception")
    rest = [line for line in copy if line not in comments]
    if rest != kept:
        faults.append("the copy differs from the committed constraints in more than the dropped lines")
    if faults:
        fail(check, "; ".join(faults))
    print(f"PASS {check} {len(original) - len(kept)} lines dropped from {args.original}, {len(kept)} kept")


# WRAPPER
def write_wrapper(args):
    check = "top_liberty_wrapper"
    text = Path(args.netlist).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(args.cell) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(check, f"no module {args.cell} in {args.netlist}")
    declarations = re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M)
    names = []
    lines = []
    for direction, width, group in declarations:
        for name in (n.strip() for n in group.split(",")):
            names.append(name)
            lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    if not names:
        fail(check, f"no ports of {args.cell} in {args.netlist}")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    Path(args.out).write_text(
        f"// Generated by scripts/port_arcs_check.py from {args.netlist}.\n"
        f"module {args.cell}_wrapper ({', '.join(names)});\n" + "\n".join(lines) +
        f"\n\n  {args.cell} u_{args.cell} (\n{connections}\n  );\nendmodule\n")
    print(f"{check}: {len(names)} ports of {args.cell} in {args.out}")


# READ-BACK
def read_slacks(path, check):
    """{port: {"setup": float|None, "hold": float|None}} from a session's log."""
    slacks = {}
    finished = False
    exit_code = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(check, f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if line.startswith("top port ") and len(fields) == 5:
            _, _, port, setup, hold = fields
            try:
                slacks[port] = {"setup": None if setup == "none" else float(setup),
                                "hold": None if hold == "none" else float(hold)}
            except ValueError:
                fail(check, f"{path}: unparsed line: {line}")
        elif line.startswith("top ports end "):
            finished = len(fields) == 4 and fields[3].isdigit() and int(fields[3]) == len(slacks)
            if not finished:
                fail(check, f"{path}: {len(slacks)} ports read, the session counted: {line}")
        elif line.startswith("handoff session exit "):
            exit_code = fields[-1]
        elif line.startswith("top port"):
            fail(check, f"{path}: unparsed line: {line}")
    if exit_code != "0":
        fail(check, f"{path}: session exit {exit_code}")
    if not finished:
        fail(check, f"{path}: no port slacks, or the list is cut off")
    return slacks


def check_readback(args):
    check = f"top_liberty_readback:{args.label}"
    layout = read_slacks(args.layout, check)
    view = read_slacks(args.view, check)
    held = set(args.held)
    connected = connected_names(args.netlist, args.cell)
    unconnected = {port for port in netlist_ports(args.netlist, args.cell) if port not in connected}

    faults = []
    worst = {}
    largest = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    optimistic = {"setup": (float("-inf"), "-"), "hold": (float("-inf"), "-")}
    for port in sorted(set(layout) | set(view)):
        if port not in view:
            faults.append(f"{port}: not timed through the view")
            continue
        if port not in layout:
            faults.append(f"{port}: not timed on the layout")
            continue
        for side in ("setup", "hold"):
            ours, theirs = layout[port][side], view[port][side]
            if port in held:
                continue
            if port in unconnected:
                if ours is not None or theirs is not None:
                    faults.append(f"{port}: unconnected in the netlist, yet a {side} path")
                continue
            if ours is None or theirs is None:
                if ours is not None or theirs is not None:
                    faults.append(f"{port}: {side} path {'on the layout only' if theirs is None else 'through the view only'}")
                else:
                    faults.append(f"{port}: no {side} path")
                continue
            gap = theirs - ours
            group = group_of(port)
            low = worst.setdefault((group, side), [ours, theirs, port])
            if ours < low[0]:
                low[0], low[2] = ours, port
            low[1] = min(low[1], theirs)
            if abs(gap) > abs(largest[side][0]):
                largest[side] = (gap, port)
            if gap > optimistic[side][0]:
                optimistic[side] = (gap, port)
            if gap > args.tolerance:
                faults.append(f"{port}: {side} {gap:.1f} ps optimistic through the view ({ours:.1f} on the layout, {theirs:.1f} through it)")
    for port in sorted(held):
        if port not in layout or port not in view:
            faults.append(f"{port}: held port missing from a log")

    print(f"{'group':8} {'check':6} {'layout':>9} {'view':>9}  worst port on the layout")
    for (group, side), (ours, theirs, port) in sorted(worst.items()):
        print(f"{group:8} {side:6} {ours:9.1f} {theirs:9.1f}  {port}")
    for side in ("setup", "hold"):
        gap, port = largest[side]
        print(f"largest {side} difference {gap:+.1f} ps at {port} (view minus layout)")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(check, f"{len(faults)} faults, first {faults[0]}")
    if unconnected:
        print(f"  unconnected in the netlist, no paths either way: {' '.join(sorted(unconnected))}")
    compared = len(set(layout) - held - unconnected)
    print(f"PASS {check} {compared} ports compared, view at most {max(optimistic['setup'][0], optimistic['hold'][0]):+.1f} ps "
          f"above the layout (tolerance {args.tolerance} ps)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("liberty")
    arcs.add_argument("--netlist", required=True)
    arcs.add_argument("--cell", default="prescreen")
    views_sdc = commands.add_parser("views-sdc")
    views_sdc.add_argument("original")
    views_sdc.add_argument("copy")
    views_sdc.add_argument("--dropped", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("out")
    wrapper.add_argument("--cell", default="prescreen")
    readback = commands.add_parser("readback")
    readback.add_argument("--layout", required=True)
    readback.add_argument("--view", required=True)
    readback.add_argument("--label", required=True)
    readback.add_argument("--tolerance", type=float, required=True)
    readback.add_argument("--netlist", required=True)
    readback.add_argument("--cell", default="prescreen")
    readback.add_argument("--held", nargs="*", default=[])
    args = parser.parse_args()
    try:
        {"arcs": check_arcs, "views-sdc": check_views_sdc, "wrapper": write_wrapper, "readback": check_readback}[args.command](args)
    except SystemExit:
        raise
    except Exception as error:
        fail(f"top_liberty_{args.command}", f"crashed: {error!r}")


if __name__ == "__main__":
    main()
