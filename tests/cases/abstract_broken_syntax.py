#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF abstract with one statement left unterminated.")
    parser.add_argument("source", help="LEF abstract")
    parser.add_argument("target", help="LEF to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # The first pin shape loses its semicolon, which the reader must refuse.
    match = re.search(r"^(\s*RECT\s[^;\n]*?)\s*;\s*$", text, re.M)
    if not match:
        sys.exit(f"no RECT statement in {args.source}")
    text = text[:match.start()] + match.group(1) + text[match.end():]

    with open(args.target, "w") as handle:
        handle.write(text)
    line = text.count("\n", 0, match.start()) + 1
    print(f"line {line} of {args.target} has no semicolon")


if __name__ == "__main__":
    main()
