#!/usr/bin/env python3
import argparse
import re
import sys


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def signal_pins(text):
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*\n", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", match.group(2)):
            yield match


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF abstract with one signal pin moved and one dropped.")
    parser.add_argument("source", help="LEF abstract")
    parser.add_argument("target", help="LEF to write")
    parser.add_argument("--shift", type=float, default=0.216, help="um along the pin's edge")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    pins = list(signal_pins(text))
    if len(pins) < 2:
        sys.exit(f"fewer than two signal pins in {args.source}")
    moved, dropped = pins[0], pins[1]

    # A pin on the south or north edge slides in x, one on the west or east edge in y.
    body = moved.group(0)
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    if x1 - x0 < y1 - y0:
        x0, x1 = x0 + args.shift, x1 + args.shift
    else:
        y0, y1 = y0 + args.shift, y1 + args.shift
    body = body[:rect.start()] + f"RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;" + body[rect.end():]

    text = text[:moved.start()] + body + text[moved.end():dropped.start()] + text[dropped.end():]
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{moved.group(1)} moved by {args.shift} um and {dropped.group(1)} dropped in {args.target}")


if __name__ == "__main__":
    main()
