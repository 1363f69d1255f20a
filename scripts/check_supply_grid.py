#!/usr/bin/env python3
"""Special wiring of the supply nets in an ECO's routed DEF against its base."""
import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\(|\)|[^\s()]+")
SUPPLY_USES = ("POWER", "GROUND")
PATH_STATUSES = ("ROUTED", "FIXED", "COVER")
SHOWN_ELEMENTS = 10


class DefError(Exception):
    pass


def strip_comment(line):
    return re.sub(r"(^|\s)#.*", "", line)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise DefError(f"statement without ';' at the end of a section: {' '.join(current[:8])}")


def read_def(path):
    """Units, die area, via definitions and the SPECIALNETS statements of one DEF."""
    found = {"units": None, "die": None, "vias": None, "special": None, "special_count": None}
    section = None
    collected = []
    header = []
    with open(path) as handle:
        for line in handle:
            line = strip_comment(line)
            words = line.split()
            if section:
                if words[:2] == ["END", section]:
                    found["vias" if section == "VIAS" else "special"] = collected
                    section = None
                    if found["special"] is not None and found["vias"] is not None and found["units"] and found["die"]:
                        break
                else:
                    collected.extend(TOKEN.findall(line))
                continue
            if header:
                header.extend(TOKEN.findall(line))
            elif words and words[0] in ("UNITS", "DIEAREA"):
                header = TOKEN.findall(line)
            elif words and words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
                collected = []
                if section == "SPECIALNETS":
                    if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(f"SPECIALNETS header not understood: {line.strip()}")
                    found["special_count"] = int(words[1])
                continue
            if header and header[-1] == ";":
                key = "units" if header[0] == "UNITS" else "die"
                found[key] = " ".join(header[:-1])
                header = []
    if section:
        raise DefError(f"no END {section}")
    if found["special"] is None:
        raise DefError("no SPECIALNETS section")
    if found["units"] is None:
        raise DefError("no UNITS statement")
    if found["die"] is None:
        raise DefError("no DIEAREA statement")
    return found


def via_definitions(tokens):
    vias = {}
    for statement in statements(tokens or []):
        if len(statement) < 2 or statement[0] != "-":
            raise DefError(f"VIAS statement not understood: {' '.join(statement[:8])}")
        name = statement[1]
        layers = None
        if "LAYERS" in statement:
            index = statement.index("LAYERS")
            layers = tuple(statement[index + 1:index + 4])
        vias[name] = (" ".join(statement[2:]), layers)
    return vias


def layer_order(name):
    match = re.fullmatch(r"(met|via)(\d*)", name)
    if not match:
        return (1, name)
    number = int(match.group(2) or 1)
    return (0, 2 * number + (1 if match.group(1) == "via" else 0))


class Net:
    def __init__(self, name):
        self.name = name
        self.use = None
        self.elements = Counter()
        self.via_names = set()


def parse_point(tokens, position, previous, net):
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"point not understood in {net}: ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values):
        if value == "*" and axis < 2 and previous:
            point.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            point.append(int(value))
        else:
            raise DefError(f"point not understood in {net}: ( {' '.join(values)} )")
    return tuple(point), end + 1


def wire_points(points):
    reverse = tuple(reversed(points))
    return min(tuple(points), reverse)


def parse_path(tokens, position, net, vias):
    """One routed path from its layer name; wires and vias go into net.elements."""
    if position + 1 >= len(tokens):
        raise DefError(f"path cut short in {net.name}")
    layer = tokens[position]
    width = tokens[position + 1]
    if not width.isdigit():
        raise DefError(f"path width not understood in {net.name}: {layer} {width}")
    position += 2
    shape = ""
    if tokens[position:position + 2] == ["+", "SHAPE"]:
        shape = tokens[position + 2]
        position += 3
    if position < len(tokens) and tokens[position] == "+":
        raise DefError(f"{net.name}: {' '.join(tokens[position:position + 2])} inside a path not understood")
    pending = []
    points = 0
    while position < len(tokens) and tokens[position] not in ("NEW", "+"):
        token = tokens[position]
        if token == "(":
            point, position = parse_point(tokens, position, pending[-1] if pending else None, net.name)
            pending.append(point)
            points += 1
            continue
        if not pending:
            raise DefError(f"via {token} without a point in {net.name}")
        if token not in vias:
            raise DefError(f"via {token} of {net.name} is not in the VIAS section")
        layers = vias[token][1]
        if not layers or layer not in (layers[0], layers[2]):
            raise DefError(f"via {token} of {net.name} does not join {layer}")
        if len(pending) > 1:
            net.elements[(layer, (width, shape, wire_points(pending), ""))] += 1
        net.elements[(layers[1], (width, shape, (pending[-1],), token))] += 1
        net.via_names.add(token)
        layer = layers[2] if layer == layers[0] else layers[0]
        pending = [pending[-1]]
        position += 1
        following = tokens[position] if position < len(tokens) else "+"
        if following not in ("(", "NEW", "+"):
            raise DefError(f"via {token} of {net.name} is followed by {following}, which is not understood")
        if following == "(":
            continue
        pending = []
    if not points:
        raise DefError(f"path without points in {net.name}: {layer} {width}")
    if pending:
        net.elements[(layer, (width, shape, wire_points(pending), ""))] += 1
    return position


def parse_net(statement, vias):
    if len(statement) < 2 or statement[0] != "-":
        raise DefError(f"SPECIALNETS statement not understood: {' '.join(statement[:8])}")
    net = Net(statement[1])
    position = 2

    # Connection list, which new cells may extend
    while position < len(statement) and statement[position] == "(":
        end = statement.index(")", position)
        item = statement[position + 1:end]
        if len(item) != 2 and item[2:] != ["+", "SYNTHESIZED"]:
            raise DefError(f"{net.name}: connection ( {' '.join(item[:6])} ) not understood")
        position = end + 1

    while position < len(statement):
        if statement[position] != "+" or position + 1 >= len(statement):
            raise DefError(f"{net.name}: {' '.join(statement[position:position + 6])} not understood")
        keyword = statement[position + 1]
        if keyword == "USE":
            net.use = statement[position + 2]
            position += 3
        elif keyword in PATH_STATUSES:
            position = parse_path(statement, position + 2, net, vias)
            while position < len(statement) and statement[position] == "NEW":
                position = parse_path(statement, position + 1, net, vias)
        else:
            raise DefError(f"{net.name}: + {keyword} not understood")
    return net


def supply_grid(path):
    try:
        return supply_nets(path)
    except DefError as error:
        raise DefError(f"{path}: {error}") from None


def supply_nets(path):
    found = read_def(path)
    vias = via_definitions(found["vias"])
    nets = {}
    count = 0
    for statement in statements(found["special"]):
        net = parse_net(statement, vias)
        count += 1
        if net.name in nets:
            raise DefError(f"net {net.name} appears twice in SPECIALNETS")
        nets[net.name] = net
    if count != found["special_count"]:
        raise DefError(f"SPECIALNETS announces {found['special_count']} nets and holds {count}")
    supplies = {name: net for name, net in nets.items() if net.use in SUPPLY_USES}
    if not supplies:
        raise DefError("no USE POWER or USE GROUND net in SPECIALNETS")
    return found, vias, supplies


def describe(net, layer, element):
    width, shape, points, via = element
    text = " ".join("( " + " ".join(str(value) for value in point) + " )" for point in points)
    return f"{net} {layer} width {width} {shape or '-'} {text}{' ' + via if via else ''}"


def compare(base_path, eco_path):
    base_def, base_vias, base_nets = supply_grid(base_path)
    eco_def, eco_vias, eco_nets = supply_grid(eco_path)
    lines = [f"supply grid of {eco_path} against {base_path}"]
    faults = []

    for key, label in (("units", "DEF units"), ("die", "die areas")):
        if base_def[key] != eco_def[key]:
            lines.append(f"{label} differ: base {base_def[key]}, ECO {eco_def[key]}")
            faults.append(label)

    base_uses = {name: net.use for name, net in base_nets.items()}
    eco_uses = {name: net.use for name, net in eco_nets.items()}
    if base_uses != eco_uses:
        show = lambda uses: ", ".join(f"{name} {use}" for name, use in sorted(uses.items()))
        lines.append(f"supply nets differ: base {show(base_uses)}; ECO {show(eco_uses)}")
        faults.append("supply nets")

    used_vias = set()
    for net in list(base_nets.values()) + list(eco_nets.values()):
        used_vias |= net.via_names
    for name in sorted(used_vias):
        if base_vias.get(name, (None,))[0] != eco_vias.get(name, (None,))[0]:
            lines.append(f"via definition differs: {name}")
            faults.append(f"via {name}")

    differing = []
    total = 0
    for name in sorted(set(base_nets) | set(eco_nets)):
        base_elements = base_nets[name].elements if name in base_nets else Counter()
        eco_elements = eco_nets[name].elements if name in eco_nets else Counter()
        layers = sorted({layer for layer, _ in base_elements} | {layer for layer, _ in eco_elements}, key=layer_order)
        for layer in layers:
            old = Counter({element: count for (where, element), count in base_elements.items() if where == layer})
            new = Counter({element: count for (where, element), count in eco_elements.items() if where == layer})
            missing = old - new
            extra = new - old
            total += sum(old.values())
            lines.append(f"{name:8s} {layer:6s} base {sum(old.values()):7d}  ECO {sum(new.values()):7d}  "
                         f"missing {sum(missing.values()):5d}  extra {sum(extra.values()):5d}")
            if missing or extra:
                faults.append(f"{name} {layer} ({sum(missing.values())} missing, {sum(extra.values())} extra)")
                differing += [("only in base", name, layer, element) for element in sorted(missing.elements())]
                differing += [("only in ECO", name, layer, element) for element in sorted(extra.elements())]

    for side, name, layer, element in differing[:SHOWN_ELEMENTS]:
        lines.append(f"  {side}: {describe(name, layer, element)}")
    if len(differing) > SHOWN_ELEMENTS:
        lines.append(f"  and {len(differing) - SHOWN_ELEMENTS} more differing elements")

    if faults:
        lines.append(f"FAIL: supply grid differs on {', '.join(faults)}")
    else:
        lines.append(f"PASS: supply grid equal to the base's ({', '.join(sorted(base_nets))}; {total} elements)")
    return lines, 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO revision")
    args = parser.parse_args()
    lines, status = compare(args.base, args.eco)
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"FAIL: the supply grid check could not run: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL: the supply grid check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
