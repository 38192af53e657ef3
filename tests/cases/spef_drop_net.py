#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF with one net's parasitics taken out.")
    parser.add_argument("source", help="SPEF")
    parser.add_argument("target", help="SPEF to write")
    parser.add_argument("--net", help="net to take out (default: the first loaded net that a register drives)")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    names = {}
    section = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            index, name = line.split(maxsplit=1)
            names[index] = name
    real = lambda token: names.get(token, token)

    # Every net block runs from its *D_NET line to its *END line.
    chosen = None
    for block in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        conn = re.search(r"^\*CONN\n(.*?)^\*CAP", block.group(0), re.M | re.S)
        pins = re.findall(r"^\*I (\S+):(\S+) ([IOB])", conn.group(1), re.M) if conn else []
        net = real(block.group(1))
        if args.net is not None:
            if net.replace("\\", "") == args.net.replace("\\", ""):
                chosen = (block, net, pins)
                break
            continue
        drivers = [(instance, pin) for instance, pin, direction in pins if direction == "O"]
        loads = [pin for pin in pins if pin[2] == "I"]
        if len(drivers) == 1 and loads and "[" in real(drivers[0][0]).replace("\\", ""):
            chosen = (block, net, pins)
            break
    if chosen is None:
        sys.exit(f"no net to take out of {args.source}")

    block, net, pins = chosen
    plain = lambda token: real(token).replace("\\", "")
    drivers = [f"{plain(instance)}/{pin}" for instance, pin, direction in pins if direction == "O"]
    with open(args.target, "w") as handle:
        handle.write(text[: block.start()] + text[block.end():])
    print(f"net {plain(block.group(1))} (driver {' '.join(drivers) or 'a port'}, {len(pins)} pins) taken out in {args.target}")


if __name__ == "__main__":
    main()
