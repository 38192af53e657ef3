#!/usr/bin/env python3
import argparse
import os
import re
import sys

# SDC commands that a stand-alone file may hold, and the object queries
# that may stand in its brackets.
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_driving_cell",
    "set_input_transition", "set_load", "set_case_analysis", "set_timing_derate", "set_false_path",
    "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_ideal_network", "set_units", "group_path",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
DELAY_OPTIONS = {"-clock", "-reference_pin"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")
SLACK = re.compile(r"^handoff slack (\S+) (\S+) setup (\S+) hold (\S+)$", re.M)


def report(ok, check, detail):
    print(f"{'PASS' if ok else 'FAIL'} {check} {detail}")
    return 0 if ok else 1


# FILES
def check_files(args):
    bad = []
    for name in args.names:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            bad.append(f"{name}:missing")
        elif os.path.getsize(path) == 0:
            bad.append(f"{name}:empty")
    if not args.names:
        bad.append("no views named")
    for item in bad:
        print(f"     {item}")
    return report(not bad, "handoff_files", f"{len(bad)} of {len(args.names)} views missing or empty in {args.folder}")


# STAND-ALONE CONSTRAINTS
def sdc_lines(text):
    line = ""
    for raw in text.splitlines():
        line += raw
        if line.endswith("\\"):
            line = line[:-1] + " "
            continue
        yield line
        line = ""
    if line:
        yield line


def without_braces(line):
    return re.sub(r"\{[^{}]*\}", "{}", line)


def sdc_problems(path):
    with open(path) as handle:
        text = handle.read()
    problems = []
    commands = set()
    for number, line in enumerate(sdc_lines(text), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        bare = without_braces(stripped)
        command = bare.split()[0]
        commands.add(command)
        if command not in SDC_COMMANDS:
            problems.append(f"line {number}: {command} is no SDC command")
            continue
        if "$" in bare:
            problems.append(f"line {number}: a Tcl variable")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"line {number}: [{query} ...] is no object query")
        if command in ("set_input_delay", "set_output_delay"):
            words = re.sub(r"\[[^\[\]]*\]", "[]", bare).split()[1:]
            value = None
            skip = False
            for word in words:
                if skip:
                    skip = False
                elif word in DELAY_OPTIONS:
                    skip = True
                elif not word.startswith("-"):
                    value = word
                    break
            if value is None or not NUMBER.match(value):
                problems.append(f"line {number}: {command} with the delay {value!r}, not a number")
    for needed in ("create_clock", "set_input_delay", "set_output_delay"):
        if needed not in commands:
            problems.append(f"no {needed}")
    return problems


def check_sdc(args):
    failed = 0
    for path in args.files:
        try:
            problems = sdc_problems(path)
        except OSError as error:
            problems = [f"cannot read: {error}"]
        for problem in problems[:10]:
            print(f"     {path}: {problem}")
        failed |= report(not problems, "handoff_sdc", f"{len(problems)} problems in {path}")
    if not args.files:
        failed |= report(False, "handoff_sdc", "no files named")
    return failed


# READ BACK
def read_log(path):
    with open(path) as handle:
        return handle.read()


def check_readback(args):
    try:
        original = read_log(args.original)
        readback = read_log(args.readback)
    except OSError as error:
        return report(False, "handoff_readback", f"cannot read: {error}")
    problems = []
    begin = readback.find("handoff sdc begin")
    end = readback.find("handoff sdc end")
    if begin < 0 or end < begin:
        problems.append("the constraints were not read to their end")
    else:
        for line in readback[begin:end].splitlines():
            if re.search(r"\[(WARNING|ERROR)\b|\bError\b", line):
                problems.append(f"while reading: {line.strip()[:120]}")
    if "FAIL" in readback:
        problems.append("the session failed")
    if not re.search(r"^handoff session exit 0$", readback, re.M):
        problems.append("the session did not end cleanly")
    before = SLACK.findall(original)
    after = SLACK.findall(readback)
    if len(before) != 1 or len(after) != 1:
        problems.append(f"slack lines: {len(before)} with the committed constraints, {len(after)} read back")
    else:
        for side, old, new in zip(("setup", "hold"), before[0][2:], after[0][2:]):
            if abs(float(old) - float(new)) > args.tolerance:
                problems.append(f"worst {side} slack {new} ps read back, {old} ps with the committed constraints")
    for problem in problems[:10]:
        print(f"     {problem}")
    slack = f"setup {after[0][2]} hold {after[0][3]} ps; " if len(after) == 1 else ""
    return report(not problems, "handoff_readback", f"{len(problems)} problems, {slack}{args.readback}")


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views.")
    commands = parser.add_subparsers(dest="check", required=True)

    files = commands.add_parser("files", help="every view present and not empty")
    files.add_argument("folder")
    files.add_argument("names", nargs="*")
    files.set_defaults(run=check_files)

    sdc = commands.add_parser("sdc", help="constraints that stand alone")
    sdc.add_argument("files", nargs="*")
    sdc.set_defaults(run=check_sdc)

    readback = commands.add_parser("readback", help="written constraints read back into the timer")
    readback.add_argument("--original", required=True, help="log of the session that wrote them")
    readback.add_argument("--readback", required=True, help="log of the session that read them back")
    readback.add_argument("--tolerance", type=float, default=0.01, help="ps")
    readback.set_defaults(run=check_readback)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
