#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with top-level ports turned into wires.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port to drop; may be repeated")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    header = re.compile(r"(^\s*module\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"no module {args.top} with a port list in {args.source}")
    ports = [port.strip() for port in match.group(2).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"{args.top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in args.port]
    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {args.top}")
    text = text[:match.start()] + match.group(1) + ", ".join(kept) + match.group(3) + body + text[end:]

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
