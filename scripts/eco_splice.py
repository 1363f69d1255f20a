#!/usr/bin/env python3
"""Wiring of a metal-only ECO: cuts in the base wiring, and the splice of new branches."""

import argparse
import json
import re
import sys
from collections import defaultdict

HELD_LAYERS = {"met4", "via3", "met5", "via4"}
CUT_LAYERS = {"li1", "mcon", "met1", "via", "met2", "via2", "met3"}
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


# LEF

def read_lefs(paths):
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        section = None
        name = None
        layer = None
        pin = None
        in_port = False
        scale = 1000
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and section is None and len(words) == 2:
                section, name = "layer", words[1]
            elif key == "VIA" and section is None:
                section, name = "via", words[1]
                vias[name] = []
            elif key in ("VIARULE", "SITE", "NONDEFAULTRULE") and section is None:
                section, name = "other", words[1]
            elif key == "MACRO" and section is None:
                section, name = "macro", words[1]
                macros[name] = {"size": (0, 0), "pins": {}, "direction": {}}
            elif key == "END" and len(words) == 2 and words[1] == name and section is not None:
                section = name = None
                pin = None
            elif section == "layer" and key == "WIDTH" and len(words) == 2:
                widths.setdefault(name, round(float(words[1]) * scale))
            elif section == "via" and key == "LAYER":
                layer = words[1]
            elif section == "via" and key == "RECT":
                box = [round(float(value) * scale) for value in words[1:5]]
                vias[name].append((layer, tuple(box)))
            elif section == "macro" and key == "SIZE":
                macros[name]["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif section == "macro" and key == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif section == "macro" and pin and key == "DIRECTION":
                macros[name]["direction"][pin] = words[1]
            elif section == "macro" and pin and key == "PORT":
                in_port = True
            elif section == "macro" and pin and key == "END" and len(words) == 1:
                in_port = False
            elif section == "macro" and pin and key == "END" and words[1:] == [pin]:
                pin = None
            elif section == "macro" and pin and in_port and key == "LAYER":
                layer = words[1]
            elif section == "macro" and pin and in_port and key in ("RECT", "POLYGON"):
                values = [round(float(value) * scale) for value in words[1:] if value not in ("MASK",)]
                if key == "RECT":
                    box = tuple(values[:4])
                else:
                    xs, ys = values[0::2], values[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                macros[name]["pins"][pin].append((layer, box))
    return widths, vias, macros


# DEF

class Design:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.components = {}
        self.nets = {}
        self.order = []
        self.def_vias = {}
        self.bterm_shapes = defaultdict(list)
        self.nets_start = self.nets_end = None
        self.die = None
        self.special = []
        self.parse()

    def parse(self):
        lines = self.lines
        index = 0
        while index < len(lines):
            line = lines[index]
            if line.startswith("VIAS "):
                index = self.parse_vias(index + 1)
            elif line.startswith("COMPONENTS "):
                index = self.parse_components(index + 1)
            elif line.startswith("PINS "):
                index = self.parse_pins(index + 1)
            elif line.startswith("DIEAREA "):
                self.die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
                index += 1
            elif line.startswith("SPECIALNETS "):
                index = self.parse_special(index + 1)
            elif line.startswith("NETS "):
                self.nets_start = index
                index = self.parse_nets(index + 1)
                self.nets_end = index - 1
            else:
                index += 1
        if self.nets_start is None:
            raise SystemExit("eco_splice: no NETS section")

    def parse_vias(self, index):
        while not self.lines[index].startswith("END VIAS"):
            line = self.lines[index]
            match = re.match(r"\s*- (\S+) (.*)", line)
            if match:
                text = match.group(2)
                fields = dict(re.findall(r"\+ (\w+) ([^+;]*)", text))
                cut = [int(v) for v in fields["CUTSIZE"].split()]
                spacing = [int(v) for v in fields["CUTSPACING"].split()]
                enclosure = [int(v) for v in fields["ENCLOSURE"].split()]
                bottom, cut_layer, top = fields["LAYERS"].split()
                rows, columns = [int(v) for v in fields.get("ROWCOL", "1 1").split()]
                width = columns * cut[0] + (columns - 1) * spacing[0]
                height = rows * cut[1] + (rows - 1) * spacing[1]
                half_x, half_y = width // 2, height // 2
                self.def_vias[match.group(1)] = [
                    (bottom, (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])),
                    (cut_layer, (-half_x, -half_y, half_x, half_y)),
                    (top, (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])),
                ]
            index += 1
        return index + 1

    def parse_special(self, index):
        while not self.lines[index].startswith("END SPECIALNETS"):
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?(\(.*?)( ;)?$", self.lines[index])
            if match:
                self.special.append((match.group(1), int(match.group(2)), match.group(1) + " " + match.group(3)))
            index += 1
        return index + 1

    def parse_components(self, index):
        text = []
        while not self.lines[index].startswith("END COMPONENTS"):
            text.append(self.lines[index])
            index += 1
        for entry in " ".join(text).split(";"):
            match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient)
        return index + 1

    def parse_pins(self, index):
        text = []
        while not self.lines[index].startswith("END PINS"):
            text.append(self.lines[index])
            index += 1
        for entry in " ".join(text).split(";"):
            match = re.search(r"- (\S+) ", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not match or not placed or "+ SPECIAL" in entry:
                continue
            x, y = int(placed.group(1)), int(placed.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                box = transform_box((int(x1), int(y1), int(x2), int(y2)), placed.group(3), 0, 0)
                self.bterm_shapes[match.group(1)].append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        return index + 1

    def parse_nets(self, index):
        lines = self.lines
        while not lines[index].startswith("END NETS"):
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entry = lines[start:index + 1]
            index += 1
            name = entry[0].split()[1]
            header = []
            elements = []
            for line in entry:
                stripped = line.strip()
                if stripped.startswith("+ ROUTED ") or stripped.startswith("NEW "):
                    elements.append(element_text(line))
                else:
                    header.append(line)
            self.nets[name] = {"lines": entry, "header": header, "elements": elements,
                               "connections": connections(header)}
            self.order.append(name)
        return index + 1


def element_text(line):
    """The element of a wiring line, exactly as written, without its keyword and the closing semicolon."""
    body = line.lstrip()
    if body.startswith("+ ROUTED "):
        body = body[len("+ ROUTED "):]
    elif body.startswith("NEW "):
        body = body[len("NEW "):]
    if body.endswith(" ;"):
        body = body[:-2]
    return body


def connections(header):
    text = " ".join(line.strip() for line in header)
    text = text.split(" + ")[0]
    return tuple(sorted(re.findall(r"\( (\S+ \S+) \)", text)))


# Geometry

def transform_box(box, orient, width, height):
    x1, y1, x2, y2 = box
    if orient in ("N", "R0"):
        points = [(x1, y1), (x2, y2)]
    elif orient in ("S", "R180"):
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient in ("FN", "MY"):
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient in ("FS", "MX"):
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        raise SystemExit(f"eco_splice: orientation {orient} not handled")
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_element(text):
    """Layer, points, via or patch of one wiring element."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    position = 1
    taper = False
    if words[position] == "TAPER":
        taper = True
        position += 1
    points = []
    via = None
    rect = None
    while position < len(words):
        if words[position] == "(":
            end = words.index(")", position)
            points.append(words[position + 1:end])
            position = end + 1
        elif words[position] == "RECT":
            end = words.index(")", position)
            rect = tuple(int(v) for v in words[position + 2:end])
            position = end + 1
        elif words[position] in ("MASK",):
            position += 2
        else:
            via = words[position]
            position += 1
    first = (int(points[0][0]), int(points[0][1]))
    resolved = [first]
    for point in points[1:]:
        x = resolved[-1][0] if point[0] == "*" else int(point[0])
        y = resolved[-1][1] if point[1] == "*" else int(point[1])
        resolved.append((x, y))
    return {"layer": layer, "points": resolved, "via": via, "rect": rect, "taper": taper}


def element_shapes(element, widths, vias, def_vias):
    shapes = []
    layer = element["layer"]
    points = element["points"]
    if element["rect"]:
        x, y = points[0]
        dx1, dy1, dx2, dy2 = element["rect"]
        shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    elif len(points) > 1:
        half = widths[layer] // 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            shapes.append((layer, (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)))
    if element["via"]:
        x, y = points[-1]
        definition = vias.get(element["via"]) or def_vias.get(element["via"])
        if definition is None:
            raise SystemExit(f"eco_splice: via {element['via']} not defined")
        for via_layer, (x1, y1, x2, y2) in definition:
            shapes.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
    return shapes


def element_layers(element, vias, def_vias):
    layers = set()
    if element["rect"] or len(element["points"]) > 1:
        layers.add(element["layer"])
    if element["via"]:
        definition = vias.get(element["via"]) or def_vias.get(element["via"])
        layers.update(layer for layer, _ in definition)
    return layers


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def pin_shapes(design, macros, connection):
    instance, pin = connection.split(" ", 1)
    if instance == "PIN":
        return design.bterm_shapes.get(pin, [])
    master, x, y, orient = design.components[instance]
    macro = macros[master]
    width, height = macro["size"]
    shapes = []
    for layer, box in macro["pins"].get(pin, []):
        x1, y1, x2, y2 = transform_box(box, orient, width, height)
        shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
    return shapes


def via_layers(name, vias, def_vias):
    definition = vias.get(name) or def_vias.get(name)
    if definition is None:
        raise SystemExit(f"eco_splice: via {name} not defined")
    return [layer for layer, _ in definition if layer in ROUTING_LAYERS]


def wiring_graph(parsed, vias, def_vias):
    """Edges between (layer, x, y) points of each element; a point inside another segment splits it."""
    points_by_layer = defaultdict(set)
    for element in parsed:
        for point in element["points"]:
            points_by_layer[element["layer"]].add(point)
        if element["via"]:
            for layer in via_layers(element["via"], vias, def_vias):
                points_by_layer[layer].add(element["points"][-1])
    edges = []
    for number, element in enumerate(parsed):
        layer = element["layer"]
        points = element["points"]
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            inside = sorted(point for point in points_by_layer[layer]
                            if min(xa, xb) <= point[0] <= max(xa, xb) and min(ya, yb) <= point[1] <= max(ya, yb)
                            and (xa == xb or ya == yb))
            if (xa, ya) > (xb, yb):
                inside.reverse()
            for first, second in zip(inside, inside[1:]):
                edges.append((number, (layer, *first), (layer, *second)))
        if element["via"]:
            x, y = points[-1]
            layers = via_layers(element["via"], vias, def_vias)
            edges.append((number, (layers[0], x, y), (layers[-1], x, y)))
        if element["rect"] and len(points) == 1 and not element["via"]:
            edges.append((number, (layer, *points[0]), (layer, *points[0])))
    return edges


def live_elements(parsed, vias, def_vias, pin_lists, terminals):
    """Elements left after pruning dead ends that lead to no terminal pin."""
    edges = wiring_graph(parsed, vias, def_vias)
    nodes = {node for _, first, second in edges for node in (first, second)}
    for pin, shapes in enumerate(pin_lists):
        for node in nodes:
            layer, x, y = node
            if any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for shape_layer, box in shapes):
                edges.append((None, ("pin", pin), node))
    adjacency = defaultdict(list)
    for position, (_, first, second) in enumerate(edges):
        if first != second:
            adjacency[first].append(position)
            adjacency[second].append(position)
    alive = [True] * len(edges)
    degree = {node: len(positions) for node, positions in adjacency.items()}
    queue = [node for node, count in degree.items() if count <= 1]
    while queue:
        node = queue.pop()
        if node in terminals:
            continue
        for position in adjacency[node]:
            if not alive[position]:
                continue
            alive[position] = False
            _, first, second = edges[position]
            other = second if first == node else first
            degree[node] -= 1
            degree[other] -= 1
            if degree[other] <= 1:
                queue.append(other)
    live_nodes = {node for node, count in degree.items() if count > 0}
    live = set()
    for position, (number, first, second) in enumerate(edges):
        if number is None:
            continue
        if first == second:
            if first in live_nodes:
                live.add(number)
        elif alive[position]:
            live.add(number)
    return live


# Steps

def changed_nets(base, edit):
    changed = []
    for name in edit.order:
        if name not in base.nets or base.nets[name]["connections"] != edit.nets[name]["connections"]:
            changed.append(name)
    removed = [name for name in base.order if name not in edit.nets]
    return changed, removed


def cut_net(name, base, edit, lef, cut_over_pins=False):
    widths, vias, macros = lef
    base_connections = set(base.nets[name]["connections"]) if name in base.nets else set()
    edit_connections = set(edit.nets[name]["connections"])
    kept_pins = sorted(base_connections & edit_connections)
    pins = kept_pins + sorted(base_connections - edit_connections)
    elements = base.nets[name]["elements"] if name in base.nets else []
    parsed = [parse_element(text) for text in elements]
    pin_lists = [pin_shapes(base, macros, connection) for connection in pins]
    terminals = {("pin", position) for position in range(len(kept_pins))}
    live = live_elements(parsed, vias, base.def_vias, pin_lists, terminals)
    held = {number for number, element in enumerate(parsed)
            if element_layers(element, vias, base.def_vias) & HELD_LAYERS}

    # A via3 whose met3 wire is cut leaves a pad below the met3 minimum area,
    # so a met3 wire that touches a held via's met3 pad stays.
    pads = [box for number in held
            for layer, box in element_shapes(parsed[number], widths, vias, base.def_vias) if layer == "met3"]
    padded = set()
    for number, element in enumerate(parsed):
        if number in live or number in held or element_layers(element, vias, base.def_vias) != {"met3"}:
            continue
        shapes = element_shapes(element, widths, vias, base.def_vias)
        if any(touching(box, pad) for _, box in shapes for pad in pads):
            padded.add(number)
    # A via2 right under a held via3 stays for the same reason: its met3 pad
    # is part of the pad's area.
    for number, element in enumerate(parsed):
        if number in live or number in held or number in padded or not element["via"] or element["rect"] \
                or len(element["points"]) > 1 or "met3" not in element_layers(element, vias, base.def_vias):
            continue
        shapes = element_shapes(element, widths, vias, base.def_vias)
        if any(layer == "met3" and touching(box, pad) for layer, box in shapes for pad in pads):
            padded.add(number)
    # A met3 patch that lengthened such a wire to the minimum area stays with
    # it, since the wire alone can fall short once its far via is cut.
    kept_met3 = pads + [box for number in padded
                        for layer, box in element_shapes(parsed[number], widths, vias, base.def_vias) if layer == "met3"]
    for number, element in enumerate(parsed):
        if number in live or number in held or number in padded or not element["rect"] \
                or element_layers(element, vias, base.def_vias) != {"met3"}:
            continue
        shapes = element_shapes(element, widths, vias, base.def_vias)
        if any(touching(box, other) for _, box in shapes for other in kept_met3):
            padded.add(number)

    # A held piece whose every join to the live wiring was cut would float
    # and reach no pin, so the base elements of the shortest way back to the
    # live wiring stay with it.
    edges = wiring_graph(parsed, vias, base.def_vias)
    adjacency = defaultdict(list)
    for number, first, second in edges:
        adjacency[first].append((number, second))
        adjacency[second].append((number, first))
    live_nodes = {node for number, first, second in edges if number in live for node in (first, second)}
    held_nodes = {node for number, first, second in edges if number in held for node in (first, second)}
    seen_held = set()
    for start in sorted(held_nodes):
        if start in seen_held:
            continue
        piece, stack = {start}, [start]
        while stack:
            node = stack.pop()
            for number, other in adjacency[node]:
                if number in held and other not in piece:
                    piece.add(other)
                    stack.append(other)
        seen_held |= piece
        if piece & live_nodes or not live_nodes:
            continue
        previous = {node: None for node in piece}
        queue = sorted(piece)
        found = None
        while queue and found is None:
            following = []
            for node in queue:
                if node in live_nodes:
                    found = node
                    break
                for number, other in adjacency[node]:
                    if other not in previous:
                        previous[other] = (number, node)
                        following.append(other)
            queue = following
        while found is not None and previous[found] is not None:
            number, found = previous[found]
            padded.add(number)

    # A kept met1 wire that runs over a pin that left the net can leave the
    # pin's new net no way in; where the settings ask, it is cut over the pin
    # and the router joins the pieces again. Met1 within a pitch of such a
    # pin, a neighbour's via pad included, goes too, so that the way in does
    # not run into it.
    left_pins = [box for connection in sorted(base_connections - edit_connections)
                 for layer, box in pin_shapes(base, macros, connection) if layer in ("li1", "met1")]
    reach = 340
    near_pins = [(x1 - reach, y1 - reach, x2 + reach, y2 + reach) for x1, y1, x2, y2 in left_pins]
    # A spare group's tie net that loses pins is laid again whole: its trunk
    # runs along the row over the group's pins and its pads sit beside them.
    tie_net = cut_over_pins and re.match(r"spare_\d+_lo$", name) and base_connections != edit_connections
    over_pins = set()
    for number in (live if cut_over_pins else ()):
        element = parsed[number]
        if number in held:
            continue
        if tie_net:
            over_pins.add(number)
            continue
        if any(layer == "met1" and touching(box, pin) for layer, box in
               element_shapes(element, widths, vias, base.def_vias) for pin in near_pins):
            over_pins.add(number)
    kept = []
    floating = []
    cut = []
    for number, text in enumerate(elements):
        if number in live and number not in over_pins:
            kept.append(text)
        elif number in held or number in padded:
            kept.append(text)
            floating.append(text)
        else:
            cut.append(text)
    return kept, floating, cut, kept_pins


def net_lines(header, elements):
    lines = list(header)
    if not elements:
        if not lines[-1].rstrip().endswith(";"):
            lines[-1] = lines[-1] + " ;"
        return lines
    if lines[-1].rstrip().endswith(";"):
        lines[-1] = lines[-1].rstrip()[:-1].rstrip()
    for position, text in enumerate(elements):
        keyword = "+ ROUTED " if position == 0 else "NEW "
        lines.append("      " + keyword + text)
    lines[-1] = lines[-1] + " ;"
    return lines


def write_design(edit, replacements, path):
    with open(path, "w") as output:
        output.write("\n".join(edit.lines[:edit.nets_start]) + "\n")
        output.write(f"NETS {len(edit.order)} ;\n")
        for name in edit.order:
            lines = replacements.get(name, edit.nets[name]["lines"])
            output.write("\n".join(lines) + "\n")
        output.write("\n".join(edit.lines[edit.nets_end:]))


def held_elements(elements, vias, def_vias):
    return sorted(text for text in elements
                  if element_layers(parse_element(text), vias, def_vias) & HELD_LAYERS)


def wire_length(elements, layer_totals):
    for text in elements:
        element = parse_element(text)
        if element["rect"] or len(element["points"]) < 2:
            continue
        for (xa, ya), (xb, yb) in zip(element["points"], element["points"][1:]):
            layer_totals[element["layer"]] += abs(xa - xb) + abs(ya - yb)


def prepare(arguments):
    lef = read_lefs(arguments.lef)
    base = Design(arguments.base)
    edit = Design(arguments.edit)
    changed, removed = changed_nets(base, edit)
    if removed:
        raise SystemExit(f"eco_splice: nets of the base missing from the edit: {' '.join(removed[:10])}")
    for name in edit.order:
        if name in base.nets and name not in changed and edit.nets[name]["elements"] != base.nets[name]["elements"]:
            raise SystemExit(f"eco_splice: wiring of {name} differs between base and edit")
    widths, vias, macros = lef
    plan = {}
    replacements = {}
    held_lines = []
    holes = defaultdict(list)
    for name in changed:
        kept, floating, cut, kept_pins = cut_net(name, base, edit, lef, arguments.cut_over_left_pins)
        routable = []
        for text in kept:
            element = parse_element(text)
            if text not in floating:
                routable.append(text)
                continue
            if element["via"]:
                x, y = element["points"][-1]
                held_lines.append(f"fixed {name} via {element['via']} {x} {y}")
            if element["rect"] or len(element["points"]) > 1:
                for layer, box in element_shapes(dict(element, via=None), widths, vias, base.def_vias):
                    held_lines.append(f"fixed {name} wire {layer} {' '.join(str(value) for value in box)}")
        base_connections = set(base.nets[name]["connections"]) if name in base.nets else set()
        edit_connections = set(edit.nets[name]["connections"])
        plan[name] = {
            "added": sorted(edit_connections - base_connections),
            "removed": sorted(base_connections - edit_connections),
            "kept": kept,
            "floating": floating,
            "cut": cut,
            "new_net": name not in base.nets,
        }
        replacements[name] = net_lines(edit.nets[name]["header"], routable)
    write_design(edit, replacements, arguments.scratch)

    # Obstructions on met4 and met5
    # The router counts an obstruction over another net's wire as a short, so
    # met4 is covered only near the changed nets' pins, around every wire.
    pins = [box for name in changed for connection in edit.nets[name]["connections"]
            for _, box in pin_shapes(edit, macros, connection)]
    margin = 50000
    regions = {
        "met4": (max(edit.die[0], min(box[0] for box in pins) - margin),
                 max(edit.die[1], min(box[1] for box in pins) - margin),
                 min(edit.die[2], max(box[2] for box in pins) + margin),
                 min(edit.die[3], max(box[3] for box in pins) + margin)),
        "met5": edit.die,
    }
    shapes = [shape for name in edit.order for text in edit.nets[name]["elements"]
              for shape in element_shapes(parse_element(text), widths, vias, edit.def_vias)]
    for instance, (master, x, y, orient) in edit.components.items():
        if any(layer in regions for shapes in macros[master]["pins"].values() for layer, _ in shapes):
            for pin in macros[master]["pins"]:
                shapes += pin_shapes(edit, macros, f"{instance} {pin}")
    shapes += [shape for pin_list in edit.bterm_shapes.values() for shape in pin_list]
    for layer, width, text in edit.special:
        if layer in regions or " via" in text:
            shapes += element_shapes(parse_element(text), dict(widths, **{layer: width or widths[layer]}),
                                     vias, edit.def_vias)
    for layer, box in shapes:
        if layer in regions:
            spacing = widths[layer]
            x1, y1, x2, y2 = regions[layer]
            if touching(box, (x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing)):
                holes[layer].append(box)

    # Holes reach out by the minimum spacing, which is the wire width on
    # met4 and met5, so a free track between two wires stays covered.
    for layer, region in regions.items():
        for box in obstructions(region, holes[layer], widths[layer]):
            held_lines.append(f"obstruction {layer} {' '.join(str(value) for value in box)}")
    with open(arguments.plan, "w") as output:
        json.dump(plan, output, indent=1)
    with open(arguments.held, "w") as output:
        output.write("".join(line + "\n" for line in held_lines))
    with open(arguments.nets, "w") as output:
        for name in changed:
            output.write(name + "\n")
    print(f"eco_splice: {len(changed)} changed nets, {sum(len(p['cut']) for p in plan.values())} elements cut, "
          f"{len(held_lines)} held shapes")


def obstructions(die, holes, margin):
    """Boxes that cover the die except the holes, each grown by the margin."""
    grown = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in holes]
    edges = sorted({die[0], die[2]} | {value for box in grown for value in (box[0], box[2]) if die[0] < value < die[2]})
    boxes = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in grown if box[0] < right and left < box[2])
        bottom = die[1]
        for low, high in spans:
            if low > bottom:
                boxes.append((left, bottom, right, min(low, die[3])))
            bottom = max(bottom, high)
        if bottom < die[3]:
            boxes.append((left, bottom, right, die[3]))
    return boxes


def covered(box, others):
    """Whether the union of other boxes covers box."""
    pieces = [box]
    for other in others:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            if not (other[0] < x2 and x1 < other[2] and other[1] < y2 and y1 < other[3]):
                remaining.append((x1, y1, x2, y2))
                continue
            if x1 < other[0]:
                remaining.append((x1, y1, other[0], y2))
            if other[2] < x2:
                remaining.append((other[2], y1, x2, y2))
            middle_x1, middle_x2 = max(x1, other[0]), min(x2, other[2])
            if y1 < other[1]:
                remaining.append((middle_x1, y1, middle_x2, other[1]))
            if other[3] < y2:
                remaining.append((middle_x1, other[3], middle_x2, y2))
        pieces = remaining
        if not pieces:
            return True
    return not pieces


def pin_groups(parsed, vias, def_vias, pin_lists):
    """Number of groups into which the wiring splits the pins (1 when all are joined)."""
    edges = wiring_graph(parsed, vias, def_vias)
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    nodes = set()
    for _, first, second in edges:
        nodes.update((first, second))
        parent[root(first)] = root(second)
    for pin, shapes in enumerate(pin_lists):
        root(("pin", pin))
        for node in nodes:
            layer, x, y = node
            if any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for shape_layer, box in shapes):
                parent[root(("pin", pin))] = root(node)
    return len({root(("pin", pin)) for pin in range(len(pin_lists))})


def splice(arguments):
    widths, vias, macros = read_lefs(arguments.lef)
    base = Design(arguments.base)
    edit = Design(arguments.edit)
    routed = Design(arguments.routed)
    plan = json.load(open(arguments.plan))
    faults = []
    replacements = {}
    report = []
    totals = defaultdict(int)
    if routed.components != edit.components:
        faults.append("the router changed the cells")
    for name, entry in plan.items():
        if name not in routed.nets:
            faults.append(f"{name}: missing from the routed design")
            continue
        if routed.nets[name]["connections"] != edit.nets[name]["connections"]:
            faults.append(f"{name}: pins of the routed net differ from the edit")
        routed_elements = routed.nets[name]["elements"]
        routed_keys = {canonical(text) for text in routed_elements}
        kept_keys = {canonical(text) for text in entry["kept"]}
        held = [text for text in entry["kept"] if text in entry["floating"]
                or element_layers(parse_element(text), vias, base.def_vias) & HELD_LAYERS]
        routable = [text for text in entry["kept"] if text not in held]
        survived = [text for text in routable if canonical(text) in routed_keys]
        new = [text for text in routed_elements if canonical(text) not in kept_keys]

        # Base shapes that the router split or laid again
        routed_shapes = defaultdict(list)
        for text in routed_elements:
            for layer, box in element_shapes(parse_element(text), widths, vias, routed.def_vias):
                routed_shapes[layer].append(box)
        split = []
        moved = []
        for text in routable:
            if canonical(text) in routed_keys:
                continue
            shapes = element_shapes(parse_element(text), widths, vias, base.def_vias)
            if all(covered(box, routed_shapes[layer]) for layer, box in shapes):
                split.append(text)
            else:
                moved.append(text)
        new_held = [text for text in new if element_layers(parse_element(text), vias, routed.def_vias) & HELD_LAYERS]
        if new_held:
            faults.append(f"{name}: {len(new_held)} new elements on met4 to met5, first {new_held[0]}")

        # Opens by the wiring graph
        final_elements = survived + held + new
        pins = list(edit.nets[name]["connections"])
        groups = pin_groups([parse_element(text) for text in final_elements], vias, routed.def_vias,
                            [pin_shapes(edit, macros, connection) for connection in pins])
        if len(pins) < 2:
            groups = 1
        if groups > 1:
            faults.append(f"{name}: pins split into {groups} groups by the wiring")
        replacements[name] = net_lines(edit.nets[name]["header"], final_elements)
        lengths = defaultdict(int)
        wire_length(new, lengths)
        for layer, value in lengths.items():
            totals[layer] += value
        report.append((name, entry, new, lengths, split, moved, groups))
    write_design(edit, replacements, arguments.out)

    # Held layers and unchanged nets against the base
    final = Design(arguments.out)
    unchanged_checked = 0
    for name in base.order:
        if name not in final.nets:
            faults.append(f"{name}: missing from the final design")
            continue
        if name in plan:
            if held_elements(base.nets[name]["elements"], vias, base.def_vias) != \
                    held_elements(final.nets[name]["elements"], vias, final.def_vias):
                faults.append(f"{name}: met4, via3, met5 or via4 differs from the base")
        elif final.nets[name]["lines"] != base.nets[name]["lines"]:
            faults.append(f"{name}: unchanged net differs from the base")
        else:
            unchanged_checked += 1
    for name in final.order:
        if name not in base.nets and held_elements(final.nets[name]["elements"], vias, final.def_vias):
            faults.append(f"{name}: new net has wiring on met4 to met5")
    if base.lines[:base.nets_start] != final.lines[:final.nets_start]:
        faults.append("sections before NETS (cells, pins, special nets) differ from the base")
    if base.lines[base.nets_end:] != final.lines[final.nets_end:]:
        faults.append("sections after NETS differ from the base")
    held_count = sum(len(held_elements(final.nets[name]["elements"], vias, final.def_vias)) for name in final.order)

    # Counts of the routing session
    for label, value in (("router DRC violations", arguments.drc), ("antenna violations", arguments.antennas),
                         ("wiring faults of the router's check", arguments.opens)):
        if value is None or value < 0:
            faults.append(f"{label}: not checked")
        elif value > 0:
            faults.append(f"{label}: {value}")

    with open(arguments.report, "w") as output:
        output.write(f"changed nets: {len(plan)} ({sum(1 for r in report if r[1]['new_net'])} new)\n")
        output.write(f"unchanged nets identical to the base: {unchanged_checked} of {len(base.order) - len(plan) + sum(1 for r in report if r[1]['new_net'])}\n")
        output.write(f"met4, via3, met5 and via4 elements compared with the base: {held_count}\n")
        output.write(f"router DRC violations: {arguments.drc}\n")
        output.write(f"antenna violations of the changed nets: {arguments.antennas}\n")
        output.write(f"wiring faults of the router's check: {arguments.opens}\n")
        output.write(f"nets whose pins the wiring leaves apart: {sum(1 for r in report if r[6] > 1)}\n")
        output.write("new wire (um): " + " ".join(f"{layer} {totals[layer] / 1000:.1f}" for layer in ROUTING_LAYERS) + "\n\n")
        output.write(f"{'net':36} {'added':>5} {'removed':>7} {'cut':>4} {'split':>5} {'moved':>5} {'new':>4}  new wire per layer (um)\n")
        for name, entry, new, lengths, split, moved, groups in report:
            per_layer = " ".join(f"{layer} {lengths[layer] / 1000:.1f}" for layer in ROUTING_LAYERS if lengths[layer])
            output.write(f"{name:36} {len(entry['added']):5} {len(entry['removed']):7} {len(entry['cut']):4} "
                         f"{len(split):5} {len(moved):5} {len(new):4}  {per_layer}\n")
        output.write("\ncut: base elements removed before routing; split: base elements that the router divided at a\n"
                     "new branch, same metal; moved: base elements on met1 to met3 that the router laid again\n\n")
        for name, entry, new, lengths, split, moved, groups in report:
            output.write(f"{name}\n")
            for connection in entry["added"]:
                output.write(f"  pin added {connection}\n")
            for connection in entry["removed"]:
                output.write(f"  pin removed {connection}\n")
            for text in entry["cut"]:
                output.write(f"  cut {text.strip()}\n")
            for text in moved:
                output.write(f"  moved {text.strip()}\n")
        output.write(f"\nfaults: {len(faults)}\n")
        for fault in faults:
            output.write(f"  {fault}\n")
    for fault in faults[:20]:
        print(f"eco_splice: {fault}", file=sys.stderr)
    print(f"eco_splice: {len(plan)} changed nets, {len(faults)} faults")
    return 1 if faults else 0


def canonical(text):
    element = parse_element(text)
    return (element["layer"], tuple(element["points"]), element["via"], element["rect"], element["taper"])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--base", required=True)
    first.add_argument("--edit", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--nets", required=True)
    first.add_argument("--held", required=True)
    first.add_argument("--cut-over-left-pins", action="store_true",
                       help="cut kept met1 wire that runs over a pin that left its net")
    second = commands.add_parser("splice")
    second.add_argument("--base", required=True)
    second.add_argument("--edit", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--drc", type=int)
    second.add_argument("--antennas", type=int)
    second.add_argument("--opens", type=int)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
