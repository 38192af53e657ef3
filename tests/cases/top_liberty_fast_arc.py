#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a timing view with one output's clock-to-output delays made shorter.")
    parser.add_argument("source", help="Liberty view of the top")
    parser.add_argument("target", help="Liberty to write")
    parser.add_argument("--port", required=True, help="output pin whose arcs get faster")
    parser.add_argument("--by", type=float, required=True, help="ps taken off every delay value")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    in_pin = False
    in_delay = False
    changed = 0
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("pin("):
            in_pin = text.startswith(f'pin("{args.port}")')
        if not in_pin:
            continue
        # The group's own line names its template, whose number must stay.
        if re.match(r"cell_(rise|fall)\(", text):
            in_delay = True
            continue
        if in_delay and text.startswith("values("):
            in_delay = not text.endswith(";")
        elif in_delay and text.startswith('"'):
            in_delay = not text.endswith(";")
        else:
            continue
        lines[number] = re.sub(r"-?\d+(\.\d+)?", lambda m: f"{float(m.group()) - args.by:g}", line)
        changed += 1
    if not changed:
        sys.exit(f"no delay table on pin {args.port} in {args.source}")

    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"{changed} delay rows of {args.port} made {args.by} ps faster in {args.target}")


if __name__ == "__main__":
    main()
