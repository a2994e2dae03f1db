#!/usr/bin/env python3
"""Table of the worst paths through ECO 2's pins before and after the change, with the wire of each changed net."""

import argparse
import re


def read_through(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and fields[1] in ("setup", "hold"):
            slacks[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    return slacks


# Wire length of each net, in um, from a routed DEF's segments
def wire_lengths(path, names):
    lengths = {}
    current = None
    total = 0
    last = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^    - (\S+) ", line)
            if match:
                if current in names:
                    lengths[current] = total / 1000.0
                current = match.group(1)
                total = 0
            if current not in names:
                continue
            for segment in re.finditer(r"(?:ROUTED|NEW) \S+ \( (\S+) (\S+)[^)]*\) \( (\S+) (\S+)[^)]*\)", line):
                x0, y0, x1, y1 = segment.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                total += abs(x1 - x0) + abs(y1 - y0)
        if current in names:
            lengths[current] = total / 1000.0
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="flat timing folder of release 2.0.1's top")
    parser.add_argument("--after", required=True, help="flat timing folder of the ECO top")
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--through", required=True)
    args = parser.parse_args()

    labels = [line.split()[0] for line in open(args.through) if line.strip()]
    nets = {line.split()[1][4:] for line in open(args.through) if line.split()[1].startswith("net:")}
    corners = {}
    for when, folder in (("before", args.before), ("after", args.after)):
        for corner in ("slow", "fast"):
            corners[(when, corner)] = read_through(f"{folder}/{corner}_func/through.txt")
    before_wire = wire_lengths(args.before_def, nets)
    after_wire = wire_lengths(args.after_def, nets)

    def text(value):
        return "none" if value is None else f"{value:+.3f}"

    rows = []
    for label in labels:
        kind, name = label.split(":", 1)
        if kind == "spare":
            continue
        setup = [corners[(when, "slow")].get((label, "setup")) for when in ("before", "after")]
        hold = [corners[(when, "fast")].get((label, "hold")) for when in ("before", "after")]
        wire = ""
        if kind == "tapped":
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            wire = f"{before_wire.get(escaped, 0):.0f} / {after_wire.get(escaped, 0):.0f}"
        rows.append((f"{kind} ``{name}``", f"{text(setup[0])} / {text(setup[1])}", f"{text(hold[0])} / {text(hold[1])}", wire))
    spare_setup = [value for (label, check), value in corners[("after", "slow")].items()
                   if label.startswith("spare:") and check == "setup" and value is not None]
    spare_hold = [value for (label, check), value in corners[("after", "fast")].items()
                  if label.startswith("spare:") and check == "hold" and value is not None]
    rows.append(("every used spare's output", f"new / {min(spare_setup):+.3f}", f"new / {min(spare_hold):+.3f}", ""))

    widths = [max(len(row[column]) for row in rows + [("Through", "Setup, slow (ns)", "Hold, fast (ns)", "Wire (um)")])
              for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(("Through", "Setup, slow (ns)", "Hold, fast (ns)", "Wire (um)"), widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
