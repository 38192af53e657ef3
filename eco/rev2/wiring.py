#!/usr/bin/env python3
"""Where a change's wiring runs: the nets whose NETS entry differs between two
DEFs, their wire length by layer and the box that holds their new wires."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    nets = {}
    units = None
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                nets[name] = "\n".join(text)
                name = None
    if units is None or not inside or name is not None:
        raise ValueError(f"{path}: no UNITS, no NETS or a cut-off net")
    return nets, units


def segments(entry):
    """(layer, x1, y1, x2, y2) of each straight wire in a net's routing."""
    wires = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED", entry)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = None
        for x, y in POINT.findall(statement.split("RECT")[0]):
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            points.append(last)
        for a, b in zip(points, points[1:]):
            wires.append((layer, a[0], a[1], b[0], b[1]))
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    try:
        before, units = read_nets(args.start)
        after, _ = read_nets(args.final)
    except (OSError, ValueError) as error:
        print(f"FAIL wiring:{args.level} {error}")
        sys.exit(2)
    changed = sorted(name for name, entry in after.items() if before.get(name) != entry)
    new = [name for name in changed if name not in before]
    lengths = {}
    box = None
    for name in changed:
        for layer, x1, y1, x2, y2 in segments(after[name]):
            lengths[layer] = lengths.get(layer, 0) + (abs(x2 - x1) + abs(y2 - y1)) / units
            for x, y in ((x1, y1), (x2, y2)):
                box = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    total = sum(lengths.values())
    earlier = sum((abs(x2 - x1) + abs(y2 - y1)) / units
                  for name in changed if name in before for _, x1, y1, x2, y2 in segments(before[name]))
    layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
    print(f"wiring {args.level}: {len(changed)} nets with new wiring or pins ({len(new)} new nets), "
          f"{total:.1f} um of wire on them ({earlier:.1f} um before): {layers or 'none'}")
    if box:
        print(f"wiring {args.level}: inside x {box[0] / units:.1f} to {box[2] / units:.1f} um, "
              f"y {box[1] / units:.1f} to {box[3] / units:.1f} um")


if __name__ == "__main__":
    main()
