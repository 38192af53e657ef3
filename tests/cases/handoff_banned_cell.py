#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one instance given a banned master.")
    parser.add_argument("source", help="gate-level netlist")
    parser.add_argument("target", help="netlist to write")
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the kit update")
    args = parser.parse_args()

    with open(args.banned) as handle:
        banned = [line.strip() for line in handle if line.strip()]
    with open(args.source) as handle:
        text = handle.read()

    # An inverter takes the banned inverter of its own threshold, so the
    # pins still match.
    instance = re.compile(r"^(\s*)INVx\w*_ASAP7_75t_([A-Z]+)(\s+\S+\s*\()", re.M)
    for match in instance.finditer(text):
        twin = f"INVxp33_ASAP7_75t_{match.group(2)}"
        if twin in banned:
            break
    else:
        sys.exit(f"no inverter with a banned twin in {args.source}")
    text = text[: match.start()] + match.group(1) + twin + match.group(3) + text[match.end():]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{match.group(3).strip(' (')} made {twin} in {args.target}")


if __name__ == "__main__":
    main()
