#!/usr/bin/env python3
"""Compare the slacks of a level under two constraint files."""

import argparse
import sys


def read(path):
    fields = {}
    ports = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) == 2 and words[0] in ("sdc", "corner"):
                fields[words[0]] = words[1]
            elif len(words) == 3 and words[0] == "worst" and words[1] in ("setup", "hold"):
                fields[words[1]] = words[2]
            elif len(words) == 6 and words[0] == "port" and words[2] == "setup" and words[4] == "hold":
                ports[words[1]] = {"setup": words[3], "hold": words[5]}
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for key in ("sdc", "corner", "setup", "hold"):
        if key not in fields:
            raise ValueError(f"{path}: no {key} line")
    return fields, ports


def differ(first, second):
    """The difference in ns; 0 for two equal words, None for a number against a word"""
    words = ("untimed", "INF")
    if first in words or second in words:
        return 0.0 if first == second else None
    return abs(float(first) - float(second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("committed", help="slacks under the committed constraints")
    parser.add_argument("handoff", help="slacks under the hand-off constraints")
    parser.add_argument("--label", default="slack")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    args = parser.parse_args()

    # Read both, where a missing or unread file fails
    try:
        committed, committed_ports = read(args.committed)
        handoff, handoff_ports = read(args.handoff)
    except (OSError, ValueError) as error:
        print(f"{args.label}: FAIL, {error}")
        return 1

    # Compare the worst slacks and every port's
    misses = []
    if committed["corner"] != handoff["corner"]:
        misses.append(f"corners {committed['corner']} and {handoff['corner']}")
    pairs = [(f"worst {side}", committed[side], handoff[side]) for side in ("setup", "hold")]
    for port in sorted(set(committed_ports) | set(handoff_ports)):
        if port not in committed_ports or port not in handoff_ports:
            misses.append(f"port {port} is in only one run")
            continue
        for side in ("setup", "hold"):
            pairs.append((f"{port} {side}", committed_ports[port][side], handoff_ports[port][side]))
    timed = 0
    for name, first, second in pairs:
        gap = differ(first, second)
        if gap is None or gap > args.tolerance:
            shown = "" if gap is None else f", {gap * 1000:.1f} ps apart"
            misses.append(f"{name} {first} against {second} ns{shown}")
        elif first not in ("untimed", "INF"):
            timed += 1
    if not timed:
        misses.append("no timed slack to compare")

    if misses:
        for miss in misses[:10]:
            print(f"{args.label}: {miss}")
        if len(misses) > 10:
            print(f"{args.label}: and {len(misses) - 10} more")
        print(f"{args.label}: FAIL, {len(misses)} differences over {args.tolerance * 1000:g} ps "
              f"between {committed['sdc']} and {handoff['sdc']}")
        return 1
    print(f"{args.label}: PASS, worst setup {handoff['setup']} ns, hold {handoff['hold']} ns, "
          f"{timed} slacks within {args.tolerance * 1000:g} ps of {committed['sdc']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
