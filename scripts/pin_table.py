#!/usr/bin/env python3
"""Pin and supply tables of a block, from its LEF abstract."""

import argparse
import re
import sys
from collections import defaultdict

SIDES = ("west", "north", "east", "south")


def read_macro(path, name):
    """The macro's size and its pins, each with direction, use and shapes (layer, rectangle)."""
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS" or (pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins):
                pin = None
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                break
    if size is None:
        raise ValueError(f"{path}: no macro {name}")
    return size, pins


def side_of(rect, size):
    """The edge that a pin shape touches, with its centre along that edge."""
    x0, y0, x1, y1 = rect
    width, height = size
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    side = min(gaps, key=gaps.get)
    along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
    return side, along


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(headings, rows):
    widths = [max(len(heading), *(len(row[column]) for row in rows)) for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="tracker")
    parser.add_argument("--source", help="how the LEF is named in the note")
    args = parser.parse_args()
    size, pins = read_macro(args.lef, args.macro)

    # Group the signal pins by bus, with the range of their centres
    buses = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise ValueError(f"{args.lef}: pin {name} has no shape")
        layer, rect = pin["shapes"][0]
        side, along = side_of(rect, size)
        base, bit = bus_key(name)
        buses[base].append((bit, pin["direction"].lower(), side, layer, along))
    rows = []
    for base, bits in buses.items():
        sides = sorted({bit[2] for bit in bits}, key=SIDES.index)
        layers = sorted({bit[3] for bit in bits})
        positions = [bit[4] for bit in bits]
        label = base if bits[0][0] is None else f"{base}[{len(bits) - 1}:0]"
        span = f"{min(positions):.2f}" if len(bits) == 1 else f"{min(positions):.2f} to {max(positions):.2f}"
        rows.append((SIDES.index(sides[0]), min(positions), (f"``{label}``", bits[0][1], str(len(bits)),
                     ", ".join(sides), ", ".join(layers), span)))
    rows = [row for _, _, row in sorted(rows)]

    # Summarize each supply pin by layer and direction
    supplies = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = defaultdict(list)
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            across = "horizontal" if x1 - x0 >= y1 - y0 else "vertical"
            shapes[(layer, across)].append((x0, y0, x1, y1))
        for (layer, across), rects in sorted(shapes.items()):
            horizontal = across == "horizontal"
            widths = sorted({round(r[3] - r[1] if horizontal else r[2] - r[0], 3) for r in rects})
            centres = sorted((r[1] + r[3]) / 2 if horizontal else (r[0] + r[2]) / 2 for r in rects)
            steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
            low = min(r[0] if horizontal else r[1] for r in rects)
            high = max(r[2] if horizontal else r[3] for r in rects)
            supplies.append((f"``{name}``", layer, across, str(len(rects)), "/".join(f"{w:g}" for w in widths),
                             "/".join(f"{s:g}" for s in steps) or "n/a",
                             f"{centres[0]:.2f} to {centres[-1]:.2f}", f"{low:.2f} to {high:.2f}"))

    # Write both tables
    source = args.source or args.lef
    lines = [f".. Generated by scripts/pin_table.py from {source}; do not edit.", ""]
    lines.append(f"The outline is {size[0]:.2f} x {size[1]:.2f} um. Positions are the pin centres in um, "
                 "counted along the edge from the block's lower left corner (y on the west and east edges, "
                 "x on the north and south edges).")
    lines.append("")
    lines += table(("Port", "Dir", "Bits", "Side", "Layer", "Position (um)"), rows)
    lines.append("")
    lines += table(("Supply", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "Centres (um)",
                    "Extent (um)"), supplies)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        sys.exit(1)
