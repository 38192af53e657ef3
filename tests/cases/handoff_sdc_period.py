#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy written constraints with the first clock 10% faster.")
    parser.add_argument("source", help="SDC written for the hand-off")
    parser.add_argument("target", help="SDC to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    match = re.search(r"^create_clock .*-period (\S+)", text, re.M)
    if not match:
        sys.exit(f"no create_clock with a period in {args.source}")
    period = float(match.group(1))
    text = text[: match.start(1)] + f"{0.9 * period:.4f}" + text[match.end(1):]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"period {period} made {0.9 * period:.4f} in {args.target}")


if __name__ == "__main__":
    main()
