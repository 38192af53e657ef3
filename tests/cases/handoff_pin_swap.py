#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF abstract with two signal pins' shapes swapped.")
    parser.add_argument("source", help="LEF abstract")
    parser.add_argument("target", help="LEF to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # The first two signal pins with one shape each trade places.
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rects = list(re.finditer(r"RECT\s+[^;]*;", body))
        if len(rects) == 1:
            pins.append((match.group(1), match.start(2) + rects[0].start(), match.start(2) + rects[0].end()))
        if len(pins) == 2:
            break
    if len(pins) < 2:
        sys.exit(f"fewer than two signal pins with one shape in {args.source}")
    (first, start1, end1), (second, start2, end2) = pins
    shape1, shape2 = text[start1:end1], text[start2:end2]
    if shape1 == shape2:
        sys.exit(f"{first} and {second} have the same shape")
    text = text[:start1] + shape2 + text[end1:start2] + shape1 + text[end2:]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{first} and {second} swapped in {args.target}")


if __name__ == "__main__":
    main()
