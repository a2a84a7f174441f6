#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of every new or changed register of a resynthesized netlist."""

import argparse
import collections
import gzip
import hashlib
import random
import shlex
import subprocess
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w]+)\s*;", re.M)

# Register masters and the scan flops that take their place in the layout
SCAN_MASTER = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def directions(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


EXPRESSIONS = {}


def functions_of(lib_files):
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                words = line.split()
                if not words:
                    continue
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).strip()
                    EXPRESSIONS[(cell, pin)] = expression
                    if expression in ("0", "1"):
                        code = "MASK" if expression == "1" else "0"
                    else:
                        code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                        code = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", code)
                    functions[(cell, pin)] = eval("lambda v: " + code, {"MASK": MASK})
    return functions


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        if peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise SystemExit(f"cones: unbalanced function {text}")
        else:
            word = take()
            node = ("const", word == "1") if word in ("0", "1") else ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise SystemExit(f"cones: cannot read function {text}")
    return tree


class Miter:
    """Tseitin clauses of the two netlists' cones over shared leaves, for a satisfiability solver"""

    def __init__(self):
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([1])
        self.leaves = {}

    def variable(self):
        self.count += 1
        return self.count

    def gate(self, kind, a, b=None):
        if kind == "not":
            return -a
        out = self.variable()
        if kind == "and":
            self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
        elif kind == "or":
            self.clauses += [[out, -a], [out, -b], [-out, a, b]]
        else:
            self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    def encode(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.encode(tree[1], pins)
        return self.gate(kind, self.encode(tree[1], pins), self.encode(tree[2], pins))

    def net(self, netlist, literals, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in literals:
                stack.pop()
                continue
            leaf = netlist.leaf_of(top)
            if leaf is not None:
                if leaf not in self.leaves:
                    self.leaves[leaf] = self.variable()
                literals[top] = self.leaves[leaf]
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, pins = netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in netlist.outputs.get(master, ())}
            missing = [n for n in inputs.values() if n not in literals]
            if missing:
                stack.extend(missing)
                continue
            tree = parse_expression(EXPRESSIONS[(master, pin)])
            literals[top] = self.encode(tree, {p: literals[n] for p, n in inputs.items()})
            stack.pop()
        return literals[net]


def differing(old, new, pairs, solver, work, tag):
    """The pairs of nets that some leaf values tell apart, by rounds of a miter until it is unsatisfiable"""
    found = []
    remaining = list(pairs)
    rounds = 0
    while remaining:
        rounds += 1
        miter = Miter()
        old_literals, new_literals = {}, {}
        differences = []
        for key, old_net, new_net in remaining:
            a = miter.net(old, old_literals, old_net)
            b = miter.net(new, new_literals, new_net)
            differences.append(miter.gate("xor", a, b))
        miter.clauses.append(differences)
        path = f"{work}/{tag}_{rounds}.cnf"
        with open(path, "w") as cnf:
            cnf.write(f"p cnf {miter.count} {len(miter.clauses)}\n")
            for clause in miter.clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(solver + [path, f"{work}/{tag}_{rounds}.proof"], capture_output=True, text=True)
        if result.returncode == 20:
            print(f"cones: {tag} miter round {rounds}: {len(remaining)} inputs proved unchanged")
            return found
        if result.returncode != 10:
            raise SystemExit(f"cones: the solver gave no answer on {path} (exit {result.returncode})")
        values = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                values.update(int(word) for word in line.split()[1:] if int(word) > 0)

        def holds(literal):
            return (abs(literal) in values) == (literal > 0)

        split = [entry for entry, literal in zip(remaining, differences) if holds(literal)]
        if not split:
            raise SystemExit(f"cones: the solver's answer on {path} tells no register apart")
        found += [entry[0] for entry in split]
        remaining = [entry for entry in remaining if entry not in split]
        print(f"cones: {tag} miter round {rounds}: {len(split)} more inputs differ")
    return found


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs, functions, sequential, boundary, leaf_cells):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, _, high, low, name in PORT.findall(body):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = unescape(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
        if "assign" in re.findall(r"^\s*(assign)\b", body, re.M):
            raise SystemExit(f"cones: {path} holds assign statements, which this patch does not read")
        self.outputs = outputs
        self.sequential = sequential
        self.boundary = boundary
        self.leaf_cells = leaf_cells
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if sequential.match(master):
                base = name.split("$")[0]
                if base in self.registers:
                    raise SystemExit(f"cones: two registers named {base} in {path}")
                self.registers[base] = name
        self.values = {}
        self.functions = functions

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(self.sequential.match(master) or self.boundary.match(master) or self.leaf_cells.match(name))

    def leaf_of(self, net):
        if net in self.ports and net not in self.driver:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_leaf_cell(name):
            key = name.split("$")[0] if self.sequential.match(self.cells[name][0]) else name
            return ("leaf", key, pin)
        return None

    def value(self, net):
        # Bit-parallel simulation on random leaf values, the same for a leaf of either netlist
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf_of(top)
            if leaf is not None:
                seed = int(hashlib.sha256(repr(leaf).encode()).hexdigest(), 16)
                self.values[top] = random.Random(seed).getrandbits(PATTERNS)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in self.outputs.get(master, ())}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                raise SystemExit(f"cones: no function for {master} pin {pin}")
            self.values[top] = function({p: self.values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    def data_inputs(self, name):
        master, pins = self.cells[name]
        return {p: n for p, n in pins.items() if p not in self.outputs.get(master, ()) and p != "CLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the start's synthesized netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--sat", required=True, help="a DIMACS solver's command, given the CNF and a proof file")
    parser.add_argument("--work", required=True, help="a folder for the miters")
    parser.add_argument("--leaf-cells", default=r"(?!)",
                        help="names of gates whose outputs the cones take as they are, such as reset bypasses")
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = directions(args.lef)
    sequential = re.compile(r"^(DFF|SDF|ICG)")
    boundary = re.compile(r"^fakeram")
    functions = functions_of(args.lib)
    leaf_cells = re.compile(args.leaf_cells)
    old = Netlist(args.old, outputs, functions, sequential, boundary, leaf_cells)
    new = Netlist(args.new, outputs, functions, sequential, boundary, leaf_cells)
    if set(old.ports) != set(new.ports):
        raise SystemExit("cones: the two netlists have different ports")

    # New and changed registers
    # A register is changed where its next state differs on random leaf values, or where it reads a new register,
    # which random values alone can miss behind a decoded address.
    added = sorted(base for base in new.registers if base not in old.registers)
    changed = []
    reads_new = {}

    def reads_added(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in reads_new:
                stack.pop()
                continue
            leaf = new.leaf_of(top)
            if leaf is not None:
                reads_new[top] = leaf[0] == "leaf" and leaf[1] in added
                stack.pop()
                continue
            inputs = list(new.data_inputs(new.driver[top][0]).values())
            missing = [n for n in inputs if n not in reads_new]
            if missing:
                stack.extend(missing)
                continue
            reads_new[top] = any(reads_new[n] for n in inputs)
            stack.pop()
        return reads_new[net]

    for base, name in sorted(new.registers.items()):
        if base in added:
            continue
        if any(reads_added(net) for net in new.data_inputs(name).values()):
            changed.append(base)
            continue
        old_name = old.registers[base]
        new_inputs = new.data_inputs(name)
        old_inputs = old.data_inputs(old_name)
        if set(new_inputs) != set(old_inputs):
            changed.append(base)
            continue
        if any(new.value(new_inputs[p]) != old.value(old_inputs[p]) for p in new_inputs):
            changed.append(base)
            continue
        old_clock = old.leaf_of(old.cells[old_name][1]["CLK"])
        new_clock = new.leaf_of(new.cells[name][1]["CLK"])
        if old_clock != new_clock:
            raise SystemExit(f"cones: register {base} changes its clock, {old_clock} to {new_clock}")
    # The rest must be proved alike, since random values can miss a change behind a decoded address
    pairs = []
    for base, name in sorted(new.registers.items()):
        if base in added or base in changed:
            continue
        old_inputs = old.data_inputs(old.registers[base])
        for pin, net in sorted(new.data_inputs(name).items()):
            pairs.append((base, old_inputs[pin], net))
    for base in differing(old, new, pairs, shlex.split(args.sat), args.work, "registers"):
        if base not in changed:
            changed.append(base)
    changed.sort()
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        raise SystemExit(f"cones: {len(removed)} registers are gone, {removed[0]} first, which this patch does not remove")

    # The patch changes registers alone: every SRAM input and output port must read as before.
    pairs = []
    for name, (master, pins) in sorted(new.cells.items()):
        if boundary.match(master):
            if name not in old.cells:
                raise SystemExit(f"cones: macro {name} is new")
            old_pins = old.cells[name][1]
            for pin, net in sorted(pins.items()):
                if pin not in outputs.get(master, ()) and pin in old_pins:
                    pairs.append((f"{name}/{pin}", old_pins[pin], net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in new.driver and port in old.driver:
            pairs.append((port, port, port))
    outside = differing(old, new, pairs, shlex.split(args.sat), args.work, "outside")
    if outside:
        raise SystemExit(f"cones: {len(outside)} SRAM inputs or ports change, {outside[0]} first, which a register "
                         "patch does not reach")
    for base in added:
        master = new.cells[new.registers[base]][0]
        if not SCAN_MASTER.match(master):
            raise SystemExit(f"cones: new register {base} is a {master}, which has no scan flop here")

    # Fan-in cones, down to registers, macros and ports
    cone = []
    seen = set()
    pending = []
    for base in added + changed:
        pending.extend(new.data_inputs(new.registers[base]).values())
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if new.leaf_of(net) is not None:
            continue
        name, _ = new.driver[net]
        if name not in cone:
            cone.append(name)
            pending.extend(new.data_inputs(name).values())
    cone.sort()

    # Names in the layout
    cell_name = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(cone)}
    net_name = {}

    def net_reference(net):
        leaf = new.leaf_of(net)
        if leaf is not None:
            if leaf[0] == "undriven":
                raise SystemExit(f"cones: net {net} of the cone has no driver")
            if leaf[0] == "leaf" and leaf[1] in added:
                return ["new_register", new.registers[leaf[1]], leaf[2]]
            return list(leaf)
        if net not in net_name:
            net_name[net] = f"{args.prefix}_net_{len(net_name)}"
        return ["net", net_name[net]]

    def tcl_word(item):
        if isinstance(item, list):
            return tcl_list(item)
        return str(item) if re.fullmatch(r"[\w.]+", str(item)) else "{" + str(item) + "}"

    def tcl_list(items):
        return "{" + " ".join(tcl_word(item) for item in items) + "}"

    lines = ["# Generated by eco/cones.py from the two synthesized netlists; do not edit"]
    lines.append("set eco_cells {")
    for name in cone:
        lines.append("  " + tcl_list([cell_name[name], new.cells[name][0]]))
    lines.append("}")
    lines.append("set eco_registers {")
    for base in added:
        name = new.registers[base]
        size, vt = SCAN_MASTER.match(new.cells[name][0]).groups()
        lines.append("  " + tcl_list([name, f"SDFHx{size}_ASAP7_75t_{vt}", new.leaf_of(new.cells[name][1]["CLK"])[1]]))
    lines.append("}")
    lines.append("set eco_connections {")
    for name in cone:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            lines.append("  " + tcl_list([cell_name[name], pin, net_reference(net)]))
    for base in added:
        name = new.registers[base]
        for pin, net in sorted(new.data_inputs(name).items()):
            lines.append("  " + tcl_list([name, pin, net_reference(net)]))
    lines.append("}")
    lines.append("set eco_rewires {")
    for base in changed:
        name = new.registers[base]
        for pin, net in sorted(new.data_inputs(name).items()):
            lines.append("  " + tcl_list([base, pin, net_reference(net)]))
    lines.append("}")
    lines.append("set eco_removed_registers " + tcl_list(removed))
    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    masters = collections.Counter(new.cells[name][0] for name in cone)
    with open(args.report, "w") as report:
        report.write(f"registers: {len(new.registers)} in the new netlist, {len(old.registers)} in the old\n")
        report.write(f"new registers: {len(added)}\n")
        report.write(f"changed registers: {len(changed)}\n")
        report.write(f"removed registers: {len(removed)}\n")
        report.write(f"cone cells: {len(cone)}\n")
        report.write(f"cone nets: {len(net_name)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
        for label, names in (("new", added), ("changed", changed), ("removed", removed)):
            for base in names:
                report.write(f"{label} {base}\n")
    print(f"cones: {len(added)} new, {len(changed)} changed and {len(removed)} removed registers, "
          f"{len(cone)} cone cells")


if __name__ == "__main__":
    sys.exit(main())
