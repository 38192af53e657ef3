#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from pathlib import Path

THRESHOLDS = {"SLVT": "SL", "LVT": "L", "RVT": "R", "SRAM": "SRAM"}
ORDER = ["SL", "L", "R", "SRAM"]  # lowest threshold first
GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ", "DFFHQNH2V2X", "DFFHQNV2X", "DFFHQNV4X"]
SEQUENTIAL = {"ff": "SLVT flop", "ff_bank": "SLVT flop", "latch": "SLVT latch", "clock_gating_integrated_cell": "SLVT clock gate"}
COLUMNS = ["level", "banned", "class", "family", "form", "replacement", "vectors", "note"]


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.sequential = ""

    @property
    def vt(self):
        return self.name.rsplit("_", 1)[1]

    @property
    def base(self):
        return self.name.split("_ASAP7_75t_")[0]


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = []
    for block in re.split(r"\n\s*cell \(", text)[1:]:
        cell = Cell(block[:block.index(")")])
        for pin, body in re.findall(r"\n\s*pin \(([A-Za-z0-9_]+)\)\s*\{(.*?)\n\s*\}", block, re.S):
            direction = re.search(r"direction : (\w+);", body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin)
            elif direction.group(1) == "output":
                function = re.search(r'function : "([^"]*)";', body)
                cell.outputs[pin] = function.group(1) if function else None
        for keyword, kind in SEQUENTIAL.items():
            if re.search(rf"\b{keyword}\b\s*[(:]", block):
                cell.kind = kind
                cell.sequential = " ".join(re.findall(r'(?:next_state|clocked_on|data_in|enable|state_function) : "([^"]*)"', block))
                break
        cells.append(cell)
    return cells


def read_kit(platform):
    cells = {}
    for path in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
        match = re.match(r"asap7sc7p5t_([A-Z0-9]+)_([A-Z]+)_TT_nldm_(\w+)\.lib", path.name)
        if not match or match.group(1) not in GROUPS or match.group(2) not in THRESHOLDS:
            continue
        if match.group(1) == "SIMPLE" and match.group(3) != "211120":
            continue
        for cell in liberty_cells(path):
            cells[cell.name] = cell
    macros = set()
    for path in sorted((platform / "lef").glob("asap7sc7p5t_*.lef")):
        macros.update(re.findall(r"^MACRO (\S+)", path.read_text(), re.M))
    return cells, macros


# FUNCTIONS
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced: {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read {expression!r}")
    return result


def truth_table(function, pins):
    """Bit r is the function at the row whose bit i is the value of pins[i]."""
    table = 0
    for row in range(1 << len(pins)):
        values = {pin: bool(row >> i & 1) for i, pin in enumerate(pins)}
        if evaluate(function, values):
            table |= 1 << row
    return table


def single_output(cell):
    if cell.kind != "logic" or len(cell.outputs) != 1:
        return None
    (output, function), = cell.outputs.items()
    return (output, function) if function else None


# RULES
def drive(base):
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?[A-Za-z]*$", base)
    if not match:
        return 1.0
    if match.group(1):
        return float("0." + match.group(2))
    return float(match.group(2) + ("." + match.group(3) if match.group(3) else ""))


def banned_class(cell):
    if "xp33" in cell.base:
        return "xp33", re.sub(r"xp33$", "", cell.base)
    if cell.vt == "SL" and cell.kind != "logic":
        return cell.kind, re.sub(r"x\d+(p\d+)?[A-Z]*$", "", cell.base)
    return None


class Level:
    def __init__(self, name, thresholds, dont_use):
        self.name = name
        self.thresholds = [THRESHOLDS[vt] for vt in thresholds.split()]
        self.dont_use = dont_use.split()

    def bars(self, name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in self.dont_use)

    def nearest(self, vt):
        """The level's thresholds, nearest to vt first."""
        return sorted(self.thresholds, key=lambda own: (abs(ORDER.index(own) - ORDER.index(vt)), self.thresholds.index(own)))


def allowed(level, cells, macros, banned):
    return {name: cell for name, cell in cells.items()
            if name not in banned and cell.vt in level.thresholds and not level.bars(name) and name in macros}


# DECOMPOSITION
# A banned gate with no allowed cell of its own function becomes a first cell
# on its inputs and an output cell: an inverter, or a two-input gate whose
# other input is one of the banned gate's pins. A first cell may take one
# input pin twice where no cell has the exact count.
def compose_table(table, width, mapping, rows):
    result = 0
    for row in range(1 << rows):
        index = 0
        for position, pin in enumerate(mapping):
            index |= (row >> pin & 1) << position
        if table >> index & 1:
            result |= 1 << row
    return result


def symmetric_classes(table, width):
    classes = []
    for pin in range(width):
        for group in classes:
            other = group[0]
            swapped = list(range(width))
            swapped[pin], swapped[other] = other, pin
            if compose_table(table, width, swapped, width) == table:
                group.append(pin)
                break
        else:
            classes.append([pin])
    return classes


def spread(pins, sizes):
    """Every way to deal pins into groups of the given sizes, order within a group ignored."""
    if not sizes:
        yield []
        return
    for chosen in itertools.combinations(pins, sizes[0]):
        left = list(pins)
        for pin in chosen:
            left.remove(pin)
        for rest in spread(left, sizes[1:]):
            yield [chosen] + rest


def mappings(width, pins, classes):
    """Maps of a cell's inputs onto pins, each pin used, one pin at most twice."""
    sizes = [len(group) for group in classes]
    if width == len(pins):
        choices = [list(pins)]
    elif width == len(pins) + 1:
        choices = [list(pins) + [pin] for pin in pins]
    else:
        return
    seen = set()
    for chosen in choices:
        for groups in spread(chosen, sizes):
            key = tuple(tuple(sorted(group)) for group in groups)
            if key in seen:
                continue
            seen.add(key)
            order = [0] * width
            for group, members in zip(classes, groups):
                for position, pin in zip(group, members):
                    order[position] = pin
            yield order


FOUND = {}


def find_first_cell(target, pins, candidates, pool_name):
    """Allowed cells and input maps whose function over pins is target."""
    key = (target, tuple(pins), pool_name)
    if key in FOUND:
        return FOUND[key]
    found = []
    ones = bin(target).count("1")
    for cell, output, table, classes in candidates:
        width = len(cell.inputs)
        if width not in (len(pins), len(pins) + 1):
            continue
        if width == len(pins) and bin(table).count("1") != ones:
            continue
        for order in mappings(width, range(len(pins)), classes):
            if compose_table(table, width, order, len(pins)) == target:
                found.append((cell, output, [pins[i] for i in order]))
                break
    FOUND[key] = found
    return found


def decompose(cell, level, pool):
    output, function = single_output(cell)
    pins = cell.inputs
    full = truth_table(function, pins)
    mask = (1 << (1 << len(pins))) - 1
    options = []
    for vt in level.nearest(cell.vt):
        candidates = pool[vt]
        inverter = pick_cell(candidates, lambda c: len(c.inputs) == 1, 0b01)
        for first, first_out, wiring in find_first_cell(~full & mask, list(range(len(pins))), candidates["first"],
                                                             (level.name, vt)):
            options.append((vt, [first, inverter], wiring, None))
        for index, pin in enumerate(pins):
            rest = [i for i in range(len(pins)) if i != index]
            # A NAND2 output needs the function at 1 wherever the pin is 0,
            # a NOR2 output needs it at 0 wherever the pin is 1.
            for gate_table, active, constant in ((0b0111, 1, 1), (0b0001, 0, 0)):
                gate = pick_cell(candidates, lambda c: len(c.inputs) == 2, gate_table)
                if gate is None:
                    continue
                if any((row >> index & 1) != active and (full >> row & 1) != constant
                       for row in range(1 << len(pins))):
                    continue
                target = 0
                for row in range(1 << len(rest)):
                    full_row = active << index
                    for position, pin_index in enumerate(rest):
                        full_row |= (row >> position & 1) << pin_index
                    if not full >> full_row & 1:
                        target |= 1 << row
                for first, first_out, wiring in find_first_cell(target, rest, candidates["first"], (level.name, vt)):
                    options.append((vt, [first, gate], wiring, pin))
        if options:
            break
    if not options:
        return None
    options.sort(key=lambda option: (len(option[2]) != len(set(option[2])), len(option[1][0].inputs),
                                     sum(drive(c.base) for c in option[1]), option[1][0].name))
    vt, (first, second), wiring, side_pin = options[0]
    net = "n1"
    first_pins = " ".join(f"{a}={pins[b]}" for a, b in zip(first.inputs, wiring))
    first_out = single_output(first)[0]
    if side_pin is None:
        second_pins = f"{second.inputs[0]}={net}"
    else:
        second_pins = f"{second.inputs[0]}={net} {second.inputs[1]}={side_pin}"
    spec = (f"{first.name}({first_pins} {first_out}={net}) "
            f"{second.name}({second_pins} {single_output(second)[0]}={output})")
    return spec


def pick_cell(candidates, shape, table):
    """The smallest allowed cell of a given one- or two-input function."""
    matches = [c for c, out, t, _ in candidates["first"] if shape(c) and t == table]
    matches.sort(key=lambda c: (drive(c.base), c.name))
    return matches[0] if matches else None


# PROOF
def parse_spec(spec):
    cells = []
    for master, body in re.findall(r"(\S+)\(([^)]*)\)", spec):
        cells.append((master, dict(pair.split("=") for pair in body.split())))
    return cells


def prove(banned, spec, cells):
    """Vectors on which the banned cell and the replacement agree, or raise."""
    output, function = single_output(banned)
    parts = parse_spec(spec)
    pins = banned.inputs
    for row in range(1 << len(pins)):
        nets = {pin: bool(row >> i & 1) for i, pin in enumerate(pins)}
        for master, connections in parts:
            cell = cells[master]
            (out_pin, out_function), = cell.outputs.items()
            values = {pin: nets[connections[pin]] for pin in cell.inputs}
            nets[connections[out_pin]] = evaluate(out_function, values)
        if nets[output] != evaluate(function, {pin: nets[pin] for pin in pins}):
            raise AssertionError(f"{banned.name}: {spec} differs at input row {row}")
    return 1 << len(pins)


# TABLE
CLASSES = {}


def rows_for(level, cells, macros, banned):
    usable = allowed(level, cells, macros, banned)
    pool = {}
    for vt in level.thresholds:
        first = []
        for cell in usable.values():
            if cell.vt != vt or not single_output(cell) or len(cell.inputs) > 9:
                continue
            output, function = single_output(cell)
            key = (tuple(cell.inputs), function)
            if key not in CLASSES:
                table = truth_table(function, cell.inputs)
                CLASSES[key] = (table, symmetric_classes(table, len(cell.inputs)))
            table, classes = CLASSES[key]
            first.append((cell, output, table, classes))
        first.sort(key=lambda entry: (drive(entry[0].base), entry[0].name))
        pool[vt] = {"first": first}
    rows = []
    for name in sorted(banned):
        cell = cells[name]
        kind, family = banned_class(cell)
        row = {"level": level.name, "banned": name, "class": kind, "family": family, "note": ""}
        if kind != "xp33":
            twin = next((f"{cell.base}_ASAP7_75t_{vt}" for vt in level.nearest(cell.vt)
                         if f"{cell.base}_ASAP7_75t_{vt}" in cells and f"{cell.base}_ASAP7_75t_{vt}" not in banned
                         and f"{cell.base}_ASAP7_75t_{vt}" in macros), None)
            if twin is None:
                raise SystemExit(f"banned_table: no twin for {name} at {level.name}")
            other = cells[twin]
            if other.inputs != cell.inputs or list(other.outputs) != list(cell.outputs) \
                    or other.sequential != cell.sequential:
                raise SystemExit(f"banned_table: {twin} is not the same cell as {name}")
            row.update(form="swap", replacement=twin, vectors="")
            if level.bars(twin):
                row["note"] = "level's own list bars it for new logic; taken as the twin of a placed cell"
            rows.append(row)
            continue
        output, function = single_output(cell)
        full = truth_table(function, cell.inputs)
        same = []
        for vt in level.nearest(cell.vt):
            same = [c for c, out, table, _ in pool[vt]["first"]
                    if c.inputs == cell.inputs and out == output and table == full]
            if same:
                break
        if same:
            best = min(same, key=lambda c: (abs(drive(c.base) - drive(cell.base)), c.name))
            spec = f"{best.name}({' '.join(f'{p}={p}' for p in cell.inputs)} {output}={output})"
            row.update(form="swap", replacement=best.name, vectors=prove(cell, spec, cells))
        else:
            spec = decompose(cell, level, pool)
            if spec is None:
                raise SystemExit(f"banned_table: no replacement for {name} at {level.name}")
            row.update(form="split", replacement=spec, vectors=prove(cell, spec, cells))
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Replacements for the cells that the kit update bans.")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "THRESHOLDS", "DONT_USE"))
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    cells, macros = read_kit(args.platform)
    banned = {name for name, cell in cells.items() if banned_class(cell)}
    missing = sorted(name for name in banned if name not in macros)
    if missing:
        print(f"banned_table: no LEF macro for {missing}", file=sys.stderr)
        return 1
    rows = []
    for name, thresholds, dont_use in args.level:
        rows += rows_for(Level(name, thresholds, dont_use), cells, macros, banned)

    lines = ["# Generated by eco/banned_table.py from the kit's Liberty and LEF; make eco-table writes it again.",
             ",".join(COLUMNS)]
    for row in rows:
        lines.append(",".join(str(row[column]) for column in COLUMNS))
    args.out.write_text("\n".join(lines) + "\n")
    splits = sum(row["form"] == "split" for row in rows)
    print(f"banned_table: {len(banned)} banned masters, {len(rows)} rows, {splits} decompositions in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
