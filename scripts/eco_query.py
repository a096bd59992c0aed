#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_bench import TOKEN, NetlistError, read_netlist  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
FUNCTIONAL_CONSTANTS = {"scan_en": 0, "test_mode": 0}
# With --reuse, a net of the routed netlist stands in for a new one only where both cones have the
# same leaves, at most this many with scan_en and test_mode among them, and agree on every
# assignment of them. Sign-off's equivalence check leaves test_mode free, so a net that is equal
# only in functional mode (the raw output of a reset synchronizer beside its test-mode bypass, say)
# must not pass.
EXACT_LEAVES = 15
REUSE_TRIES = 8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_NET = re.compile(r"^(clknet_|clkbuf_|clk_core|m_axis_aclk|hclk|scan_clk|clk_a|clk_b|rx_clk)")


class QueryError(Exception):
    pass


# LIBERTY
def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def liberty_cells(paths):
    """{cell: {"pins": {pin: direction}, "functions": {pin: text}, "sequential": bool}}"""
    cells = {}
    group = re.compile(r"\b(cell|pin|bus|ff|latch|statetable|clock_gating_integrated_cell)\s*\(([^)]*)\)\s*\{|\{|\}|"
                       r"\b(direction|function)\s*:\s*(\"[^\"]*\"|\w+)\s*;")
    for path in paths:
        text = liberty_text(path)
        stack = []
        cell = None
        for match in group.finditer(text):
            token = match[0]
            if match[1]:
                kind, name = match[1], match[2].strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "functions": {}, "sequential": False}
                    cells[name] = cell
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
            elif token == "{":
                stack.append(("", ""))
            elif token == "}":
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
            elif match[3] and cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                pin = stack[-1][1]
                value = match[4].strip('"')
                if match[3] == "direction":
                    cell["pins"][pin] = value
                else:
                    cell["functions"][pin] = value
    return cells


def compile_function(text):
    """A Liberty function as a Python function of a dict of pin values (WIDTH-bit integers)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = ("or", left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = ("xor", left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            left = ("and", left, right)
        return left

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise QueryError(f"unbalanced function {text!r}")
        else:
            word = take()
            node = ("const", int(word)) if word in ("0", "1") else ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise QueryError(f"unparsed function {text!r}")

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ evaluate(node[1], values, mask)
        left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values, mask=MASK: evaluate(tree, values, mask)


# NETLIST GRAPH
def expression_bits(text):
    """The nets of a port expression, most significant first; constant bits become 1'b0 or 1'b1."""
    bits = []
    for escaped, escaped_index, plain, plain_index, constant, punctuation in TOKEN.findall(text):
        if punctuation:
            continue
        if constant:
            width, value = constant.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:], base)
            bits.extend(f"1'b{(number >> index) & 1}" for index in reversed(range(int(width))))
        elif escaped:
            bits.append(escaped + escaped_index)
        else:
            bits.append(plain + plain_index)
    return bits


class Netlist:
    def __init__(self, path, top, cells):
        modules = read_netlist(path)
        if top not in modules:
            raise QueryError(f"{path}: no module {top}")
        module = modules[top]
        self.path = path
        self.cells = cells
        self.ports = module["ports"]
        self.aliases = module["aliases"]
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for cell, name, pins in module["instances"]:
            if PHYSICAL.match(cell):
                continue
            if cell not in cells:
                raise QueryError(f"{path}: cell {cell} of {name} is in no Liberty file")
            bits = {}
            for pin, expression in pins.items():
                nets = [self.resolve(bit) for bit in expression_bits(expression)]
                direction = cells[cell]["pins"].get(pin)
                if direction is None:
                    raise QueryError(f"{path}: pin {pin} of {name} ({cell}) is in no Liberty view")
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    bits[bit] = net
                    if net is None:
                        continue
                    if direction == "output":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
            self.instances[name] = (cell, bits)
            if cells[cell]["sequential"]:
                self.registers[name] = cell
        for name, (direction, bits) in self.ports.items():
            for bit in bits:
                if direction == "output":
                    self.loads[self.resolve(bit)].append(("", bit))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def is_leaf_cell(self, cell):
        return self.cells[cell]["sequential"] or not cell.endswith(("_R", "_L", "_SL")) or \
            not self.cells[cell]["functions"]


def leaf_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    value = 0
    seed = digest
    while value.bit_length() < WIDTH - 64:
        seed = hashlib.sha256(seed).digest()
        value = (value << 256) | int.from_bytes(seed, "big")
    return value & MASK


class Signatures:
    """Values of every net over WIDTH random patterns of the leaves, which are named alike in both
    netlists: input ports, register outputs and macro outputs (instance/pin)."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.functions = {}
        self.leaf_of = {}
        for name, (direction, bits) in netlist.ports.items():
            if direction != "input":
                continue
            for bit in bits:
                self.leaf_of[bit] = bit
        for name, (cell, bits) in netlist.instances.items():
            if netlist.is_leaf_cell(cell):
                for bit, net in bits.items():
                    pin = bit.split("[")[0]
                    if net is not None and netlist.cells[cell]["pins"].get(pin) == "output":
                        self.leaf_of[net] = f"{name}/{bit}"

    def function_of(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.cells[cell]["functions"][pin])
        return self.functions[key]

    def value(self, net):
        return self.evaluate(net, self.values, lambda key: leaf_value(key), MASK)

    def support(self, net, limit):
        """The leaves of net's cone, test ports included, or None where there are more than limit."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current is None or current in seen or current in ("1'b0", "1'b1"):
                continue
            seen.add(current)
            if current in self.leaf_of:
                found.add(self.leaf_of[current])
                if len(found) > limit:
                    return None
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            cell, bits = self.netlist.instances[driver[0]]
            stack.extend(n for bit, n in bits.items() if self.netlist.cells[cell]["pins"].get(bit) != "output")
        return frozenset(found)

    def evaluate(self, net, values, leaf, mask, constants=FUNCTIONAL_CONSTANTS):
        """The value of net, with leaf(key) giving each leaf's value; values is the memo."""
        if net is None or net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            base = current.split("[")[0]
            if current in ("1'b0", "1'b1"):
                values[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current in constants or base in constants:
                values[current] = mask if constants.get(current, constants.get(base)) else 0
                stack.pop()
                continue
            if current in self.leaf_of:
                values[current] = leaf(self.leaf_of[current])
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            cell, bits = self.netlist.instances[name]
            inputs = {bit: n for bit, n in bits.items() if self.netlist.cells[cell]["pins"].get(bit) != "output"}
            missing = [n for n in inputs.values() if n is not None and n not in values]
            if missing:
                stack.extend(missing)
                continue
            pins = {bit: values.get(n, 0) if n is not None else 0 for bit, n in inputs.items()}
            values[current] = self.function_of(cell, pin)(pins, mask)
            stack.pop()
        return values[net]


def structural_constant(netlist, net):
    if net in ("1'b0", "1'b1"):
        return int(net[-1])
    driver = netlist.driver.get(net)
    if driver is None:
        return None
    cell, bits = netlist.instances[driver[0]]
    function = netlist.cells[cell]["functions"].get(driver[1], "")
    return int(function) if function in ("0", "1") else None


def exactly_equal(new, new_net, old, old_net):
    """Both nets over every assignment of their leaves, scan_en and test_mode free."""
    leaves = new.support(new_net, EXACT_LEAVES)
    if leaves is None or leaves != old.support(old_net, EXACT_LEAVES):
        return False
    order = sorted(leaves)
    width = 1 << len(order)
    mask = (1 << width) - 1
    columns = {}
    for index, key in enumerate(order):
        column = 0
        for row in range(width):
            if (row >> index) & 1:
                column |= 1 << row
        columns[key] = column
    return (new.evaluate(new_net, {}, columns.__getitem__, mask, {}) ==
            old.evaluate(old_net, {}, columns.__getitem__, mask, {}))


def register_inputs(netlist, name):
    cell, bits = netlist.instances[name]
    pins = netlist.cells[cell]["pins"]
    return {bit: net for bit, net in bits.items() if pins.get(bit.split("[")[0]) == "input" and bit not in ("CLK", "SE", "SI")}


def tcl_word(text):
    if not re.fullmatch(r"[^{}\\\s]+", text):
        raise QueryError(f"name {text!r} cannot stand in a Tcl list")
    return "{" + text + "}"


def tcl_pin(pin, net):
    if net is None:
        return "{" + pin + " none {}}"
    if "constant" in net:
        return "{" + pin + f" tie{net['constant']} {{}}}}"
    kind = "old" if "old" in net else "new"
    return "{" + pin + f" {kind} {tcl_word(net[kind])}}}"


def tcl_patch(patch, nets):
    """The patch as Tcl lists for the stage script, which sources it."""
    lines = ["# Written by scripts/eco_query.py from the routed and the new netlist.", "set eco_nets {"]
    lines.extend(f"  {tcl_word(net)}" for net in nets)
    lines.append("}")
    lines.append("set eco_registers {")
    for register in patch["registers"]:
        pins = " ".join(tcl_pin(pin, net) for pin, net in sorted(register["pins"].items()))
        lines.append(f"  {{{tcl_word(register['name'])} {register['master']} {tcl_word(register['clock']['old'])} "
                     f"{tcl_word(register['clock_like'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in patch["cells"]:
        pins = " ".join(tcl_pin(pin, net) for pin, net in sorted(cell["pins"].items()))
        lines.append(f"  {{{cell['name']} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for connection in patch["connections"]:
        lines.append(f"  {{{tcl_word(connection['instance'])} {tcl_pin(connection['pin'], connection['net'])} "
                     f"{tcl_word(connection['was'])}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="The logic that a functional change adds to a routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--routed", required=True, help="the netlist of the routed database")
    parser.add_argument("--synth", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--patch", required=True, help="JSON for the stage script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco", help="start of the names of copied gates and new nets, one a release")
    parser.add_argument("--reuse", action="store_true", help="join copied gates to routed nets proved equal to their inputs")
    parser.add_argument("--expect", help="the new and changed registers that the change must give, one 'new NAME' or 'changed NAME' a line")
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.lib)
    routed = Netlist(arguments.routed, arguments.top, cells)
    synth = Netlist(arguments.synth, arguments.top, cells)
    old = Signatures(routed)
    new = Signatures(synth)
    report = []

    # REGISTERS
    added = sorted(set(synth.registers) - set(routed.registers))
    gone = sorted(name for name in set(routed.registers) - set(synth.registers) if not name.startswith("scan_lockup_"))
    if gone:
        raise QueryError(f"registers of the routed netlist missing from the new one: {gone[:10]}")
    changed = []
    for name in sorted(set(synth.registers) & set(routed.registers)):
        new_inputs = register_inputs(synth, name)
        old_inputs = register_inputs(routed, name)
        for pin, net in new_inputs.items():
            if pin not in old_inputs:
                raise QueryError(f"{name}: pin {pin} is not on the routed register")
            if new.value(net) != old.value(old_inputs[pin]):
                changed.append((name, pin))

    if arguments.expect:
        expected = set()
        for line in Path(arguments.expect).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                kind, name = line.split()
                if kind not in ("new", "changed"):
                    raise QueryError(f"{arguments.expect}: unread line {line!r}")
                expected.add((kind, name))
        found = {("new", name) for name in added} | {("changed", name) for name, _ in changed}
        if found != expected:
            raise QueryError(f"the netlists differ in other registers than {arguments.expect} names: "
                             f"unexpected {sorted(found - expected)}, missing {sorted(expected - found)}")

    # OUTPUTS AND MACRO INPUTS
    for port, (direction, bits) in synth.ports.items():
        if direction == "output" and port != "scan_out":
            for bit in bits:
                if new.value(synth.resolve(bit)) != old.value(routed.resolve(bit)):
                    raise QueryError(f"output {bit} changes; the stage copies register cones only")
    for name, (cell, bits) in synth.instances.items():
        if synth.is_leaf_cell(cell) and not cells[cell]["sequential"]:
            pins = cells[cell]["pins"]
            routed_bits = routed.instances.get(name, (None, {}))[1]
            for bit, net in bits.items():
                if pins.get(bit.split("[")[0]) == "input" and new.value(net) != old.value(routed_bits.get(bit)):
                    raise QueryError(f"macro input {name}/{bit} changes; the stage copies register cones only")

    # REUSABLE NETS
    # Nets of the routed netlist by their functional value, inner nets ahead of leaves; clock nets
    # are never reused.
    candidates = {}
    if arguments.reuse:
        for net in routed.driver:
            if not CLOCK_NET.match(net) and net not in old.leaf_of:
                candidates.setdefault(old.value(net), []).append(net)
        for net in old.leaf_of:
            candidates.setdefault(old.value(net), []).append(net)
    proofs = {"tried": 0, "proved": 0}

    def reused(net):
        for old_net in candidates.get(new.value(net), [])[:REUSE_TRIES]:
            proofs["tried"] += 1
            if exactly_equal(new, net, old, old_net):
                proofs["proved"] += 1
                return old_net
        return None

    # CONES
    # Each cone is copied from the new netlist down to its leaves, which the routed netlist has by
    # name, or with --reuse down to routed nets proved equal. Without the test ports free in that
    # proof, the 1.1 trials that reused nets failed sign-off's equivalence check.
    copied = {}
    new_nets = {}
    connections = []

    def token(net):
        if net is None:
            return None
        if net in new.leaf_of:
            leaf = new.leaf_of[net]
            if "/" in leaf:
                instance, pin = leaf.split("/", 1)
                if instance in added:
                    return {"new": register_nets[leaf]}
                routed_net = routed.instances[instance][1].get(pin)
                if routed_net is None:
                    raise QueryError(f"leaf {leaf} has no net in the routed netlist")
                return {"old": routed_net}
            return {"old": routed.resolve(leaf)}
        constant = structural_constant(synth, net)
        if constant is not None:
            return {"constant": constant}
        if arguments.reuse:
            old_net = reused(net)
            if old_net is not None:
                return {"old": old_net}
        name, pin = synth.driver[net]
        if name not in copied:
            cell, bits = synth.instances[name]
            label = f"{arguments.prefix}_cell_{len(copied)}"
            copied[name] = None
            pins = {}
            for bit, pin_net in bits.items():
                if cells[cell]["pins"].get(bit) == "output":
                    new_nets[pin_net] = f"{arguments.prefix}_net_{len(new_nets)}"
                    pins[bit] = {"new": new_nets[pin_net]}
            for bit, pin_net in bits.items():
                if cells[cell]["pins"].get(bit) != "output":
                    pins[bit] = token(pin_net)
            copied[name] = {"name": label, "master": cell, "from": name, "pins": pins}
        return {"new": new_nets[net]}

    sys.setrecursionlimit(100000)
    register_nets = {}
    for name in added:
        cell, bits = synth.instances[name]
        for bit in bits:
            if cells[cell]["pins"].get(bit.split("[")[0]) == "output":
                register_nets[f"{name}/{bit}"] = f"{arguments.prefix}_q_{len(register_nets)}"
    registers = []
    for name in added:
        cell, bits = synth.instances[name]
        pins = {bit: token(net) for bit, net in register_inputs(synth, name).items()}
        pins.update({bit: {"new": register_nets[f"{name}/{bit}"]} for bit in bits if f"{name}/{bit}" in register_nets})
        registers.append({"name": name, "master": cell, "pins": pins, "clock": bits.get("CLK")})
    for name, pin in changed:
        net = register_inputs(synth, name)[pin]
        connections.append({"instance": name, "pin": pin, "net": token(net),
                            "was": register_inputs(routed, name)[pin]})

    # Clock of each new register: the routed net on the clock pin of the old register whose name
    # shares the longest start with it and whose clock comes from the same net in the new netlist.
    for register in registers:
        best = None
        for name in routed.registers:
            if name in added or synth.instances.get(name, (None, {}))[1].get("CLK") != register["clock"]:
                continue
            shared = next((i for i, (a, b) in enumerate(zip(name, register["name"])) if a != b), min(len(name), len(register["name"])))
            if best is None or shared > best[0]:
                best = (shared, name)
        if best is None:
            raise QueryError(f"no routed register shares the clock of {register['name']}")
        register["clock_like"] = best[1]
        register["clock"] = {"old": routed.instances[best[1]][1]["CLK"]}

    patch = {
        "registers": registers,
        "cells": [cell for cell in copied.values()],
        "connections": connections,
    }
    Path(arguments.patch).write_text(json.dumps(patch, indent=1) + "\n")
    Path(arguments.patch).with_suffix(".tcl").write_text(tcl_patch(patch, list(new_nets.values()) + list(register_nets.values())))
    joined = sum(1 for cell in copied.values() for pin in cell["pins"].values() if pin and "old" in pin)
    report.append(f"routed netlist {arguments.routed}: {len(routed.instances)} instances, {len(routed.registers)} registers")
    report.append(f"new netlist {arguments.synth}: {len(synth.instances)} instances, {len(synth.registers)} registers")
    report.append(f"patterns: {WIDTH}")
    report.append(f"new registers: {len(added)}")
    report.extend(f"  {register['name']} ({register['master']}), clock as {register['clock_like']}" for register in registers)
    report.append(f"registers whose next state changes: {len(changed)}")
    report.extend(f"  {name}/{pin}" for name, pin in changed)
    report.append(f"gates copied from the new netlist: {len(copied)}")
    report.append(f"gate inputs joined to routed nets: {joined}")
    if arguments.reuse:
        report.append(f"routed nets proved equal and reused: {proofs['proved']} of {proofs['tried']} tried")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except (QueryError, NetlistError) as error:
        print(f"eco_query: {error}", file=sys.stderr)
        sys.exit(1)
