#!/usr/bin/env python3
"""Choose the spare cells of ECO 2 on a routed top and write its pin moves."""

import argparse
import itertools
import re
import sys

UM = 1000.0
BITS = 8


def fail(message):
    print(f"eco mapping: FAIL {message}")
    sys.exit(1)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def parse_item(item):
    inst, pin, master, x, y = item.split("|")
    return {"inst": inst, "pin": pin, "master": master, "at": (int(x), int(y))}


def parse_net(words):
    name, layers, driver = words[0], words[1], words[2]
    return {
        "name": name,
        "layers": [] if layers == "-" else layers.split(","),
        "driver": None if driver == "-" else parse_item(driver),
        "sinks": [parse_item(item) for item in words[3:]],
    }


# Read the layout facts written by eco2_layout.tcl
def read_facts(path):
    facts = {"spares": {}, "registers": {}, "nets": {}, "reset": [], "scan_enable": [], "links": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "spare":
            name, master, x, y = words[1:5]
            group, role = re.fullmatch(r"(spare_g\d+)_(\w+)", name).groups()
            facts["spares"].setdefault(group, {})[role] = {"name": name, "master": master, "at": (int(x), int(y))}
        elif kind == "register":
            facts["registers"][words[1]] = {"at": (int(words[2]), int(words[3])), "net": words[4]}
        elif kind == "net":
            net = parse_net(words[1:])
            facts["nets"][net["name"]] = net
        elif kind in ("reset", "scan_enable"):
            net = parse_net(words[3:])
            net["polarity"] = int(words[1])
            facts[kind].append(net)
        elif kind == "holds":
            facts.setdefault("holds", {}).setdefault(words[1], []).append((words[2], words[3]))
        elif kind == "link":
            facts["links"][words[1]] = {"at": (int(words[2]), int(words[3])), "net": words[4]}
        elif kind == "linknet":
            net = parse_net(words[2:])
            facts["nets"].setdefault(net["name"], net)
    return facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--avoid", help="spare cells not to use, one a line with the reason")
    args = parser.parse_args()
    facts = read_facts(args.facts)
    registers = facts["registers"]
    spares = facts["spares"]

    def register(pattern):
        names = [name for name in registers if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f"{len(names)} registers match {pattern}")
        return names[0]

    valid = register(r"u_merge\.out_valid\$_DFF_PP0_")
    bit31 = register(r"u_merge\.out_data\\?\[31\\?\]\$_DFFE_PP_")
    bit30 = register(r"u_merge\.out_data\\?\[30\\?\]\$_DFFE_PP_")
    words = [register(rf"u_merge\.out_data\\?\[{16 + bit}\\?\]\$_DFFE_PP_") for bit in range(BITS)]

    # Where each word bit's loads lie, past the scan input of the next register
    word_loads = []
    scan_sinks = []
    for name in words:
        net = facts["nets"][registers[name]["net"]]
        holds = set(facts.get("holds", {}).get(name, []))
        loads = [sink for sink in net["sinks"] if sink["pin"] != "SCD" and (sink["inst"], sink["pin"]) not in holds]
        scans = [sink for sink in net["sinks"] if sink["pin"] == "SCD" or (sink["inst"], sink["pin"]) in holds]
        if not loads:
            fail(f"{name} drives nothing but scan")
        word_loads.append((sum(s["at"][0] for s in loads) / len(loads), sum(s["at"][1] for s in loads) / len(loads)))
        scan_sinks.append(scans)

    complete = {group: cells for group, cells in spares.items() if len(cells) == 14}
    avoid = {}
    if args.avoid:
        for line in open(args.avoid):
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                avoid[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    twins = {"flop_0": "flop_1", "inv_0": "inv_1", "nand_0": "nand_1", "nor_0": "nor_1",
             "flop_1": "flop_0", "inv_1": "inv_0", "nand_1": "nand_0", "nor_1": "nor_0"}
    taken = set()
    anchor = lambda group: complete[group]["flop_0"]["at"]

    # Bit groups: the eight nearest to the word bits' registers, since each
    # holds a select on a word bit's way to the track buffer
    word_centre = (sum(registers[n]["at"][0] for n in words) / BITS, sum(registers[n]["at"][1] for n in words) / BITS)
    def fit_for_bit(group):
        names = {role: cell["name"] for role, cell in complete[group].items()}
        return (names["xor"] not in avoid and names["mux"] not in avoid
                and (names["flop_0"] not in avoid or names["flop_1"] not in avoid))

    candidates = sorted((g for g in complete if fit_for_bit(g)),
                        key=lambda g: sum(distance(anchor(g), registers[n]["at"]) for n in words))[:BITS]

    # Decode group: the nearest other group to the valid register and bit 30,
    # which it reads through buffers beside them
    decode = min((g for g in complete if g not in candidates),
                 key=lambda group: distance(anchor(group), registers[valid]["at"])
                 + distance(anchor(group), registers[bit30]["at"]) + distance(anchor(group), registers[bit31]["at"])
                 + 2 * distance(anchor(group), word_centre))

    # Counter order: the shortest carry path from the decode group
    best = None
    for order in itertools.permutations(candidates):
        cost = distance(anchor(decode), anchor(order[0])) + sum(
            distance(anchor(a), anchor(b)) for a, b in zip(order, order[1:]))
        if best is None or cost < best[0]:
            best = (cost, order)
    counter = list(best[1])

    # Write-data select of each bit: the group nearest its register, loads
    # and counter bit
    best = None
    for order in itertools.permutations(counter):
        cost = sum(2 * distance(anchor(g), registers[words[bit]]["at"]) + distance(anchor(g), anchor(counter[bit]))
                   for bit, g in enumerate(order))
        if best is None or cost < best[0]:
            best = (cost, order)
    select = list(best[1])

    # Buffers beside each tapped driver, nearest first
    used_buffers = set()

    def buffer_near(point):
        group = min((g for g in complete if g not in used_buffers and complete[g]["buf"]["name"] not in avoid),
                    key=lambda g: distance(complete[g]["buf"]["at"], point))
        used_buffers.add(group)
        return group

    valid_buffer = buffer_near(registers[valid]["at"])
    bit30_buffer = buffer_near(registers[bit30]["at"])
    bit31_buffer = buffer_near(registers[bit31]["at"])
    flop_centre = (sum(anchor(g)[0] for g in counter) / BITS, sum(anchor(g)[1] for g in counter) / BITS)

    # Reset and scan enable: a net of each tree with room for one more load,
    # in the tree's own polarity, whose driver has a free spare buffer beside
    # it, the pair nearest the counter first
    def tap(tree, label):
        # a net into a macro has its last stretch beside the macro's pins,
        # where the held wiring leaves no way in
        nets = [net for net in tree if net["polarity"] == 1 and net["driver"] and len(net["sinks"]) < 8
                and not any(sink["master"] == "engine" or sink["master"].startswith("RM_") for sink in net["sinks"])]
        if not nets:
            fail(f"no {label} net with room for a load")
        best = None
        for net in nets:
            free = [g for g in complete if g not in used_buffers and complete[g]["buf"]["name"] not in avoid]
            group = min(free, key=lambda g: distance(complete[g]["buf"]["at"], net["driver"]["at"]))
            cost = (distance(complete[group]["buf"]["at"], net["driver"]["at"])
                    + distance(complete[group]["buf"]["at"], flop_centre),)
            if best is None or cost < best[0]:
                best = (cost, net, group)
        used_buffers.add(best[2])
        return best[1], best[2]

    reset_net, reset_buffer = tap(facts["reset"], "reset")
    scan_net, scan_buffer = tap(facts["scan_enable"], "scan enable")

    # Scan chain: the counter's flip-flops go in as one stretch ahead of the
    # chain register nearest the first of them
    first = complete[counter[0]]["flop_0"]["at"]
    last = complete[counter[-1]]["flop_0"]["at"]
    word_nets = {registers[name]["net"] for name in words}
    links = [(name, link) for name, link in facts["links"].items()
             if facts["nets"][link["net"]]["driver"] is not None and name not in words and link["net"] not in word_nets]
    chain_next, chain_link = min(links, key=lambda item: distance(item[1]["at"], last)
                                 + distance(facts["nets"][item[1]["net"]]["driver"]["at"], first))

    moves = []
    roles = []

    def use(group, role, function, pins, joins):
        if complete[group][role]["name"] in avoid or complete[group][role]["name"] in taken:
            if role not in twins or complete[group][twins[role]]["name"] in set(avoid) | taken:
                fail(f"{complete[group][role]['name']} is to be avoided and has no free twin")
            role = twins[role]
        cell = complete[group][role]["name"]
        taken.add(cell)
        for pin, net in pins:
            moves.append((cell, pin, net))
        roles.append((cell, complete[group][role]["master"], complete[group][role]["at"], function, joins))

    count = lambda bit: f"eco2_count_{bit}"
    use(valid_buffer, "buf", "out_valid, buffered", [("A", registers[valid]["net"]), ("X", "eco2_valid")], [valid])
    use(bit30_buffer, "buf", "word bit 30, buffered", [("A", registers[bit30]["net"]), ("X", "eco2_bit30")], [bit30])
    use(bit31_buffer, "buf", "word bit 31, buffered", [("A", registers[bit31]["net"]), ("X", "eco2_bit31")], [bit31])
    use(reset_buffer, "buf", "east core reset, buffered", [("A", reset_net["name"]), ("X", "eco2_reset")],
        [reset_net["driver"]["inst"]])
    use(scan_buffer, "buf", "scan enable, buffered", [("A", scan_net["name"]), ("X", "eco2_scan_enable")],
        [scan_net["driver"]["inst"]])
    use(decode, "nor_0", "end word type (bits 31:30 = 00)", [("A", "eco2_bit31"), ("B", "eco2_bit30"), ("Y", "eco2_end_type")], [])
    use(decode, "nand_0", "end word, inverted", [("A", "eco2_valid"), ("B", "eco2_end_type"), ("Y", "eco2_end_n")], [])
    use(decode, "inv_0", "count clear", [("A", "eco2_end_n"), ("Y", "eco2_clear")], [])
    use(decode, "inv_1", "count select", [("A", "eco2_end_n"), ("Y", "eco2_select")], [])
    use(decode, "nand_1", "valid bit 30, inverted", [("A", "eco2_valid"), ("B", "eco2_bit30"), ("Y", "eco2_start_n")], [])
    use(decode, "nor_1", "record start (bits 31:30 = 01), carry 0", [("A", "eco2_start_n"), ("B", "eco2_bit31"), ("Y", "eco2_carry_0")], [])
    for bit, group in enumerate(counter):
        q = count(bit)
        if bit % 2 == 0:
            carry_in = f"eco2_carry_{bit}"
            use(group, "xor", f"count bit {bit} sum", [("A", q), ("B", carry_in), ("X", f"eco2_sum_{bit}")], [])
            use(group, "inv_0", f"count bit {bit} sum, inverted", [("A", f"eco2_sum_{bit}"), ("Y", f"eco2_sum_n_{bit}")], [])
            use(group, "nor_0", f"count bit {bit} next", [("A", "eco2_clear"), ("B", f"eco2_sum_n_{bit}"), ("Y", f"eco2_next_{bit}")], [])
            if bit < BITS - 1:
                use(group, "nand_0", f"carry {bit + 1}, inverted", [("A", carry_in), ("B", q), ("Y", f"eco2_carry_n_{bit + 1}")], [])
        else:
            carry_in = f"eco2_carry_n_{bit}"
            use(group, "xor", f"count bit {bit} sum, inverted", [("A", q), ("B", carry_in), ("X", f"eco2_sum_n_{bit}")], [])
            use(group, "nor_0", f"count bit {bit} next", [("A", "eco2_clear"), ("B", f"eco2_sum_n_{bit}"), ("Y", f"eco2_next_{bit}")], [])
            if bit < BITS - 1:
                use(group, "inv_0", f"count bit {bit}, inverted", [("A", q), ("Y", f"eco2_count_n_{bit}")], [])
                use(group, "nor_1", f"carry {bit + 1}", [("A", carry_in), ("B", f"eco2_count_n_{bit}"), ("Y", f"eco2_carry_{bit + 1}")], [])
        scan_in = chain_link["net"] if bit == 0 else count(bit - 1)
        use(group, "flop_0", f"record_count[{bit}]", [("D", f"eco2_next_{bit}"), ("RESET_B", "eco2_reset"),
            ("SCE", "eco2_scan_enable"), ("SCD", scan_in), ("Q", q)], [])
    for bit, group in enumerate(select):
        use(group, "mux", f"write data bit {16 + bit}", [("A0", f"eco2_word_{bit}"), ("A1", count(bit)), ("S", "eco2_select"),
            ("X", registers[words[bit]]["net"])], [words[bit]])
        moves.append((words[bit], "Q", f"eco2_word_{bit}"))
        for sink in scan_sinks[bit]:
            moves.append((sink["inst"], sink["pin"], f"eco2_word_{bit}"))
    moves.append((chain_next, "SCD", count(BITS - 1)))

    # Distances: each used cell to every cell that it now shares a net with
    places = {cell: at for cell, _, at, _, _ in roles}
    net_cells = {}
    for cell, pin, net in moves:
        net_cells.setdefault(net, set()).add(cell)
    for name, item in registers.items():
        places[name] = item["at"]
    for net in facts["nets"].values():
        for item in ([net["driver"]] if net["driver"] else []) + net["sinks"]:
            places.setdefault(item["inst"], item["at"])
    for tree in (facts["reset"], facts["scan_enable"]):
        for net in tree:
            for item in ([net["driver"]] if net["driver"] else []) + net["sinks"]:
                places.setdefault(item["inst"], item["at"])
    old_nets = {net["name"]: net for net in list(facts["nets"].values()) + facts["reset"] + facts["scan_enable"]}
    outputs = {"X", "Y", "Q"}
    moved = {(cell, pin) for cell, pin, _ in moves}
    spare_cells = {cell for cell, _, _, _, _ in roles}
    with open(args.spares, "w") as out:
        out.write(f"# Generated by scripts/eco2_mapping.py from the routed {args.grade} MHz top; do not edit\n")
        out.write("# Spare cells that ECO 2 uses: cell, kind, function, the existing cell that it joins and the\n")
        out.write("# distance to it, the farthest used spare on its nets and the distance to that (centre to\n")
        out.write("# centre, Manhattan, in um; - where there is none)\n")
        worst = 0.0
        for cell, master, at, function, _ in roles:
            existing = set()
            partners = set()
            for other, pin, net in moves:
                if other != cell:
                    continue
                if net in old_nets:
                    old = old_nets[net]
                    if pin in outputs:
                        loads = [sink for sink in old["sinks"] if (sink["inst"], sink["pin"]) not in moved]
                        existing.add(min(loads, key=lambda sink: distance(sink["at"], at))["inst"])
                    elif old["driver"]:
                        existing.add(old["driver"]["inst"])
                for partner in net_cells.get(net, set()):
                    (partners if partner in spare_cells else existing).add(partner)
            partners.discard(cell)
            columns = [cell, master, function.replace(" ", "_")]
            for group in (existing, partners):
                if group:
                    far = max(group, key=lambda other: distance(places[other], at))
                    gap = distance(places[far], at) / UM
                    columns += [far, f"{gap:.1f}"]
                    if group is existing:
                        worst = max(worst, gap)
                else:
                    columns += ["-", "-"]
            out.write(" ".join(columns) + "\n")
        out.write(f"# farthest join of a spare to an existing cell {worst:.1f} um\n")
    with open(args.registers, "w") as out:
        out.write(f"# Generated by scripts/eco2_mapping.py from the routed {args.grade} MHz top; do not edit\n")
        out.write("# Used spare flip-flops and the registers of the patched RTL that they hold, as synthesis names them\n")
        for cell, master, at, function, _ in roles:
            match = re.fullmatch(r"record_count\[(\d)\]", function)
            if match:
                out.write(f"{cell} u_merge.record_count[{match.group(1)}]$_DFFE_PP0P_\n")
    with open(args.connections, "w") as out:
        out.write(f"# Generated by scripts/eco2_mapping.py from the routed {args.grade} MHz top; do not edit\n")
        out.write(f"# decode group {decode}, counter groups {' '.join(counter)} (bit 0 first),"
                  f" select groups {' '.join(select)} (bit 16 first)\n")
        out.write(f"# reset from {reset_net['name']}, scan enable from {scan_net['name']},"
                  f" chain: {chain_link['net']} -> counter -> {chain_next}/SCD\n")
        for cell, pin, net in moves:
            out.write(f"connect {cell} {pin} {net}\n")
    print(f"eco mapping: {len(roles)} spare cells in {len(set(counter) | set(select) | {decode} | used_buffers)} groups,"
          f" {len(moves)} pin moves, farthest join to an existing cell {worst:.1f} um")


if __name__ == "__main__":
    main()
