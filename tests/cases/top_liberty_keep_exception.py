#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the top's constraints for its views, keeping the test inputs' setup false path.")
    parser.add_argument("source", help="committed constraints of the top")
    parser.add_argument("target", help="SDC to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = [line for line in handle if not line.startswith("set_driving_cell")]
    if not any("set_false_path -setup -from $test_inputs" in line for line in lines):
        sys.exit(f"no setup false path on the test inputs in {args.source}")

    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"driving cells dropped, the test inputs' false path kept in {args.target}")


if __name__ == "__main__":
    main()
