#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Pins that a scan path passes straight through, with their output and sense
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]
SCAN_CELL = re.compile(r"sg13g2_sdf\w+$")
PLAIN_CELL = re.compile(r"sg13g2_(df\w+|dl[hl]\w+)$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
# Spare flip-flops stay off the chains
SPARE_FLOP = re.compile(r"spare_g\d+_flop_\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                module, position = read_module(tokens, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def read_module(tokens, position):
    module = Module(tokens[position])
    position = tokens.index(";", position) + 1

    # Read a net reference or a concatenation as a list of bit names
    def reference():
        nonlocal position
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                bits += reference()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        name = tokens[position]
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        width = module.ports.get(name, (None, None))[1]
        if width:
            return [f"{name}[{bit}]" for bit in width]
        return [name]

    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            return module, position + 1
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                width = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != "," and word != "wire":
                    module.ports[tokens[position]] = (word, width)
                position += 1
            position += 1
        elif word == "assign":
            position += 1
            left = reference()
            position += 1
            right = reference()
            position += 1
            for target, source in zip(left, right):
                if target != source:
                    module.alias[target] = source
        else:
            cell, name = tokens[position], tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    bits = [] if tokens[position] == ")" else reference()
                    pins[pin] = bits
                position += 1
            position += 2
            module.instances[name] = (cell, pins)
    raise SystemExit(f"trace: {module.name} has no endmodule")


class Level:
    def __init__(self, module, modules, traced, used=()):
        self.module = module
        self.modules = modules
        self.traced = traced
        self.used = set(used)
        self.loads = defaultdict(list)
        for name, (cell, pins) in module.instances.items():
            macro = modules.get(cell)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if not re.fullmatch(r"\d+'.*", bit):
                        bit = module.net(bit)
                    if macro:
                        direction, width = macro.ports.get(pin, ("input", None))
                        full = f"{pin}[{width[index]}]" if width else pin
                    else:
                        direction = "output" if pin in OUTPUT_PINS else "input"
                        full = pin
                    if direction != "output":
                        self.loads[bit].append((name, full))

    def bus(self, port):
        direction, width = self.module.ports[port]
        return [self.module.net(f"{port}[{bit}]") for bit in sorted(width)]

    # Find what a net feeds along a scan path, through buffers and inverters
    def targets(self, net, sense, outputs):
        found = []
        pending = [(net, sense)]
        while pending:
            net, sense = pending.pop()
            if net in outputs:
                found.append(("port", outputs[net], sense))
            for name, pin in self.loads[net]:
                cell, pins = self.module.instances[name]
                if cell in self.modules:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        found.append(("macro", (name, int(match.group(1))), sense))
                    continue
                if SCAN_CELL.match(cell) and pin == "SCD":
                    found.append(("register", name, sense))
                    continue
                for pattern, entry, exit_pin, flip in PASS_CELLS:
                    if pattern.match(cell) and pin == entry and pins.get(exit_pin):
                        pending.append((self.module.net(pins[exit_pin][0]), sense ^ flip))
        return found

    def trace(self):
        inputs = self.bus("scan_in")
        outputs = {net: bit for bit, net in enumerate(self.bus("scan_out"))}
        visited = {}
        chains = []
        for bit, start in enumerate(inputs):
            net, sense, registers, problem = start, 0, 0, None
            while True:
                if net in outputs and outputs[net] == bit:
                    break
                found = self.targets(net, sense, outputs)
                if len(found) != 1:
                    what = "nothing" if not found else ", ".join(f"{kind} {target}" for kind, target, _ in found)
                    problem = f"net {net} feeds {what}"
                    break
                kind, target, sense = found[0]
                if kind == "port":
                    if target != bit:
                        problem = f"ends at scan_out[{target}]"
                    break
                if kind == "macro":
                    name, macro_bit = target
                    cell, pins = self.module.instances[name]
                    length, inverted, macro_problem = self.traced[cell][macro_bit]
                    if macro_problem:
                        problem = f"{name} chain {macro_bit}: {macro_problem}"
                        break
                    registers += length
                    sense ^= inverted
                    width = self.modules[cell].ports["scan_out"][1]
                    net = self.module.net(pins["scan_out"][width.index(macro_bit)])
                    continue
                if target in visited:
                    problem = f"{target} is on chain {visited[target]} already"
                    break
                visited[target] = bit
                registers += 1
                cell, pins = self.module.instances[target]
                net = self.module.net(pins["Q"][0]) if pins.get("Q") else None
                if net is None or (not self.loads[net] and net not in outputs):
                    if pins.get("Q_N"):
                        net = self.module.net(pins["Q_N"][0])
                        sense ^= 1
            chains.append((registers, sense, problem))
        scan = [name for name, (cell, _) in self.module.instances.items() if SCAN_CELL.match(cell)]
        plain = [name for name, (cell, _) in self.module.instances.items() if PLAIN_CELL.match(cell)]
        missing = [name for name in scan if name not in visited and (not SPARE_FLOP.match(name) or name in self.used)]
        spares = [name for name in scan if SPARE_FLOP.match(name)]
        chained_spares = [name for name in spares if name in visited and name not in self.used]
        return chains, scan, plain, missing, spares, chained_spares, visited


# Instance names in the first column of a list of used spare cells
def read_used(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.append(words[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--header", required=True, help="bench parameters to write")
    parser.add_argument("--used", help="spare cells that a change in metal uses at the top, one a line")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    used = read_used(arguments.used) if arguments.used else []
    traced = {}
    failed = 0

    # Trace each hardened block before the level that places it
    def trace(name):
        nonlocal failed
        module = modules[name]
        for cell, _ in module.instances.values():
            if cell in modules and cell not in traced:
                trace(cell)
        level_used = used if name == arguments.top else []
        chains, scan, plain, missing, spares, chained_spares, visited = \
            Level(module, modules, traced, level_used).trace()
        traced[name] = chains
        print(f"trace {name}: {len(scan)} scan registers, {len(plain)} plain registers or latches")
        for bit, (length, inverted, problem) in enumerate(chains):
            state = f"BROKEN, {problem}" if problem else "ok"
            sense = ", inverted" if inverted else ""
            joined = sum(1 for spare in level_used if visited.get(spare) == bit)
            spare_text = f" ({joined} used spare flip-flops, {length - joined} without them)" if joined else ""
            print(f"trace {name} chain {bit}: {length} registers{spare_text}{sense}, {state}")
            failed += bool(problem)
        unchained = [register for register in missing if register in level_used]
        missing = [register for register in missing if register not in level_used]
        if missing:
            print(f"trace {name}: {len(missing)} scan registers on no chain, such as {missing[0]}")
            failed += 1
        if unchained:
            print(f"trace {name}: {len(unchained)} used spare flip-flops on no chain, such as {unchained[0]}")
            failed += 1
        if plain:
            print(f"trace {name}: registers left without scan, such as {plain[0]}")
            failed += 1
        if name == arguments.top and arguments.used:
            flops = [spare for spare in used if SPARE_FLOP.match(spare)]
            absent = [spare for spare in used if spare not in module.instances]
            print(f"trace {name}: {len(used)} spare cells listed as used in {arguments.used}, {len(flops)} of them"
                  f" flip-flops, {sum(spare in visited for spare in flops)} of those on a chain")
            if absent:
                print(f"trace {name}: {len(absent)} used spare cells missing from the netlist, such as {absent[0]}")
                failed += 1
            if not used:
                print(f"trace {name}: no used spare cell listed in {arguments.used}")
                failed += 1
            print(f"trace {name}: {len(spares)} spare flip-flops, {len(chained_spares)} of the unused ones on a chain")
        else:
            print(f"trace {name}: {len(spares)} spare flip-flops, {len(chained_spares)} of them on a chain")
        if chained_spares:
            print(f"trace {name}: spare flip-flops on a chain, such as {chained_spares[0]}")
            failed += 1

    trace(arguments.top)
    chains = traced[arguments.top]
    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        lengths = ", ".join(str(length) for length, _, _ in chains)
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        senses = ", ".join(f"1'b{inverted}" for _, inverted, _ in chains)
        header.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{senses}}};\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
