#!/usr/bin/env python3
import argparse
import sys

from netlist import ParseError, read_masters, standard_cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level's standard cells.")
    parser.add_argument("view", help="gate-level Verilog or DEF of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--max", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        cells = standard_cells(read_masters(args.view))
    except (OSError, ParseError) as error:
        print(f"FAIL slvt_share:{args.level} cannot read: {error}")
        return 2
    total = sum(cells.values())
    if total == 0:
        print(f"FAIL slvt_share:{args.level} no standard cells in {args.view}")
        return 2

    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    share = 100.0 * slvt / total
    ok = share <= args.max
    print(f"{'PASS' if ok else 'FAIL'} slvt_share_pct:{args.level} {share:.1f} "
          f"({slvt} of {total} cells, max {args.max:.0f}; taps and fill left out; {args.view})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
