#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from netlist import ParseError, read_masters


def main():
    parser = argparse.ArgumentParser(description="Cells that the kit update bans.")
    parser.add_argument("view", help="gate-level Verilog or DEF of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the kit update")
    args = parser.parse_args()

    try:
        with open(args.banned) as handle:
            banned = {line.strip() for line in handle if line.strip()}
        masters = Counter(read_masters(args.view))
    except (OSError, ParseError) as error:
        print(f"FAIL banned_cells:{args.level} cannot read: {error}")
        return 2
    # The list holds every xp33 cell and the SLVT flops, latches and clock
    # gates, so it cannot be short.
    if not any(name.startswith("SDFH") for name in banned) or not any("xp33" in name for name in banned):
        print(f"FAIL banned_cells:{args.level} {args.banned} lacks the xp33 or SLVT sequential cells")
        return 2
    if not masters:
        print(f"FAIL banned_cells:{args.level} no instances in {args.view}")
        return 2

    found = {master: count for master, count in masters.items() if master in banned}
    for master, count in sorted(found.items()):
        print(f"     {master} {count}")
    ok = not found
    print(f"{'PASS' if ok else 'FAIL'} banned_cells:{args.level} {sum(found.values())} "
          f"({len(found)} banned masters among {sum(masters.values())} instances; {args.view})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
