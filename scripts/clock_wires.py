#!/usr/bin/env python3
import argparse
import gzip
import sys
from collections import Counter

ROUTES = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ROUTE_OPTIONS = ("STYLE", "SHAPE", "MASK")
NET_OPTIONS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "SHIELDNET", "FREQUENCY", "ORIGINAL",
               "PATTERN", "ESTCAP", "XTALK")


class ParseError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Statements of one DEF section, joined over their lines
def section_statements(handle, name):
    pending = []
    for line in handle:
        text = line.strip()
        if not pending and text.startswith(f"END {name}"):
            return
        if not pending and (not text or text.startswith("#")):
            continue
        pending.append(text)
        if text.endswith(";"):
            yield " ".join(pending)
            pending = []
    raise ParseError(f"{name} section does not end")


def pin_statement(text):
    words = text.split()
    if words[:1] != ["-"] or len(words) < 3:
        raise ParseError(f"cannot read pin {text[:80]!r}")
    net = use = None
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] == "NET":
            net = words[index + 2]
        elif word == "+" and words[index + 1] == "USE":
            use = words[index + 2]
    return words[1], net, use


# Connections and net options up to the first wiring
def net_header(words):
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"cannot read net {' '.join(words)[:80]!r}")
    connections = []
    options = []
    index = 2
    while words[index] == "(":
        close = words.index(")", index)
        connection = words[index + 1:close]
        if len(connection) not in (2, 4) or (len(connection) == 4 and connection[2:] != ["+", "SYNTHESIZED"]):
            raise ParseError(f"net {words[1]}: cannot read connection {' '.join(connection)!r}")
        connections.append(" ".join(connection[:2]))
        index = close + 1
    while words[index] != ";":
        if words[index] != "+":
            raise ParseError(f"net {words[1]}: unexpected {words[index]!r}")
        keyword = words[index + 1]
        if keyword in ROUTES:
            break
        if keyword in NET_OPTIONS:
            options.append(f"{keyword} {words[index + 2]}")
            index += 3
        elif keyword == "PROPERTY":
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            options.append(" ".join(words[index + 1:end]))
            index = end
        elif keyword == "FIXEDBUMP":
            options.append(keyword)
            index += 2
        else:
            raise ParseError(f"net {words[1]}: {keyword} is not read by this check")
    return connections, options, index


# Wiring statements with every * replaced by the coordinate it repeats
def wires(name, words, index):
    statements = []
    kind = None
    current = None
    while True:
        word = words[index]
        if word == ";" or (word == "+" and words[index + 1] not in ROUTES + ROUTE_OPTIONS):
            if current:
                statements.append(" ".join(current))
            if word == ";":
                return statements
            raise ParseError(f"net {name}: {words[index + 1]} after its wiring is not read by this check")
        if word == "+" and words[index + 1] in ROUTES:
            if current:
                statements.append(" ".join(current))
            kind = words[index + 1]
            current = [kind]
            previous = None
            index += 2
        elif word == "NEW":
            if current is None:
                raise ParseError(f"net {name}: NEW before ROUTED")
            statements.append(" ".join(current))
            current = [kind]
            previous = None
            index += 1
        elif word == "(":
            if current is None:
                raise ParseError(f"net {name}: point before ROUTED")
            close = words.index(")", index)
            inside = words[index + 1:close]
            if current[-1] == "RECT":
                if len(inside) != 4:
                    raise ParseError(f"net {name}: RECT with {len(inside)} values")
            else:
                if len(inside) not in (2, 3):
                    raise ParseError(f"net {name}: point with {len(inside)} values")
                if "*" in inside[:2] and previous is None:
                    raise ParseError(f"net {name}: * without a point before it")
                inside = [previous[axis] if value == "*" else value for axis, value in enumerate(inside[:2])] \
                    + inside[2:]
                previous = inside
            current += ["(", *inside, ")"]
            index = close + 1
        else:
            if current is None:
                raise ParseError(f"net {name}: {word!r} before ROUTED")
            current.append(word)
            index += 1


def read_layout(path, wanted, clock_ports):
    design = None
    ports = {}
    nets = {}
    clock_names = set()
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                count = 0
                for text in section_statements(handle, "PINS"):
                    pin, net, use = pin_statement(text)
                    count += 1
                    if use == "CLOCK" or pin in clock_ports:
                        ports[pin] = net or pin
                if count != declared:
                    raise ParseError(f"PINS declares {declared}, {count} read")
            elif words[:1] == ["NETS"]:
                declared = int(words[1])
                kept = set(wanted) | set(ports.values())
                count = 0
                for text in section_statements(handle, "NETS"):
                    count += 1
                    words = text.split()
                    connections, options, index = net_header(words)
                    name = words[1]
                    if "USE CLOCK" in options:
                        clock_names.add(name)
                    elif name not in kept:
                        continue
                    statements = wires(name, words, index)
                    nets[name] = {"connections": connections, "options": options, "wires": statements}
                if count != declared:
                    raise ParseError(f"NETS declares {declared}, {count} read")
                break
    if design is None:
        raise ParseError("no DESIGN statement")
    if not nets and not clock_names:
        raise ParseError("no NETS section or no clock net")
    return design, ports, nets, clock_names


def differences(name, start, end):
    found = []
    if Counter(start["connections"]) != Counter(end["connections"]):
        lost = sorted(set(start["connections"]) - set(end["connections"]))
        added = sorted(set(end["connections"]) - set(start["connections"]))
        found.append(f"{name}: connections differ, lost {', '.join(lost[:4]) or 'none'}, "
                     f"added {', '.join(added[:4]) or 'none'}")
    if sorted(start["options"]) != sorted(end["options"]):
        found.append(f"{name}: options {' + '.join(start['options'])} became {' + '.join(end['options'])}")
    start_wires = Counter(start["wires"])
    end_wires = Counter(end["wires"])
    for statement in sorted((start_wires - end_wires).elements())[:3]:
        found.append(f"{name}: wire only in START: {statement}")
    for statement in sorted((end_wires - start_wires).elements())[:3]:
        found.append(f"{name}: wire only in END: {statement}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the clock nets of two routed DEFs, wire for wire.")
    parser.add_argument("action", choices=("compare",))
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("end", help="DEF after the change")
    parser.add_argument("--clock-port", action="append", dest="clock_ports",
                        help="port whose net is a clock net (default clk_core and clk_fabric where present)")
    parser.add_argument("--level", help="name in the result lines (default the DEF's design)")
    parser.add_argument("--show", type=int, default=10, help="differences printed")
    args = parser.parse_args()

    clock_ports = set(args.clock_ports or ("clk_core", "clk_fabric"))
    label = args.level or args.start
    try:
        design, ports, start_nets, clock_names = read_layout(args.start, set(), clock_ports)
        label = args.level or design
        missing_ports = sorted(set(args.clock_ports or ()) - set(ports))
        if missing_ports:
            raise ParseError(f"no port {', '.join(missing_ports)} in {args.start}")
        clock_nets = sorted(clock_names | set(ports.values()))
        absent = [net for net in clock_nets if net not in start_nets]
        if absent:
            raise ParseError(f"no NETS statement for clock net {absent[0]} in {args.start}")
        _, _, end_nets, end_clock_names = read_layout(args.end, set(clock_nets), clock_ports)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL clock_wires:{label} cannot read: {error}")
        return 2

    found = []
    compared = 0
    connections = 0
    for name in clock_nets:
        compared += len(start_nets[name]["wires"])
        connections += len(start_nets[name]["connections"])
        if name not in end_nets:
            found.append(f"{name}: missing in END")
            continue
        found += differences(name, start_nets[name], end_nets[name])
    for name in sorted(end_clock_names - set(clock_nets)):
        found.append(f"{name}: clock net only in END")

    ports_text = ", ".join(f"{port} on {net}" for port, net in sorted(ports.items())) or "no clock ports"
    print(f"     clock_wires:{label} {ports_text}")
    differing = len({line.split(":")[0] for line in found})
    if found:
        print(f"FAIL clock_wires:{label} {differing} of {len(clock_nets)} clock nets differ "
              f"({compared} wire statements and {connections} connections compared)")
        for line in found[:args.show]:
            print(f"     {line}")
        return 1
    print(f"PASS clock_wires:{label} {len(clock_nets)} clock nets, {compared} wire statements and "
          f"{connections} connections the same in both layouts")
    return 0


# An unexpected error exits with 2 like a parse error, so that it never
# reads as a difference found.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL clock_wires: {type(error).__name__}: {error}")
        sys.exit(2)
