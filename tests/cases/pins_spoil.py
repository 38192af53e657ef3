#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal


def routing_track(tech_lef, layer):
    with open(tech_lef) as handle:
        text = handle.read()
    block = re.search(rf"^LAYER\s+{re.escape(layer)}\s*$(.*?)^END\s+{re.escape(layer)}\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"no layer {layer} in {tech_lef}")
    pitch = re.search(r"^\s*PITCH\s+(\S+)", block.group(1), re.M)
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", block.group(1), re.M)
    if not pitch or not direction:
        sys.exit(f"layer {layer} in {tech_lef} has no pitch or direction")
    return Decimal(pitch.group(1)), direction.group(1)


# LEF
def lef_pin(text, name):
    match = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*\n.*?^\s*END\s+{re.escape(name)}\s*\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {name} in the LEF")
    return match


def spoil_lef(text, args):
    pin = lef_pin(text, args.pin)
    block = pin.group(0)
    if args.move:
        layer = re.search(r"^\s*LAYER\s+(\S+)", block, re.M).group(1)
        pitch, direction = routing_track(args.move, layer)
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block)
        x0, y0, x1, y1 = (Decimal(value) for value in rect.groups())
        # Tracks of a horizontal layer are rows, so the pin steps in y.
        if direction == "HORIZONTAL":
            y0, y1 = y0 + pitch, y1 + pitch
        else:
            x0, x1 = x0 + pitch, x1 + pitch
        new = block[:rect.start()] + f"RECT  {x0} {y0} {x1} {y1} ;" + block[rect.end():]
        print(f"{args.pin} moved by one {layer} track ({pitch} um, {direction.lower()}) in {args.target}")
    elif args.drop:
        new = ""
        print(f"{args.pin} left out of {args.target}")
    elif args.add:
        copy = re.sub(rf"\b{re.escape(args.pin)}$", args.add, block, flags=re.M)
        new = block + copy
        print(f"{args.add} added as a copy of {args.pin} in {args.target}")
    else:
        new = re.sub(r"(LAYER\s+)\S+", rf"\g<1>{args.layer}", block, count=1)
        print(f"{args.pin} put on {args.layer} in {args.target}")
    return text[:pin.start()] + new + text[pin.end():]


# DEF
def def_pin(text, name):
    match = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?;\s*\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {name} in the DEF")
    return match


def recount(text, change):
    count = re.search(r"^PINS (\d+) ;", text, re.M)
    return text[:count.start(1)] + str(int(count.group(1)) + change) + text[count.end(1):]


def spoil_def(text, args):
    pin = def_pin(text, args.pin)
    block = pin.group(0)
    if args.move:
        layer = re.search(r"\+ LAYER (\S+)", block).group(1)
        pitch, direction = routing_track(args.move, layer)
        dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        step = int(pitch * dbu)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        x, y = int(place.group(2)), int(place.group(3))
        if direction == "HORIZONTAL":
            y += step
        else:
            x += step
        new = block[:place.start()] + f"{place.group(1)} ( {x} {y} )" + block[place.end():]
        print(f"{args.pin} moved by one {layer} track ({pitch} um, {direction.lower()}) in {args.target}")
        return text[:pin.start()] + new + text[pin.end():]
    if args.drop:
        print(f"{args.pin} left out of {args.target}")
        return recount(text[:pin.start()] + text[pin.end():], -1)
    if args.add:
        copy = block.replace(f"- {args.pin} + NET {args.pin} ", f"- {args.add} + NET {args.add} ", 1)
        print(f"{args.add} added as a copy of {args.pin} in {args.target}")
        return recount(text[:pin.end()] + copy + text[pin.end():], 1)
    new = re.sub(r"\+ LAYER \S+", f"+ LAYER {args.layer}", block, count=1)
    print(f"{args.pin} put on {args.layer} in {args.target}")
    return text[:pin.start()] + new + text[pin.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF or DEF with one signal pin spoilt.")
    parser.add_argument("source", help="LEF abstract or DEF")
    parser.add_argument("target", help="file to write")
    parser.add_argument("pin", help="the pin to spoil")
    spoil = parser.add_mutually_exclusive_group(required=True)
    spoil.add_argument("--move", metavar="TECH_LEF", help="move the pin by one routing track of its layer")
    spoil.add_argument("--drop", action="store_true", help="leave the pin out")
    spoil.add_argument("--add", metavar="NAME", help="add a pin of this name, a copy of the pin")
    spoil.add_argument("--layer", help="put the pin's shape on this layer")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.source.endswith(".lef"):
        text = spoil_lef(text, args)
    elif args.source.endswith(".def"):
        text = spoil_def(text, args)
    else:
        sys.exit(f"{args.source} is neither .lef nor .def")
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
