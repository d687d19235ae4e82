#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the shift testbench's tables."""

import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]

# Cells a scan path may pass through, by input and output pin
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDFH")
LOCKUPS = re.compile(r"^(DLL|DHL)")
SCAN_OUT_GATES = re.compile(r"^AND2")
CLOCK_GATES = re.compile(r"^ICG")

TOKENS = re.compile(r"\\\S+|[.(){},]|[^\s.(){},\\]+")


def fail(text):
    print(f"MISS {text}")
    print("Scan chain trace failed")
    sys.exit(1)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.split()[0]
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.loads = defaultdict(list)
        self.driver = {}
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
                direction, msb, lsb, name = match.groups()
                width = int(msb) - int(lsb) + 1 if msb else 1
                self.ports[name] = (direction, width)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.join(net_name(left), net_name(right))
            else:
                self.add_instance(statement)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def add_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        self.instances[name] = (cell, self.pins(connections, statement))

    # .PIN(net), .PIN() or .BUS({net, ...}) with the most significant bit first
    @staticmethod
    def pins(connections, statement):
        tokens = TOKENS.findall(connections)
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or index + 2 >= len(tokens) or tokens[index + 2] != "(":
                fail(f"unparsed connection: {statement[:120]}")
            pin = tokens[index + 1]
            index += 3
            nets = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] not in "{},":
                    nets.append(tokens[index])
                index += 1
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            for bit, net in enumerate(reversed(nets) if len(nets) > 1 else []):
                pins[f"{pin}[{bit}]"] = net
        return pins

    def index(self, directions):
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                fail(f"no model gives the pins of {cell} ({name})")
            for pin, net in pins.items():
                net = self.find(net)
                if cell_pins.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def port_bit(self, name, bit):
        return self.find(f"{name}[{bit}]")


def pin_directions(model_files):
    directions = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, re.S):
            pins = {}
            declarations = re.findall(
                r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*(?!input\b|output\b)\w+)*)", body)
            for direction, names in declarations:
                for pin in re.split(r"\s*,\s*", names):
                    pins[pin] = direction
            directions[module] = pins
    return directions


def clock_source(netlist, net, depth=0):
    net = netlist.find(net)
    if depth > 64:
        return "loop"
    for port, (direction, width) in netlist.ports.items():
        if direction == "input" and width == 1 and netlist.find(port) == net:
            return port
    if net not in netlist.driver:
        return "undriven"
    name, pin = netlist.driver[net]
    cell, pins = netlist.instances[name]
    if BUFFERS.match(cell) or INVERTERS.match(cell):
        return clock_source(netlist, pins["A"], depth + 1)
    if CLOCK_GATES.match(cell):
        return clock_source(netlist, pins["CLK"], depth + 1)
    return f"{cell} {name}"


def next_stage(netlist, net, chain):
    """Scan inputs and scan outputs reached from a net through buffers,
    inverters, lockup latches and AND gates with scan_en, with the
    inversions on the way."""
    reached = []
    lockups = 0
    pending = [(netlist.find(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in range(netlist.ports["scan_out"][1]):
            if netlist.port_bit("scan_out", bit) == net:
                reached.append(("port", bit, inversions))
        for name, pin in netlist.loads[net]:
            cell, pins = netlist.instances[name]
            if BUFFERS.match(cell) and pin == "A" and "Y" in pins:
                pending.append((netlist.find(pins["Y"]), inversions))
            elif INVERTERS.match(cell) and pin == "A" and "Y" in pins:
                pending.append((netlist.find(pins["Y"]), inversions + 1))
            elif LOCKUPS.match(cell) and pin == "D" and "Q" in pins:
                lockups += 1
                pending.append((netlist.find(pins["Q"]), inversions))
            elif SCAN_OUT_GATES.match(cell) and pin in ("A", "B") and "Y" in pins:
                other = pins["B" if pin == "A" else "A"]
                if clock_source(netlist, other) == "scan_en":
                    pending.append((netlist.find(pins["Y"]), inversions))
            elif SCAN_FLOPS.match(cell) and pin == "SI":
                reached.append(("flop", name, inversions))
    if len(reached) != 1:
        targets = ", ".join(str(item[1]) for item in reached) or "nothing"
        fail(f"chain {chain}: {net} reaches {targets}, not exactly one scan input or output")
    return reached[0], lockups


def main():
    if len(sys.argv) < 4:
        fail("usage: scan_chains.py NETLIST OUT_DIR MODEL...")
    netlist_path, out_dir = sys.argv[1], Path(sys.argv[2])
    directions = pin_directions(sys.argv[3:])
    netlist = Netlist(netlist_path)
    netlist.index(directions)

    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "ring_clk"):
        if port not in netlist.ports:
            fail(f"netlist has no port {port}")
    chains = netlist.ports["scan_in"][1]
    if chains != len(CHAIN_CLOCKS) or netlist.ports["scan_out"][1] != chains:
        fail(f"netlist has {chains} scan inputs and {netlist.ports['scan_out'][1]} scan outputs, not 8")

    flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOPS.match(cell)]
    others = [f"{name} ({cell})" for name, (cell, _) in netlist.instances.items()
              if re.match(r"^(DFF|ASYNC)", cell)]
    if others:
        fail(f"flops without scan: {', '.join(others[:5])}")

    # Chains, from each scan input to its scan output
    rows = []
    on_chains = set()
    for chain in range(chains):
        net = netlist.port_bit("scan_in", chain)
        length = 0
        inversions = 0
        lockups = 0
        clocks = set()
        last = ""
        while True:
            (kind, target, stage_inversions), stage_lockups = next_stage(netlist, net, chain)
            inversions += stage_inversions
            lockups += stage_lockups
            if kind == "port":
                if target != chain:
                    fail(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in on_chains:
                fail(f"chain {chain} reaches {target} a second time or from another chain")
            on_chains.add(target)
            last = target
            length += 1
            inversions += 1
            cell, pins = netlist.instances[target]
            clocks.add(clock_source(netlist, pins.get("CLK", "")))
            if "QN" not in pins:
                fail(f"chain {chain}: {target} has no QN net")
            net = pins["QN"]
        if clocks != {CHAIN_CLOCKS[chain]}:
            fail(f"chain {chain} is clocked by {', '.join(sorted(clocks))}, not {CHAIN_CLOCKS[chain]}")
        rows.append((chain, length, inversions, lockups, CHAIN_CLOCKS[chain], last))

    if len(on_chains) != len(flops):
        fail(f"{len(on_chains)} of {len(flops)} scan flops are on chains")

    # Testbench tables
    out_dir.mkdir(parents=True, exist_ok=True)
    longest = max(row[1] for row in rows)
    with open(out_dir / "chains.svh", "w") as table:
        table.write(f"localparam int CHAINS = {chains};\n")
        table.write(f"localparam int LONGEST = {longest};\n")
        table.write(f"localparam int FLOPS = {len(flops)};\n")
        table.write("int length [CHAINS];\nbit invert [CHAINS];\n\n")
        table.write("task automatic load_chains;\n")
        for chain, length, inversions, *_ in rows:
            table.write(f"  length[{chain}] = {length};\n")
            table.write(f"  invert[{chain}] = {inversions % 2};\n")
        table.write("endtask\n")
    with open(out_dir / "ports.svh", "w") as ports:
        for name, (direction, width) in netlist.ports.items():
            kind = "logic" if direction == "input" else "wire"
            bits = f" [{width - 1}:0]" if width > 1 else ""
            ports.write(f"{kind}{bits} {name};\n")
        ports.write("\ntask automatic idle_inputs;\n")
        for name, (direction, _) in netlist.ports.items():
            if direction == "input":
                ports.write(f"  {name} = '0;\n")
        ports.write("endtask\n")

    print(f"{'Chain':>5} {'Clock':>8} {'Flops':>6} {'Inversions':>10} {'Lockups':>7} {'Polarity':>9}  Last flop")
    for chain, length, inversions, lockups, clock, last in rows:
        polarity = "inverted" if inversions % 2 else "true"
        print(f"{chain:>5} {clock:>8} {length:>6} {inversions:>10} {lockups:>7} {polarity:>9}  {last}")
    print(f"Scan chain trace: {len(on_chains)} of {len(flops)} scan flops on {chains} chains, longest {longest}")


if __name__ == "__main__":
    main()
