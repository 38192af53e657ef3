#!/usr/bin/env python3
"""Revision 2's change list against a final netlist.

Every row's pin must be on its net, every spare gate that the list names must
be connected as the list says, and every other spare must still be a spare:
output open, inputs on tie nets. Exit 1 on a difference, 2 on input that
cannot be read.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import logic  # noqa: E402

SPARE = re.compile(r"^spare_\d+_\d+$")


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != 3:
                raise ValueError(f"{path}:{number}: expected instance, pin and net")
            rows.append(tuple(text))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("changes")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        rows = read_rows(args.changes)
        design = logic.Netlist(args.netlist, args.top)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL rev2_changes:{args.top} cannot read: {error}")
        sys.exit(2)

    instances = {name.lstrip("\\"): (cell, pins) for name, (cell, pins) in design.inst.items()}
    missing = []
    for instance, pin, net in rows:
        cell, pins = instances.get(instance, (None, {}))
        got = pins.get(pin, [None])[0]
        if got is None or got.lstrip("\\") != net:
            missing.append(f"{instance}/{pin} on {got} (list: {net})")
    print(f"{'FAIL' if missing else 'PASS'} rev2_changes_applied:{args.top} "
          f"{len(rows) - len(missing)} of {len(rows)} connections in {args.netlist}", *missing[:5])

    listed = {instance for instance, _, _ in rows if SPARE.match(instance)}
    used = {}
    astray = []
    for name, (cell, pins) in instances.items():
        if not SPARE.match(name):
            continue
        outputs = [bits[0] for pin, bits in pins.items() if pin in logic.OUTPINS and pin != "CLK"]
        inputs = [bits[0] for pin, bits in pins.items() if pin not in logic.OUTPINS and pin != "CLK"]
        in_use = bool(outputs) or not all("_tie_" in net for net in inputs)
        if in_use:
            used[cell] = used.get(cell, 0) + 1
        if in_use != (name in listed):
            astray.append(f"{name} ({cell}) {'in use' if in_use else 'left a spare'}")
    summary = ", ".join(f"{cell} {count}" for cell, count in sorted(used.items())) or "none"
    print(f"{'FAIL' if astray else 'PASS'} rev2_spares_in_use:{args.top} {sum(used.values())} spare gates in use, "
          f"{len(listed)} in the list: {summary}", *astray[:5])
    sys.exit(1 if missing or astray else 0)


if __name__ == "__main__":
    main()
