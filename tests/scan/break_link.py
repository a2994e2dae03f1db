#!/usr/bin/env python3
# Broken scan link for the check's bad case

import argparse
import re
import sys

from trace_chains import Level, read_netlists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=500, help="register along the chain, from 1")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    modules = read_netlists([arguments.netlist])
    module = modules[arguments.top]
    level = Level(module, modules, {})
    outputs = {net: bit for bit, net in enumerate(level.bus("scan_out"))}

    # Walk the chain to the chosen register
    net = level.bus("scan_in")[arguments.chain]
    register = None
    for _ in range(arguments.position):
        found = level.targets(net, 0, outputs)
        if len(found) != 1 or found[0][0] != "register":
            sys.exit(f"break: chain {arguments.chain} is shorter than {arguments.position} registers")
        register = found[0][1]
        _, pins = module.instances[register]
        net = module.net(pins["Q"][0])

    # Loop its scan input to its own output, which cuts the chain in two
    with open(arguments.netlist) as handle:
        text = handle.read()
    match = re.search(rf"\\{re.escape(register)}\s+\(", text) or re.search(rf"\s{re.escape(register)}\s*\(", text)
    end = text.index(";", match.start())
    statement = text[match.start():end]
    output = re.search(r"\.Q\(([^()]*)\)", statement).group(1)
    changed = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({output})", statement, count=1)
    with open(arguments.output, "w") as handle:
        handle.write(text[:match.start()] + changed + text[end:])
    print(f"break: chain {arguments.chain} cut at register {arguments.position}, {register}")


if __name__ == "__main__":
    main()
