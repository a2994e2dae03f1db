#!/usr/bin/env python3
"""Duty and setup slack of the enables of the top's register banks."""

import argparse
import collections
import itertools
import os
import re
import statistics
import subprocess
import sys

RELEASE = "/var/cache/kft-build21"
TOP = "results/ihp-sg13g2/tracker/eco2/6_final.v"
GRADES = {
    "137.5": {
        "netlist": f"{RELEASE}/flow/tracker/{TOP}",
        "activity": f"{RELEASE}/signoff/release-tracker_eco2/activity/activity.tcl",
    },
    "150": {
        "netlist": f"{RELEASE}/grade150/flow/tracker/{TOP}",
        "activity": f"{RELEASE}/grade150/signoff/release-tracker150_eco2/activity/activity.tcl",
        "views": f"{RELEASE}/grade150/flow/engine/views",
    },
}
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Rule for gating, in ns at the slow corner
TREE_BELOW_GATE = 0.35
SPARE_NEED = 1.1
MIN_WIDTH = 8
MAX_DUTY = 0.5

# Banks: register name in the netlist, bank in the RTL, bits in the RTL and
# the RTL's enable
BANKS = [
    (r"(u_link\d)\.u_fifo\.storage\[(\d)\]\[\d+\]", "{0}.u_fifo.storage[{1}]", 32,
     "write_enable && write_pointer[2:0] == {1}"),
    (r"(u_link\d)\.u_fifo\.(?:write_pointer|write_gray)\[\d\]", "{0}.u_fifo.write_pointer/gray", 8, "write_enable"),
    (r"(u_link\d)\.u_fifo\.(?:read_pointer|read_gray)\[\d\]", "{0}.u_fifo.read_pointer/gray", 8, "read_enable"),
    (r"u_ingest\.link_event\[(\d+)\]", "u_ingest.link_event[{0:/16}]", 16,
     "fifo_read[{0:/16}] && head_end[{0:/16}]"),
    (r"u_ingest\.(?:stage_word\[\d+\]|stage_link)", "u_ingest.stage_word/link", 28, "take"),
    (r"u_ingest\.u_config_stage\.value\[(\d)\]\[(\d+)\]", "u_ingest.u_config_stage.value[{0}][{1:/16}]", 16,
     "stage_known at layer {0}, constant {1:/16}"),
    (r"u_ingest\.u_map_control\.map_event\[\d+\]", "u_ingest.u_map_control.map_event", 16, "map_start"),
    (r"u_dispatcher\.queued_event\[(\d+)\]", "u_dispatcher.queued_*[{0:/16}]", 21, None),
    (r"u_dispatcher\.queued_tag\[(\d+)\]", "u_dispatcher.queued_*[{0:/4}]", 21, None),
    (r"u_dispatcher\.queued_buffer\[(\d+)\]", "u_dispatcher.queued_*[{0}]", 21, None),
    (r"u_dispatcher\.seed_event\[\d+\]", "u_dispatcher.seed_event", 16, "align_valid || head_take && head_end"),
    (r"u_dispatcher\.index\[\d+\]", "u_dispatcher.index", 8, "!align_valid && head_take"),
    (r"u_dispatcher\.seed_data\[(\d+)\]", "u_dispatcher.seed_*[{0:/32}]", 45, "dispatch && choice == {0:/32}"),
    (r"u_dispatcher\.seed_index\[(\d+)\]", "u_dispatcher.seed_*[{0:/8}]", 45, "dispatch && choice == {0:/8}"),
    (r"u_dispatcher\.seed_tag\[(\d+)\]", "u_dispatcher.seed_*[{0:/4}]", 45, "dispatch && choice == {0:/4}"),
    (r"u_dispatcher\.seed_buffer\[(\d+)\]", "u_dispatcher.seed_*[{0}]", 45, "dispatch && choice == {0}"),
    (r"(u_seed_path|u_track_path)\.u_buffer\.write_pointer\[\d+\]", "{0}.u_buffer.write_pointer", 8, "in_valid"),
    (r"(u_seed_path|u_track_path)\.u_buffer\.read_pointer\[\d+\]", "{0}.u_buffer.read_pointer", 8,
     "issue || bypass_take"),
    (r"(u_seed_path|u_track_path)\.u_buffer\.stored\[\d+\]", "{0}.u_buffer.stored", 8, "stored_up || stored_down"),
    (r"(u_seed_path|u_track_path)\.u_buffer\.read_address\[\d+\]", "{0}.u_buffer.read_address", 8, "issue"),
    (r"(u_seed_path|u_track_path)\.u_buffer\.u_ahead\.data\[(\d+)\]", "{0}.u_buffer.u_ahead.data[{1:/32}]", 32,
     "write_here[{1:/32}] || pop"),
    (r"u_merge\.g_input\[(\d)\]\.u_buffer\.pin_data\[\d+\]", "u_merge.g_input[{0}].u_buffer.pin_data", 32,
     "track_valid"),
    (r"u_merge\.g_input\[(\d)\]\.u_buffer\.u_queue\.data\[(\d+)\]",
     "u_merge.g_input[{0}].u_buffer.u_queue.data[{1:/32}]", 32, "write_here[{1:/32}] || pop"),
    (r"u_merge\.u_events\.data\[(\d+)\]", "u_merge.u_events.data[{0:/18}]", 18, "write_here[{0:/18}] || pop"),
    (r"u_merge\.out_data\[\d+\]", "u_merge.out_data", 32, "word_go || end_go"),
    (r"u_track_path\.track_data\[\d+\]", "u_track_path.track_data", 32, "output_load"),
]
# The last entry of a register FIFO loads on a push alone
LAST_ENTRY = {"u_ahead": 3, "u_queue": 6, "u_events": 1}
QUEUED_ENABLES = {
    "u_dispatcher.queued_*[0]": "queue_pop || map_valid && !queued[0]",
    "u_dispatcher.queued_*[1]": "map_valid && (queue_pop ? queued[1] : queued[0])",
}

# Banks whose next value depends on their own value. Their high bits load
# more rarely than the enable, so the bank takes its busiest bit's duty.
COUNTERS = re.compile(r"pointer|stored|index")

# Power on the workload at 150 MHz: sign-off's typical corner and activity
POWER_TOP = f"{RELEASE}/grade150/signoff/release-tracker150_eco2/power/instances.tsv"
POWER_ENGINE = f"{RELEASE}/grade150/signoff/release-engine150/power/instances.tsv"
TYPICAL = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
TYPICAL_VOLTS = 1.2
CLOCK_HZ = {"clk_core": 150e6, "clk_link": 62.5e6}

# Release 2.1 builds the record count from spare cells, and its flip-flops
# load in every cycle. Its enable is then the record start or the count's
# clear, two outputs of the spare decode that ECO 2's mappings name.
RECORD_COUNT = {"137.5": "eco/eco2/spares.txt", "150": "eco/eco2/spares_150.txt"}
RECORD_ROLES = ("record_start", "count_clear")

MAX_LEAVES = 16
PAIR_LEAVES = 14
CONE_DEPTH = 6
PAIR_DEPTH = 3
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl[lh]|slgcp|tie)")


def bank_of(name):
    """The RTL bank, its width and its enable of a register instance, or None"""
    base = name.split("$")[0]
    for pattern, label, width, enable in BANKS:
        match = re.fullmatch(pattern, base)
        if not match:
            continue

        def fill(text):
            def field(found):
                group = match.group(int(found.group(1)) + 1)
                return str(int(group) // int(found.group(2))) if found.group(2) else group
            return re.sub(r"\{(\d)(?::/(\d+))?\}", field, text)

        bank = fill(label)
        enable = fill(enable) if enable else QUEUED_ENABLES[bank]
        last = re.search(r"(u_\w+)\.data\[(\d)\]$", bank)
        if last and LAST_ENTRY.get(last.group(1)) == int(last.group(2)):
            enable = f"write_here[{last.group(2)}]"
        return bank, width, enable
    return None


def read_liberty(path):
    """Output pins and each output's function as a Python expression"""
    outputs = collections.defaultdict(set)
    functions = {}
    cell = pin = None
    with open(path) as source:
        for line in source:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin and match.group(1) == "output":
                outputs[cell].add(pin)
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell, pin] = compile(text, f"{cell}.{pin}", "eval")
    return outputs, functions


class Netlist:
    def __init__(self, path, outputs, functions):
        self.outputs = outputs
        self.functions = functions
        self.cells = {}
        with open(path) as source:
            text = source.read()
        statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|engine)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
        for match in statement.finditer(text):
            name = match.group(2).lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(match.group(3))}
            self.cells[name] = (match.group(1), pins)
        if not self.cells:
            raise ValueError(f"{path}: no cell read")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def logic(self, name):
        cell, pins = self.cells[name]
        out = [pin for pin in pins if pin in self.outputs.get(cell, ())]
        return len(out) == 1 and (cell, out[0]) in self.functions and not SEQUENTIAL.match(cell)

    def output(self, name):
        cell, pins = self.cells[name]
        return next(pin for pin in pins if pin in self.outputs.get(cell, ()))

    def source(self, net):
        """The net behind buffers and inverters, and whether it is inverted"""
        inverted = False
        while net in self.driver and PASS_THROUGH.match(self.cells[self.driver[net][0]][0]):
            name = self.driver[net][0]
            inverted ^= "inv" in self.cells[name][0]
            net = self.cells[name][1]["A"]
        return net, inverted

    def copies(self, net):
        """The net and every buffered or inverted copy of it"""
        found = {net}
        todo = [net]
        while todo:
            for name, pin in self.loads[todo.pop()]:
                if PASS_THROUGH.match(self.cells[name][0]):
                    copy = self.cells[name][1][self.output(name)]
                    if copy not in found:
                        found.add(copy)
                        todo.append(copy)
        return found

    def cone(self, net, depth):
        """Nets of the logic cone in evaluation order, its leaves and each net's depth"""
        # Find each net's least depth, counting logic gates only
        level = {net: 0}
        inputs = {}
        todo = collections.deque([net])
        while todo:
            current = todo.popleft()
            name = self.driver.get(current, (None,))[0]
            if name is None or not self.logic(name) or level[current] >= depth:
                continue
            cell, pins = self.cells[name]
            step = 0 if PASS_THROUGH.match(cell) else 1
            inputs[current] = [other for pin, other in pins.items() if pin != self.output(name)]
            for other in inputs[current]:
                if other not in level or level[other] > level[current] + step:
                    level[other] = level[current] + step
                    todo.append(other)

        # Order the expanded nets inputs first
        order, done = [], set()

        def visit(current):
            done.add(current)
            for other in inputs.get(current, ()):
                if other not in done:
                    visit(other)
            if current in inputs:
                order.append(current)

        visit(net)
        leaves = set(level) - set(inputs)
        return order, leaves, level

    def evaluate(self, order, values, mask):
        for net in order:
            name, out = self.driver[net]
            cell, pins = self.cells[name]
            inputs = {pin: values[other] for pin, other in pins.items() if pin != out}
            values[net] = eval(self.functions[cell, out], {}, inputs) & mask


def truth_tables(leaves):
    """One truth table a leaf over every assignment of the leaves"""
    size = 1 << len(leaves)
    tables = {}
    for index, leaf in enumerate(sorted(leaves)):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        tables[leaf] = unit * (((1 << size) - 1) // ((1 << (2 * block)) - 1))
    return tables, (1 << size) - 1


def hold_nets(netlist, register, pairs=False):
    """Nets, or pairs of nets, that hold the register at their inactive value

    Returns {(source net, ...): ((active value, ...), depth)}. The register's D
    equals its Q for every value of the cone's leaves, so the cone is cut
    shallower until its leaves can be enumerated."""
    cell, pins = netlist.cells[register]
    q, d = pins["Q"], pins["D"]
    limit = PAIR_LEAVES if pairs else MAX_LEAVES
    for depth in range(CONE_DEPTH, 0, -1):
        order, leaves, level = netlist.cone(d, depth)
        if len(leaves) <= limit:
            break
    if q not in leaves or len(leaves) > limit:
        return {}
    start, mask = truth_tables(leaves)
    nets = [net for net in list(leaves) + order if net not in (q, d)]
    if pairs:
        nets = [net for net in nets if level[net] <= PAIR_DEPTH]
        groups = itertools.combinations(nets, 2)
    else:
        groups = ((net,) for net in nets)
    found = {}
    for group in groups:
        for values in itertools.product((0, mask), repeat=len(group)):
            forced = dict(start, **dict(zip(group, values)))
            netlist.evaluate([net for net in order if net not in group], forced, mask)
            if forced[d] != forced[q]:
                continue
            sources = [netlist.source(net) for net in group]
            key = tuple(root for root, inverted in sources)
            active = tuple(int(value == 0) ^ int(inverted) for value, (root, inverted) in zip(values, sources))
            depth = max(level[net] for net in group)
            if len(set(key)) == len(key) and (key not in found or found[key][1] > depth):
                found[key] = (active, depth)
    return found


# Synthesis builds the top's hold muxes from AOI, OAI and NAND gates rather
# than mux2 cells, so a select is taken as an input of a gate that takes the
# register's own Q and can block it.
def q_gates(netlist, register):
    """Select pins of the gates in the D cone that take the register's own Q"""
    cell, pins = netlist.cells[register]
    own = netlist.copies(pins["Q"])
    order, leaves, level = netlist.cone(pins["D"], CONE_DEPTH)
    selects = []
    for net in order:
        name, out = netlist.driver[net]
        gate, gate_pins = netlist.cells[name]
        if PASS_THROUGH.match(gate):
            continue
        taking = [pin for pin, other in gate_pins.items() if pin != out and other in own]
        if not taking:
            continue
        others = [pin for pin in gate_pins if pin != out and pin not in taking]
        blocking = []
        for pin in others:
            for value in (0, 1):
                rest = [other for other in others if other != pin]
                free = True
                for bits in itertools.product((0, 1), repeat=len(rest)):
                    inputs = dict(zip(rest, bits), **{pin: value})
                    results = {eval(netlist.functions[gate, out], {}, dict(inputs, **{t: q for t in taking})) & 1
                               for q in (0, 1)}
                    if len(results) > 1:
                        free = False
                        break
                if free:
                    blocking.append((pin, value))
                    break
        if not blocking:
            blocking = [(pin, None) for pin in others]
        selects.append((name, gate, blocking))
    return selects


def read_activity(path):
    """Duty of every pin and port; the loop that applies them closes the file"""
    duty = {}
    line_form = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    tail = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = line_form.fullmatch(line.strip())
            if match and tail is None:
                duty[match.group(1).replace("\\", "")] = float(match.group(3))
            elif not match and (tail is not None or line.startswith("foreach ")):
                tail = tail or number
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not duty:
        raise ValueError(f"{path}: no activity")
    return duty


def net_duty(netlist, activity, net):
    """Fraction of time at 1 of a net, from its driver, the port or a load"""
    keys = [net]
    if net in netlist.driver:
        keys.insert(0, "{}.{}".format(*netlist.driver[net]))
    keys += [f"{name}.{pin}" for name, pin in netlist.loads[net]]
    for key in keys:
        if key in activity:
            return activity[key]
    raise KeyError(f"no activity for net {net}")


def clock_of(netlist, register):
    """clk_core, or clk_link where the clock comes through the link clock mux"""
    net = netlist.cells[register][1]["CLK"]
    for _ in range(100):
        if net in ("clk_core", "clk_link"):
            return net
        if net not in netlist.driver:
            break
        name = netlist.driver[net][0]
        cell, pins = netlist.cells[name]
        if "mux" in cell:
            return "clk_link"
        net = pins.get("A", pins.get("CLK"))
    raise ValueError(f"no clock found for {register}")


def analyse(grade, liberty):
    """Each bank's registers, enable, selects and duty in one grade's netlist"""
    paths = GRADES[grade]
    netlist = Netlist(paths["netlist"], *liberty)
    activity = read_activity(paths["activity"])
    print(f"enable duty: {grade} MHz, {len(netlist.cells)} cells, {len(activity)} activity entries", file=sys.stderr)
    banks = collections.defaultdict(list)
    for name, (cell, pins) in netlist.cells.items():
        if cell.startswith("sg13g2_sdfrbp") and "$_DFFE" in name:
            found = bank_of(name)
            if found:
                banks[found].append(name)
    table = {"u_merge.record_count": record_count(grade, netlist, activity)}
    for (bank, width, rtl_enable), registers in sorted(banks.items()):
        bounds, lower, unknown = [], 0.0, 0
        selects = set()
        for register in registers:
            # Bound the register's duty from above by the nets that hold it
            holds = hold_nets(netlist, register)
            if not holds:
                holds = hold_nets(netlist, register, pairs=True)
            bound = None
            for group, (active, depth) in holds.items():
                share = 0.0
                for net, value in zip(group, active):
                    level = net_duty(netlist, activity, net)
                    share += level if value else 1.0 - level
                if bound is None or share < bound[0]:
                    label = " | ".join(("" if value else "!") + net for net, value in zip(group, active))
                    bound = (min(share, 1.0), label)
            if bound is None:
                unknown += 1
            else:
                bounds.append(bound)

            # Take the pins that the nearest of those nets drive in the cone
            if holds:
                nearest = min(depth for active, depth in holds.values())
                own = set()
                for group, (active, depth) in holds.items():
                    if depth == nearest:
                        for net in group:
                            own |= netlist.copies(net)
                order, leaves, level = netlist.cone(netlist.cells[register][1]["D"], CONE_DEPTH)
                for net in order:
                    name, out = netlist.driver[net]
                    if PASS_THROUGH.match(netlist.cells[name][0]):
                        continue
                    for pin, other in netlist.cells[name][1].items():
                        if pin != out and other in own:
                            selects.add(f"{name}/{pin}")

            # Take the pins that block Q. Where Q enters the cone at one gate
            # alone, they also bound the duty from below.
            gates = q_gates(netlist, register)
            for name, gate, blocking in gates:
                for pin, value in blocking:
                    selects.add(f"{name}/{pin}")
                    if value is not None and len(gates) == 1:
                        level = net_duty(netlist, activity, netlist.cells[name][1][pin])
                        lower = max(lower, level if value else 1.0 - level)

        # Every bit of a data bank loads on the same enable, so each bound
        # holds for the bank, and the least is kept
        duty, enable = (None, None)
        if bounds:
            duty, enable = max(bounds) if COUNTERS.search(bank) else min(bounds)
        clocks = {clock_of(netlist, register) for register in registers}
        table[bank] = {
            "width": width,
            "rtl_enable": rtl_enable,
            "registers": registers,
            "clock": "/".join(sorted(clocks)),
            "enable": enable,
            "duty": duty,
            "lower": lower,
            "unknown": unknown,
            "selects": sorted(selects),
        }
    return table, netlist


def record_count(grade, netlist, activity):
    """The record count's row, from the spare cells of ECO 2's mapping"""
    listing = subprocess.run(["git", "show", f"v2.1:{RECORD_COUNT[grade]}"], capture_output=True, text=True, check=True)
    decode, registers = {}, []
    for line in listing.stdout.splitlines():
        words = line.split()
        if line.startswith("#") or len(words) < 3:
            continue
        for role in RECORD_ROLES:
            if words[2].startswith(role):
                decode[role] = words[0]
        if re.fullmatch(r"record_count\[\d\]", words[2]):
            registers.append(words[0])
    missing = [role for role in RECORD_ROLES if role not in decode or decode[role] not in netlist.cells]
    if missing or len(registers) != 8:
        raise ValueError(f"{RECORD_COUNT[grade]}: no decode cell for {missing} or {len(registers)} count flip-flops")

    # The start and the clear never come together, so their duties add up
    duty = 0.0
    selects = []
    for role in RECORD_ROLES:
        name = decode[role]
        duty += net_duty(netlist, activity, netlist.cells[name][1][netlist.output(name)])
        selects.append(f"{name}/{netlist.output(name)}")
    return {
        "width": 8,
        "rtl_enable": "out_end || out_record",
        "registers": registers,
        "clock": "/".join(sorted({clock_of(netlist, register) for register in registers})),
        "enable": " | ".join(decode[role] for role in RECORD_ROLES),
        "duty": duty,
        "lower": duty,
        "unknown": 0,
        "selects": selects,
    }


def pin_capacitance(path, cell, pin):
    """Input capacitance of a pin, in farads (the library is in pF)"""
    inside = None
    with open(path) as source:
        for line in source:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                inside = match.group(1) == cell
                found = False
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and inside:
                found = match.group(1) == pin
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and inside and found:
                return float(match.group(1)) * 1e-12
    raise ValueError(f"{path}: no capacitance for {cell}/{pin}")


def read_power(path, wanted):
    """Internal power in watts of the instances whose name passes wanted"""
    found = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in source:
            name, cell, internal = line.split("\t")[:3]
            if wanted(name, cell):
                found[name] = float(internal)
    if not found:
        raise ValueError(f"{path}: no instance found")
    return found


def power_model(netlist_150):
    """Clock power in watts of a register and of a clock gate, by clock"""
    spares = read_power(POWER_TOP, lambda name, cell: re.fullmatch(r"spare_g\d+_flop_\d", name) is not None)
    gates = read_power(POWER_ENGINE, lambda name, cell: cell == "sg13g2_slgcp_1")
    register_pin = pin_capacitance(TYPICAL, "sg13g2_sdfrbpq_1", "CLK")
    gate_pin = pin_capacitance(TYPICAL, "sg13g2_slgcp_1", "CLK")
    by_clock = collections.defaultdict(list)
    for name, internal in spares.items():
        if name in netlist_150.cells:
            by_clock[clock_of(netlist_150, name)].append(internal)
    model = {}
    for clock, hertz in CLOCK_HZ.items():
        scale = hertz / CLOCK_HZ["clk_core"]
        register = statistics.median(by_clock[clock]) if by_clock[clock] else \
            statistics.median(by_clock["clk_core"]) * scale
        model[clock] = {
            "register": register + register_pin * TYPICAL_VOLTS ** 2 * hertz,
            "gate": statistics.median(gates.values()) * scale + gate_pin * TYPICAL_VOLTS ** 2 * hertz,
            "spares": len(by_clock[clock]),
        }
    return model


def slacks(table, out_dir):
    """Worst setup slack at each bank's selects, from the timer at 150 MHz"""
    paths = GRADES["150"]
    pins = sorted({pin for row in table.values() for pin in row["selects"]})
    pin_file = os.path.join(out_dir, "select_pins.txt")
    slack_file = os.path.join(out_dir, "select_slacks.txt")
    log_file = os.path.join(out_dir, "enable_slack.log")
    with open(pin_file, "w") as out:
        out.write("".join(f"{pin}\n" for pin in pins))
    environment = dict(os.environ, CORE_GRADE="150", ENABLE_NETLIST=paths["netlist"],
                       ENABLE_VIEWS=paths["views"], ENABLE_PINS=pin_file, ENABLE_SLACKS=slack_file)
    if os.path.exists(slack_file):
        os.remove(slack_file)
    print(f"enable duty: timing {len(pins)} select pins at 150 MHz, log in {log_file}", file=sys.stderr)
    with open(log_file, "w") as log:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/enable_slack.tcl"],
                             env=environment, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(slack_file):
        raise RuntimeError(f"the timer failed (exit {run.returncode}), see {log_file}")
    found = {}
    with open(slack_file) as source:
        for line in source:
            pin, slack, start = line.split()
            found[pin] = (None if slack == "untimed" else float(slack), start)
    missing = set(pins) - set(found)
    if missing:
        raise RuntimeError(f"no slack for {len(missing)} pins, such as {sorted(missing)[0]}")
    with open(log_file) as log:
        for line in log:
            if line.startswith("enable slack:"):
                print(line.rstrip(), file=sys.stderr)
    return found


def decide(duty, slack, width):
    if width < MIN_WIDTH:
        return "keep mux", "narrower than 8 bits"
    if duty is None:
        return "keep mux", "duty not known"
    if duty >= MAX_DUTY:
        return "keep mux", f"enable active {duty:.0%} of cycles"
    if slack is None:
        return "keep mux", "enable not timed"
    if slack >= TREE_BELOW_GATE + SPARE_NEED:
        return "gate", f"slack {slack:.2f} >= {TREE_BELOW_GATE + SPARE_NEED:.2f} ns"
    if slack >= TREE_BELOW_GATE:
        return "gate and list", f"slack {slack:.2f} below {TREE_BELOW_GATE + SPARE_NEED:.2f} ns"
    return "keep mux", f"slack {slack:.2f} below the tree's {TREE_BELOW_GATE:.2f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/enables", help="folder for the pin lists and the timer's log")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    liberty = read_liberty(os.path.join(os.environ["PDK_ROOT"], LIBERTY))

    # Find the banks, their enables and selects in both grades
    tables, netlists = {}, {}
    for grade in GRADES:
        tables[grade], netlists[grade] = analyse(grade, liberty)
    pin_slack = slacks(tables["150"], args.out)
    model = power_model(netlists["150"])
    for clock, figures in model.items():
        print(f"enable duty: {clock} at {CLOCK_HZ[clock] / 1e6:g} MHz, register clock {figures['register'] * 1e6:.2f} uW"
              f" ({figures['spares']} spare flip-flops), clock gate {figures['gate'] * 1e6:.2f} uW", file=sys.stderr)

    # Print one row a bank
    header = ("bank", "bits", "regs", "clock", "enable", "holding net (137.5 MHz)", "duty 137.5", "duty 150", "at least",
              "slack 150", "worst path from", "saved uW", "decision", "reason")
    rows = []
    gated = listed = 0
    saved_total = listed_total = 0.0
    for bank in sorted(set(tables["137.5"]) | set(tables["150"])):
        low, high = tables["137.5"].get(bank), tables["150"].get(bank)
        row = high or low
        timed = [pin_slack[pin] for pin in high["selects"] if pin_slack[pin][0] is not None] if high else []
        slack, start = min(timed) if timed else (None, "-")
        duties = [table["duty"] for table in (low, high) if table and table["duty"] is not None]
        duty = max(duties) if duties else None
        lower = max(table["lower"] for table in (low, high) if table)
        unknown = sum(table["unknown"] for table in (low, high) if table)
        decision, reason = decide(duty, slack, row["width"])
        if unknown:
            reason += f", {unknown} registers without a holding net"
        if duty is not None and lower > duty + 0.01:
            reason += f", bounds disagree ({lower:.3f} at least)"

        # Estimate the clock power that a gate saves at 150 MHz
        saved = "-"
        if decision.startswith("gate"):
            figures = model[row["clock"]]
            watts = len(row["registers"]) * (1.0 - duty) * figures["register"] - figures["gate"]
            saved = f"{watts * 1e6:.0f}"
            gated += len(row["registers"])
            saved_total += watts
            if decision == "gate and list":
                listed += 1
                listed_total += watts

        def shown(table):
            return "-" if not table or table["duty"] is None else f"{table['duty']:.3f}"

        rows.append((bank, str(row["width"]), str(len(row["registers"])), row["clock"], row["rtl_enable"],
                     low["enable"] if low and low["enable"] else "-", shown(low), shown(high), f"{lower:.3f}",
                     "-" if slack is None else f"{slack:+.3f}", start, saved, decision, reason))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip())
    print(f"gated: {gated} registers of release 2.1's 150 MHz netlist, {saved_total * 1e3:.2f} mW saved,"
          f" of which {listed} listed banks save {listed_total * 1e3:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
