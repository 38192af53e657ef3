#!/usr/bin/env python3
import argparse
import re
import sys

TRACKS = re.compile(r"^TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;")
SEGMENT = re.compile(r"^(\s*(?:\+\s*ROUTED|NEW)\s+)(\S+)(\s+(?:TAPER\s+)?)"
                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)(\s*;?\s*)$")


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF with one clock wire segment "
                                                 "shifted by one track.")
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--net", help="clock net to change (default the first with a straight segment)")
    args = parser.parse_args()

    steps = {}
    section = None
    net = None
    clock = False
    note = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["TRACKS"]:
                tracks = TRACKS.match(line)
                if tracks:
                    steps.setdefault((tracks.group(3), tracks.group(1)), int(tracks.group(2)))
            elif words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section == "NETS" and note is None:
                if words[:1] == ["-"]:
                    net = words[1]
                    clock = False
                if "USE CLOCK" in " ".join(words):
                    clock = True
                segment = SEGMENT.match(line)
                if segment and clock and args.net in (None, net):
                    layer = segment.group(2)
                    x, y = int(segment.group(4)), int(segment.group(5))
                    end_x, end_y = segment.group(6), segment.group(7)
                    if end_y in ("*", str(y)) and end_x not in ("*", str(x)) and (layer, "Y") in steps:
                        shift = steps[(layer, "Y")]
                        y += shift
                        end_y = "*" if end_y == "*" else str(y)
                        axis = "y"
                    elif end_x in ("*", str(x)) and end_y not in ("*", str(y)) and (layer, "X") in steps:
                        shift = steps[(layer, "X")]
                        x += shift
                        end_x = "*" if end_x == "*" else str(x)
                        axis = "x"
                    else:
                        axis = None
                    if axis:
                        old = line.strip()
                        close = " ;" if ";" in segment.group(8) else ""
                        line = (f"{segment.group(1)}{layer}{segment.group(3)}( {x} {y} ) ( {end_x} {end_y} )"
                                f"{close}\n")
                        note = f"net {net}: {old!r} shifted by {shift} in {axis} to {line.strip()!r}"
            target.write(line)
    if note is None:
        sys.exit(f"no straight clock wire segment{' on ' + args.net if args.net else ''} in {args.source}")
    print(f"{note} in {args.target}")


if __name__ == "__main__":
    main()
