#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

NAME = re.compile(r"^spare_(\d+)_(tie_)?(\d+)$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
HEADER_END = re.compile(r"\s\+\s|\s;")
ROUTES = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN"}
TIE = re.compile(r"^TIE(HI|LO)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Spare instances of a DEF with master, lower-left corner in um, orientation
# and the nets on their pins
def read_spares(path):
    units = None
    declared = None
    seen = 0
    spares = []
    ties = set()
    component = ""
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            component += " " + line.strip()
            if not component.rstrip().endswith(";"):
                continue
            fields = component.split()
            component = ""
            if fields[0] != "-":
                raise ValueError(f"{path}: cannot read component {' '.join(fields)[:60]!r}")
            seen += 1
            if TIE.match(fields[2]):
                ties.add(fields[1])
            match = NAME.match(fields[1])
            if not match:
                continue
            place = PLACEMENT.search(" ".join(fields))
            if not place:
                raise ValueError(f"{path}: {fields[1]} is not placed")
            spares.append({
                "name": fields[1],
                "master": fields[2],
                "key": (int(match.group(1)), bool(match.group(2)), int(match.group(3))),
                "x": int(place.group(1)),
                "y": int(place.group(2)),
                "orient": place.group(3),
                "pins": {},
            })
        if units is None or declared is None:
            raise ValueError(f"{path}: no UNITS or COMPONENTS section")
        if seen != declared:
            raise ValueError(f"{path}: COMPONENTS declares {declared}, read {seen}")
        members = read_nets(handle, path, {spare["name"] for spare in spares} | ties)
    for spare in spares:
        spare["x"] /= units
        spare["y"] /= units
    by_name = {spare["name"]: spare for spare in spares}
    for net, connections in members.items():
        for instance, pin in connections:
            if instance in by_name:
                by_name[instance]["pins"][pin] = net
    classify(spares, members, ties)
    return sorted(spares, key=lambda spare: spare["key"])


# Connections of every net that touches one of the given instances. Only
# each net's first lines are joined, since the wiring is of no interest here.
def read_nets(handle, path, instances):
    declared = None
    seen = 0
    members = {}
    header = None
    for line in handle:
        text = line.strip()
        if declared is None:
            words = text.split()
            if words[:1] == ["NETS"]:
                declared = int(words[1])
            continue
        if text.startswith("END NETS"):
            break
        if header is None and text.startswith("- "):
            header = []
        if header is None:
            continue
        if text.startswith(ROUTES):
            complete = True
        else:
            header.append(text)
            complete = text.endswith(";")
        if complete:
            seen += 1
            _, name, rest = " ".join(header).split(maxsplit=2)
            connections = CONNECTION.findall(HEADER_END.split(f" {rest} ", 1)[0])
            if any(instance in instances for instance, _ in connections):
                members[name] = connections
            header = None
    else:
        raise ValueError(f"{path}: no complete NETS section")
    if seen != declared:
        raise ValueError(f"{path}: NETS declares {declared}, read {seen}")
    return members


# A gate is spare while every input but its clock is on a tie net and its
# output drives nothing. The flops are clocked from the start, so their CLK
# pins are left out. A tie is spare while it ties only spare gates.
def classify(spares, members, ties):
    def tied(net):
        return any(instance in ties and pin in ("H", "L") for instance, pin in members.get(net, ()))

    states = {}
    for spare in spares:
        if spare["key"][1]:
            continue
        inputs = [net for pin, net in spare["pins"].items() if pin not in OUTPUT_PINS and pin != "CLK"]
        outputs = [net for pin, net in spare["pins"].items() if pin in OUTPUT_PINS]
        open_outputs = all(len(members.get(net, ())) <= 1 for net in outputs)
        states[spare["name"]] = all(tied(net) for net in inputs) and open_outputs
    for spare in spares:
        if spare["key"][1]:
            loads = [instance for net in spare["pins"].values() for instance, _ in members.get(net, ())
                     if instance != spare["name"]]
            states[spare["name"]] = all(states.get(instance, False) for instance in loads)
        if states[spare["name"]]:
            spare["use"] = "spare"
        else:
            nets = " ".join(f"{pin}={net}" for pin, net in sorted(spare["pins"].items())).replace("\\", "")
            spare["use"] = f"used ``{nets}``" if nets else "used"


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cells of a final DEF.")
    parser.add_argument("layout", help="final DEF of the level")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    try:
        spares = read_spares(args.layout)
    except (OSError, ValueError) as error:
        sys.exit(f"spares {args.level}: {error}")
    if not spares:
        sys.exit(f"spares {args.level}: no spare_* instances in {args.layout}")

    groups = sorted({spare["key"][0] for spare in spares})
    ties = sum(1 for spare in spares if spare["key"][1])
    lines = [
        f".. Generated by scripts/spares_list.py from {args.layout}",
        "",
        ".. list-table:: Spare cells of the {}: {} in {} groups, and {} tie cells".format(
            args.level, len(spares) - ties, len(groups), ties),
        "   :header-rows: 1",
        "",
        "   * - instance",
        "     - master",
        "     - x, um",
        "     - y, um",
        "     - orientation",
        "     - use",
    ]
    for spare in spares:
        lines += [
            f"   * - {spare['name']}",
            f"     - {spare['master']}",
            f"     - {spare['x']:.3f}",
            f"     - {spare['y']:.3f}",
            f"     - {spare['orient']}",
            f"     - {spare['use']}",
        ]
    used = Counter(spare["master"] for spare in spares if spare["use"] != "spare")
    in_use = ", ".join(f"{master} {count}" for master, count in sorted(used.items())) or "none"
    lines += ["", f"Spare cells in use in the {args.level}, by master: {in_use}."]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spares {args.level}: {len(spares) - ties} spare cells and {ties} tie cells "
          f"in {len(groups)} groups, {sum(used.values())} in use, listed in {args.output}")
    print(f"spares {args.level}: in use by master: {in_use}")


if __name__ == "__main__":
    main()
