#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s.*)$")
ROW_STEP = re.compile(r"^ROW\s.*\sSTEP\s+(\d+)\s+\d+\s*;")
DRIVE = re.compile(r"^(.*x)(\d+p?\d*)(_.*)$")


def sized_alike(master, masters):
    match = DRIVE.match(master)
    if match:
        alike = sorted(other for other in masters if other != master and DRIVE.match(other)
                       and DRIVE.match(other).group(1, 3) == match.group(1, 3))
        if alike:
            return alike[0]
    return sorted(other for other in masters if other != master)[0]


# Masters in use, read ahead so that a swap keeps to cells of the layout
def masters_of(path):
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    masters.add(match.group(4))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one cell moved by one site, "
                                                 "or with its master swapped.")
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--mode", choices=("move", "master"), default="move")
    parser.add_argument("--instance", default="spare_0_0", help="cell to change")
    args = parser.parse_args()

    masters = masters_of(args.source) if args.mode == "master" else set()
    step = None
    note = None
    inside = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if not inside:
                row = ROW_STEP.match(line)
                if row and step is None:
                    step = int(row.group(1))
                inside = line.startswith("COMPONENTS ")
            elif note is None:
                match = COMPONENT.match(line)
                if match and match.group(2) == args.instance:
                    if args.mode == "move":
                        if step is None:
                            sys.exit(f"no ROW statement before COMPONENTS in {args.source}")
                        x = int(match.group(6))
                        line = match.expand(r"\1\2\3\4\5") + str(x + step) + match.group(7) + "\n"
                        note = f"{args.instance} moved by one site, x {x} to {x + step}"
                    else:
                        master = sized_alike(match.group(4), masters)
                        line = match.expand(r"\1\2\3") + master + match.expand(r"\5\6\7") + "\n"
                        note = f"{args.instance} changed from {match.group(4)} to {master}"
            target.write(line)
    if note is None:
        sys.exit(f"no placed component {args.instance} in {args.source}")
    print(f"{note} in {args.target}")


if __name__ == "__main__":
    main()
