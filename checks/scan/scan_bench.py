#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write a shift testbench for Icarus."""

import argparse
import glob
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+|[^()\s]+)?\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


def net_name(text):
    return text.strip()


def parse(path, module):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"scan: no module {module} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    header_end = body.index(";") + 1
    ports = {}
    for direction, _, msb, lsb, names in PORT.findall(body):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    instances = []
    for master, name, pins in INSTANCE.findall(body[header_end:]):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins) if net}
        instances.append((master, name, connections))
    aliases = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(body)]
    return text, body, ports, instances, aliases


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name


def cell_modules(cell_dir, extra):
    defined = set()
    for path in sorted(glob.glob(f"{cell_dir}/asap7sc7p5t_*_RVT_*.v")) + extra:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return defined


def trace(nets, loads, instances, start, port_bit):
    """Follows a chain from a scan input net to its scan output: returns flops, inversions."""
    flops = []
    inversions = 0
    net = start
    while True:
        # search through buffers and inverters for the next scan input or the output port
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == port_bit:
                found.append(("port", None, parity))
            for index, pin in loads[current]:
                master, name, connections = instances[index]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(("flop", index, parity))
                elif pin == "A" and re.match(r"(BUF|HB)", master):
                    frontier.append((nets.find(connections["Y"]), parity))
                elif pin == "A" and master.startswith("INV"):
                    frontier.append((nets.find(connections["Y"]), parity ^ 1))
                elif pin.startswith("scan_in"):
                    found.append(("partition", index, parity))
        if len(found) != 1:
            where = "nothing" if not found else ", ".join(
                instances[index][1] if index is not None else kind for kind, index, _ in found)
            return flops, inversions, f"after {len(flops)} flops, net {net} reaches {where}"
        kind, index, parity = found[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, None
        if kind == "partition":
            return flops, inversions, f"enters {instances[index][1]} ({instances[index][0]})"
        if index in flops:
            return flops, inversions, f"loops at {instances[index][1]}"
        flops.append(index)
        inversions += 1
        net = nets.find(instances[index][2]["QN"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--chains", default="", help="scan bits that must be checked")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", type=int, default=8)
    arguments = parser.parse_args()

    text, body, ports, instances, aliases = parse(arguments.netlist, arguments.module)
    nets = Nets(aliases)
    loads = defaultdict(list)
    for index, (master, name, connections) in enumerate(instances):
        for pin, net in connections.items():
            if net.startswith("{"):
                for bit, member in enumerate(reversed([n.strip() for n in net[1:-1].split(",")])):
                    loads[nets.find(member)].append((index, f"{pin}[{bit}]"))
            elif pin not in OUTPUT_PINS:
                loads[nets.find(net)].append((index, pin))

    # chains
    width = ports["scan_in"][1] + 1 if ports["scan_in"][1] is not None else 1
    required = {int(bit) for bit in arguments.chains.split()}
    chains = []
    failed = False
    for bit in range(width):
        start = nets.find(f"scan_in[{bit}]")
        flops, inversions, problem = trace(nets, loads, instances, start, nets.find(f"scan_out[{bit}]"))
        if problem and problem.startswith("enters") and bit not in required:
            print(f"scan: chain {bit} {problem}, checked at its own level")
            continue
        if problem:
            print(f"scan: chain {bit} is broken: {problem}")
            failed = True
            continue
        clocks = {nets.find(instances[index][2]["CLK"]) for index in flops}
        print(f"scan: chain {bit} holds {len(flops)} flops, {inversions} inversions, {len(clocks)} clock nets")
        chains.append((bit, len(flops), inversions % 2))
    missing = required - {bit for bit, _, _ in chains}
    if missing:
        print(f"scan: chains {sorted(missing)} were not traced")
        failed = True
    # A scan output with a second driver reads X in simulation whenever the two disagree.
    drivers = defaultdict(list)
    for master, name, connections in instances:
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and not net.startswith("{"):
                drivers[net].append(name)
    for left, right in aliases:
        drivers[left].append(f"assign from {right}")
    for bit in range(width):
        port = f"scan_out[{bit}]"
        if len(drivers[port]) > 1:
            print(f"scan: {port} has {len(drivers[port])} drivers: {', '.join(drivers[port])}")
            failed = True
    if not chains:
        sys.exit(1)

    # Our copy of the netlist names every cell by its RVT twin, the only models in the kit.
    renamed = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    defined = cell_modules(arguments.cells, arguments.model)
    masters = {}
    for master, _, connections in instances:
        master = re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", master)
        if master not in defined:
            masters[master] = connections
    with open(f"{arguments.out}/netlist.v", "w") as netlist:
        netlist.write(renamed)
        # Partitions and physical cells are empty here: their chains are shifted at their own level.
        for master, connections in sorted(masters.items()):
            netlist.write(f"\nmodule {master} ({', '.join(connections)});\n")
            for pin, net in connections.items():
                size = len(net[1:-1].split(",")) if net.startswith("{") else 1
                netlist.write(f"  input [{size - 1}:0] {pin};\n")
            netlist.write("endmodule\n")

    # testbench
    # Twice the longest chain, so that a whole chain's worth of pattern leaves every chain.
    cycles = 2 * max(length for _, length, _ in chains) + arguments.extra
    lines = ["`timescale 1ns / 1ps", "", "module scan_tb;", ""]
    for name, (direction, msb, lsb) in ports.items():
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
    lines += ["", f"  {arguments.module} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");", ""]
    clocks = [name for name in ports if name in ("clk", "ring_clk")]
    lines += [
        "  localparam int CYCLES = %d;" % cycles,
        "  localparam int CHAINS = %d;" % len(chains),
        "  int bit_index [CHAINS] = '{%s};" % ", ".join(str(bit) for bit, _, _ in chains),
        "  int length [CHAINS] = '{%s};" % ", ".join(str(length) for _, length, _ in chains),
        "  bit invert [CHAINS] = '{%s};" % ", ".join(str(parity) for _, _, parity in chains),
        "  bit pattern [CHAINS][CYCLES];",
        "  int errors [CHAINS];",
        "  int compared [CHAINS];",
        "  logic observed;",
        "  bit expected;",
        "  int total;",
        "  logic [31:0] lfsr;",
        "",
        "  initial begin",
        f"    lfsr = 32'd{arguments.seed} * 32'h9e3779b9 + 32'h1;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      compared[chain] = 0;",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "        pattern[chain][cycle] = lfsr[0];",
        "      end",
        "    end",
    ]
    for name, (direction, msb, lsb) in ports.items():
        if direction == "input":
            value = "1'b1" if name == "scan_en" else "'0"
            lines.append(f"    {name} = {value};")
    lines += [
        "",
        "    // 100 MHz shift: each bit is driven at the falling edge and taken at the rising one",
        "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        observed = scan_out[bit_index[chain]];",
        "        if (cycle < length[chain]) begin",
        "          if (observed !== 1'bx) begin",
        "            if (errors[chain] < 4) $display(\"scan: chain %0d gives %b at cycle %0d, before the pattern can arrive\", bit_index[chain], observed, cycle);",
        "            errors[chain]++;",
        "          end",
        "        end else begin",
        "          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];",
        "          compared[chain]++;",
        "          if (observed !== expected) begin",
        "            if (errors[chain] < 4) $display(\"scan: chain %0d gives %b at cycle %0d, expected %b\", bit_index[chain], observed, cycle, expected);",
        "            errors[chain]++;",
        "          end",
        "        end",
        "        if (cycle < CYCLES) scan_in[bit_index[chain]] = pattern[chain][cycle];",
        "      end",
        "      if (cycle == CYCLES) break;",
        "      #5;",
    ]
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines += ["      #5;"]
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += [
        "    end",
        "",
        "    total = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan: chain %0d length %0d inverted %0d compared %0d errors %0d\", bit_index[chain], length[chain], invert[chain], compared[chain], errors[chain]);",
        "      total += errors[chain];",
        "    end",
        "    if (total == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $display(\"SCAN SHIFT FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(f"{arguments.out}/scan_tb.sv", "w") as bench:
        bench.write("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
