#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"^slack (setup|hold)\s+(\w+)\s+(\w+)\s+WNS\s+(\S+) ps\s+TNS\s+(\S+) ps")
ROWS = [
    ("setup WNS, SS", "setup", "func", "SS", "wns"),
    ("setup TNS, SS", "setup", "func", "SS", "tns"),
    ("hold WNS, SS", "hold", "func", "SS", "wns"),
    ("setup WNS, FF", "setup", "func", "FF", "wns"),
    ("setup TNS, FF", "setup", "func", "FF", "tns"),
    ("hold WNS, FF", "hold", "func", "FF", "wns"),
    ("hold WNS, FF, shift", "hold", "shift", "FF", "wns"),
]


def read_timing(path):
    found = {}
    if not path.exists():
        return found
    for line in path.read_text().splitlines():
        match = LINE.match(line)
        if match:
            check, mode, corner, wns, tns = match.groups()
            found[(check, mode, corner, "wns")] = float(wns)
            found[(check, mode, corner, "tns")] = float(tns)
    return found


def read_signoff(path):
    """Slack figures of a sign-off run, in ps, keyed as the timing files are."""
    found = {}
    if not path.exists():
        return found
    figures = json.loads(path.read_text()).get("figures", {})
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", name)
        if match:
            check, mode, corner = match.groups()
            found[(check, mode, corner, "wns")] = 1000 * value
    return found


def banned_count(path):
    if not path.exists():
        return "not run"
    match = re.search(r"banned_cells:\S+ (\d+) ", path.read_text())
    return match.group(1) if match else "unread"


def swap_count(path):
    if not path.exists():
        return "not run"
    return str(max(0, len(path.read_text().splitlines()) - 1))


def cell(value):
    return "" if value is None else f"{value:.1f}"


def table(level, folder, signoff):
    columns = [
        ("router, kit rules", read_timing(folder / "timing_start_kit.txt")),
        ("router, updated rules", read_timing(folder / "timing_start.txt")),
        ("router, after ECO", read_timing(folder / "timing.txt")),
        ("sign-off, start", read_signoff(signoff / f"{level}_eco.start" / "report.json")),
        ("sign-off, after ECO", read_signoff(signoff / f"{level}_eco" / "report.json")),
    ]
    rows = [["banned cells", "", banned_count(folder / "banned_start.txt"), banned_count(folder / "banned.txt"), "", ""],
            ["instances swapped", "", "", swap_count(folder / "swaps.tsv"), "", ""]]
    for label, *key in ROWS:
        rows.append([label + " (ps)"] + [cell(values.get(tuple(key))) for _, values in columns])
    header = ["figure"] + [name for name, _ in columns]
    lines = [level, "-" * len(level), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}".rstrip() for value in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Before and after figures of the kit update's ECO.")
    parser.add_argument("--build", default="build/eco", type=Path)
    parser.add_argument("--signoff", default="build/signoff", type=Path)
    args = parser.parse_args()
    for level in ("lane", "prescreen"):
        print(table(level, args.build / level, args.signoff))
    return 0


if __name__ == "__main__":
    sys.exit(main())
