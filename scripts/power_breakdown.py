#!/usr/bin/env python3
# Power breakdown by group, unit and register bank

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

GROUPS = ["registers", "clock network", "memories", "engines", "combinational", "spare cells", "hold cells"]
PARTS = ["internal", "switching", "leakage"]
MAX_LEAVES = 14
MAX_DEPTH = 6


def fail(message):
    print(f"power breakdown: FAIL: {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")


# Liberty functions, compiled to operations on truth tables held as integers

def compile_function(text, cell):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "(":
            inner = any_of()
            if take() != ")":
                fail(f"{cell}: unbalanced function {text!r}")
            result = inner
        elif token == "!":
            result = f"(full ^ {atom()})"
        elif token == "1":
            result = "full"
        elif token == "0":
            result = "0"
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", token):
            result = f"value[{token!r}]"
        else:
            fail(f"{cell}: cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"(full ^ {result})"
        return result

    def all_of():
        terms = [atom()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(atom())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def either():
        terms = [all_of()]
        while peek() == "^":
            take()
            terms.append(all_of())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def any_of():
        terms = [either()]
        while peek() in ("+", "|"):
            take()
            terms.append(either())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    source = any_of()
    if position != len(tokens):
        fail(f"{cell}: cannot read function {text!r}")
    return eval(f"lambda value, full: {source}")


class Design:
    def __init__(self, folder, args):
        self.args = args
        self.load_functions(folder / "functions.tsv")
        self.load_cells(folder / "cells.tsv")
        self.load_pins(folder / "pins.tsv")
        self.load_clock_only(folder / "clock_only.tsv")

    def load_functions(self, path):
        self.outputs = collections.defaultdict(dict)
        self.inputs = collections.defaultdict(list)
        self.clock_pins = collections.defaultdict(set)
        self.compiled = {}
        for row in read_table(path, ["cell", "pin", "direction", "clock", "function"]):
            cell, pin = row["cell"], row["pin"]
            if row["direction"] in ("output", "tristate"):
                self.outputs[cell][pin] = row["function"]
            elif row["direction"] == "input":
                self.inputs[cell].append(pin)
            if row["clock"] == "1":
                self.clock_pins[cell].add(pin)
        for cell, outputs in self.outputs.items():
            if len(outputs) != 1:
                continue
            pin, function = next(iter(outputs.items()))
            names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", function))
            if not function or not names <= set(self.inputs[cell]) or self.clock_pins[cell]:
                continue
            self.compiled[cell] = (pin, sorted(names), compile_function(function, cell))

    def load_cells(self, path):
        self.cells = {}
        columns = ["instance", "cell", "sequential", "internal_w", "switching_w", "leakage_w", "total_w"]
        for row in read_table(path, columns):
            where = f"{path}: {row['instance']}"
            power = [number(row[f"{part}_w"], where) for part in PARTS]
            self.cells[row["instance"]] = {"cell": row["cell"], "sequential": row["sequential"], "power": power}

    def load_pins(self, path):
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.duty = {}
        self.density = {}
        for row in read_table(path, ["instance", "pin", "direction", "net", "density", "duty"]):
            where = f"{path}: {row['instance']}/{row['pin']}"
            inst, pin, net = row["instance"], row["pin"], row["net"]
            density, duty = number(row["density"], where), number(row["duty"], where)
            if inst:
                if inst not in self.cells:
                    fail(f"{where}: pin of an unknown cell")
                self.pins[inst][pin] = net
            output = row["direction"] == "output" if inst else row["direction"] == "input"
            if output:
                self.driver[net] = (inst, pin)
                self.duty[net] = duty
                self.density[net] = density
            else:
                self.sinks[net].append((inst, pin))

    def load_clock_only(self, path):
        self.clock_only = {}
        for row in read_table(path, ["instance", "cell", "internal_w", "leakage_w"]):
            self.clock_only[row["instance"]] = number(row["internal_w"], f"{path}: {row['instance']}")

    # Cell kinds

    def is_buffer(self, inst):
        entry = self.compiled.get(self.cells[inst]["cell"])
        return entry is not None and len(entry[1]) == 1 and self.function_text(inst) in ("A", "!A")

    def function_text(self, inst):
        outputs = self.outputs.get(self.cells[inst]["cell"], {})
        return next(iter(outputs.values())) if len(outputs) == 1 else None

    def is_gate(self, inst):
        return re.search(self.args.gate_pattern, self.cells[inst]["cell"]) is not None

    def is_macro(self, inst):
        return not self.cells[inst]["cell"].startswith(self.args.stdcell_prefix)

    def root(self, net):
        """The net behind buffers and inverters, and whether it is inverted"""
        inverted = 0
        for _ in range(64):
            inst = self.driver.get(net, ("", ""))[0]
            if not inst or not self.is_buffer(inst):
                break
            if self.function_text(inst) == "!A":
                inverted ^= 1
            net = self.pins[inst]["A"]
        return net, inverted

    def duty_of(self, net):
        if net not in self.duty:
            fail(f"no activity on the driver of net {net}")
        return self.duty[net]


def classify(design, args):
    """Group of every cell, with the clock network traced back from clock pins"""
    clock_cells = set()
    pending = []
    for inst, entry in design.cells.items():
        for pin in design.clock_pins.get(entry["cell"], ()):
            if pin in design.pins[inst]:
                pending.append(design.pins[inst][pin])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        inst = design.driver.get(net, ("", ""))[0]
        if not inst:
            continue
        cell = design.cells[inst]["cell"]
        if design.is_buffer(inst):
            clock_cells.add(inst)
            pending.append(design.pins[inst]["A"])
        elif design.is_gate(inst):
            clock_cells.add(inst)
            pending.extend(design.pins[inst][pin] for pin in design.clock_pins[cell] if pin in design.pins[inst])
        elif "S" in design.inputs.get(cell, ()) and design.function_text(inst) == "(!S*A0)+(S*A1)":
            clock_cells.add(inst)
            pending.extend(design.pins[inst][pin] for pin in ("A0", "A1") if pin in design.pins[inst])

    groups = {}
    for inst, entry in design.cells.items():
        if re.match(args.spare_pattern, inst):
            group = "spare cells"
        elif design.is_macro(inst):
            group = "memories" if re.match(args.memory_pattern, entry["cell"]) else "engines"
        elif inst in clock_cells:
            group = "clock network"
        elif re.match(args.hold_pattern, inst):
            group = "hold cells"
        elif entry["sequential"]:
            group = "registers"
        else:
            group = "combinational"
        groups[inst] = group
    return groups, clock_cells


def attribute_units(design, groups, args):
    """Share of each cell in each unit, by the units of the pins that it drives"""
    named = {}
    for inst in design.cells:
        if groups[inst] == "spare cells":
            named[inst] = {"spare cells": 1.0}
            continue
        first = inst.split(".")[0]
        if "." in inst and re.match(r"(u|g)_", first):
            named[inst] = {first: 1.0}
        elif design.cells[inst]["sequential"] or design.is_macro(inst) and groups[inst] != "engines":
            named[inst] = {"own logic": 1.0}
        elif groups[inst] == "engines":
            named[inst] = {inst: 1.0}
    shares = dict(named)
    outputs = collections.defaultdict(list)
    for inst, pins in design.pins.items():
        cell = design.cells[inst]["cell"]
        for pin, net in pins.items():
            if pin in design.outputs.get(cell, {}):
                outputs[inst].append(net)

    for start in design.cells:
        if start in shares:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            inst, done = stack.pop()
            if inst in shares:
                continue
            loads = [sink for net in outputs[inst] for sink in design.sinks.get(net, [])]
            if not done:
                visiting.add(inst)
                stack.append((inst, True))
                for sink, _ in loads:
                    if sink and sink not in shares and sink not in visiting:
                        stack.append((sink, False))
                continue
            total = collections.Counter()
            for sink, _ in loads:
                if not sink:
                    total["own logic"] += 1.0
                elif sink in shares:
                    for unit, weight in shares[sink].items():
                        total[unit] += weight
                else:
                    total["own logic"] += 1.0
            count = sum(total.values())
            shares[inst] = {unit: weight / count for unit, weight in total.items()} if count else {"own logic": 1.0}
            visiting.discard(inst)
    return shares


def analyse_cone(design, register):
    """Hold net of a register's data input, and the cells of its hold mux"""
    pins = design.pins[register]
    if "D" not in pins:
        return None
    cell = design.cells[register]["cell"]
    own_outputs = {pins[pin]: pin for pin in design.outputs.get(cell, {}) if pin in pins}
    if not own_outputs:
        return None

    cone, leaves, order = {}, [], []
    frontier = collections.deque([(pins["D"], 0)])
    seen = set()
    while frontier:
        net, depth = frontier.popleft()
        if net in seen:
            continue
        seen.add(net)
        inst = design.driver.get(net, ("", ""))[0]
        room = len(leaves) + len(frontier) < MAX_LEAVES
        if (inst and net not in own_outputs and depth < MAX_DEPTH and room
                and design.cells[inst]["cell"] in design.compiled and not design.cells[inst]["sequential"]):
            _, inputs, _ = design.compiled[design.cells[inst]["cell"]]
            cone[net] = inst
            order.append(inst)
            step = 0 if design.is_buffer(inst) else 1
            for pin in inputs:
                frontier.append((design.pins[inst][pin], depth + step))
        else:
            leaves.append(net)
    own = [net for net in leaves if net in own_outputs]
    variables = [net for net in leaves if net not in own_outputs or net == own[0]]
    if not own or len(variables) > MAX_LEAVES + 2:
        return None

    size = 1 << len(variables)
    full = (1 << size) - 1
    masks = {}
    for index, net in enumerate(variables):
        block = 1 << index
        pattern = 0
        for start in range(block, size, 2 * block):
            pattern |= ((1 << block) - 1) << start
        masks[net] = pattern
    q_mask = masks[own[0]] if own_outputs[own[0]] == "Q" else full ^ masks[own[0]]
    for net in own[1:]:
        masks[net] = q_mask if own_outputs[net] == "Q" else full ^ q_mask
    q_index = variables.index(own[0])

    def evaluate(forced):
        values = dict(masks)
        values.update(forced)

        def value_of(net):
            if net not in values:
                inst = cone[net]
                _, inputs, function = design.compiled[design.cells[inst]["cell"]]
                values[net] = function({pin: value_of(design.pins[inst][pin]) for pin in inputs}, full)
            return values[net]
        return value_of(pins["D"])

    depends = {}

    def on_q(net):
        if net not in depends:
            if net in own_outputs:
                depends[net] = True
            elif net in cone:
                inst = cone[net]
                _, inputs, _ = design.compiled[design.cells[inst]["cell"]]
                depends[net] = any(on_q(design.pins[inst][pin]) for pin in inputs)
            else:
                depends[net] = False
        return depends[net]

    if evaluate({}) == q_mask:
        return {"always_holds": True}
    block = 1 << q_index
    high = masks[own[0]]

    def free_of_q(mask):
        return ((mask & high) >> block) == (mask & (full ^ high))

    candidates = []
    for net in seen:
        if on_q(net):
            continue
        for value in (0, 1):
            if evaluate({net: full if value else 0}) == q_mask:
                loading = evaluate({net: 0 if value else full})
                candidates.append((net, value, free_of_q(loading)))
    if not candidates:
        return None

    mux = []
    inside = set(order) | {register}
    for net, inst in cone.items():
        if on_q(net) and all(sink in inside for sink, _ in design.sinks.get(net, [])):
            mux.append(inst)
    return {"candidates": candidates, "mux": mux}


def find_banks(design, groups):
    """Load enable of every register: its clock gate's, or its hold mux's select"""
    registers = [inst for inst, group in groups.items() if group == "registers"]
    analysis = {}
    gated = {}
    for register in registers:
        net = design.pins[register].get("CLK")
        for _ in range(64):
            inst = design.driver.get(net, ("", ""))[0] if net else ""
            if not inst:
                break
            if design.is_gate(inst):
                gated[register] = inst
                break
            if not design.is_buffer(inst):
                break
            net = design.pins[inst]["A"]
        if register not in gated:
            analysis[register] = analyse_cone(design, register)

    votes = collections.Counter()
    options = {}
    for register, result in analysis.items():
        if not result or "candidates" not in result:
            continue
        roots = {}
        for net, value, pure in result["candidates"]:
            root, inverted = design.root(net)
            roots.setdefault((root, 1 - (value ^ inverted)), pure)
        options[register] = roots
        for key in roots:
            votes[key] += 1

    banks = {}
    for register in registers:
        if register in gated:
            gate = gated[register]
            root, inverted = design.root(design.pins[gate]["GATE"])
            key = ("clock gate", root, 1 ^ inverted)
            pure, mux = True, []
        elif register in options:
            roots = options[register]
            choice = min(roots, key=lambda key: (enable_duty(design, key[0], key[1]), -votes[key], key[0]))
            key = ("hold mux",) + choice
            pure = roots[choice]
            mux = analysis[register]["mux"] if pure else []
        elif analysis.get(register) and analysis[register].get("always_holds"):
            key = ("held", "", 1)
            pure, mux = False, []
        else:
            key = ("none", "", 1)
            pure, mux = False, []
        bank = banks.setdefault(key, {"kind": key[0], "enable": key[1], "active": key[2], "registers": [],
                                      "mux": set(), "gates": set()})
        bank["registers"].append(register)
        bank["mux"].update(mux)
        if register in gated:
            bank["gates"].add(gated[register])
    for bank in banks.values():
        if bank["kind"] in ("clock gate", "hold mux"):
            bank["duty"] = enable_duty(design, bank["enable"], bank["active"])
        else:
            bank["duty"] = 1.0 if bank["kind"] == "none" else 0.0
        names = collections.Counter(re.sub(r"(\[\d+\])*(\$.*)?$", "", name) for name in bank["registers"])
        common, _ = names.most_common(1)[0]
        bank["name"] = common if len(names) == 1 else f"{common} and {len(names) - 1} more"
    return banks


def enable_duty(design, net, active):
    duty = design.duty_of(net)
    return duty if active else 1.0 - duty


def clock_share(design, register):
    """Clock-only power of a register and its share of the clock net's switching"""
    net = design.pins[register].get("CLK")
    inst = design.driver.get(net, ("", ""))[0] if net else ""
    leaf = design.cells[inst]["power"][1] / len(design.sinks[net]) if inst else 0.0
    return design.clock_only.get(register, 0.0), leaf


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a level from the tables of power_breakdown.tcl")
    parser.add_argument("tables", type=Path, help="folder of the tables")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW|REPORT",
                        help="power added to each instance of a hardened block, or the report.json to take it from")
    parser.add_argument("--gate-uw", default=None,
                        help="clock-only power of a clock gate, or a breakdown.json to take it from")
    parser.add_argument("--label", default=None, help="name of the layout in the printout")
    parser.add_argument("--out", type=Path, default=None,
                        help="folder for breakdown.json and banks.tsv; default: the tables' folder")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--stdcell-prefix", default="sg13g2_")
    parser.add_argument("--memory-pattern", default=r"RM_")
    parser.add_argument("--gate-pattern", default=r"lgcp")
    parser.add_argument("--spare-pattern", default=r"spare_g\d+_")
    parser.add_argument("--hold-pattern", default=r"hold\d+$")
    parser.add_argument("--min-bits", type=int, default=8)
    parser.add_argument("--fanout", type=int, default=8)
    args = parser.parse_args()
    label = args.label or args.tables.name

    print(f"power breakdown: reading {args.tables}")
    design = Design(args.tables, args)
    if not args.report.is_file():
        fail(f"missing {args.report}")
    figures = json.loads(args.report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{args.report} has no power_mw")

    macro_mw = {}
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        if Path(value).is_file():
            report = json.loads(Path(value).read_text()).get("figures", {})
            if "power_mw" not in report:
                fail(f"{value} has no power_mw")
            macro_mw[cell] = report["power_mw"]
        else:
            macro_mw[cell] = number(value, f"--macro-mw {item}")

    print("power breakdown: grouping cells")
    groups, clock_cells = classify(design, args)
    for inst, group in groups.items():
        if group == "engines" and design.cells[inst]["cell"] not in macro_mw:
            fail(f"hardened block {inst} ({design.cells[inst]['cell']}) has no --macro-mw")

    # Add up each group and unit
    extra = {inst: macro_mw.get(design.cells[inst]["cell"], 0.0) * 1e-3 for inst in design.cells}
    table = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    counts = collections.Counter()
    for inst, entry in design.cells.items():
        row = table[groups[inst]]
        for index in range(3):
            row[index] += entry["power"][index]
        row[3] += extra[inst]
        if any(entry["power"]) or extra[inst]:
            counts[groups[inst]] += 1
    total = sum(sum(row) for row in table.values())
    print("power breakdown: attributing cells to units")
    shares = attribute_units(design, groups, args)
    units = collections.defaultdict(lambda: collections.Counter())
    for inst, entry in design.cells.items():
        power = sum(entry["power"]) + extra[inst]
        for unit, weight in shares[inst].items():
            units[unit][groups[inst]] += weight * power

    print("power breakdown: finding register banks")
    banks = find_banks(design, groups)

    # Clock gate cost
    gate_samples = [design.clock_only[inst] for inst in design.cells
                    if design.is_gate(inst) and inst in design.clock_only
                    and design.density.get(design.pins[inst].get("CLK"), 0) > 0]
    if args.gate_uw is not None:
        if Path(args.gate_uw).is_file():
            gate_uw = json.loads(Path(args.gate_uw).read_text())["clock_gate_uw"]
        else:
            gate_uw = number(args.gate_uw, "--gate-uw")
    elif gate_samples:
        gate_uw = 1e6 * sum(gate_samples) / len(gate_samples)
    else:
        fail("no clock gate in the layout: give --gate-uw")
    sinks = [clock_share(design, inst)[1] for inst, group in groups.items() if group == "registers"]
    if not sinks:
        fail("no registers found")
    gate_cost = gate_uw + 1e6 * sum(sinks) / len(sinks)

    # Banks and the gain of gating them
    bank_rows = []
    for bank in banks.values():
        clock, leaf = 0.0, 0.0
        for register in bank["registers"]:
            own, share = clock_share(design, register)
            clock += own
            leaf += share
        mux = sum(sum(design.cells[inst]["power"]) for inst in bank["mux"])
        saving = (1.0 - bank["duty"]) * (clock + leaf) + mux - gate_cost * 1e-6
        bank_rows.append({"bank": bank["name"], "kind": bank["kind"], "enable": bank["enable"],
                          "active": bank["active"], "bits": len(bank["registers"]), "duty": bank["duty"],
                          "clock_uw": 1e6 * clock, "leaf_uw": 1e6 * leaf, "mux_cells": len(bank["mux"]),
                          "mux_uw": 1e6 * mux, "gating_saving_uw": 1e6 * saving})
    bank_rows.sort(key=lambda row: (row["kind"], -row["bits"], row["bank"]))
    enabled = [row for row in bank_rows if row["kind"] == "hold mux"]
    candidates = [row for row in enabled if row["bits"] >= args.min_bits and row["duty"] < 0.5]
    gating = {"min_bits": args.min_bits, "banks": len(candidates), "registers": sum(row["bits"] for row in candidates),
              "saving_mw": 1e-3 * sum(row["gating_saving_uw"] for row in candidates),
              "mux_mw": 1e-3 * sum(row["mux_uw"] for row in candidates)}

    # Registers with no enable, by name, with how often their output changes
    free = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for bank in banks.values():
        if bank["kind"] != "none":
            continue
        for register in bank["registers"]:
            row = free[re.sub(r"(\[\d+\])*(\$.*)?$", "", register)]
            clock_rate = design.density.get(design.pins[register].get("CLK"), 0.0)
            changes = design.density.get(design.pins[register].get("Q"), 0.0)
            row[0] += 1
            row[1] += sum(clock_share(design, register))
            row[2] += 2.0 * changes / clock_rate if clock_rate else 0.0
    free_rows = sorted(({"registers": name, "bits": row[0], "clock_uw": 1e6 * row[1],
                         "changes_per_cycle": row[2] / row[0]} for name, row in free.items()),
                       key=lambda row: -row["clock_uw"])

    # Registers that capture a memory's read data
    read_data = collections.defaultdict(list)
    for inst, group in groups.items():
        if group != "registers" or "D" not in design.pins[inst]:
            continue
        source = design.driver.get(design.root(design.pins[inst]["D"])[0], ("", ""))[0]
        if source and groups[source] == "memories":
            read_data[source].append(inst)
    capture = []
    for memory, registers in sorted(read_data.items()):
        if "A_REN" not in design.pins[memory]:
            fail(f"no read enable on memory {memory}")
        duty = design.duty_of(design.pins[memory]["A_REN"])
        clock = sum(sum(clock_share(design, register)) for register in registers)
        capture.append({"memory": memory, "registers": len(registers), "read_duty": duty,
                        "clock_uw": 1e6 * clock, "saving_uw": 1e6 * ((1.0 - duty) * clock) - gate_cost})

    # Spare flip-flops and the clock cells that reach only them
    spare_all = [inst for inst, group in groups.items() if group == "spare cells" and design.cells[inst]["sequential"]]
    used = [inst for inst in spare_all if any(design.density.get(net, 0) > 0 for pin, net in design.pins[inst].items()
                                             if pin in design.outputs.get(design.cells[inst]["cell"], {}))]
    spare_flops = [inst for inst in spare_all if inst not in used]
    spare_groups = sorted({re.match(args.spare_pattern, inst).group(0) for inst in spare_flops})
    reach = {}

    def reaches(inst):
        if inst not in reach:
            kinds = set()
            for pin, net in design.pins[inst].items():
                if pin not in design.outputs.get(design.cells[inst]["cell"], {}):
                    continue
                for sink, _ in design.sinks.get(net, []):
                    if sink in clock_cells:
                        kinds |= reaches(sink)
                    else:
                        kinds.add("spare" if sink in spare_flops else "other")
            reach[inst] = kinds
        return reach[inst]
    spare_only = [inst for inst in clock_cells if reaches(inst) == {"spare"}]
    spare_clock = sum(design.clock_only.get(inst, 0.0) for inst in spare_flops)
    spare_leaf = sum(clock_share(design, inst)[1] for inst in spare_flops
                     if design.driver.get(design.pins[inst]["CLK"], ("", ""))[0] not in spare_only)
    spare_tree = sum(sum(design.cells[inst]["power"]) for inst in spare_only)
    flops_per_group = len(spare_flops) / len(spare_groups) if spare_groups else 0
    clusters = []
    for size in range(1, 9):
        gates = math.ceil(len(spare_groups) / size) if spare_groups else 0
        clusters.append({"groups_per_gate": size, "gates": gates, "gate_fanout": size * flops_per_group,
                         "within_fanout": size * flops_per_group <= args.fanout,
                         "saving_uw": 1e6 * (spare_clock + spare_leaf + spare_tree) - gates * gate_cost})
    allowed = [row for row in clusters if row["within_fanout"]]
    best = max(allowed, key=lambda row: row["saving_uw"]) if allowed else None

    # Hold cells by what they delay, and the clock tree's leaves
    hold_cells = [inst for inst, group in groups.items() if group == "hold cells"]
    hold_by = collections.defaultdict(lambda: [0, 0.0])

    def hold_sink(inst):
        for _ in range(64):
            net = next(net for pin, net in design.pins[inst].items()
                       if pin in design.outputs.get(design.cells[inst]["cell"], {}))
            loads = design.sinks.get(net, [])
            ends = [(sink, pin) for sink, pin in loads if not (sink and groups[sink] == "hold cells")]
            if ends:
                sink, pin = ends[0]
                if not sink:
                    return "output port"
                if design.cells[sink]["sequential"]:
                    return "scan data (SCD)" if pin == "SCD" else f"register {pin}"
                return "memory or block input" if design.is_macro(sink) else "logic"
            if not loads:
                return "nothing"
            inst = loads[0][0]
        return "logic"
    for inst in hold_cells:
        kind = hold_by[hold_sink(inst)]
        kind[0] += 1
        kind[1] += sum(design.cells[inst]["power"])
    leaves = collections.Counter()
    leaf_power = 0.0
    leaf_internal = 0.0
    for inst in clock_cells:
        if design.is_gate(inst):
            continue
        net = next((net for pin, net in design.pins[inst].items()
                    if pin in design.outputs.get(design.cells[inst]["cell"], {})), None)
        ends = [sink for sink, pin in design.sinks.get(net, []) if sink and sink not in clock_cells]
        if ends:
            leaves[inst] = len(ends)
            leaf_power += sum(design.cells[inst]["power"])
            leaf_internal += design.cells[inst]["power"][0]
    clock_total = sum(table["clock network"])
    gate_power = sum(sum(design.cells[inst]["power"]) for inst in clock_cells if design.is_gate(inst))

    # Further banks of an enable that is idle in at least half the cycles
    idle = [row for row in enabled if row["duty"] <= 0.5]
    small = [row for row in enabled
             if row["bits"] < args.min_bits and row["duty"] < 0.5 and row["gating_saving_uw"] > 0]

    # Compare with sign-off
    signoff_mw = figures["power_mw"]
    ours_mw = total * 1e3
    difference = 100.0 * (ours_mw - signoff_mw) / signoff_mw

    result = {
        "layout": label, "tables": str(args.tables), "report": str(args.report),
        "power_mw": ours_mw, "signoff_power_mw": signoff_mw, "difference_pct": difference,
        "groups": {group: {"internal_mw": 1e3 * row[0], "switching_mw": 1e3 * row[1], "leakage_mw": 1e3 * row[2],
                           "block_mw": 1e3 * row[3], "total_mw": 1e3 * sum(row), "cells": counts[group]}
                   for group, row in table.items()},
        "units": {unit: {"total_mw": 1e3 * sum(parts.values()),
                         **{group: 1e3 * value for group, value in parts.items()}}
                  for unit, parts in units.items()},
        "clock_gate_uw": gate_uw, "clock_gate_cost_uw": gate_cost,
        "banks": bank_rows,
        "bank_summary": {
            "hold_mux_banks": len(enabled), "hold_mux_registers": sum(row["bits"] for row in enabled),
            "below_half": sum(1 for row in enabled if row["duty"] < 0.5),
            "below_half_registers": sum(row["bits"] for row in enabled if row["duty"] < 0.5),
            "gated_banks": sum(1 for row in bank_rows if row["kind"] == "clock gate"),
            "gated_registers": sum(row["bits"] for row in bank_rows if row["kind"] == "clock gate"),
            "free_registers": sum(row["bits"] for row in bank_rows if row["kind"] == "none"),
            "held_registers": sum(row["bits"] for row in bank_rows if row["kind"] == "held")},
        "free_running": free_rows,
        "gating": gating,
        "gating_small": {"banks": len(small), "registers": sum(row["bits"] for row in small),
                         "saving_mw": 1e-3 * sum(row["gating_saving_uw"] for row in small)},
        "read_capture": {"wrappers": capture, "saving_mw": 1e-3 * sum(row["saving_uw"] for row in capture)},
        "spares": {"groups": len(spare_groups), "flops": len(spare_flops), "used_flops": len(used),
                   "used_clock_mw": 1e3 * sum(design.clock_only.get(inst, 0.0) for inst in used),
                   "flop_clock_mw": 1e3 * spare_clock, "leaf_share_mw": 1e3 * spare_leaf,
                   "tree_cells_only_spares": len(spare_only), "tree_only_spares_mw": 1e3 * spare_tree,
                   "clusters": clusters, "best_groups_per_gate": best["groups_per_gate"] if best else None,
                   "saving_mw": 1e-3 * best["saving_uw"] if best else None,
                   "all_spare_cells_mw": 1e3 * sum(table["spare cells"])},
        "idle_banks": {"banks": len(idle), "registers": sum(row["bits"] for row in idle),
                       "saving_mw": 1e-3 * sum(max(row["gating_saving_uw"], 0.0) for row in idle)},
        "hold": {"cells": len(hold_cells), "mw": 1e3 * sum(table["hold cells"]),
                 "delay_cells_named_otherwise": sum(1 for inst, entry in design.cells.items()
                                                    if "dlygate" in entry["cell"] and groups[inst] != "hold cells"),
                 "by_sink": {kind: {"cells": value[0], "mw": 1e3 * value[1]} for kind, value in hold_by.items()}},
        "clock_tree": {"cells": len(clock_cells), "mw": 1e3 * clock_total, "gates_mw": 1e3 * gate_power,
                       "leaf_buffers": len(leaves), "leaf_mw": 1e3 * leaf_power,
                       "leaf_internal_mw": 1e3 * leaf_internal,
                       "sinks_histogram": dict(sorted(collections.Counter(leaves.values()).items())),
                       "sinks_per_leaf": sum(leaves.values()) / len(leaves) if leaves else 0.0,
                       "largest_leaf": max(leaves.values()) if leaves else 0},
    }

    print_result(result)
    folder = args.out or args.tables
    folder.mkdir(parents=True, exist_ok=True)
    output = folder / "breakdown.json"
    output.write_text(json.dumps(result, indent=1) + "\n")
    with open(folder / "banks.tsv", "w") as table_file:
        columns = list(bank_rows[0].keys()) if bank_rows else []
        table_file.write("\t".join(columns) + "\n")
        for row in bank_rows:
            table_file.write("\t".join(str(row[column]) for column in columns) + "\n")
    print(f"power breakdown: written {output} and {folder / 'banks.tsv'}")
    if abs(difference) > args.limit_pct:
        print(f"power breakdown: FAIL: {ours_mw:.3f} mW is {difference:+.2f}% from sign-off's {signoff_mw:.3f} mW")
        sys.exit(1)
    print(f"power breakdown: PASS: {ours_mw:.3f} mW, sign-off {signoff_mw:.3f} mW, {difference:+.3f}%")


def print_result(result):
    print(f"\nPower of {result['layout']} on the workload (mW)\n")
    print(f"{'group':16} {'internal':>9} {'switching':>9} {'leakage':>9} {'block':>9} {'total':>9} {'share':>6}")
    for group, row in result["groups"].items():
        if not row["total_mw"] and not row["cells"]:
            continue
        print(f"{group:16} {row['internal_mw']:9.3f} {row['switching_mw']:9.3f} {row['leakage_mw']:9.4f} "
              f"{row['block_mw']:9.3f} {row['total_mw']:9.3f} {100 * row['total_mw'] / result['power_mw']:5.1f}%")
    print(f"{'total':16} {'':>9} {'':>9} {'':>9} {'':>9} {result['power_mw']:9.3f}")
    print(f"sign-off power_mw {result['signoff_power_mw']:.3f}, difference {result['difference_pct']:+.3f}%\n")
    print(f"{'unit':24} {'total':>8} {'share':>6}")
    for unit, row in sorted(result["units"].items(), key=lambda item: -item[1]["total_mw"]):
        print(f"{unit:24} {row['total_mw']:8.3f} {100 * row['total_mw'] / result['power_mw']:5.1f}%")
    summary = result["bank_summary"]
    print(f"\nbanks: {summary['hold_mux_banks']} behind hold muxes ({summary['hold_mux_registers']} registers), "
          f"{summary['below_half']} of them ({summary['below_half_registers']} registers) with duty < 50%; "
          f"{summary['gated_banks']} behind clock gates ({summary['gated_registers']} registers); "
          f"{summary['free_registers']} registers load every cycle")
    print(f"clock gate clock-only power {result['clock_gate_uw']:.2f} uW, "
          f"with a leaf share {result['clock_gate_cost_uw']:.2f} uW")
    gating = result["gating"]
    print(f"gating hold-mux banks >= {gating['min_bits']} bits under 50% duty: {gating['banks']} banks, "
          f"{gating['registers']} registers, saving {gating['saving_mw']:.3f} mW")
    small = result["gating_small"]
    print(f"the same under {gating['min_bits']} bits: {small['banks']} banks, {small['registers']} registers, "
          f"saving {small['saving_mw']:.3f} mW")
    idle = result["idle_banks"]
    print(f"hold-mux banks idle in half the cycles or more: {idle['banks']} banks, {idle['registers']} registers, "
          f"saving {idle['saving_mw']:.3f} mW")
    print(f"read data captured after reads: saving {result['read_capture']['saving_mw']:.3f} mW")
    spares = result["spares"]
    print(f"spares: {spares['groups']} groups, {spares['flops']} idle flip-flops ({spares['used_flops']} more in use), "
          f"clock {spares['flop_clock_mw']:.3f} mW, leaf share {spares['leaf_share_mw']:.3f} mW, "
          f"tree cells reaching only spares {spares['tree_cells_only_spares']} "
          f"({spares['tree_only_spares_mw']:.3f} mW); "
          f"best {spares['best_groups_per_gate']} groups a gate, saving {spares['saving_mw']:.3f} mW")
    hold = result["hold"]
    print(f"hold cells: {hold['cells']}, {hold['mw']:.3f} mW: " +
          ", ".join(f"{kind} {row['cells']} ({row['mw']:.3f} mW)" for kind, row in sorted(hold["by_sink"].items())))
    tree = result["clock_tree"]
    print(f"clock tree: {tree['cells']} cells, {tree['mw']:.3f} mW, {tree['leaf_buffers']} leaf buffers "
          f"({tree['leaf_mw']:.3f} mW), {tree['sinks_per_leaf']:.1f} sinks a leaf, largest {tree['largest_leaf']}")


if __name__ == "__main__":
    main()
