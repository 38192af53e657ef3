#!/usr/bin/env python3
"""Count the placed instances of a DEF by kind: logic, spares, taps, fill and decap, macros."""
import argparse
import re
import sys

KINDS = (
    ("tap", re.compile(r"^TAPCELL_")),
    ("fill", re.compile(r"^FILLER")),
    ("decap", re.compile(r"^DECAP")),
    ("macro", re.compile(r"^(fakeram|fakeregfile|lane$)")),
)


def count(path):
    counts = {"logic": 0, "spare": 0, "tap": 0, "fill": 0, "decap": 0, "macro": 0}
    inside = False
    declared = None
    seen = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                name, master = line.split()[1:3]
                seen += 1
                # Spare cells and their tie cells go by name.
                if name.startswith("spare_"):
                    counts["spare"] += 1
                    continue
                for kind, pattern in KINDS:
                    if pattern.match(master):
                        counts[kind] += 1
                        break
                else:
                    counts["logic"] += 1
    if declared is None or seen != declared:
        sys.exit(f"FAIL {path}: COMPONENTS declares {declared}, read {seen}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_files", nargs="+")
    args = parser.parse_args()
    print("layout logic spare tap fill decap macro all")
    for path in args.def_files:
        counts = count(path)
        total = sum(counts.values())
        print(path, *counts.values(), total)


if __name__ == "__main__":
    main()
