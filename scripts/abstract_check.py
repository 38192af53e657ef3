#!/usr/bin/env python3
import argparse
import re
import sys

# DEF pin orientations as maps of a shape's corner around the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
READ_PROBLEM = re.compile(r"\[(WARNING|ERROR)\b|\bError\b|\bWarning\b")
MASTER = re.compile(r"^abstract master (\S+) class (\S+) units (\d+) size (\d+) (\d+) pins (\d+) shapes (\d+) "
                    r"obstructions (\d+)$", re.M)


class InputError(Exception):
    pass


def report(ok, check, detail, problems=()):
    for problem in list(problems)[:12]:
        print(f"     {problem}")
    if len(problems) > 12:
        print(f"     ... and {len(problems) - 12} more")
    print(f"{'PASS' if ok else 'FAIL'} {check} {detail}")
    return 0 if ok else 1


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF
def lef_statements(path):
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        tokens = line.rstrip(";").split()
        if line.endswith(";") != (tokens[0] not in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS")):
            raise InputError(f"{path} line {number}: cannot parse '{line}'")
        yield number, tokens


def read_lef(path):
    """The one macro of an abstract: size, origin, class, pins and obstructions in nanometres."""
    macro = None
    stack = []
    for number, tokens in lef_statements(path):
        keyword = tokens[0]
        where = f"{path} line {number}"

        def value(text):
            try:
                return round(float(text) * 1000)
            except ValueError:
                raise InputError(f"{where}: '{text}' is no number")

        context = stack[-1] if stack else "LIBRARY"
        if keyword == "END":
            if not stack:
                if tokens[1:] == ["LIBRARY"]:
                    break
                raise InputError(f"{where}: END outside a block")
            closing = stack.pop()
            if closing in ("MACRO", "PIN") and tokens[1:] != [current[closing]]:
                raise InputError(f"{where}: END {' '.join(tokens[1:])} closes {closing} {current[closing]}")
            if closing == "UNITS" and tokens[1:] != ["UNITS"]:
                raise InputError(f"{where}: END {' '.join(tokens[1:])} closes UNITS")
            continue
        if context == "LIBRARY":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                stack.append("UNITS")
                continue
            if keyword == "MACRO" and len(tokens) == 2 and macro is None:
                macro = {"name": tokens[1], "pins": {}, "obstructions": [], "origin": None, "size": None,
                         "class": None}
                current = {"MACRO": tokens[1]}
                stack.append("MACRO")
                continue
        elif context == "UNITS":
            if tokens[:2] == ["DATABASE", "MICRONS"] and len(tokens) == 3:
                continue
        elif context == "MACRO":
            if keyword == "CLASS":
                macro["class"] = " ".join(tokens[1:])
                continue
            if keyword == "FOREIGN":
                continue
            if keyword == "ORIGIN" and len(tokens) == 3:
                macro["origin"] = (value(tokens[1]), value(tokens[2]))
                continue
            if keyword == "SIZE" and len(tokens) == 4 and tokens[2] == "BY":
                macro["size"] = (value(tokens[1]), value(tokens[3]))
                continue
            if keyword == "PIN" and len(tokens) == 2:
                if tokens[1] in macro["pins"]:
                    raise InputError(f"{where}: pin {tokens[1]} twice")
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][tokens[1]] = pin
                current["PIN"] = tokens[1]
                stack.append("PIN")
                continue
            if keyword == "OBS" and len(tokens) == 1:
                layer = None
                stack.append("OBS")
                continue
        elif context == "PIN":
            if keyword in ("DIRECTION", "USE") and len(tokens) == 2:
                pin[keyword.lower()] = tokens[1]
                continue
            if keyword == "PORT" and len(tokens) == 1:
                layer = None
                stack.append("PORT")
                continue
        elif context in ("PORT", "OBS"):
            if keyword == "LAYER" and len(tokens) == 2:
                layer = tokens[1]
                continue
            if keyword == "RECT" and len(tokens) == 5 and layer:
                x0, y0, x1, y1 = (value(text) for text in tokens[1:])
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                (pin["shapes"] if context == "PORT" else macro["obstructions"]).append((layer, rect))
                continue
        raise InputError(f"{where}: unexpected '{' '.join(tokens)}' in {context}")
    else:
        raise InputError(f"{path}: no END LIBRARY")
    if stack:
        raise InputError(f"{path}: {stack[-1]} is not closed")
    if macro is None:
        raise InputError(f"{path}: no MACRO")
    return macro


# DEF
def def_points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    """DIEAREA as a polygon and the PINS section, in the DEF's own database units."""
    die = None
    units = None
    pins = {}
    declared = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = def_points(stripped)
                elif stripped.startswith("PINS "):
                    declared = int(stripped.split()[1])
                    section = []
                continue
            if stripped == "END PINS":
                break
            section.append(stripped)
        else:
            raise InputError(f"{path}: no PINS section")
    if die is None or units is None:
        raise InputError(f"{path}: no DIEAREA or UNITS before PINS")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    for statement in " ".join(section).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise InputError(f"{path}: cannot parse pin statement '{statement[:80]}'")
        parts = [part.strip() for part in statement[2:].split("+")]
        name = parts[0]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        port = []
        ports = [port]
        for part in parts[1:]:
            words = part.split()
            keyword = words[0] if words else ""
            if keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[1]
            elif keyword in ("NET", "SPECIAL"):
                pass
            elif keyword == "PORT":
                if port:
                    port = []
                    ports.append(port)
            elif keyword == "LAYER":
                corners = def_points(part)
                if len(corners) != 2:
                    raise InputError(f"{path}: pin {name}: cannot parse '{part}'")
                port.append(("shape", words[1], corners))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                place = def_points(part)
                orientation = words[-1]
                if len(place) != 1 or orientation not in ORIENTATIONS:
                    raise InputError(f"{path}: pin {name}: cannot parse '{part}'")
                port.append(("place", place[0], orientation))
            else:
                raise InputError(f"{path}: pin {name}: '{keyword}' is not handled here")
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            shapes = [item for item in port if item[0] == "shape"]
            if not shapes:
                continue
            if len(places) != 1:
                raise InputError(f"{path}: pin {name}: {len(places)} places for one port")
            (x, y), orientation = places[0][1:]
            for _, layer, corners in shapes:
                moved = [ORIENTATIONS[orientation](cx, cy) for cx, cy in corners]
                xs = [x + mx for mx, _ in moved]
                ys = [y + my for _, my in moved]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = pin
    if declared != len(pins):
        raise InputError(f"{path}: PINS {declared} declared, {len(pins)} read")
    return {"units": units, "die": die, "pins": pins}


def scaled(rect, factor):
    return tuple(round(value * factor) for value in rect)


# OUTLINE GEOMETRY
def polygon_bands(points):
    """Horizontal bands of a rectilinear polygon with the x intervals inside each."""
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            raise InputError(f"DIEAREA edge ({xa} {ya}) ({xb} {yb}) is not rectilinear")
    ys = sorted({y for _, y in points})
    bands = []
    for y0, y1 in zip(ys, ys[1:]):
        xs = sorted(x for x, low, high in edges if low <= y0 and high >= y1)
        bands.append((y0, y1, list(zip(xs[0::2], xs[1::2]))))
    return bands


def notch_rects(points):
    """What the die's bounding box holds beyond its polygon, one rectangle a band."""
    xmin = min(x for x, _ in points)
    xmax = max(x for x, _ in points)
    rects = []
    for y0, y1, intervals in polygon_bands(points):
        edges = [xmin] + [x for interval in intervals for x in interval] + [xmax]
        for start, end in zip(edges[0::2], edges[1::2]):
            if end > start:
                rects.append((start, y0, end, y1))
    return rects


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def uncovered(points, rects):
    """Parts of the polygon that no rectangle covers, as elementary cells."""
    xs = sorted({x for x, _ in points} | {r[0] for r in rects} | {r[2] for r in rects})
    holes = []
    for y0, y1, intervals in polygon_bands(points):
        ys = sorted({y0, y1} | {r[1] for r in rects if y0 < r[1] < y1} | {r[3] for r in rects if y0 < r[3] < y1})
        for low, high in zip(ys, ys[1:]):
            for left, right in zip(xs, xs[1:]):
                inside = any(start <= left and right <= end for start, end in intervals)
                if inside and not any(r[0] <= left and right <= r[2] and r[1] <= low and high <= r[3] for r in rects):
                    holes.append((left, low, right, high))
    return holes


def microns(rect, units):
    return " ".join(f"{value / units:g}" for value in rect)


# CHECKS
def check_readback(args):
    check = "abstract_readback"
    try:
        log = read_text(args.log)
    except InputError as error:
        return report(False, check, str(error))
    problems = []
    begin = log.find(f"abstract read begin {args.lef}")
    end = log.find("abstract read end")
    if begin < 0 or end < begin:
        problems.append(f"{args.lef} was not read to its end")
    for line in log[max(begin, 0):].splitlines():
        if READ_PROBLEM.search(line):
            problems.append(f"while reading: {line.strip()[:160]}")
    if "FAIL" in log:
        problems.append("the session failed")
    if not re.search(r"^abstract session exit 0$", log, re.M):
        problems.append("the session did not end cleanly")
    try:
        lef = read_lef(args.lef)
    except InputError as error:
        lef = None
        problems.append(f"the file does not parse: {error}")
    masters = MASTER.findall(log)
    if len(masters) != 1:
        problems.append(f"{len(masters)} masters read back, expected 1")
    elif lef:
        name, kind, units, width, height, pins, shapes, obstructions = masters[0]
        factor = 1000 / int(units)
        expected = (lef["name"], "BLOCK", lef["size"], len(lef["pins"]),
                    sum(len(pin["shapes"]) for pin in lef["pins"].values()), len(lef["obstructions"]))
        seen = (name, kind, (round(int(width) * factor), round(int(height) * factor)), int(pins), int(shapes),
                int(obstructions))
        for label, want, got in zip(("name", "class", "size", "pins", "pin shapes", "obstructions"), expected, seen):
            if want != got:
                problems.append(f"read back {label} {got}, the file holds {want}")
    counts = f"{len(lef['pins'])} pins and {len(lef['obstructions'])} obstructions" if lef else "nothing"
    return report(not problems, check, f"{len(problems)} problems, {counts} read back from {args.lef}", problems)


def check_pins(args):
    check = "abstract_pins"
    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file)
    except InputError as error:
        return report(False, check, str(error))
    factor = 1000 / layout["units"]
    problems = []
    for name in sorted(set(layout["pins"]) - set(lef["pins"])):
        problems.append(f"{name}: missing from the abstract")
    for name in sorted(set(lef["pins"]) - set(layout["pins"])):
        problems.append(f"{name}: in the abstract, not in the layout")
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        ours, placed = lef["pins"][name], layout["pins"][name]
        for field in ("direction", "use"):
            if ours[field] != placed[field]:
                problems.append(f"{name}: {field} {ours[field]}, {placed[field]} in the layout")
        wanted = sorted((layer, scaled(rect, factor)) for layer, rect in placed["shapes"])
        if sorted(ours["shapes"]) != wanted:
            extra = sorted(set(ours["shapes"]) - set(wanted))
            lost = sorted(set(wanted) - set(ours["shapes"]))
            detail = "; ".join([f"abstract {layer} {microns(rect, 1000)}" for layer, rect in extra[:2]]
                               + [f"layout {layer} {microns(rect, 1000)}" for layer, rect in lost[:2]])
            problems.append(f"{name}: shapes differ ({len(ours['shapes'])} against {len(wanted)}: {detail})")
    layers = sorted({layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]})
    summary = (f"{len(problems)} of {len(layout['pins'])} pins differ from {args.def_file}; "
               f"{len(lef['pins'])} pins on {' '.join(layers)} in {args.lef}")
    return report(not problems, check, summary, problems)


def check_notch(args):
    check = "abstract_notch"
    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file)
        factor = 1000 / layout["units"]
        die = [(round(x * factor), round(y * factor)) for x, y in layout["die"]]
        notch = notch_rects(die)
    except InputError as error:
        return report(False, check, str(error))
    if not notch:
        return report(False, check, f"the DIEAREA of {args.def_file} is a rectangle, so it has no notch")
    box = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
    shapes = [(f"obstruction {layer}", rect) for layer, rect in lef["obstructions"]]
    shapes += [(f"pin {name} {layer}", rect) for name, pin in lef["pins"].items() for layer, rect in pin["shapes"]]
    problems = []
    for label, rect in shapes:
        for hole in notch:
            if overlaps(rect, hole):
                problems.append(f"{label} {microns(rect, 1000)} lies in the notch {microns(hole, 1000)}")
        if not (box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]):
            problems.append(f"{label} {microns(rect, 1000)} lies beyond the die")
    summary = (f"{len(problems)} of {len(shapes)} shapes in the notch {' and '.join(microns(r, 1000) for r in notch)} "
               f"or beyond the die of {args.def_file}")
    return report(not problems, check, summary, problems)


def check_cover(args):
    check = "abstract_cover"
    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file)
        factor = 1000 / layout["units"]
        die = [(round(x * factor), round(y * factor)) for x, y in layout["die"]]
        box = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
        problems = []
        if lef["size"] != (box[2] - box[0], box[3] - box[1]) or lef["origin"] != (0, 0) or box[:2] != (0, 0):
            problems.append(f"SIZE {lef['size']} at ORIGIN {lef['origin']} is not the die's box {box}")
        if lef["class"] != "BLOCK":
            problems.append(f"CLASS {lef['class']}, not BLOCK")
        counts = []
        for layer in args.layers:
            rects = [rect for name, rect in lef["obstructions"] if name == layer]
            counts.append(len(rects))
            if not rects:
                problems.append(f"{layer}: no obstruction")
                continue
            holes = uncovered(die, rects)
            if holes:
                area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in holes) / 1e6
                problems.append(f"{layer}: {area:g} um2 of the die uncovered, first at {microns(holes[0], 1000)}")
    except InputError as error:
        return report(False, check, str(error))
    summary = (f"{len(problems)} problems, {'/'.join(map(str, counts))} obstruction rectangles on "
               f"{' '.join(args.layers)} over the die of {args.def_file}")
    return report(not problems, check, summary, problems)


def main():
    parser = argparse.ArgumentParser(description="Checks of the top's abstract.")
    commands = parser.add_subparsers(dest="check", required=True)

    readback = commands.add_parser("readback", help="the router's LEF reader took the abstract whole")
    readback.add_argument("--lef", required=True)
    readback.add_argument("--log", required=True, help="log of the read-back session")
    readback.set_defaults(run=check_readback)

    pins = commands.add_parser("pins", help="pins against the final layout's")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.set_defaults(run=check_pins)

    notch = commands.add_parser("notch", help="nothing in the notch of the die")
    notch.add_argument("--lef", required=True)
    notch.add_argument("--def", dest="def_file", required=True)
    notch.set_defaults(run=check_notch)

    cover = commands.add_parser("cover", help="obstructions over the whole die on each routed layer")
    cover.add_argument("--lef", required=True)
    cover.add_argument("--def", dest="def_file", required=True)
    cover.add_argument("--layers", nargs="+", required=True)
    cover.set_defaults(run=check_cover)

    args = parser.parse_args()
    try:
        return args.run(args)
    except Exception as error:
        print(f"FAIL abstract_{args.check} crashed: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
