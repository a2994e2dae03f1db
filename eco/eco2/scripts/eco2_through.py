#!/usr/bin/env python3
"""List the pins and nets that ECO 2's paths run through: each used spare's output, each register whose output moved, and each existing net that a new wire taps."""

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--connections", required=True)
parser.add_argument("--spares", required=True)
args = parser.parse_args()

outputs = {"X", "Y", "Q"}
functions = {}
for line in open(args.spares):
    fields = line.split()
    if fields and not fields[0].startswith("#"):
        functions[fields[0]] = fields[2]
moves = [line.split()[1:4] for line in open(args.connections) if line.startswith("connect ")]
driven = {net for cell, pin, net in moves if pin in outputs}
lines = []
for cell, pin, net in moves:
    name = f"{cell}/{pin}".replace("\\", "")
    if cell in functions and pin in outputs:
        lines.append(f"spare:{functions[cell]} {name}")
    elif cell not in functions and pin in outputs:
        lines.append(f"register:{cell.replace(chr(92), '')} {name}")
for cell, pin, net in moves:
    if not net.startswith("eco2_") and pin not in outputs and net not in driven:
        line = f"tapped:{net.replace(chr(92), '')} net:{net}"
        if line not in lines:
            lines.append(line)
print("\n".join(lines))
