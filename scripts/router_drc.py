#!/usr/bin/env python3
"""Count the violations in the router's DRC report; any violation fails."""
import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: router_drc.py REPORT")
path = sys.argv[1]
try:
    lines = open(path).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL router-drc: cannot read {path}: {error}")

kinds = collections.Counter()
nets = collections.Counter()
for line in lines:
    if line.startswith("violation type:"):
        kinds[line.split(":", 1)[1].strip()] += 1
    elif line.strip().startswith("srcs:"):
        for net in re.findall(r"net:(\S+)", line):
            nets[net.split("[")[0]] += 1
    elif line.strip().startswith("bbox") or not line.strip():
        continue
    else:
        sys.exit(f"FAIL router-drc: unparsed line in {path}: {line}")

total = sum(kinds.values())
for kind, count in sorted(kinds.items()):
    print(f"{count:6d} {kind}")
for net, count in sorted(nets.items()):
    print(f"{count:6d} on {net}")
if total:
    sys.exit(f"FAIL router-drc: {total} violations in {path}")
print(f"PASS router-drc: no violation in {path}")
