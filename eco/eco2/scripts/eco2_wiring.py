#!/usr/bin/env python3
"""Wiring of the nets that a metal-only change touches."""

import argparse
import json
import re
import sys

LOW_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")


def fail(message):
    print(f"eco wiring: FAIL {message}")
    sys.exit(1)


# Read the routing layers' widths and the vias from the technology LEF
def read_lef(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#")[0].strip()
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and via is None and len(words) == 2 and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and layer and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                layer = None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                vias[via].append((via_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return {name: round(width * 1000) for name, width in widths.items()}, vias


# Generated vias of the DEF's VIAS section, from their rule's parameters
def def_vias(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        params = {}
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                params[key] = []
            else:
                params[key].append(word)
        if "CUTSIZE" not in params:
            continue
        cut_x, cut_y = (int(value) for value in params["CUTSIZE"])
        space_x, space_y = (int(value) for value in params["CUTSPACING"])
        bottom, cut, top = params["LAYERS"]
        enc = [int(value) for value in params["ENCLOSURE"]]
        rows, cols = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x0, y0 = -width // 2, -height // 2
        vias[name] = [
            (bottom, (x0 - enc[0], y0 - enc[1], x0 + width + enc[0], y0 + height + enc[1])),
            (cut, (x0, y0, x0 + width, y0 + height)),
            (top, (x0 - enc[2], y0 - enc[3], x0 + width + enc[2], y0 + height + enc[3])),
        ]
    return vias


# Split the NETS section into entries by net name
def net_entries(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.S | re.M):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end())
        order.append(match.group(1))
    return entries


# An entry's pins and routing elements
def parse_entry(entry):
    head, _, routing = entry.partition("+ ROUTED ")
    if not routing:
        return head.rstrip().rstrip(";").rstrip(), []
    routing = routing.rstrip().rstrip(";").rstrip()
    parts = re.split(r"\s+NEW\s+", routing)
    return head.rstrip(), [" ".join(part.split()) for part in parts]


def element_shapes(element, widths, vias):
    tokens = element.split()
    layer = tokens[0]
    index = 1
    points = []
    shapes = []
    via = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            points.append((x, y, extension))
            index = close + 1
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            x, y, _ = points[-1]
            shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
            index += 7
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            fail(f"unhandled routing keyword {token} in '{element}'")
        elif token == "TAPER":
            index += 1
        else:
            via = token
            index += 1
    half = widths[layer] // 2
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if y0 == y1:
            low, high = (x0, e0), (x1, e1)
            if x1 < x0:
                low, high = high, low
            shapes.append((layer, (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)))
        elif x0 == x1:
            low, high = (y0, e0), (y1, e1)
            if y1 < y0:
                low, high = high, low
            shapes.append((layer, (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])))
        else:
            fail(f"diagonal wire in '{element}'")
    if via:
        if via not in vias:
            fail(f"unknown via {via} in '{element}'")
        x, y, _ = points[-1]
        for via_layer, (a, b, c, d) in vias[via]:
            shapes.append((via_layer, (x + a, y + b, x + c, y + d)))
    return shapes


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def shape_layers(shapes):
    return {layer for layer, _ in shapes}


# Connected parts of a net's elements and pins, by shared shapes on a layer
def components(elements, pins, widths, vias):
    items = [("element", index, element_shapes(element, widths, vias)) for index, element in enumerate(elements)]
    items += [("pin", index, [(layer, tuple(box)) for layer, *box in pin["boxes"]]) for index, pin in enumerate(pins)]
    parent = list(range(len(items)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if find(first) == find(second):
                continue
            if any(la == lb and touch(ra, rb) for la, ra in items[first][2] for lb, rb in items[second][2]):
                parent[find(first)] = find(second)
    groups = {}
    for index, item in enumerate(items):
        groups.setdefault(find(index), []).append(item)
    return list(groups.values())


def centre(pin):
    boxes = [box for _, *box in pin["boxes"]]
    return (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)), sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)))


# An element as its vertices: (layer, x, y) of each wire end and bend, of a
# via's centre on both its metals and of a patch's anchor
def element_vertices(element, vias):
    tokens = element.split()
    layer = tokens[0]
    points = []
    index = 1
    via = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            index += 7
        else:
            via = token
            index += 1
    vertices = [(layer, x, y) for x, y in points]
    if via:
        x, y = points[-1]
        vertices += [(via_layer, x, y) for via_layer, _ in vias[via] if via_layer.startswith("Metal")]
    return vertices, points, layer, via


# Join each new wire to the kept wiring at a shared vertex, so that tools
# that follow the wiring's points, as extraction does, see one piece: a new
# end that touches kept wiring without sharing a point gets a short wire to
# the nearest kept via centre, wire end or point on a kept wire's centre
# line, within a micron, and a kept wire is cut where a new point lies on it
def share_vertices(kept, new, widths, vias):
    kept_vertices = {vertex for element in kept for vertex in element_vertices(element, vias)[0]}
    kept_shapes = [(element, element_shapes(element, widths, vias)) for element in kept if " RECT " not in element]
    joins = []
    for element in new:
        if " RECT " in element:
            continue
        shapes = element_shapes(element, widths, vias)
        for layer, x, y in element_vertices(element, vias)[0]:
            if (layer, x, y) in kept_vertices:
                continue
            targets = []
            for other, other_shapes in kept_shapes:
                if not any(la == layer == lb and touch((ra[0] - 300, ra[1] - 300, ra[2] + 300, ra[3] + 300), rb)
                           for la, ra in shapes for lb, rb in other_shapes):
                    continue
                vertices, points, other_layer, via = element_vertices(other, vias)
                targets += [(vx, vy) for vl, vx, vy in vertices if vl == layer]
                if not via and other_layer == layer and len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    if y0 == y1 and min(x0, x1) <= x <= max(x0, x1):
                        targets.append((x, y0))
                    if x0 == x1 and min(y0, y1) <= y <= max(y0, y1):
                        targets.append((x0, y))
            if not targets:
                continue
            tx, ty = min(targets, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
            if abs(tx - x) + abs(ty - y) > 1000:
                continue
            if tx != x:
                joins.append(f"{layer} ( {x} {y} ) ( {tx} * )")
            if ty != y:
                joins.append(f"{layer} ( {tx} {y} ) ( * {ty} )")
    new = new + [join for index, join in enumerate(joins) if join not in joins[:index]]
    cut = []
    for element in kept:
        vertices, points, layer, via = element_vertices(element, vias)
        if via or len(points) != 2 or " RECT " in element:
            cut.append(element)
            continue
        (x0, y0), (x1, y1) = points
        inner = sorted({(x, y) for other in new for vl, x, y in element_vertices(other, vias)[0]
                        if vl == layer and ((y0 == y1 == y and min(x0, x1) < x < max(x0, x1))
                                            or (x0 == x1 == x and min(y0, y1) < y < max(y0, y1)))})
        if not inner:
            cut.append(element)
            continue
        chain = sorted([(x0, y0)] + inner + [(x1, y1)])
        for (a, b), (c, d) in zip(chain, chain[1:]):
            cut.append(f"{layer} ( {a} {b} ) ( {c} {d} )")
    return cut, new


# Parts of a net by shared vertices alone, with the pins that a via or wire
# end inside them reaches
def vertex_parts(elements, pins, widths, vias):
    parent = list(range(len(elements) + len(pins)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    owner = {}
    for index, element in enumerate(elements):
        if " RECT " in element:
            parent[index] = -1
            continue
        for vertex in element_vertices(element, vias)[0]:
            if vertex in owner:
                parent[find(index)] = find(owner[vertex])
            else:
                owner[vertex] = index
    for number, pin in enumerate(pins):
        for index, element in enumerate(elements):
            if parent[index] == -1:
                continue
            if any(layer == pin_layer and touch(rect, box) for layer, rect in element_shapes(element, widths, vias)
                   for pin_layer, *box in pin["boxes"]):
                parent[find(len(elements) + number)] = find(index)
    return len({find(item) for item in range(len(elements) + len(pins)) if parent[item] != -1})


# Take off the wiring at the pins that left each net and plan what the
# router must join
def prune(args):
    widths, vias = read_lef(args.lef)
    text = open(args.edited).read()
    vias.update(def_vias(text))
    pins = json.load(open(args.pins))
    entries = net_entries(text)
    plan = {}
    replacements = []
    for net, change in pins.items():
        if net not in entries:
            fail(f"net {net} is not in {args.edited}")
        begin, end = entries[net]
        head, elements = parse_entry(text[begin:end])
        removed = []
        kept = []
        whole = args.reroute and re.fullmatch(args.reroute, net)
        for element in elements:
            if whole:
                removed.append(element)
                continue
            shapes = element_shapes(element, widths, vias)
            hits = [
                pin for pin in change["left"]
                for layer, *box in pin["boxes"]
                for shape_layer, rect in shapes
                if shape_layer == layer and touch(rect, box)
            ]
            (removed if hits else kept).append(element)
        for element in removed:
            layers = shape_layers(element_shapes(element, widths, vias))
            if not layers <= set(LOW_LAYERS):
                fail(f"net {net}: wiring at a pin that left it lies on {sorted(layers)}: '{element}'")
        now = change["kept"] + change["joined"]

        # Clear the low wiring around each pin that left, so that the router
        # can reach the pin and the kept wiring from the side
        pin_shapes = [(layer, tuple(box)) for pin in now for layer, *box in pin["boxes"]]
        shapes = {element: element_shapes(element, widths, vias) for element in kept}
        if not whole and args.clearance > 0:
            zones = []
            for pin in change["left"]:
                for layer, *box in pin["boxes"]:
                    zones.append((box[0] - args.clearance, box[1] - args.clearance,
                                  box[2] + args.clearance, box[3] + args.clearance))
            for element in list(kept):
                if shape_layers(shapes[element]) <= set(LOW_LAYERS) and any(
                        touch(rect, zone) for _, rect in shapes[element] for zone in zones):
                    kept.remove(element)
                    removed.append(element)

        # Take off the dead ends that the cut leaves, down to a pin, a branch
        # or a wire above Metal3: a wire that meets one other, or a via with
        # nothing on one of its two metals
        def meets(element, layer=None):
            return [other for other in kept if other != element and any(
                la == lb and (layer is None or la == layer) and touch(ra, rb)
                for la, ra in shapes[element] for lb, rb in shapes[other])]

        pruned = True
        while removed and pruned and not whole:
            pruned = False
            for element in list(kept):
                if not shape_layers(shapes[element]) <= set(LOW_LAYERS) or " RECT " in element:
                    continue
                if any(la == lb and touch(ra, rb) for la, ra in shapes[element] for lb, rb in pin_shapes):
                    continue
                metals = sorted({layer for layer, _ in shapes[element] if layer.startswith("Metal")})
                if len(metals) == 2:
                    dead = any(not meets(element, layer) for layer in metals)
                else:
                    dead = len(meets(element)) <= 1
                if dead:
                    kept.remove(element)
                    removed.append(element)
                    pruned = True
        parts = components(kept, now, widths, vias)
        handles = []
        floating = []
        connected_parts = 0
        spots = [centre(pin) for pin in change["joined"]] or [centre(pin) for pin in now]
        aim = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
        for part in parts:
            part_pins = [now[index] for kind, index, _ in part if kind == "pin"]
            part_elements = [kept[index] for kind, index, _ in part if kind == "element"]
            upper = any(not shape_layers(element_shapes(element, widths, vias)) <= set(LOW_LAYERS)
                        for element in part_elements)
            if not part_pins and not upper:
                floating += part_elements
                continue
            connected_parts += 1
            if not part_elements:
                handles += [["pin", pin["inst"], pin["pin"]] for pin in part_pins]
                continue
            # Join a part at the Metal2 or Metal3 wire nearest to the new pins
            # a wire before a via's pad, and a pin of the part where it has no
            # Metal2 or Metal3 at all
            wires = []
            for element in part_elements:
                is_wire = element.count("(") == 2
                for layer, rect in element_shapes(element, widths, vias):
                    if layer in ("Metal2", "Metal3"):
                        x = min(max(aim[0], rect[0]), rect[2])
                        y = min(max(aim[1], rect[1]), rect[3])
                        wires.append((0 if is_wire else 1, abs(x - aim[0]) + abs(y - aim[1]), layer, rect))
            if wires:
                _, _, layer, rect = min(wires)
                handles.append(["box", layer] + [str(value) for value in rect])
            elif part_pins:
                handles.append(["pin", part_pins[0]["inst"], part_pins[0]["pin"]])
            else:
                fail(f"net {net}: a part of its kept wiring above Metal3 has nothing below to join")
        for element in floating:
            layers = shape_layers(element_shapes(element, widths, vias))
            if not layers <= set(LOW_LAYERS):
                fail(f"net {net}: wiring cut off from every pin lies on {sorted(layers)}: '{element}'")
        kept = [element for element in kept if element not in floating]

        # A via above Metal3 whose low pad the cut left alone is joined too,
        # so that the pad gets the area of a wire
        if removed and not whole:
            for element in kept:
                element_layers = shape_layers(shapes[element])
                if element_layers <= set(LOW_LAYERS) or element.count("(") != 1 or " RECT " in element:
                    continue
                for layer, rect in shapes[element]:
                    if layer not in ("Metal2", "Metal3"):
                        continue
                    alone = not any(lb == layer and touch(rect, rb) for other in kept if other != element
                                    for lb, rb in shapes[other])
                    if alone and not any(lb == layer and touch(rect, rb) for lb, rb in pin_shapes):
                        handles.append(["box", layer] + [str(value) for value in rect])
        route = handles + [["pin", pin["inst"], pin["pin"]] for pin in change["joined"]
                           if ["pin", pin["inst"], pin["pin"]] not in handles]
        needs_route = len(route) > 1
        plan[net] = {
            "route": needs_route,
            "pins": route if needs_route else [],
            "removed": removed + floating,
            "kept": len(kept),
        }
        print(f"eco wiring: {net}: {len(elements)} elements, {len(removed)} taken off"
              f"{' (whole net)' if whole else ' at pins that left'}, {len(floating)} cut off,"
              f" {connected_parts} parts and {len(change['joined'])} new pins to join")
        entry = head if not kept else head + "\n      + ROUTED " + "\n      NEW ".join(kept)
        replacements.append((begin, end, entry + " ;\n"))
    for begin, end, entry in sorted(replacements, reverse=True):
        text = text[:begin] + entry + text[end:]
    open(args.base, "w").write(text)
    json.dump(plan, open(args.plan, "w"), indent=1)
    with open(args.route_list, "w") as route_list:
        for net, item in plan.items():
            if item["route"]:
                route_list.write(" ".join([net] + [word for pin in item["pins"] for word in pin]) + "\n")


# Add the router's new wiring to each routed net of the pruned layout
def splice(args):
    widths, vias = read_lef(args.lef)
    base = open(args.base).read()
    vias.update(def_vias(base))
    routed = open(args.routed).read()
    plan = json.load(open(args.plan))
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    replacements = []
    report = []
    for net, item in plan.items():
        if not item["route"]:
            continue
        if net not in routed_entries:
            fail(f"net {net} is missing from the routed file")
        begin, end = routed_entries[net]
        _, new_elements = parse_entry(routed[begin:end])
        if not new_elements:
            fail(f"net {net} has no new wiring")
        for element in new_elements:
            layers = shape_layers(element_shapes(element, widths, vias))
            if not layers <= set(LOW_LAYERS):
                fail(f"net {net}: new wiring on {sorted(layers)}: '{element}'")
        begin, end = base_entries[net]
        head, old_elements = parse_entry(base[begin:end])
        old_elements, new_elements = share_vertices(old_elements, new_elements, widths, vias)
        entry = head + "\n      + ROUTED " + "\n      NEW ".join(old_elements + new_elements)
        replacements.append((begin, end, entry + " ;\n"))
        report.append(f"eco wiring: {net}: {len(new_elements)} new elements on Metal1 to Metal3 beside {len(old_elements)} kept")
    for begin, end, entry in sorted(replacements, reverse=True):
        base = base[:begin] + entry + base[end:]

    # Each changed net must be one piece that reaches every pin it keeps
    pins = json.load(open(args.pins))
    final_entries = net_entries(base)
    opens = []
    for net, change in pins.items():
        begin, end = final_entries[net]
        _, elements = parse_entry(base[begin:end])
        now = change["kept"] + change["joined"]
        parts = components(elements, now, widths, vias)
        if len(parts) != 1:
            sizes = [sum(1 for kind, _, _ in part if kind == "pin") for part in parts]
            opens.append(f"{net} in {len(parts)} pieces, with {sizes} pins")
        pieces = vertex_parts(elements, now, widths, vias)
        if pieces != 1:
            opens.append(f"{net} in {pieces} pieces by shared points")
    open(args.final, "w").write(base)
    print("\n".join(report))
    print(f"eco wiring: {len(pins)} changed nets, {len(opens)} not in one piece")
    for line in opens:
        print(f"eco wiring: open {line}")
    if opens:
        fail(f"{len(opens)} changed nets are open")


# Judge the router's violations: those between held wiring alone were there
# before and are not the router's; a held pad on a pin that the net keeps in
# the layout, but that was set apart for routing, is no fault either
def drc(args):
    plan = json.load(open(args.plan))
    pins = json.load(open(args.pins))
    routed = {net for net, item in plan.items() if item["route"]}
    own_pins = {net: {f"{pin['inst']}/{pin['pin']}".replace("\\", "") for pin in change["kept"] + change["joined"]}
                for net, change in pins.items()}
    violations = []
    current = None
    for line in open(args.report):
        line = line.strip()
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip()}
            violations.append(current)
        elif line.startswith("srcs:") and current is not None:
            current["srcs"] = line.split()[1:]
        elif line.startswith("bbox") and current is not None:
            current["bbox"] = line.split("=", 1)[1].strip()
    artefacts = set()
    faults = []
    held = 0
    for violation in violations:
        sources = violation.get("srcs", [])
        nets = [source[4:] for source in sources if source.startswith("net:")]
        terms = [source[6:].replace("\\", "") for source in sources if source.startswith("iterm:")]
        if not any(net in routed for net in nets):
            held += 1
            continue
        if len(nets) == 1 and len(terms) == 1 and terms[0] in own_pins.get(nets[0], set()):
            artefacts.add(violation["bbox"])
            continue
        faults.append(violation)
    real = [v for v in faults if not (v["type"] == "Min Area" and v["bbox"] in artefacts)]
    print(f"eco wiring: {len(violations)} router violations, {held} between held wiring only,"
          f" {len(violations) - held - len(real)} on pins that the net keeps, {len(real)} on the new wiring")
    for violation in real:
        print(f"eco wiring: violation {violation['type']} {' '.join(violation.get('srcs', []))} {violation.get('bbox', '')}")
    if real:
        fail(f"{len(real)} router violations on the new wiring")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prune")
    first.add_argument("--lef", required=True)
    first.add_argument("--edited", required=True)
    first.add_argument("--pins", required=True)
    first.add_argument("--base", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--route-list", required=True)
    first.add_argument("--clearance", type=int, default=0, help="low wiring taken off around a pin that left, in DEF units")
    first.add_argument("--reroute", default="", help="nets, by a regular expression, whose wiring is routed again whole")
    second = commands.add_parser("splice")
    second.add_argument("--lef", required=True)
    second.add_argument("--base", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--final", required=True)
    second.add_argument("--pins", required=True)
    third = commands.add_parser("drc")
    third.add_argument("--plan", required=True)
    third.add_argument("--pins", required=True)
    third.add_argument("--report", required=True)
    args = parser.parse_args()
    {"prune": prune, "splice": splice, "drc": drc}[args.command](args)


if __name__ == "__main__":
    main()
