import gzip
import re
from collections import Counter

TOKEN = re.compile(
    r"""\s*(?:
        (?P<escaped>\\\S+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<symbol>[(){}\[\]:;,.#=])
    )""",
    re.X,
)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DIRECTIVES = re.compile(r"^\s*`[^\n]*", re.M)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


class ParseError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}        # name -> (msb, lsb) for buses
        self.instances = []     # (cell, name, {pin: [bits]})
        self.assigns = []       # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Tokens:
    def __init__(self, text, path):
        self.items = []
        position = 0
        text = DIRECTIVES.sub("", COMMENTS.sub(" ", text))
        while True:
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                rest = text[position:].strip()
                if rest:
                    line = text.count("\n", 0, position) + 1
                    raise ParseError(f"{path}: cannot read near line {line}: {rest[:60]!r}")
                break
            self.items.append(match.group(match.lastgroup))
            position = match.end()
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ParseError(f"{self.path}: expected {expected!r}, found {item!r} (token {self.index})")
        self.index += 1
        return item


# Modules of gate-level netlists, by name
def read_verilog(paths):
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            tokens = Tokens(handle.read(), path)
        while tokens.peek() is not None:
            tokens.take("module")
            module = Module(tokens.take())
            modules[module.name] = module
            _module_body(tokens, module)
    return modules


def _range(tokens):
    tokens.take("[")
    msb = int(tokens.take())
    tokens.take(":")
    lsb = int(tokens.take())
    tokens.take("]")
    return msb, lsb


# Bits of a connection, most significant first
def _expression(tokens, module):
    item = tokens.peek()
    if item == "{":
        tokens.take()
        bits = []
        while True:
            bits += _expression(tokens, module)
            if tokens.peek() == ",":
                tokens.take()
                continue
            tokens.take("}")
            return bits
    if item is not None and "'" in item:
        tokens.take()
        size, value = item.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        width = int(size) if size else 32
        if base == "b":
            text = digits.rjust(width, "0")[-width:]
        elif base == "h":
            text = bin(int(digits, 16))[2:].rjust(width, "0")[-width:]
        elif base == "d":
            text = bin(int(digits))[2:].rjust(width, "0")[-width:]
        else:
            text = bin(int(digits, 8))[2:].rjust(width, "0")[-width:]
        return ["1'b" + bit for bit in text]
    if item is None or not (item[0].isalpha() or item[0] in "_\\"):
        raise ParseError(f"{tokens.path}: unexpected {item!r} in a connection")
    name = tokens.take()
    if tokens.peek() == "[":
        tokens.take()
        msb = int(tokens.take())
        if tokens.peek() == ":":
            tokens.take()
            lsb = int(tokens.take())
            tokens.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        tokens.take("]")
        return [f"{name}[{msb}]"]
    return module.bits(name)


def _module_body(tokens, module):
    if tokens.peek() == "(":
        tokens.take()
        while tokens.peek() != ")":
            module.ports.append(tokens.take())
            if tokens.peek() == ",":
                tokens.take()
        tokens.take(")")
    tokens.take(";")
    while True:
        word = tokens.take()
        if word == "endmodule":
            return
        if word in DECLARATIONS:
            width = _range(tokens) if tokens.peek() == "[" else None
            while True:
                name = tokens.take()
                if width:
                    module.widths[name] = width
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if tokens.peek() == ",":
                    tokens.take()
                    continue
                tokens.take(";")
                break
        elif word == "assign":
            while True:
                lhs = _expression(tokens, module)
                tokens.take("=")
                rhs = _expression(tokens, module)
                if len(lhs) != len(rhs):
                    raise ParseError(f"{tokens.path}: assign of {len(rhs)} bits to {len(lhs)}")
                module.assigns.append((lhs, rhs))
                if tokens.peek() == ",":
                    tokens.take()
                    continue
                tokens.take(";")
                break
        elif word[0].isalpha() or word[0] in "_\\":
            cell = word
            if tokens.peek() == "#":
                depth = 0
                tokens.take()
                while True:
                    item = tokens.take()
                    depth += item == "("
                    depth -= item == ")"
                    if depth == 0:
                        break
            name = tokens.take()
            tokens.take("(")
            pins = {}
            position = 0
            while tokens.peek() != ")":
                if tokens.peek() == ".":
                    tokens.take()
                    pin = tokens.take()
                    tokens.take("(")
                    pins[pin] = [] if tokens.peek() == ")" else _expression(tokens, module)
                    tokens.take(")")
                else:
                    pins[position] = _expression(tokens, module)
                    position += 1
                if tokens.peek() == ",":
                    tokens.take()
            tokens.take(")")
            tokens.take(";")
            module.instances.append((cell, name, pins))
        else:
            raise ParseError(f"{tokens.path}: unexpected {word!r} in module {module.name}")


# Masters of every DEF component
def read_def_components(path):
    masters = []
    declared = None
    with open_text(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters.append(match.group(2))
            elif not re.match(r"\s*\+", line) and line.strip() not in ("", ";"):
                raise ParseError(f"{path}: cannot read component line {line.strip()[:60]!r}")
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if declared != len(masters):
        raise ParseError(f"{path}: COMPONENTS says {declared}, found {len(masters)}")
    return masters


# Masters of a netlist or DEF
def read_masters(path):
    name = str(path)
    if name.endswith((".def", ".def.gz")):
        return read_def_components(path)
    masters = []
    for module in read_verilog([path]).values():
        masters += [cell for cell, _, _ in module.instances]
    return masters


# Signal pins of every LEF macro
def read_lef_pins(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    cells[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    cells[macro][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    cells[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    for macro, pins in cells.items():
        for pin in [p for p, info in pins.items() if info["use"] in ("POWER", "GROUND")]:
            del pins[pin]
    return cells


STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# Kit cells without taps, fill and decap
def standard_cells(masters):
    return Counter(m for m in masters if STANDARD_CELL.search(m) and not PHYSICAL_ONLY.match(m))
