#!/usr/bin/env python3
"""Give the used spare flip-flops of a netlist the names of the registers that they hold."""

import re
import sys

source, mapping, target = sys.argv[1:4]
names = {}
for line in open(mapping):
    fields = line.split()
    if fields and not fields[0].startswith("#"):
        names[fields[0]] = fields[1]
text = open(source).read()
for cell, register in names.items():
    text, count = re.subn(rf"(\s){re.escape(cell)}(\s*\()", lambda m: f"{m.group(1)}\\{register} {m.group(2)}", text)
    if count != 1:
        print(f"register names: {cell} found {count} times in {source}")
        sys.exit(1)
    print(f"register names: {cell} is {register}")
open(target, "w").write(text)
