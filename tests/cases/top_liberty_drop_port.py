#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a timing view with every timing group of one pin removed.")
    parser.add_argument("source", help="Liberty view of the top")
    parser.add_argument("target", help="Liberty to write")
    parser.add_argument("--port", required=True, help="pin whose arcs go")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    kept = []
    in_pin = False
    depth = 0
    removed = 0
    for line in lines:
        text = line.strip()
        if depth:
            depth += text.count("{") - text.count("}")
            continue
        if text.startswith(f'pin("{args.port}")'):
            in_pin = True
        elif in_pin and text.startswith("pin("):
            in_pin = False
        if in_pin and text.startswith("timing()"):
            depth = text.count("{") - text.count("}")
            removed += 1
            continue
        kept.append(line)
    if not removed:
        sys.exit(f"no timing group on pin {args.port} in {args.source}")

    with open(args.target, "w") as handle:
        handle.writelines(kept)
    print(f"{removed} timing groups of {args.port} removed in {args.target}")


if __name__ == "__main__":
    main()
