#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(SDF\w+)\s+(\S+)(\s*\()", re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy a scan netlist with a plain flop outside the spares, "
                                                 "or with a chain flop named as a spare.")
    parser.add_argument("source", help="scan-stitched gate-level netlist")
    parser.add_argument("target", help="netlist to write")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", choices=("plain", "chain"), default="plain")
    parser.add_argument("--flop", type=int, default=100, help="scan flop to rename, counted from the top")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\b", text, re.M)
    if not header:
        sys.exit(f"no module {args.top} in {args.source}")
    end = text.find("endmodule", header.end())

    if args.mode == "plain":
        flop = "  DFFHQNx1_ASAP7_75t_R extra_flop (.CLK(clk_core), .D(1'b0));\n"
        text = text[:end] + flop + text[end:]
        note = "plain flop extra_flop added"
    else:
        flops = list(INSTANCE.finditer(text, header.end(), end))
        if len(flops) <= args.flop:
            sys.exit(f"only {len(flops)} scan flops in {args.top}")
        flop = flops[args.flop]
        text = text[:flop.start(3)] + "spare_on_chain" + text[flop.end(3):]
        note = f"scan flop {flop.group(3)} renamed spare_on_chain"

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{note} in {args.target}")


if __name__ == "__main__":
    main()
