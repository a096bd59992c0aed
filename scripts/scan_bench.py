#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 64
SCAN_PERIOD_NS = 10.0
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLLx\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][\w$]*)\s*(\[\d+\])?|(\d+'[bhd][0-9a-fA-FxXzZ]+)|([{},])")


class NetlistError(Exception):
    pass


def expression_bits(text):
    """The nets of a port expression, most significant first; constants come back as None."""
    bits = []
    for escaped, escaped_index, plain, plain_index, constant, punctuation in TOKEN.findall(text):
        if punctuation:
            continue
        if constant:
            width = int(constant.split("'")[0])
            bits.extend([None] * width)
        elif escaped:
            bits.append(escaped + escaped_index)
        else:
            bits.append(plain + plain_index)
    return bits


def read_netlist(path):
    """{module: {ports: {name: (direction, [bit names])}, instances: [(cell, name, {pin: expression})], aliases}}"""
    text = open(path).read()
    modules = {}
    for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        module = {"ports": {}, "instances": [], "aliases": {}}
        statements = body[2].split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                for name in declared[4].replace(",", " ").split():
                    name = name.lstrip("\\")
                    if declared[2] is None:
                        bits = [name]
                    else:
                        high, low = int(declared[2]), int(declared[3])
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    module["ports"][name] = (declared[1], bits)
            elif words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                for target, source in zip(expression_bits(left), expression_bits(right)):
                    module["aliases"][target] = source
            else:
                instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise NetlistError(f"{path}: unreadable statement {statement[:80]!r}")
                pins = {pin: expression for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance[3])}
                module["instances"].append((instance[1], instance[2].lstrip("\\"), pins))
        modules[body[1]] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


class Level:
    def __init__(self, module, blocks):
        """blocks: {cell name: (ports of the block, its chains {scan_in bit: (length, parity, scan_out bit)})}"""
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.cells = defaultdict(int)
        self.outputs = {}
        alias = module["aliases"]

        def resolve(net):
            seen = 0
            while net in alias and seen < 100:
                net = alias[net]
                seen += 1
            return net

        self.resolve = resolve
        # An assigned output port is the net that drives it.
        self.port_of = {}
        for name, (direction, bits) in module["ports"].items():
            for bit in bits:
                self.port_of.setdefault(resolve(bit), []).append(bit)
        for cell, name, pins in module["instances"]:
            self.cells[cell] += 1
            if cell in blocks:
                block_ports = blocks[cell][0]
                for pin, expression in pins.items():
                    direction, bits = block_ports[pin]
                    nets = expression_bits(expression)
                    if len(nets) != len(bits):
                        raise NetlistError(f"{name}.{pin} joins {len(nets)} nets to {len(bits)} bits")
                    for bit, net in zip(bits, nets):
                        if net is None:
                            continue
                        if direction == "input":
                            self.loads[resolve(net)].append((cell, name, bit))
                        else:
                            self.outputs[(name, bit)] = resolve(net)
                continue
            for pin, expression in pins.items():
                nets = expression_bits(expression)
                if len(nets) != 1 or nets[0] is None:
                    continue
                net = resolve(nets[0])
                if pin in ("Y", "QN", "Q", "GCLK"):
                    self.outputs[(name, pin)] = net
                else:
                    self.loads[net].append((cell, name, pin))

    def next_element(self, net, chain_out):
        """The next element after a net, through buffers and inverters: (kind, name, parity, data)."""
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if chain_out in self.port_of.get(current, []):
                found.append(("end", chain_out, parity, None))
            for cell, name, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, parity, self.outputs.get((name, "QN"))))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", name, parity, self.outputs.get((name, "Q"))))
                elif cell in self.blocks and pin in self.blocks[cell][1]:
                    length, inner, out_bit = self.blocks[cell][1][pin]
                    found.append(("block", name, parity, (length, inner, self.outputs.get((name, out_bit)))))
                elif BUFFER.match(cell) and pin == "A":
                    frontier.append((self.outputs.get((name, "Y")), parity))
                elif INVERTER.match(cell) and pin == "A":
                    frontier.append((self.outputs.get((name, "Y")), parity ^ 1))
        if len(found) != 1:
            raise NetlistError(f"net {net} leads to {len(found)} chain elements: {[entry[:2] for entry in found[:4]]}")
        return found[0]

    def trace(self, chain_in, chain_out):
        net = self.resolve(chain_in)
        length = 0
        parity = 0
        flops = []
        latches = 0
        while True:
            kind, name, step, data = self.next_element(net, chain_out)
            parity ^= step
            if kind == "end":
                return {"length": length, "parity": parity, "flops": flops, "latches": latches}
            if kind == "flop":
                flops.append(name)
                length += 1
                parity ^= 1
                net = data
            elif kind == "latch":
                latches += 1
                net = data
            else:
                block_length, block_parity, net = data
                flops.append(f"{name}:{block_length}")
                length += block_length
                parity ^= block_parity
            if net is None:
                raise NetlistError(f"{name} drives no net on the chain from {chain_in}")
            if length > 1000000:
                raise NetlistError(f"the chain from {chain_in} does not end")


def chains_of(level, module):
    ins = module["ports"]["scan_in"][1]
    outs = module["ports"]["scan_out"][1]
    return {chain_in: (level.trace(chain_in, chain_out), chain_out) for chain_in, chain_out in zip(ins, outs)}


def write_bench(path, top, module, chains, seed):
    generator = random.Random(seed)
    names = sorted(chains, key=lambda bit: int(re.search(r"\[(\d+)\]", bit)[1]))
    count = len(names)
    longest = max(chains[name][0]["length"] for name in names)
    cycles = longest + PATTERN_BITS
    lines = ["`timescale 1ns/1ps", "module scan_tb;", ""]
    lines.append("  // SCAN CLOCK AND CONTROLS")
    lines.append("  logic scan_clock = 1'b0;")
    lines.append(f"  always #{SCAN_PERIOD_NS / 2} scan_clock = !scan_clock;")
    lines.append(f"  logic [{count - 1}:0] chain_in = '0;")
    lines.append(f"  logic [{count - 1}:0] chain_out;")
    lines.append("")
    connections = []
    for name, (direction, bits) in module["ports"].items():
        width = len(bits)
        if name == "scan_in":
            connections.append(f".{name} (chain_in)")
        elif name == "scan_out":
            connections.append(f".{name} (chain_out)")
        elif direction != "input":
            connections.append(f".{name} ()")
        elif name in ("scan_clk",) or (top == "lsched_port" and name in ("clk_core", "rx_clk")):
            connections.append(f".{name} (scan_clock)")
        elif name in ("test_mode", "scan_en") or "rst_n" in name or name == "hresetn":
            connections.append(f".{name} ({width}'b{'1' * width})")
        else:
            connections.append(f".{name} ({width}'d0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // PATTERNS")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int PATTERN = {PATTERN_BITS};")
    lengths = ", ".join(str(chains[name][0]["length"]) for name in names)
    parities = ", ".join(str(chains[name][0]["parity"]) for name in names)
    lines.append(f"  int length [CHAINS] = '{{{lengths}}};")
    lines.append(f"  bit invert [CHAINS] = '{{{parities}}};")
    lines.append("  logic response [CHAINS][CYCLES];")
    lines.append("  bit [CYCLES-1:0] stimulus [CHAINS] = '{")
    # A random word leads and zeros follow, so that the chains settle behind it and the long run
    # through the whole design stays quiet.
    patterns = ["0" * (cycles - PATTERN_BITS) + "".join(str(generator.getrandbits(1)) for _ in range(PATTERN_BITS)) for _ in names]
    lines.append(",\n".join(f"    {cycles}'b{pattern}" for pattern in patterns))
    lines.append("  };")
    lines.append("")
    lines.append("  // SHIFT")
    lines.append("  // After t + 1 rising edges the last flop of a chain of length L holds the bit shifted in at t + 1 - L.")
    lines.append("  int failures = 0;")
    lines.append("  initial begin")
    lines.append("    #1;")
    lines.append("    for (int c = 0; c < CHAINS; c++) chain_in[c] = stimulus[c][0];")
    lines.append("    for (int t = 0; t < CYCLES; t++) begin")
    lines.append("      @(posedge scan_clock);")
    lines.append(f"      #{SCAN_PERIOD_NS / 2 - 1};")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        response[c][t] = chain_out[c];")
    lines.append("        chain_in[c] = t + 1 < CYCLES ? stimulus[c][t + 1] : 1'b0;")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    // Each chain's measured length is the first delay after which the whole random word comes out.")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      automatic int measured = -1;")
    lines.append("      for (int delay = 1; delay + PATTERN - 1 <= CYCLES; delay++) begin")
    lines.append("        automatic bit fits = 1;")
    lines.append("        for (int t = delay - 1; t < delay - 1 + PATTERN; t++) begin")
    lines.append("          if (response[c][t] !== (stimulus[c][t + 1 - delay] ^ invert[c])) fits = 0;")
    lines.append("        end")
    lines.append("        if (fits && measured < 0) measured = delay;")
    lines.append("      end")
    lines.append("      for (int t = length[c] - 1; t < length[c] - 1 + PATTERN; t++) begin")
    lines.append("        if (response[c][t] !== (stimulus[c][t + 1 - length[c]] ^ invert[c])) begin")
    lines.append("          failures++;")
    lines.append("          if (failures <= 20) $display(\"SCAN chain %0d bit %0d: out %b, expected %b\", c, t, response[c][t], stimulus[c][t + 1 - length[c]] ^ invert[c]);")
    lines.append("        end")
    lines.append("      end")
    lines.append("      $display(\"SCAN chain %0d: netlist %0d flops, inverting %0d, measured %0d\", c, length[c], invert[c], measured);")
    lines.append("      if (measured != length[c]) begin")
    lines.append("        failures++;")
    lines.append("        $display(\"SCAN chain %0d: the pattern came out after %0d shifts, not %0d\", c, measured, length[c]);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    if (failures != 0) $error(\"SCAN FAIL: %0d mismatches\", failures);")
    lines.append(f"    else $display(\"SCAN PASS: %0d chains of {top} flushed\", CHAINS);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def write_extra_cells(path, cells):
    """Models that the Liberty-derived ones leave out: the clock gates, a latch open while CLK is low,
    and the physical cells, which have no pins."""
    lines = []
    for cell in sorted(cell for cell in cells if PHYSICAL.match(cell)):
        lines += [f"module {cell} ();", "endmodule"]
    for cell in sorted(cell for cell in cells if CLOCK_GATE.match(cell)):
        lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                  "  reg enable;",
                  "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;",
                  "  assign GCLK = CLK & enable;",
                  "endmodule"]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", help="a hardened block's netlist, whose chains the top's pass through")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--extra-cells", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        gates = set()
        blocks = {}
        if arguments.block:
            block_modules = read_netlist(arguments.block)
            if len(block_modules) != 1:
                raise NetlistError(f"{arguments.block} holds {len(block_modules)} modules")
            block_name, block_module = next(iter(block_modules.items()))
            block_level = Level(block_module, {})
            block_chains = chains_of(block_level, block_module)
            blocks[block_name] = (block_module["ports"],
                                  {chain_in: (trace["length"], trace["parity"], chain_out) for chain_in, (trace, chain_out) in block_chains.items()})
            gates |= {cell for cell in block_level.cells if CLOCK_GATE.match(cell) or PHYSICAL.match(cell)}
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {arguments.top}")
        module = modules[arguments.top]
        level = Level(module, blocks)
        chains = chains_of(level, module)
        gates |= {cell for cell in level.cells if CLOCK_GATE.match(cell) or PHYSICAL.match(cell)}

        # Every scan flop of the level must stand on some chain.
        on_chains = {flop for trace, _ in chains.values() for flop in trace["flops"] if ":" not in flop}
        scan_flops = {name for cell, name, _ in module["instances"] if SCAN_FLOP.match(cell)}
        if scan_flops - on_chains:
            missing = sorted(scan_flops - on_chains)
            raise NetlistError(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {missing[0]}")
    except (NetlistError, OSError, KeyError) as error:
        print(f"scan_bench: cannot trace the chains: {error}")
        return 1
    summary = {}
    for chain_in, (trace, chain_out) in chains.items():
        summary[chain_in] = {"scan_out": chain_out, "length": trace["length"], "inverting": trace["parity"], "lock-up latches": trace["latches"],
                             "flops": trace["flops"]}
        print(f"{arguments.top} {chain_in} to {chain_out}: {trace['length']} flops, inverting {trace['parity']}, {trace['latches']} lock-up latches")
    json.dump(summary, open(arguments.chains, "w"), indent=1)
    write_bench(arguments.bench, arguments.top, module, chains, arguments.seed)
    write_extra_cells(arguments.extra_cells, gates)
    return 0


if __name__ == "__main__":
    sys.exit(main())
