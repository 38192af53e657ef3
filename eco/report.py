#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import ParseError, read_masters  # noqa: E402

LINE = re.compile(r"^slack (setup|hold)\s+(\w+)\s+(\w+)\s+WNS\s+(\S+) ps\s+TNS\s+(\S+) ps")
ROWS = [
    ("setup WNS, SS, func", "setup", "func", "SS", "wns"),
    ("setup TNS, SS, func", "setup", "func", "SS", "tns"),
    ("hold WNS, FF, func", "hold", "func", "FF", "wns"),
    ("setup WNS, SS, shift", "setup", "shift", "SS", "wns"),
    ("setup TNS, SS, shift", "setup", "shift", "SS", "tns"),
    ("hold WNS, FF, shift", "hold", "shift", "FF", "wns"),
]
CLASSES = ["SLVT flop", "SLVT latch", "SLVT clock gate"]
CHANGES = ["added", "removed", "resized", "moved"]


class Missing(Exception):
    pass


def need(path):
    if not path.exists():
        raise Missing(f"{path} is missing")
    return path


def read_timing(path):
    found = {}
    for line in need(path).read_text().splitlines():
        match = LINE.match(line)
        if match:
            check, mode, corner, wns, tns = match.groups()
            found[(check, mode, corner, "wns")] = float(wns)
            found[(check, mode, corner, "tns")] = float(tns)
    for _, *key in ROWS:
        if tuple(key) not in found:
            raise Missing(f"{path} lacks {' '.join(key)}")
    return found


def read_signoff(path):
    """Slack figures of a sign-off run in ps; sign-off gives no TNS."""
    figures = json.loads(need(path).read_text()).get("figures", {})
    found = {}
    for _, check, mode, corner, kind in ROWS:
        if kind == "tns":
            continue
        name = f"{check}_slack_{mode}_{corner}_ns"
        if name not in figures:
            raise Missing(f"{path} lacks {name}")
        found[(check, mode, corner, kind)] = 1000 * figures[name]
    return found, figures


def banned_in(path, banned):
    try:
        masters = Counter(read_masters(need(path)))
    except ParseError as error:
        raise Missing(f"{path} cannot be read: {error}")
    if not masters:
        raise Missing(f"{path} holds no instances")
    return sum(count for master, count in masters.items() if master in banned), masters


def swaps_by_class(path):
    lines = need(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "class" not in header:
        raise Missing(f"{path} has no class column (written by an older round)")
    column = header.index("class")
    counts = Counter()
    forms = Counter()
    for line in lines[1:]:
        fields = line.split("\t")
        counts[fields[column]] += 1
        forms[fields[header.index("footprint")]] += 1
    return counts, forms


def router_changes(path):
    found = dict(line.split() for line in need(path).read_text().splitlines() if line.strip())
    for key in CHANGES + ["stripped"]:
        if key not in found:
            raise Missing(f"{path} lacks {key}")
    return {key: int(value) for key, value in found.items()}


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}".rstrip() for value in row[1:]]
    return "\n".join(lines) + "\n"


def number(value):
    return "n/a" if value is None else f"{value:.1f}"


def level_report(level, folder, netlist, signoff_runs, timing_runs, banned, lane_counts, signoff_timing):
    out = [f"{level} ({folder})", "-" * len(f"{level} ({folder})"), ""]

    # banned cells
    count, masters = banned_in(folder / netlist, banned)
    rows = [[f"{level} netlist", str(count), str(folder / netlist)]]
    if lane_counts is not None:
        lane_count, lane_file = lane_counts
        places = masters.get("lane", 0)
        if places != 4:
            raise Missing(f"{folder / netlist} places the lane {places} times, not 4")
        rows.append([f"{level} with the lane in its {places} places", str(count + places * lane_count),
                     f"{folder / netlist} and {lane_file}"])
    out.append(table("Banned cells after the ECO", ["netlist", "banned cells", "file"], rows))

    # swaps
    counts, forms = swaps_by_class(folder / "swaps.tsv")
    rows = [[name, str(value)] for name, value in sorted(counts.items()) if name.startswith("xp33")]
    rows += [[name, str(counts.get(name, 0))] for name in CLASSES]
    rows.append(["total (same footprint / new footprint / split)",
                 f"{sum(counts.values())} ({forms['same']} / {forms['new']} / {forms['split']})"])
    out.append(table(f"Instances swapped ({folder / 'swaps.tsv'})", ["class", "instances"], rows))

    # changes
    router = router_changes(folder / "changes.txt")
    after_run = signoff_runs[-1][1]
    after_figures = json.loads(need(after_run).read_text()).get("figures", {})
    rows = []
    for key in CHANGES:
        figure = f"cells_{key}"
        if figure not in after_figures:
            raise Missing(f"{after_run} lacks {figure}")
        rows.append([f"cells {key}", str(router[key]), str(after_figures[figure])])
    if "nets_rerouted" not in after_figures:
        raise Missing(f"{after_run} lacks nets_rerouted")
    rows.append(["nets rerouted (router: stripped by the swaps)", str(router["stripped"]),
                 str(after_figures["nets_rerouted"])])
    out.append(table("Changes", ["figure", f"router ({folder / 'changes.txt'})", f"sign-off ({after_run})"], rows))

    # timing
    columns = [(name, read_timing(path), path) for name, path in timing_runs]
    columns += [(name, read_signoff(path)[0], path) for name, path in signoff_runs if signoff_timing]
    header = ["figure (ps)"] + [f"{name} ({path})" for name, _, path in columns]
    rows = [[label] + [number(values.get(tuple(key))) for _, values, _ in columns] for label, *key in ROWS]
    out.append(table("Slack", header, rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Figures of the kit update's ECO at both levels.")
    parser.add_argument("--build", default="build/eco", type=Path)
    parser.add_argument("--signoff", default="build/signoff", type=Path)
    parser.add_argument("--banned", default="build/kit_update/banned_cells.txt", type=Path)
    parser.add_argument("--seeded", action="store_true",
                        help="the seeded test: the seeded copy before, the round after, sign-off's frozen runs")
    args = parser.parse_args()

    try:
        banned = {line.strip() for line in need(args.banned).read_text().splitlines() if line.strip()}
        reports = []
        lane_counts = None
        for level in ("lane", "prescreen"):
            folder = args.build / level
            if args.seeded:
                timing_runs = [("router, seeded", folder / "timing_start.txt"),
                               ("router, after ECO", folder / "timing.txt")]
                signoff_runs = [("sign-off frozen", args.signoff / f"eco_seed_{level}" / "report.json")]
            else:
                timing_runs = [("router, kit rules", folder / "timing_start_kit.txt"),
                               ("router, updated rules", folder / "timing_start.txt"),
                               ("router, after ECO", folder / "timing.txt")]
                signoff_runs = [("sign-off, kit rules", args.signoff / level / "report.json"),
                                ("sign-off, updated rules", args.signoff / f"{level}_eco.start" / "report.json"),
                                ("sign-off, after ECO", args.signoff / f"{level}_eco" / "report.json")]
            netlist = f"{level}.v"
            report = level_report(level, folder, netlist, signoff_runs, timing_runs, banned,
                                  lane_counts if level == "prescreen" else None, not args.seeded)
            if level == "lane":
                lane_counts = (banned_in(folder / netlist, banned)[0], folder / netlist)
            reports.append(report)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"FAIL eco-report: {error}")
        return 1
    print("\n".join(reports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
