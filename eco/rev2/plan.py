#!/usr/bin/env python3
"""Change lists of revision 2: which spare cell, which pin, which net.

Reads release 1.1's routed netlist and DEF of a level, finds the nets that
the change needs, takes spare cells from the group nearest to the logic that
they serve, and writes the list that eco/rev2/eco.tcl applies. Before it
writes, it evaluates the changed cones over the registers and ports that feed
them and compares them with the revision's rule.
"""
import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import logic  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class PlanError(Exception):
    pass


def read_places(path, wanted):
    """Lower-left corner in DEF units of every spare and of each wanted instance."""
    places = {}
    spares = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            x, y = int(match.group(3)), int(match.group(4))
            if SPARE.match(name):
                spares[name] = (match.group(2), x, y)
            if name in wanted:
                places[name] = (x, y)
    missing = wanted - set(places)
    if missing:
        raise PlanError(f"{path}: no place for {sorted(missing)[:5]}")
    return places, spares


class Spares:
    """Free spare gates, taken nearest first from the group nearest the logic."""

    def __init__(self, design, spares, centre):
        self.free = {}
        for name, (master, x, y) in spares.items():
            cell, pins = design.inst["\\" + name] if "\\" + name in design.inst else design.inst[name]
            if cell != master:
                raise PlanError(f"{name}: netlist has {cell}, DEF {master}")
            outputs = [bits[0] for pin, bits in pins.items() if pin in logic.OUTPINS]
            inputs = [bits[0] for pin, bits in pins.items() if pin not in logic.OUTPINS]
            if outputs or not all("_tie_" in net for net in inputs):
                continue
            self.free[name] = (master, x, y)
        groups = {}
        for name, (master, x, y) in self.free.items():
            groups.setdefault(int(SPARE.match(name).group(1)), []).append((x, y))
        self.centre = centre
        self.group_order = sorted(groups, key=lambda g: self._distance(self._mean(groups[g])))

    @staticmethod
    def _mean(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def _distance(self, point):
        return abs(point[0] - self.centre[0]) + abs(point[1] - self.centre[1])

    def _find(self, group, kind, taken):
        found = [(self._distance((x, y)), name) for name, (master, x, y) in self.free.items()
                 if int(SPARE.match(name).group(1)) == group and re.match(kind + r"x\d", master)
                 and name not in taken]
        return min(found)[1] if found else None

    def take(self, options):
        """Spares for the first option (a list of kinds) that the nearest group can give whole."""
        for group in self.group_order:
            for option in options:
                taken = []
                for kind in option:
                    name = self._find(group, kind, taken)
                    if name is None:
                        break
                    taken.append(name)
                else:
                    return [(name, self.free.pop(name)[0]) for name in taken]
        raise PlanError(f"no free spares for {options}")


def flop_output(design, register):
    for name in (register, "\\" + register):
        if name in design.inst:
            cell, pins = design.inst[name]
            return name, cell, pins
    raise PlanError(f"no register {register}")


def inverter_of(design, net):
    """Output of an inverter whose input is net."""
    for name, (cell, pins) in design.inst.items():
        if cell.startswith("INV") and pins.get("A", [None])[0] == net:
            return pins["Y"][0]
    raise PlanError(f"no inverter on {net}")


class Changes:
    def __init__(self):
        self.rows = []

    def add(self, instance, pin, net, role):
        self.rows.append((instance, pin, net, role))

    def gate(self, spares, kind, inputs, output, role):
        (name, master), = spares.take([[kind]])
        self.place(name, inputs, output, role)
        return name, master

    def place(self, name, inputs, output, role):
        for pin, net in inputs:
            self.add(name, pin, net, role)
        self.add(name, "Y", output, role)

    def gate_or_inverted(self, spares, kind, inverted, inputs, output, role):
        """kind, or the inverted kind and an inverter, whichever the nearest group has."""
        cells = spares.take([[kind], [inverted, "INV"]])
        if len(cells) == 1:
            self.place(cells[0][0], inputs, output, role)
        else:
            self.place(cells[0][0], inputs, output + "_n", role + ", inverted")
            self.place(cells[1][0], [("A", output + "_n")], output, role)
        return cells


# LANE
# Class bit 0 of revision 2 is bit 0 of release 1.1 OR (repeats >= rep_fast).
# Synthesis merged the repeat compare into the class logic, so an 11-bit
# compare is rebuilt from spare gates: a ripple carry with AOI21 and OAI21 in
# turn, generate and propagate from AND2/OR2 (true carry in) or NAND2/NOR2
# (inverted carry in). A register's next state under reset and enable is
# old_d | (enable & ge), with the enable net (done and the reset held high)
# that the old D logic already has.
LANE_BITS = 11


def plan_lane(design, def_path):
    repeats = [flop_output(design, f"u_classifier.est_repeats[{i}]$_DFFE_PP_") for i in range(LANE_BITS)]
    rep_fast = [flop_output(design, f"u_classifier.est_rep_fast[{i}]$_DFFE_PP_") for i in range(LANE_BITS)]
    target_name, target_cell, target_pins = flop_output(design, "u_classifier.res_class[0]$_DFFE_PP_")
    done_name, _, done_pins = flop_output(design, "u_estimator.done$_DFF_P_")
    rst_name, _, rst_pins = flop_output(design, "lane_rst_n$_DFF_P_")
    a = [inverter_of(design, pins["QN"][0]) for _, _, pins in repeats]   # repeats[i]
    b = [pins["QN"][0] for _, _, pins in rep_fast]                       # ~rep_fast[i]
    old_d = target_pins["D"][0]

    # The enable: the net of the old D cone that is done & reset released.
    done_q, rst_q = done_pins["QN"][0], rst_pins["QN"][0]
    leaves, order = design.cone([old_d])
    width = 256
    mask = (1 << width) - 1
    rng = random.Random(7)
    values = {leaf: rng.getrandbits(width) for leaf in leaves}
    # Random operands are seldom equal: a quarter of the vectors get equal
    # operands, and another quarter operands that differ in the low bits only.
    equal = int("0001" * (width // 4), 2)
    near = int("0010" * (width // 4), 2)
    for i, ((_, _, rp), (_, _, fp)) in enumerate(zip(repeats, rep_fast)):
        same = equal | (near if i >= 4 else 0)
        values[fp["QN"][0]] = (values[rp["QN"][0]] & same) | (values[fp["QN"][0]] & ~same & mask)
    env = design.evaluate(order, values, mask)
    enable_value = ~values[done_q] & ~values[rst_q] & mask
    enables = [net for net in order if env[net] == enable_value]
    if not enables:
        raise PlanError("no net of the old D cone is done & reset released")
    enable = enables[0]

    wanted = {name for name, _, _ in repeats + rep_fast} | {target_name}
    places, spare_places = read_places(def_path, {n.replace("\\", "") for n in wanted})
    centre = (sum(p[0] for p in places.values()) / len(places), sum(p[1] for p in places.values()) / len(places))
    spares = Spares(design, spare_places, centre)

    changes = Changes()
    used = []
    carry = "rev2_ge_1"
    used.append(changes.gate(spares, "OR2", [("A", a[0]), ("B", b[0])], carry,
                             "bit 0: repeats[0] >= rep_fast[0]"))
    true_carry = True
    for i in range(1, LANE_BITS):
        last = i == LANE_BITS - 1
        if true_carry:
            g, p = f"rev2_g_{i}", f"rev2_p_{i}"
            out = f"rev2_lt_{i + 1}"
            used += changes.gate_or_inverted(spares, "AND2", "NAND2", [("A", a[i]), ("B", b[i])], g,
                                             f"bit {i}: generate")
            used += changes.gate_or_inverted(spares, "OR2", "NOR2", [("A", a[i]), ("B", b[i])], p,
                                             f"bit {i}: propagate")
            used.append(changes.gate(spares, "AOI21", [("A1", p), ("A2", carry), ("B", g)], out,
                                     f"bit {i}: carry, inverted (repeats[{i}:0] < rep_fast[{i}:0])"))
        else:
            ng, np_ = f"rev2_ng_{i}", f"rev2_np_{i}"
            out = f"rev2_ge_{i + 1}"
            used.append(changes.gate(spares, "NAND2", [("A", a[i]), ("B", b[i])], ng, f"bit {i}: generate, inverted"))
            used.append(changes.gate(spares, "NOR2", [("A", a[i]), ("B", b[i])], np_, f"bit {i}: propagate, inverted"))
            used.append(changes.gate(spares, "OAI21", [("A1", np_), ("A2", carry), ("B", ng)], out,
                                     f"bit {i}: carry (repeats[{i}:0] >= rep_fast[{i}:0])"))
        carry = out
        true_carry = not true_carry
    if not true_carry:
        raise PlanError("the compare must end on a true carry")
    # The OR goes into the hold term of the register's AND-OR gate, whose
    # inputs have slack, so the old next-state path keeps its wires:
    # Y = A1.A2.A3 + B1.B2 becomes A1.A2.A3 + (B1 + t)(B2 + t) = Y + t, with
    # t = enable & ge, B1 the hold enable and B2 the register's own value, taken
    # here from its QN: B2 + t = NAND2(QN, NAND2(enable, ge)).
    gate_name = design.drv[old_d][0]
    gate_cell, gate_pins = design.inst[gate_name]
    if not gate_cell.startswith("AO32") or design.drv[old_d][1] != "Y":
        raise PlanError(f"{old_d} is driven by {gate_cell}, not an AO32")
    hold_enable = gate_pins["B1"][0]
    own = gate_pins["B2"][0]
    own_qn = target_pins["QN"][0]
    if env.get(own) != ~values[own_qn] & mask:
        raise PlanError(f"{gate_name}/B2 is not the register's own value")
    if env.get(hold_enable) != values[done_q] & ~values[rst_q] & mask:
        raise PlanError(f"{gate_name}/B1 is not the hold enable (not done, reset released)")
    used.append(changes.gate(spares, "NAND2", [("A", enable), ("B", carry)], "rev2_set_n",
                             "class bit 0 set: enable and repeats >= rep_fast, inverted"))
    used.append(changes.gate(spares, "NAND2", [("A", own_qn), ("B", "rev2_set_n")], "rev2_hold_value",
                             "hold term: own value, or set"))
    used.append(changes.gate(spares, "AO22", [("A1", enable), ("A2", carry), ("B1", hold_enable), ("B2", hold_enable)],
                             "rev2_hold_enable", "hold term: hold enable, or set"))
    changes.add(gate_name.lstrip("\\"), "B1", "rev2_hold_enable", "next state of class bit 0: hold enable or set")
    changes.add(gate_name.lstrip("\\"), "B2", "rev2_hold_value", "next state of class bit 0: own value or set")
    new_d = old_d

    # Check: the new D against the rule, over the cone's leaves.
    def repeats_value(bits_of):
        return [~values[pins["QN"][0]] & mask for _, _, pins in bits_of]
    check_new = evaluate_changes(design, changes, new_d, values, mask)
    r = repeats_value(repeats)
    f = repeats_value(rep_fast)
    expected = 0
    for k in range(width):
        rv = sum(((r[i] >> k) & 1) << i for i in range(LANE_BITS))
        fv = sum(((f[i] >> k) & 1) << i for i in range(LANE_BITS))
        ge = rv >= fv
        en = (enable_value >> k) & 1
        old = (env[old_d] >> k) & 1
        expected |= int(old or (en and ge)) << k
    if check_new != expected:
        raise PlanError("the planned cone does not give old | (enable & repeats >= rep_fast)")
    return changes, used, {"enable": enable, "old_d": old_d, "centre": centre}


# TOP
# ID.version reads 2: on a read of word 0, hrdata[8] gives 0 and hrdata[9]
# gives 1. The old D logic has the word-is-not-0 decode and the fabric reset,
# both as nets: hrdata[8] takes old_d & (word != 0), hrdata[9] takes
# old_d | (word == 0 & reset released).
def plan_top(design, def_path):
    bit8_name, _, bit8_pins = flop_output(design, "u_ahb.ahb_hrdata[8]$_SDFF_PN0_")
    bit9_name, _, bit9_pins = flop_output(design, "u_ahb.ahb_hrdata[9]$_SDFF_PN0_")
    d8, d9 = bit8_pins["D"][0], bit9_pins["D"][0]
    leaves, order = design.cone([d8, d9])
    address = [f"ahb_haddr[{i}]" for i in range(2, 12)]
    if not all(net in leaves for net in address) or "rst_fabric_n" not in leaves:
        raise PlanError("the hrdata cones do not read ahb_haddr[11:2] and rst_fabric_n")
    width = 4096
    mask = (1 << width) - 1
    rng = random.Random(7)
    values = {leaf: rng.getrandbits(width) for leaf in leaves}
    for k, net in enumerate(address):
        values[net] = sum(1 << j for j in range(width) if ((j % 1024) >> k) & 1)
    word0 = sum(1 << j for j in range(width) if j % 1024 == 0)
    env = design.evaluate(order, values, mask)
    not_word0 = [net for net in order if env[net] == mask & ~word0]
    in_reset = [net for net in order if env[net] == mask & ~values["rst_fabric_n"]]
    if not not_word0 or not in_reset:
        raise PlanError("no net of the hrdata cones is word != 0, or none is the reset held low")
    flops = {bit8_name.lstrip("\\"), bit9_name.lstrip("\\")}
    drivers = {design.drv[net][0].lstrip("\\") for net in not_word0 + in_reset}
    places, spare_places = read_places(def_path, flops | drivers)
    centre = (sum(places[f][0] for f in flops) / 2, sum(places[f][1] for f in flops) / 2)

    # Of equal nets, the one whose driver is nearest to the registers.
    def nearest(nets):
        def distance(net):
            x, y = places[design.drv[net][0].lstrip("\\")]
            return abs(x - centre[0]) + abs(y - centre[1])
        return sorted(nets, key=distance)
    not_word0, in_reset = nearest(not_word0), nearest(in_reset)
    spares = Spares(design, spare_places, centre)
    changes = Changes()
    used = []
    used.append(changes.gate(spares, "AND2", [("A", d8), ("B", not_word0[0])], "rev2_hrdata8_d",
                             "hrdata[8]: 0 on a read of ID"))
    changes.add(bit8_name.lstrip("\\"), "D", "rev2_hrdata8_d", "hrdata[8] register takes the new next state")
    used.append(changes.gate(spares, "NOR2", [("A", not_word0[0]), ("B", in_reset[0])], "rev2_id_read",
                             "word 0 addressed and reset released"))
    used.append(changes.gate(spares, "OR2", [("A", d9), ("B", "rev2_id_read")], "rev2_hrdata9_d",
                             "hrdata[9]: 1 on a read of ID"))
    changes.add(bit9_name.lstrip("\\"), "D", "rev2_hrdata9_d", "hrdata[9] register takes the new next state")

    got8 = evaluate_changes(design, changes, "rev2_hrdata8_d", values, mask)
    got9 = evaluate_changes(design, changes, "rev2_hrdata9_d", values, mask)
    released = values["rst_fabric_n"]
    if got8 != env[d8] & ~word0 & mask or got9 != (env[d9] | (word0 & released)) & mask:
        raise PlanError("the planned cones do not give the new ID bits")
    if (env[d8] & word0) != (word0 & released) or (env[d9] & word0) != 0:
        raise PlanError("release 1.1's cones do not read ID.version 1 on word 0")
    return changes, used, {"not_word0": not_word0[0], "in_reset": in_reset[0], "centre": centre}


def evaluate_changes(design, changes, net, values, mask):
    """Value of a new net, from the rows that drive it and the old netlist."""
    drivers = {}
    for instance, pin, row_net, _ in changes.rows:
        drivers.setdefault(instance, {})[pin] = row_net
    by_output = {pins["Y"]: (instance, pins) for instance, pins in drivers.items() if "Y" in pins}
    # Existing gates whose inputs the rows move keep their output net.
    for instance, pins in drivers.items():
        if "Y" in pins or instance not in design.inst and "\\" + instance not in design.inst:
            continue
        cell, old_pins = design.inst.get(instance, design.inst.get("\\" + instance))
        if "Y" in old_pins:
            merged = {pin: bits[0] for pin, bits in old_pins.items() if pin not in logic.OUTPINS}
            merged.update(pins)
            merged["Y"] = old_pins["Y"][0]
            by_output[old_pins["Y"][0]] = (instance, merged)
    cache = {}
    sources = [n for _, p, n, _ in changes.rows if p != "Y" and not n.startswith("rev2_")]
    sources += [pins[p] for pins in (m for _, m in by_output.values()) for p in pins
                if p != "Y" and not pins[p].startswith("rev2_")]
    leaves, order = design.cone(sources)
    env = design.evaluate(order, {leaf: values[leaf] for leaf in leaves}, mask)

    def value(n):
        if n in cache:
            return cache[n]
        if n in by_output:
            instance, pins = by_output[n]
            cell = design.inst.get(instance, design.inst.get("\\" + instance))[0]
            local = {pin: value(src) for pin, src in pins.items() if pin != "Y"}
            result = eval(logic.compile_fn(design.funcs[cell]["Y"]), {}, local) & mask
        else:
            result = env[n]
        cache[n] = result
        return result
    return value(net)


def write(path, level, source, changes, used, notes):
    counts = {}
    for name, master in used:
        counts[master] = counts.get(master, 0) + 1
    lines = [
        f"# Revision 2 change list of the {level}, generated by eco/rev2/plan.py from",
        f"# {source[0]} and {source[1]}.",
        "# Each row connects a pin to a net: a new net (rev2_*) is created, and the",
        "# pin leaves the net it was on (a spare's tie net, or the old D net).",
        f"# Spare cells used: {len(used)} ("
        + ", ".join(f"{n} {m}" for m, n in sorted(counts.items())) + ")",
    ]
    for key, value in notes.items():
        if key != "centre":
            lines.append(f"# {key}: {value}")
    lines.append(f"# {'instance':<40} {'pin':<4} {'net':<20} role")
    for instance, pin, net, role in changes.rows:
        lines.append(f"{instance:<42} {pin:<4} {net:<20} # {role}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["lane", "prescreen"])
    parser.add_argument("netlist")
    parser.add_argument("def_path")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        design = logic.Netlist(args.netlist, args.level)
        plan = plan_lane if args.level == "lane" else plan_top
        changes, used, notes = plan(design, args.def_path)
    except (OSError, PlanError, KeyError) as error:
        sys.exit(f"FAIL plan {args.level}: {error}")
    write(args.output, args.level, (args.netlist, args.def_path), changes, used, notes)
    print(f"PASS plan {args.level}: {len(used)} spare cells, {len(changes.rows)} connections, cone checked; {args.output}")


if __name__ == "__main__":
    main()
