#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a port timing log cut off halfway through its port list.")
    parser.add_argument("source", help="log of a port timing session")
    parser.add_argument("target", help="log to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    ports = [number for number, line in enumerate(lines) if line.startswith("top port ")]
    if not ports:
        sys.exit(f"no port lines in {args.source}")
    cut = lines[: ports[len(ports) // 2]] + [line for line in lines if line.startswith("handoff session exit")]

    with open(args.target, "w") as handle:
        handle.writelines(cut)
    print(f"{len(lines) - len(cut)} of {len(lines)} lines left out of {args.target}")


if __name__ == "__main__":
    main()
