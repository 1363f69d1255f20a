"""Check the hand-off views of the block against its netlist and layout."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CLOCKS = ("core_clk", "det_clk")
CHECK_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
EDGE_TYPES = ("rising_edge", "falling_edge")


def netlist_ports_and_nets(path, top):
    """Ports as {bit name: direction}, and the nets of the top module that
    join two or more pins (a port counts as one)."""
    ports = {}
    nets = set()
    pins = {}
    connection = re.compile(r"\.\w+\(\s*(\\\S+|[^()\s]+)\s*\)")
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[^\s;]+)\s*;")
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        for name in connection.findall(line):
            name = name.lstrip("\\")
            pins[name] = pins.get(name, 0) + 1
        match = declaration.match(line)
        if not match:
            continue
        kind, high, low, name = match.groups()
        name = name.lstrip("\\")
        if high is None:
            bits = [name]
        else:
            step = 1 if int(high) >= int(low) else -1
            bits = [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
        nets.update(bits)
        if kind != "wire":
            for bit in bits:
                ports[bit] = kind
    if not ports or not pins:
        raise SystemExit(f"check_views: no ports or no cells of {top} in {path}")
    joined = {net for net in nets if pins.get(net, 0) + (net in ports) >= 2}
    return ports, joined


def die_area(def_path):
    """DEF units per um and the die as (x0, y0, x1, y1) in DEF units."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    break
                return units, tuple(numbers)
    raise SystemExit(f"check_views: no DIEAREA with units in {def_path}")


def union_area(rects):
    """Area covered by (x0, y0, x1, y1) rectangles, overlaps counted once."""
    area = 0
    heights = sorted({y for rect in rects for y in (rect[1], rect[3])})
    for low, high in zip(heights, heights[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high)
        covered = 0
        end = None
        for start, stop in spans:
            if end is None or start > end:
                covered += stop - start
                end = stop
            elif stop > end:
                covered += stop - end
                end = stop
        area += covered * (high - low)
    return area


def def_via_plates(lines, layer):
    """{via: [rect relative to its origin]} for the DEF's own vias with a shape on layer."""
    plates = {}
    text = " ".join(lines)
    for name, body in re.findall(r"-\s+(\S+)\s+(.*?);", text):
        shapes = [tuple(int(value) for value in box)
                  for box in re.findall(rf"\+\s*RECT\s+{layer}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        if rule and layer in rule.groups():
            numbers = {}
            for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("ORIGIN", 2), ("OFFSET", 4)):
                found = re.search(rf"\+\s*{key}((?:\s+-?\d+){{{count}}})", body)
                if found:
                    numbers[key] = [int(value) for value in found.group(1).split()]
            if "PATTERN" in body or any(key not in numbers for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")):
                raise SystemExit(f"check_views: can't read the shape of via {name} in the DEF")
            rows, columns = numbers.get("ROWCOL", [1, 1])
            top = rule.group(2) == layer
            enclosure_x, enclosure_y = numbers["ENCLOSURE"][2:] if top else numbers["ENCLOSURE"][:2]
            offset_x, offset_y = (numbers.get("OFFSET", [0, 0, 0, 0])[2:] if top else numbers.get("OFFSET", [0, 0])[:2])
            origin_x, origin_y = numbers.get("ORIGIN", [0, 0])
            half_width = (columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0]) / 2 + enclosure_x
            half_height = (rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]) / 2 + enclosure_y
            center_x = origin_x + offset_x
            center_y = origin_y + offset_y
            shapes.append((center_x - half_width, center_y - half_height, center_x + half_width, center_y + half_height))
        if shapes:
            plates[name] = shapes
    return plates


def def_special_shapes(def_path, layer):
    """Rectangles of the special wiring on layer, in DEF units: wires with
    flush ends, their vias' plates and RECT shapes."""
    sections = {"VIAS": [], "SPECIALNETS": []}
    section = None
    with open(def_path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in sections:
                section = word
                continue
            if word == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            if section:
                sections[section].append(line.strip())
    if not sections["SPECIALNETS"]:
        raise SystemExit(f"check_views: no special wiring in {def_path}")
    plates = def_via_plates(sections["VIAS"], layer)
    rects = []
    text = " ".join(sections["SPECIALNETS"])
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
    for kind, segment in re.findall(r"\b(ROUTED|NEW|FIXED|COVER|SHIELD)\s+(.*?)(?=\+\s*(?:ROUTED|FIXED|COVER|SHIELD|USE|SOURCE|WEIGHT|PROPERTY|RECT|POLYGON|VIA)\b|\bNEW\b|;)", text):
        tokens = segment.split()
        if kind == "SHIELD":
            tokens = tokens[1:]
        if len(tokens) < 2:
            continue
        wire_layer, width = tokens[0], int(tokens[1])
        last = None
        body = re.sub(r"\+\s*(SHAPE|MASK|STYLE)\s+\S+", " ", " ".join(tokens[2:]))
        for match in re.finditer(point + r"|(\S+)", body):
            x, y, extension, via = match.groups()
            if via is not None:
                if via in plates and last:
                    rects += [(last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]) for box in plates[via]]
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last and wire_layer == layer:
                half = width // 2
                grow = int(extension) if extension else 0
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                if y0 == y1:
                    rects.append((x0 - grow, y0 - half, x1 + grow, y1 + half))
                else:
                    rects.append((x0 - half, y0 - grow, x1 + half, y1 + grow))
            last = (x, y)
    for box in re.findall(rf"\+\s*RECT\s+{layer}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        rects.append(tuple(int(value) for value in box))
    if re.search(rf"\+\s*POLYGON\s+{layer}\b", text):
        raise SystemExit(f"check_views: can't read the {layer} polygons of the special wiring in {def_path}")
    return rects


def check_lef(path, top, ports, die, faults):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.M | re.S)
    if not macro:
        faults.append(f"lef: no MACRO {top}")
        return
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        faults.append("lef: no SIZE")
    elif abs(float(size.group(1)) - die[0]) > 0.001 or abs(float(size.group(2)) - die[1]) > 0.001:
        faults.append(f"lef: SIZE {size.group(1)} BY {size.group(2)}, die {die[0]} by {die[1]}")

    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        layers = set(re.findall(r"^\s*LAYER (\w+) ;\s*\n\s*RECT", pin, re.M))
        pins[name] = (direction.group(1).lower() if direction else "", layers)
    for port, direction in sorted(ports.items()):
        if port not in pins:
            faults.append(f"lef: no pin {port}")
        elif not pins[port][1]:
            faults.append(f"lef: pin {port} has no shape on a layer")
        elif pins[port][0] != direction:
            faults.append(f"lef: pin {port} is {pins[port][0]}, netlist {direction}")
    return {port: pins[port][1] for port in ports if port in pins}


def lef_pin_shapes(path, top):
    """Each pin's direction, use and port shapes, as text without spacing.
    Antenna figures describe the wiring inside and are left out."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"check_views: no MACRO {top} in {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", macro.group(1), re.M | re.S):
        kept = [line for line in pin.splitlines() if not line.strip().startswith("ANTENNA")]
        pins[name] = " ".join(" ".join(kept).split())
    if not size or not pins:
        raise SystemExit(f"check_views: can't read the size and pins of {top} in {path}")
    return size.groups(), pins


def check_same_pins(path, reference, top, faults):
    """A grade that drops into another's place must have its outline and
    every pin shape exactly."""
    size, pins = lef_pin_shapes(path, top)
    reference_size, reference_pins = lef_pin_shapes(reference, top)
    if size != reference_size:
        faults.append(f"lef: SIZE {' BY '.join(size)} differs from {' BY '.join(reference_size)} in {reference}")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins or name not in reference_pins:
            faults.append(f"lef: pin {name} is in only one of {path} and {reference}")
        elif pins[name] != reference_pins[name]:
            faults.append(f"lef: pin {name} differs from {reference}")
    print(f"check_views: {len(pins)} pins compared with {reference}")


def check_pin_table(path, table, top, faults):
    """An abstract with its own pin table must carry every pin of the table
    at its layer and shape, and no other."""
    _, pins = lef_pin_shapes(path, top)
    try:
        text = Path(table).read_text()
    except OSError as error:
        raise SystemExit(f"check_views: can't read {table}: {error}")
    units = re.search(r"\((\d+) a micron\)", text)
    if not units:
        raise SystemExit(f"check_views: {table} does not give its units")
    wanted = {}
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"check_views: unreadable line in {table}: {line}")
        wanted[fields[0]] = (fields[1], tuple(int(v) for v in fields[2:]))
    scale = int(units.group(1))
    compared = 0
    pins = {name: pin for name, pin in pins.items() if "USE POWER" not in pin and "USE GROUND" not in pin}
    for name in sorted(set(pins) | set(wanted)):
        if name not in wanted:
            faults.append(f"lef: pin {name} is not in {table}")
            continue
        if name not in pins:
            faults.append(f"lef: pin {name} of {table} is missing")
            continue
        shapes = re.findall(r"LAYER (\S+) ; RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pins[name])
        found = [(layer, tuple(round(float(v) * scale) for v in box)) for layer, *box in shapes]
        if found != [wanted[name]]:
            faults.append(f"lef: pin {name} differs from {table}")
        compared += 1
    print(f"check_views: {compared} pins compared with {table}")


def lef_obstruction(path, top, layer, units):
    """Rectangles of the macro's obstruction on layer, in DEF units from the
    macro's origin."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.M | re.S)
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", macro.group(1) if macro else "", re.M | re.S)
    if not obstruction:
        return []
    rects = []
    current = None
    for line in obstruction.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            x0, y0, x1, y1 = (round(float(value) * units) for value in words[-4:])
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[:1] == ["POLYGON"] and current == layer:
            raise SystemExit(f"check_views: can't read the {layer} polygon in the obstruction of {path}")
    return rects


def check_met5(lef_path, def_path, top, units, die, faults):
    """The abstract's met5 obstruction must be the block's own met5 supply
    wiring, which leaves the rest of met5 to the chip."""
    x0, y0, x1, y1 = die
    outline = (x1 - x0) * (y1 - y0)
    straps = [(a - x0, b - y0, c - x0, d - y0) for a, b, c, d in def_special_shapes(def_path, "met5")]
    if not straps:
        faults.append("def: no met5 special wiring, so the block has no supply pins on met5")
        return
    obstruction = lef_obstruction(lef_path, top, "met5", units)
    strap_share = union_area(straps) / outline
    obstruction_share = union_area(obstruction) / outline if obstruction else 0.0
    outside = (union_area(straps + obstruction) - union_area(obstruction)) / outline if obstruction else strap_share
    print(f"check_views: met5 obstruction {100 * obstruction_share:.1f}% of the block,"
          f" met5 special wiring {100 * strap_share:.1f}% ({len(obstruction)} and {len(straps)} shapes)")
    if obstruction_share > 0.999:
        faults.append(f"lef: met5 obstruction covers the whole outline ({100 * obstruction_share:.1f}%)")
    if abs(obstruction_share - strap_share) > 0.002:
        faults.append(f"lef: met5 obstruction covers {100 * obstruction_share:.1f}% of the block,"
                      f" the met5 special wiring {100 * strap_share:.1f}%")
    if outside > 0.002:
        faults.append(f"lef: {100 * outside:.1f}% of the block's area has met5 special wiring outside the obstruction")
    if obstruction_share > 0.2:
        faults.append(f"lef: met5 obstruction covers more than a fifth of the block ({100 * obstruction_share:.1f}%)")


def liberty_pins(path, top):
    """{pin: [(related pin, timing type, first cell_rise or rise_constraint value)]} of the cell."""
    pins = {}
    pin = None
    timing = None
    depth = 0
    pin_depth = None
    in_cell = False
    want_value = False
    for line in open(path):
        stripped = line.strip()
        if not in_cell:
            if re.match(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)', stripped):
                in_cell = True
                depth = 0
            else:
                continue
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin = match.group(1)
            pins.setdefault(pin, [])
            pin_depth = depth
        elif pin and stripped.startswith(("timing()", "timing ()")):
            timing = {"related": None, "type": "combinational", "rise": None}
            pins[pin].append(timing)
        elif timing is not None:
            related = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
            kind = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if related:
                timing["related"] = related.group(1)
            elif kind:
                timing["type"] = kind.group(1)
            elif stripped.startswith(("cell_rise", "rise_constraint")) and timing["rise"] is None:
                want_value = True
            elif want_value and stripped.startswith("values"):
                timing["rise"] = float(re.search(r'"\s*([-\d.eE+]+)', stripped).group(1))
                want_value = False
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
            timing = None
        if in_cell and depth < 0:
            break
    if not pins:
        raise SystemExit(f"check_views: no cell {top} with pins in {path}")
    return pins


def clocked_ports(sdc_path):
    """Ports that the constraints give a delay against a clock."""
    ports = set()
    for line in open(sdc_path):
        if line.startswith(("set_input_delay", "set_output_delay")) and "-clock" in line:
            ports.update(re.findall(r"get_ports \{([^}]+)\}", line))
    if not ports:
        raise SystemExit(f"check_views: no port delays in {sdc_path}")
    return ports


def check_liberty(path, top, ports, clocked, constant, faults):
    pins = liberty_pins(path, top)
    name = Path(path).name
    for port, direction in sorted(ports.items()):
        if port not in pins:
            faults.append(f"{name}: no pin {port}")
            continue
        if port not in clocked or any(fnmatch.fnmatchcase(port, pattern) for pattern in constant):
            continue
        types = {arc["type"] for arc in pins[port] if arc["related"] in CLOCKS}
        if direction == "input" and not {"setup_rising", "setup_falling"} & types:
            faults.append(f"{name}: input {port} has no setup arc to a clock")
        if direction == "input" and not {"hold_rising", "hold_falling"} & types:
            faults.append(f"{name}: input {port} has no hold arc to a clock")
        if direction == "output" and not set(EDGE_TYPES) & types:
            faults.append(f"{name}: output {port} has no clock-to-output arc")
    # Slowest clock-to-output rise at the smallest slew and load, by output
    return {port: max(arc["rise"] for arc in arcs if arc["type"] in EDGE_TYPES and arc["rise"] is not None)
            for port, arcs in pins.items()
            if any(arc["type"] in EDGE_TYPES and arc["rise"] is not None for arc in arcs)}


def check_corner_order(delays, faults):
    """delays is [(name, {output: ns})] from fast to slow."""
    shared = set.intersection(*(set(table) for _, table in delays))
    if not shared:
        faults.append("lib: no clock-to-output arc in every corner")
        return
    unordered = []
    for port in sorted(shared):
        values = [table[port] for _, table in delays]
        if not all(a < b for a, b in zip(values, values[1:])):
            unordered.append(port)
    if unordered:
        port = unordered[0]
        order = ", ".join(f"{name} {table[port]:.3f}" for name, table in delays)
        faults.append(f"lib: {len(unordered)} output(s) with clock-to-output not rising from fast to slow,"
                      f" such as {port} ({order})")
    example = sorted(shared)[0]
    print("check_views: clock-to-output of " + example + ": "
          + ", ".join(f"{name} {table[example]:.3f} ns" for name, table in delays))


def clock_uncertainty(sdc_path):
    """The largest setup and hold uncertainty that the constraints set."""
    found = {"setup": 0.0, "hold": 0.0}
    for line in open(sdc_path):
        match = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)", line)
        if match:
            found[match.group(1)] = max(found[match.group(1)], float(match.group(2)))
    return found


def check_timer(lib_path, timer_path, top, uncertainty, faults):
    """The slow view's port checks, clock-to-output and least periods against
    the timer's own figures on the routed design with the same constraints.
    Checks and periods must carry the derates and no clock uncertainty. The
    timer writes clock-to-output arcs without derates."""
    pins = liberty_pins(lib_path, top)
    name = Path(lib_path).name
    rows = [line.split() for line in open(timer_path) if line.strip() and not line.startswith("#")]
    if len(rows) < 4 or any(len(row) != 5 for row in rows):
        raise SystemExit(f"check_views: can't read the timer's figures in {timer_path}")
    arc_types = {"setup": ("setup_rising",), "hold": ("hold_rising",),
                 "clock_to_output": EDGE_TYPES, "min_period": ("minimum_period",)}
    margins = {"setup": 0.002, "hold": 0.002, "clock_to_output": 0.010, "min_period": 0.006}
    uncertainty_kind = {"setup": "setup", "hold": "hold", "min_period": "setup"}
    for check, pin, clock, derated, underated in rows:
        if check not in arc_types:
            raise SystemExit(f"check_views: unknown check {check} in {timer_path}")
        values = [arc["rise"] for arc in pins.get(pin, [])
                  if arc["related"] == clock and arc["type"] in arc_types[check] and arc["rise"] is not None]
        if not values:
            faults.append(f"{name}: no {check} arc of {pin} to {clock}")
            continue
        view = max(values)
        timer = float(underated if check == "clock_to_output" else derated)
        difference = view - timer
        kind = uncertainty_kind.get(check)
        added = uncertainty[kind] if kind else 0.0
        basis = "without derates" if check == "clock_to_output" else f"with derates, {float(underated):.3f} without"
        print(f"check_views: {check} {pin} ({clock}): view {view:.3f} ns, timer {timer:.3f} ns {basis},"
              f" difference {difference:+.3f} ns" + (f", block uncertainty {added:.3f} ns not counted" if kind else ""))
        if abs(difference) <= margins[check]:
            continue
        if added and abs(difference - added) <= margins[check]:
            faults.append(f"{name}: {check} of {pin} carries the block's {added:.3f} ns {kind} clock uncertainty"
                          f" (view {view:.3f} ns, timer {timer:.3f} ns)")
        else:
            faults.append(f"{name}: {check} of {pin} is {view:.3f} ns, the timer's {timer:.3f} ns")


def check_spef(path, top, nets, faults):
    names = {}
    annotated = set()
    design = None
    section = None
    for line in open(path):
        if line.startswith("*DESIGN "):
            design = line.split('"')[1]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            key = line.split()[1]
            annotated.add(names.get(key, key).replace("\\", ""))
        elif section == "map" and re.match(r"\*\d+\s", line):
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif line.startswith("*") and not line.startswith("*D_NET"):
            section = None if section == "map" else section
    name = Path(path).name
    if design != top:
        faults.append(f"{name}: design {design}, not {top}")
    missing = sorted(nets - annotated)
    if missing:
        faults.append(f"{name}: {len(missing)} net(s) without parasitics, such as {' '.join(missing[:5])}")
    return len(annotated)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="sdl_top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True, help="handed-off functional constraints")
    parser.add_argument("--lib", nargs=3, required=True, metavar=("FAST", "TYPICAL", "SLOW"))
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="the timer's figures behind the slow timing view")
    parser.add_argument("--constant", nargs="*", default=[], metavar="PORT",
                        help="ports that the mode's case analysis holds constant, as glob patterns")
    parser.add_argument("--same-pins", metavar="LEF",
                        help="abstract whose outline and pin shapes the LEF must equal")
    parser.add_argument("--pin-table", metavar="TABLE",
                        help="pin table whose shapes the LEF's pins must equal")
    args = parser.parse_args()

    for path in [args.netlist, args.def_file, args.lef, args.sdc, *args.lib, *args.spef, args.timer]:
        if not Path(path).is_file():
            raise SystemExit(f"check_views: missing {path}")

    faults = []
    ports, nets = netlist_ports_and_nets(args.netlist, args.top)
    units, outline = die_area(args.def_file)
    die = ((outline[2] - outline[0]) / units, (outline[3] - outline[1]) / units)
    layers = check_lef(args.lef, args.top, ports, die, faults) or {}
    used = sorted({layer for pin_layers in layers.values() for layer in pin_layers})
    print(f"check_views: {len(ports)} ports, die {die[0]} x {die[1]} um, pin layers {' '.join(used)}")
    check_met5(args.lef, args.def_file, args.top, units, outline, faults)
    if args.same_pins:
        if not Path(args.same_pins).is_file():
            raise SystemExit(f"check_views: missing {args.same_pins}")
        check_same_pins(args.lef, args.same_pins, args.top, faults)
    if args.pin_table:
        check_pin_table(args.lef, args.pin_table, args.top, faults)

    clocked = clocked_ports(args.sdc)
    delays = []
    for path in args.lib:
        delays.append((Path(path).stem, check_liberty(path, args.top, ports, clocked, args.constant, faults)))
    check_corner_order(delays, faults)
    check_timer(args.lib[2], args.timer, args.top, clock_uncertainty(args.sdc), faults)

    for path in args.spef:
        count = check_spef(path, args.top, nets, faults)
        print(f"check_views: {Path(path).name} annotates {count} nets of {len(nets)}")

    for fault in faults[:40]:
        print(f"check_views: FAIL {fault}")
    if len(faults) > 40:
        print(f"check_views: FAIL and {len(faults) - 40} more")
    if faults:
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
