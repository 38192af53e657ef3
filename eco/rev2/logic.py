"""Bit-parallel evaluation of a mapped netlist's combinational cones."""
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402

LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

def read_functions():
    funcs = {}
    files = [f for f in glob.glob(LIB + "/asap7sc7p5t_*_TT_*") if "FAKE" not in f]
    for path in files:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        cells = re.split(r'\n\s*cell\s*\(', text)
        for chunk in cells[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            for pin, fn in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', chunk, re.S):
                funcs.setdefault(name, {})[pin] = fn
    return funcs

def compile_fn(fn):
    expr = fn.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile("(" + expr.strip() + ")", fn, "eval")

OUTPINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "IQN", "IQ"}

class Netlist:
    def __init__(self, path, top):
        self.m = netlist.read_verilog([path])[top]
        self.funcs = read_functions()
        self.drv = {}
        self.inst = {}
        for cell, name, pins in self.m.instances:
            self.inst[name] = (cell, pins)
            for p, bits in pins.items():
                if p in OUTPINS:
                    for b in bits:
                        self.drv[b] = (name, p)
        self.alias = {}
        for lhs, rhs in self.m.assigns:
            for l, r in zip(lhs, rhs):
                self.alias[l] = r

    def is_leaf(self, net):
        d = self.drv.get(net)
        if d is None:
            return True
        cell = self.inst[d[0]][0]
        return "DFF" in cell or cell.startswith("SDF") or cell.startswith("fake") or cell == "lane" or cell.startswith("ICG") or cell.startswith("TIE")

    def cone(self, nets, stop=None):
        seen = set(); leaves = set(); order = []
        stack = list(nets)
        def visit(n):
            if n in seen: return
            seen.add(n)
            if self.is_leaf(n) or (stop and n in stop):
                leaves.add(n); return
            name, p = self.drv[n]
            cell, pins = self.inst[name]
            for k, v in pins.items():
                if k not in OUTPINS:
                    visit(v[0])
            order.append(n)
        sys.setrecursionlimit(100000)
        for n in nets: visit(n)
        return leaves, order

    def evaluate(self, order, values, mask):
        env = dict(values)
        for n in order:
            name, p = self.drv[n]
            cell, pins = self.inst[name]
            fn = self.funcs[cell][p]
            local = {k: env[v[0]] if not v[0].startswith("1'b") else (mask if v[0] == "1'b1" else 0) for k, v in pins.items() if k not in OUTPINS}
            env[n] = eval(compile_fn(fn), {}, local) & mask
        return env
