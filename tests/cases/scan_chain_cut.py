#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a scan netlist with one SI pin tied low.")
    parser.add_argument("source", help="scan-stitched gate-level netlist")
    parser.add_argument("target", help="netlist to write")
    parser.add_argument("--flop", type=int, default=100, help="SI connection to cut, counted from the top")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
    if len(pins) <= args.flop:
        sys.exit(f"only {len(pins)} SI connections in {args.source}")
    pin = pins[args.flop]
    text = text[: pin.start()] + ".SI(1'b0)" + text[pin.end():]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"SI of SI connection {args.flop} (net {pin.group(1).strip()}) tied low in {args.target}")


if __name__ == "__main__":
    main()
