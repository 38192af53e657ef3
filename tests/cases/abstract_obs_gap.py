#!/usr/bin/env python3
import argparse
import re
import sys


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a LEF abstract with a gap in one layer's obstructions and the SIZE cut short.")
    parser.add_argument("source", help="LEF abstract")
    parser.add_argument("target", help="LEF to write")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--gap", type=float, default=10.0, help="um taken off the rectangle's west side")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    obs = re.search(r"^\s*OBS\s*$", text, re.M)
    if not obs:
        sys.exit(f"no OBS in {args.source}")
    layer = re.compile(rf"^\s*LAYER\s+{re.escape(args.layer)}\s*;\s*\n(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;",
                       re.M)
    match = layer.search(text, obs.end())
    if not match:
        sys.exit(f"no obstruction on {args.layer} in {args.source}")
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    rect = f"{match.group(1)}RECT  {number(x0 + args.gap)} {number(y0)} {number(x1)} {number(y1)} ;"
    text = text[:match.start(1)] + rect + text[match.end():]

    size = re.search(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+\S+\s*;)", text, re.M)
    if not size:
        sys.exit(f"no SIZE in {args.source}")
    width = float(size.group(2)) - 1
    text = text[:size.start()] + size.group(1) + number(width) + size.group(3) + text[size.end():]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{args.gap} um of {args.layer} uncovered and SIZE {width:g} wide in {args.target}")


if __name__ == "__main__":
    main()
