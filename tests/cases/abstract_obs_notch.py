#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF abstract with one obstruction stretched over the notch.")
    parser.add_argument("source", help="LEF abstract")
    parser.add_argument("target", help="LEF to write")
    parser.add_argument("--layer", default="M3")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obs = re.search(r"^\s*OBS\s*$", text, re.M)
    if not size or not obs:
        sys.exit(f"no SIZE or OBS in {args.source}")

    # The layer's first rectangle grows to the macro's whole box.
    layer = re.compile(rf"^\s*LAYER\s+{re.escape(args.layer)}\s*;\s*\n(\s*)RECT\s[^;]*;", re.M)
    match = layer.search(text, obs.end())
    if not match:
        sys.exit(f"no obstruction on {args.layer} in {args.source}")
    start = match.start(1)
    rect = f"{match.group(1)}RECT  0 0 {size.group(1)} {size.group(2)} ;"
    text = text[:start] + rect + text[match.end():]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"the first {args.layer} obstruction covers 0 0 {size.group(1)} {size.group(2)} in {args.target}")


if __name__ == "__main__":
    main()
