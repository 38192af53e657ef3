#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a placed DEF with one pin moved north.")
    parser.add_argument("source", help="placed DEF")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--pin", default="smp_valid", help="port to move")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        sys.exit("no rectangular DIEAREA in " + args.source)
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    # The pin's shape is centred on its placement, so the placement sits half
    # a shape below the edge.
    pin = re.compile(
        r"(^\s*- " + re.escape(args.pin) + r" \+ NET .*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)\s*"
        r"\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \) \w+ ;",
        re.M | re.S,
    )
    match = pin.search(text)
    if not match:
        sys.exit(f"pin {args.pin} not found with one shape and a placement")
    half = (int(match.group(3)) - int(match.group(2))) // 2
    moved = f"{match.group(1)}( {(x0 + x1) // 2} {y1 - half} ) N ;"
    text = text[: match.start()] + moved + text[match.end():]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{args.pin} moved to ( {(x0 + x1) // 2} {y1 - half} ) in {args.target}")


if __name__ == "__main__":
    main()
