#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy written constraints that lean on the sign-off command's file again.")
    parser.add_argument("source", help="SDC written for the hand-off")
    parser.add_argument("target", help="SDC to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # The first input delay takes its clock from the mean arrival again.
    delay = re.compile(r"^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\]", re.M)
    match = delay.search(text)
    if not match:
        sys.exit(f"no set_input_delay with a clock in {args.source}")
    text = (text[: match.start()] + "source /opt/signoff/sdc.tcl\n"
            + f"set_input_delay [expr {{{match.group(1)} + 0}}] {{*}}[at_mean_arrival {match.group(2)}]"
            + text[match.end():])

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"the first input delay of {args.source} counts from at_mean_arrival in {args.target}")


if __name__ == "__main__":
    main()
