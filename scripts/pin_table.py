#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from decimal import Decimal, InvalidOperation

COLUMNS = ["pin", "interface", "direction", "side", "layer", "x_um", "y_um", "width_um", "height_um"]
SIDE_ORDER = ["west", "south", "east", "north",
              "notch south edge", "notch west edge", "notch north edge", "notch east edge"]

# INTERFACES
# Port name patterns of each level, first match wins. A pin that matches none
# stops the generator, so that a new port is given its interface here.
INTERFACES = {
    "prescreen": [
        (r"s_axis_", "intake"),
        (r"m_verdict_", "verdict"),
        (r"ahb_", "ahb"),
        (r"irq$", "irq"),
        (r"scan_(in|out)\[", "scan"),
        (r"(scan_en|test_mode)$", "test"),
        (r"clk_", "clock"),
        (r"rst_", "reset"),
    ],
    "lane": [
        (r"smp_", "sample"),
        (r"cfg_", "configuration"),
        (r"res_", "result"),
        (r"scan_(in|out)\[", "scan"),
        (r"(scan_en|test_mode)$", "test"),
        (r"clk_", "clock"),
        (r"rst_", "reset"),
    ],
}


class PinError(Exception):
    pass


def report(ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} pin_table {detail}")
    return 0 if ok else 1


def interface_of(level, name):
    if level not in INTERFACES:
        raise PinError(f"no interfaces known for the level {level}")
    for pattern, interface in INTERFACES[level]:
        if re.match(pattern, name):
            return interface
    raise PinError(f"{name} matches no interface of {level}")


# DEF
# DEF pin shapes are given about the pin's origin and turned by its
# orientation before they are moved there.
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    head, found, rest = text.partition("\nPINS ")
    if not found:
        raise PinError(f"{path}: no PINS section")
    pins_text, found, _ = rest.partition("\nEND PINS")
    if not found:
        raise PinError(f"{path}: PINS section not ended")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", head, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", head, re.M)
    if not (design and units and die):
        raise PinError(f"{path}: DESIGN, UNITS or DIEAREA missing before the pins")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise PinError(f"{path}: cannot read DIEAREA {die.group(1).strip()}")

    count_text, _, body = pins_text.partition(";")
    count = int(count_text.strip())
    pins = {}
    for words in def_statements(body):
        if words[0] != "-":
            raise PinError(f"{path}: cannot read the pin statement {' '.join(words[:6])}")
        name = words[1]
        line = " ".join(words)
        use = re.search(r"\+ USE (\w+)", line)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if line.count("+ PORT") > 1:
            raise PinError(f"{path}: {name} has more than one port")
        layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        place = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if len(layers) != 1 or len(place) != 1:
            raise PinError(f"{path}: {name} has {len(layers)} shapes and {len(place)} placements, not one each")
        direction = re.search(r"\+ DIRECTION (\w+)", line)
        layer, *corners = layers[0]
        x, y, orient = place[0]
        if orient not in ORIENT:
            raise PinError(f"{path}: {name} has the orientation {orient}")
        a = ORIENT[orient](int(corners[0]), int(corners[1]))
        b = ORIENT[orient](int(corners[2]), int(corners[3]))
        rect = (min(a[0], b[0]) + int(x), min(a[1], b[1]) + int(y),
                max(a[0], b[0]) + int(x), max(a[1], b[1]) + int(y))
        pins[name] = {"layer": layer, "rect": rect,
                      "direction": direction.group(1).lower() if direction else ""}
    if len(pins) > count:
        raise PinError(f"{path}: {len(pins)} signal pins, more than the {count} declared")
    return {"level": design.group(1), "dbu": int(units.group(1)), "outline": points, "pins": pins}


# LEF
def to_units(text, dbu, where):
    try:
        value = Decimal(text) * dbu
    except InvalidOperation:
        raise PinError(f"{where}: {text!r} is not a number")
    if value != value.to_integral_value():
        raise PinError(f"{where}: {text} um is off the {dbu} per um grid")
    return int(value)


def read_lef(path, dbu):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise PinError(f"{path}: {len(macros)} macros, expected one")
    level, body = macros[0]
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units and int(units.group(1)) % dbu and dbu % int(units.group(1)):
        raise PinError(f"{path}: database of {units.group(1)} per um against the table's {dbu}")

    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if len(re.findall(r"^\s*PORT\b", pin_body, re.M)) != 1:
            raise PinError(f"{path}: {name} has no port or more than one")
        layers = re.findall(r"^\s*LAYER\s+(\S+)", pin_body, re.M)
        rects = re.findall(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body, re.M)
        if len(layers) != 1 or len(rects) != 1:
            raise PinError(f"{path}: {name} has {len(rects)} shapes on {len(layers)} layers, not one")
        x0, y0, x1, y1 = (to_units(value, dbu, f"{path}: {name}") for value in rects[0])
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        pins[name] = {"layer": layers[0], "rect": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)),
                      "direction": direction.group(1).lower() if direction else ""}
    return {"level": level, "dbu": dbu, "pins": pins}


# SIDES
def outline_edges(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            # The outward side follows from the edge's direction and the
            # winding of the outline, which DEF leaves open.
            outward_west = (y1 > y0) == (area < 0)
            if outward_west:
                side = "west" if x0 == min(xs) else "notch east edge"
            else:
                side = "east" if x0 == max(xs) else "notch west edge"
            edges.append((side, "x", x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1 and x0 != x1:
            outward_north = (x1 > x0) == (area < 0)
            if outward_north:
                side = "north" if y0 == max(ys) else "notch south edge"
            else:
                side = "south" if y0 == min(ys) else "notch north edge"
            edges.append((side, "y", y0, min(x0, x1), max(x0, x1)))
        elif x0 != x1:
            raise PinError(f"the outline has a slanted edge from ({x0}, {y0}) to ({x1}, {y1})")
    return edges


def side_of(name, rect, edges):
    x0, y0, x1, y1 = rect
    for side, axis, at, low, high in edges:
        if axis == "x" and at in (x0, x1) and low <= y0 and y1 <= high:
            return side, (y0 + y1) / 2
        if axis == "y" and at in (y0, y1) and low <= x0 and x1 <= high:
            return side, (x0 + x1) / 2
    raise PinError(f"{name} at {rect} touches no edge of the outline")


# TABLE
def um(value, dbu):
    return format((Decimal(value) / dbu).normalize(), "f") if value else "0"


def write_table(args):
    layout = read_def(args.layout)
    dbu = layout["dbu"]
    edges = outline_edges(layout["outline"])
    rows = []
    for name, pin in layout["pins"].items():
        side, along = side_of(name, pin["rect"], edges)
        x0, y0, x1, y1 = pin["rect"]
        rows.append((SIDE_ORDER.index(side), along, name, [
            name, interface_of(layout["level"], name), pin["direction"], side, pin["layer"],
            um(x0 + x1, 2 * dbu), um(y0 + y1, 2 * dbu), um(x1 - x0, dbu), um(y1 - y0, dbu)]))
    if not rows:
        raise PinError(f"{args.layout}: no signal pins")
    rows.sort(key=lambda row: row[:3])

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/pin_table.py from {args.source}; do not edit\n")
        handle.write(f"# Positions are pin shape centres in um, {dbu} database units per um\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(row[3] for row in rows)
    print(f"pin table {args.table}: {len(rows)} pins of {layout['level']} from {args.layout}")
    return 0


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# Generated by scripts/pin_table.py"):
        raise PinError(f"{path}: not a generated pin table")
    units = re.match(r"^# Positions are pin shape centres in um, (\d+) database units per um$", lines[1])
    if not units:
        raise PinError(f"{path}: no database units on the second line")
    dbu = int(units.group(1))
    reader = csv.reader(lines[2:])
    if next(reader) != COLUMNS:
        raise PinError(f"{path}: the columns are not {','.join(COLUMNS)}")
    pins = {}
    for number, row in enumerate(reader, 4):
        if len(row) != len(COLUMNS):
            raise PinError(f"{path}:{number}: {len(row)} fields")
        name, interface, direction, side, layer, x, y, width, height = row
        if name in pins:
            raise PinError(f"{path}:{number}: {name} twice")
        where = f"{path}:{number}"
        # Centres lie on the half grid, so they are held in half units.
        cx, cy = to_units(x, 2 * dbu, where), to_units(y, 2 * dbu, where)
        dx, dy = to_units(width, dbu, where), to_units(height, dbu, where)
        if (cx - dx) % 2 or (cy - dy) % 2:
            raise PinError(f"{where}: {name} has corners off the grid")
        rect = ((cx - dx) // 2, (cy - dy) // 2, (cx + dx) // 2, (cy + dy) // 2)
        pins[name] = {"layer": layer, "rect": rect, "direction": direction, "side": side, "interface": interface}
    if not pins:
        raise PinError(f"{path}: no pins")
    return dbu, pins


# CHECK
def scaled(rect, factor):
    return tuple(value * factor for value in rect)


def compare(table, table_dbu, layout):
    # Both sides are brought to the finer grid, so nothing is rounded.
    grid = max(table_dbu, layout["dbu"])
    if grid % table_dbu or grid % layout["dbu"]:
        raise PinError(f"{layout['dbu']} database units per um against the table's {table_dbu}")
    problems = []
    for name in sorted(set(table) - set(layout["pins"])):
        problems.append(("missing", f"missing {name}: in the table, not in the layout"))
    for name in sorted(set(layout["pins"]) - set(table)):
        problems.append(("extra", f"extra {name}: in the layout, not in the table"))
    for name in sorted(set(table) & set(layout["pins"])):
        want, have = table[name], layout["pins"][name]
        if want["layer"] != have["layer"]:
            problems.append(("layer", f"layer {name}: {want['layer']} in the table, {have['layer']} in the layout"))
        rect_want = scaled(want["rect"], grid // table_dbu)
        rect_have = scaled(have["rect"], grid // layout["dbu"])
        if rect_want != rect_have:
            centre = [(rect[0] + rect[2], rect[1] + rect[3]) for rect in (rect_want, rect_have)]
            size = [(rect[2] - rect[0], rect[3] - rect[1]) for rect in (rect_want, rect_have)]
            if centre[0] != centre[1]:
                shift = ", ".join(um(have_value - want_value, 2 * grid)
                                  for want_value, have_value in zip(centre[0], centre[1]))
                problems.append(("moved", f"moved {name}: ({um(centre[0][0], 2 * grid)}, {um(centre[0][1], 2 * grid)}) "
                                 f"in the table, ({um(centre[1][0], 2 * grid)}, {um(centre[1][1], 2 * grid)}) "
                                 f"in the layout, by ({shift}) um"))
            if size[0] != size[1]:
                problems.append(("resized", f"resized {name}: {um(size[0][0], grid)} x {um(size[0][1], grid)} um "
                                 f"in the table, {um(size[1][0], grid)} x {um(size[1][1], grid)} in the layout"))
        if have["direction"] and want["direction"] != have["direction"]:
            problems.append(("direction", f"direction {name}: {want['direction']} in the table, "
                             f"{have['direction']} in the layout"))
    return problems


def check(args):
    failed = 0
    try:
        table_dbu, table = read_table(args.table)
    except (OSError, PinError) as error:
        return report(False, f"cannot read the table: {error}")
    for path in args.layouts:
        try:
            if path.endswith(".lef"):
                layout = read_lef(path, table_dbu)
            elif path.endswith(".def"):
                layout = read_def(path)
            else:
                raise PinError(f"{path}: neither .lef nor .def")
            if not layout["pins"]:
                raise PinError(f"{path}: no signal pins")
        except (OSError, PinError, ValueError) as error:
            failed |= report(False, f"cannot read {path}: {error}")
            continue
        try:
            problems = compare(table, table_dbu, layout)
        except PinError as error:
            failed |= report(False, f"cannot compare {path}: {error}")
            continue
        for _, text in problems[:args.limit]:
            print(f"     {text}")
        if len(problems) > args.limit:
            print(f"     and {len(problems) - args.limit} more")
        counts = {kind: sum(1 for problem, _ in problems if problem == kind)
                  for kind in ("moved", "missing", "extra", "layer", "resized", "direction")}
        summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
        failed |= report(not problems, f"{len(layout['pins'])} pins of {path} against {len(table)} in {args.table}: "
                         f"{summary}")
    if not args.layouts:
        failed |= report(False, "no layout named")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Pin tables of the delivered levels.")
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="write a level's pin table from its final DEF")
    write.add_argument("layout", help="final DEF")
    write.add_argument("table", help="CSV to write")
    write.add_argument("--source", required=True, help="the layout as the first line names it")
    write.set_defaults(run=write_table)

    compare_pins = commands.add_parser("check", help="compare LEF or DEF pins with a table")
    compare_pins.add_argument("table")
    compare_pins.add_argument("layouts", nargs="*", help="LEF or DEF files")
    compare_pins.add_argument("--limit", type=int, default=40, help="problems listed per layout")
    compare_pins.set_defaults(run=check)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, PinError) as error:
        print(f"FAIL pin_table {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
