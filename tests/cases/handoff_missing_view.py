#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Link a hand-off folder's views into another, one empty and one left out.")
    parser.add_argument("source", help="hand-off folder")
    parser.add_argument("target", help="folder to fill")
    parser.add_argument("--empty", required=True, help="view written as an empty file")
    parser.add_argument("--missing", required=True, help="view left out")
    parser.add_argument("names", nargs="+", help="every view")
    args = parser.parse_args()

    for name in (args.empty, args.missing):
        if name not in args.names:
            sys.exit(f"{name} is not among the views")
    os.makedirs(args.target, exist_ok=True)
    for name in args.names:
        path = os.path.join(args.target, name)
        if os.path.lexists(path):
            os.remove(path)
        if name == args.missing:
            continue
        if name == args.empty:
            open(path, "w").close()
        else:
            os.symlink(os.path.abspath(os.path.join(args.source, name)), path)
    print(f"{len(args.names) - 1} views in {args.target}, {args.empty} empty, {args.missing} left out")


if __name__ == "__main__":
    main()
