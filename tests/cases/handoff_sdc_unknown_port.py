#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy written constraints with one port renamed to one the design lacks.")
    parser.add_argument("source", help="SDC written for the hand-off")
    parser.add_argument("target", help="SDC to write")
    parser.add_argument("--name", default="no_such_port", help="port name to put in")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    match = re.search(r"^set_load .*\[get_ports \{([^}]+)\}\]", text, re.M)
    if not match:
        sys.exit(f"no set_load on a port in {args.source}")
    text = text[: match.start(1)] + args.name + text[match.end(1):]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"set_load on {match.group(1)} now names {args.name} in {args.target}")


if __name__ == "__main__":
    main()
