#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from netlist import ParseError, read_lef_pins, read_verilog

INVERTER = re.compile(r"^(CK)?INV")
BUFFER = re.compile(r"^(CK)?BUF|^HB\d")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
FLOP = re.compile(r"^(S?DFF|SDF)")
SPARE = re.compile(r"^spare_")
SPARE_TIE = re.compile(r"^spare_\d+_tie_\d+$")
TIE = re.compile(r"^TIE(HI|LO)")
CONSTANTS = ("1'b0", "1'b1")


class Broken(Exception):
    pass


# Drivers and readers of every bit of a module
class Level:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.alias = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self._join(left, right)
        self.loads = defaultdict(list)
        self.driver = {}
        self.pins = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for bit_pin, net in zip(self.pin_bits(cell, pin, len(bits)), bits):
                    net = self.net(net)
                    self.pins[(index, bit_pin)] = net
                    direction = self.direction(cell, pin)
                    if direction == "input":
                        self.loads[net].append((index, bit_pin))
                    elif direction == "output":
                        self.driver[net] = (index, bit_pin)
        self.inputs = {}
        self.outputs = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    self.inputs[self.net(bit)] = bit
                elif module.directions.get(port) == "output":
                    self.outputs.setdefault(self.net(bit), []).append(bit)

    def _find(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def _join(self, left, right):
        left, right = self._find(left), self._find(right)
        if left != right:
            # A port keeps its own name, so that it can be found again.
            if right in self.module.directions or right.split("[")[0] in self.module.directions:
                left, right = right, left
            self.alias[right] = left

    def net(self, bit):
        return self._find(bit)

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        pins = self.cells.get(cell, {})
        info = pins.get(pin) or pins.get(f"{pin}[0]")
        if info is None:
            raise Broken(f"no pin {pin} of {cell} in the LEF files")
        return {"INPUT": "input", "OUTPUT": "output"}.get(info["direction"])

    def pin_bits(self, cell, pin, count):
        if cell in self.modules:
            bits = self.modules[cell].bits(pin)
            if len(bits) != count:
                raise Broken(f"{count} bits on {cell}.{pin} of {len(bits)}")
            return bits
        return [pin] * count if count == 1 else [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]

    def passes_through(self, cell):
        if cell in self.modules or cell not in self.cells:
            return False
        directions = [info["direction"] for info in self.cells[cell].values()]
        return sorted(directions) == ["INPUT", "OUTPUT"]

    def output_pin(self, cell):
        return next(pin for pin, info in self.cells[cell].items() if info["direction"] == "OUTPUT")

    # Scan loads behind buffers and inverters
    def scan_ends(self, net):
        ends = []
        front = [(net, 0)]
        seen = set()
        while front:
            net, inverted = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if SCAN_OUT.match(port):
                    ends.append(("port", port, inverted))
            for index, pin in self.loads.get(net, []):
                cell, name, _ = self.module.instances[index]
                if cell in self.modules:
                    if SCAN_IN.match(pin):
                        ends.append(("block", (index, pin), inverted))
                elif pin == "SI":
                    ends.append(("flop", index, inverted))
                elif self.passes_through(cell):
                    if not (INVERTER.match(cell) or BUFFER.match(cell)):
                        raise Broken(f"scan path through {cell} {name}, neither buffer nor inverter")
                    output = self.pins.get((index, self.output_pin(cell)))
                    if output is not None:
                        front.append((output, inverted ^ bool(INVERTER.match(cell))))
        return ends

    def clock_root(self, net):
        for _ in range(64):
            if net in self.inputs:
                return self.inputs[net]
            if net not in self.driver:
                raise Broken(f"clock net {net} has no driver")
            index, pin = self.driver[net]
            cell, name, _ = self.module.instances[index]
            if cell.startswith("ICG"):
                net = self.pins[(index, "CLK")]
            elif self.passes_through(cell):
                pin = next(p for p, info in self.cells[cell].items() if info["direction"] == "INPUT")
                net = self.pins[(index, pin)]
            else:
                raise Broken(f"clock net {net} driven by {cell} {name}")
        raise Broken(f"clock net {net} deeper than 64 cells")


# A spare gate is in use once an input other than its clock leaves the tie
# cells or its output has a load. The spare flops are clocked from the start.
def spare_in_use(level, index, cell):
    for pin, info in level.cells.get(cell, {}).items():
        net = level.pins.get((index, pin))
        if net is None:
            continue
        if info["direction"] == "OUTPUT":
            if level.loads.get(net) or net in level.outputs:
                return True
        elif pin != "CLK" and net not in CONSTANTS:
            driver = level.driver.get(net)
            if driver is None or not TIE.match(level.module.instances[driver[0]][0]):
                return True
    return False


# Length, inversions and clocks of one chain
def trace(level, levels, chain):
    module = level.module
    net = level.net(f"scan_in[{chain}]")
    length = 0
    inverted = 0
    clocks = set()
    flops = set()
    while True:
        ends = level.scan_ends(net)
        if len(ends) != 1:
            raise Broken(f"{len(ends)} scan loads after {length} flops")
        kind, target, flip = ends[0]
        inverted ^= flip
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise Broken(f"ends at {target}")
            return length, inverted, clocks, flops
        if kind == "flop":
            if target in flops:
                raise Broken("runs in a loop")
            flops.add(target)
            cell, name, _ = module.instances[target]
            length += 1
            inverted ^= 1
            clocks.add(level.clock_root(level.pins[(target, "CLK")]))
            net = level.pins.get((target, "QN"))
            if net is None:
                raise Broken(f"{name} has no QN net")
        else:
            index, pin = target
            cell, name, _ = module.instances[index]
            inner = levels[cell]
            part = int(SCAN_IN.match(pin).group(1))
            inner_length, inner_inverted, inner_clocks, _ = trace(inner, levels, part)
            length += inner_length
            inverted ^= inner_inverted
            for root in inner_clocks:
                clocks.add(level.clock_root(level.pins[(index, root)]))
            net = level.pins.get((index, f"scan_out[{part}]"))
            if net is None:
                raise Broken(f"{name}.scan_out[{part}] is not connected")


# The kit's cell models once for each threshold flavour. Flop and latch
# outputs get 10 ps, so that with every other cell at zero delay no flop
# behind a deeper clock buffer can take its neighbour's new value in the same
# edge, whatever order the simulator takes the cells in.
def model_copies(kit_models, target):
    os.makedirs(target, exist_ok=True)
    paths = []
    primitives = []
    modules = []
    for path in sorted(glob.glob(os.path.join(kit_models, "asap7sc7p5t_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for primitive in re.findall(r"^primitive .*?^endprimitive", text, re.M | re.S):
            if primitive not in primitives:
                primitives.append(primitive)
        modules += re.findall(r"^module .*?^endmodule", text, re.M | re.S)
    if not modules or not primitives:
        raise ParseError(f"no cell models in {kit_models}")
    delayed = [re.sub(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", text)
               if re.match(r"module (S?DFF|SDF|DHL|DLL)", text) else text for text in modules]
    head = "`timescale 1ns/10ps\n`celldefine\n"
    with open(os.path.join(target, "primitives.v"), "w") as handle:
        handle.write("\n\n".join(primitives) + "\n")
    paths.append(os.path.join(target, "primitives.v"))
    for flavour in ("R", "L", "SL", "SRAM"):
        path = os.path.join(target, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            for text in delayed:
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                handle.write(head + text + "\n`endcelldefine\n\n")
        paths.append(path)
    return paths


TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int INDEX [CHAINS] = '{{{indices}}};

  logic clock = 1'b0;
{declarations}

  {top} dut (
{connections}
  );

  always #5 clock = ~clock;

  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int failed = 0;

  logic [31:0] state;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1 + 32'h9E37 * (c + 1);
      for (int t = 0; t < CYCLES; t++) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        pattern[c][t] = state[0];
      end
    end

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[INDEX[c]] = pattern[c][t];
      end
      @(posedge clock);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (t + 1 >= LENGTH[c]) begin
          checked[c]++;
          if (scan_out[INDEX[c]] !== (pattern[c][t + 1 - LENGTH[c]] ^ INVERTED[c])) begin
            mismatches[c]++;
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0 || checked[c] == 0) begin
        failed++;
        $display("FAIL scan_shift:%0d length %0d inverted %0d: %0d of %0d bits wrong",
                 INDEX[c], LENGTH[c], INVERTED[c], mismatches[c], checked[c]);
      end else begin
        $display("PASS scan_shift:%0d length %0d inverted %0d: %0d bits shifted through",
                 INDEX[c], LENGTH[c], INVERTED[c], checked[c]);
      end
    end
    $display("scan {level}: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end
endmodule
"""


def testbench(module, level_name, chains, clocks, window, path):
    cycles = max(length for _, length, _ in chains) + window
    declarations = []
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = module.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if port in clocks:
            connections.append(f"    .{port}(clock)")
            continue
        if direction == "output":
            declarations.append(f"  wire {vector}{port};")
        else:
            value = "'1" if port in ("scan_en", "test_mode") else "'0"
            declarations.append(f"  logic {vector}{port} = {value};")
        connections.append(f"    .{port}({port})")
    text = TESTBENCH.format(
        count=len(chains),
        cycles=cycles,
        lengths=", ".join(str(length) for _, length, _ in chains),
        inverted=", ".join(str(int(flip)) for _, _, flip in chains),
        indices=", ".join(str(index) for index, _, _ in chains),
        declarations="\n".join(declarations),
        top=module.name,
        connections=",\n".join(connections),
        level=level_name,
    )
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write their shift testbench.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--chains", type=int, required=True, help="scan_in and scan_out bits of the level")
    parser.add_argument("--window", type=int, default=256, help="bits checked on each chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = read_verilog(args.netlists)
        cells = read_lef_pins(args.lef)
        if args.top not in modules:
            raise ParseError(f"no module {args.top} in {' '.join(args.netlists)}")
        levels = {name: Level(module, modules, cells) for name, module in modules.items()}
    except (OSError, ParseError, Broken) as error:
        print(f"FAIL scan_trace:{args.top} cannot read: {error}")
        return 2

    # CHAINS
    level = levels[args.top]
    module = level.module
    chains = []
    roots = set()
    own = defaultdict(list)
    on_chains = set()
    failed = 0
    for chain in range(args.chains):
        try:
            length, inverted, clocks, flops = trace(level, levels, chain)
        except Broken as error:
            print(f"FAIL scan_trace:{chain} broken: {error}")
            failed += 1
            continue
        if len(clocks) != 1:
            print(f"FAIL scan_trace:{chain} {length} flops on clocks {' '.join(sorted(clocks))}")
            failed += 1
            continue
        clock = clocks.pop()
        roots.add(clock)
        on_chains |= flops
        if flops:
            own[clock].append((chain, len(flops)))
        chains.append((chain, length, inverted))
        print(f"     scan_trace:{chain} {length} flops, {'inverting' if inverted else 'not inverting'}, {clock}")

    # Chains of one clock are cut to equal counts, and every scan flop of the
    # level is on one of them.
    for clock, members in sorted(own.items()):
        counts = [count for _, count in members]
        ok = max(counts) - min(counts) <= 1
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} scan_balance:{clock} {min(counts)} to {max(counts)} flops "
              f"on {len(counts)} chains")
    scan_flops = sum(1 for cell, _, pins in module.instances if "SI" in pins and cell not in modules)
    ok = scan_flops == len(on_chains) and scan_flops > 0
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} scan_flops_on_chains:{args.top} {len(on_chains)} of {scan_flops}")

    # Every flop is a scan flop but the spares (spare_*), which are plain flops
    # kept for metal-only changes, and no spare may sit on a chain.
    plain = [name for cell, name, _ in module.instances
             if FLOP.match(cell) and "SI" not in cells.get(cell, {})]
    spares = [name for name in plain if SPARE.match(name)]
    others = [name for name in plain if not SPARE.match(name)]
    failed += bool(others)
    print(f"{'FAIL' if others else 'PASS'} scan_plain_flops:{args.top} {len(others)} "
          f"({len(spares)} spare flops left out)", *others[:5])

    # A used spare flop must keep off the chains as well, so the tracer may
    # not reach it and its output may feed no scan input.
    chained = {module.instances[index][1] for index in on_chains if SPARE.match(module.instances[index][1])}
    used = []
    used_flops = 0
    try:
        for index, (cell, name, _) in enumerate(module.instances):
            if not SPARE.match(name) or SPARE_TIE.match(name) or cell in modules:
                continue
            if not spare_in_use(level, index, cell):
                continue
            used.append(name)
            if FLOP.match(cell):
                used_flops += 1
                output = level.pins.get((index, level.output_pin(cell)))
                if output is not None and level.scan_ends(output):
                    chained.add(name)
    except Broken as error:
        chained.add(f"(cannot follow a used spare: {error})")
    chained = sorted(chained)
    failed += bool(chained)
    in_use = f"{len(used)} spare cells in use (flops: {used_flops})"
    if chained:
        print(f"FAIL scan_spares_on_chains:{args.top} {len(chained)}", *chained[:5], f"with {in_use}")
    else:
        print(f"PASS scan_spares_on_chains:{args.top} 0, {in_use}, none on a chain", *used[:5])
    if failed:
        print(f"scan trace {args.top}: {failed} failed")
        return 1

    # TESTBENCH
    os.makedirs(args.out, exist_ok=True)
    testbench(module, args.top, chains, roots, args.window, os.path.join(args.out, "scan_shift_tb.sv"))
    models = model_copies(args.kit_models, os.path.join(args.out, "cells"))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in models + args.macro_models + args.netlists:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(args.out, "scan_shift_tb.sv")) + "\n")
    print(f"scan trace {args.top}: {len(chains)} chains, testbench in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
