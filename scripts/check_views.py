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


def die_size(def_path):
    """Die width and height in um, from the DEF's DIEAREA."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    break
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise SystemExit(f"check_views: no DIEAREA with units in {def_path}")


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


def liberty_pins(path, top):
    """{pin: [(related pin, timing type, first cell_rise value)]} of the cell."""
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
            elif stripped.startswith("cell_rise") and timing["rise"] is None:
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
    parser.add_argument("--constant", nargs="*", default=[], metavar="PORT",
                        help="ports that the mode's case analysis holds constant, as glob patterns")
    args = parser.parse_args()

    for path in [args.netlist, args.def_file, args.lef, args.sdc, *args.lib, *args.spef]:
        if not Path(path).is_file():
            raise SystemExit(f"check_views: missing {path}")

    faults = []
    ports, nets = netlist_ports_and_nets(args.netlist, args.top)
    die = die_size(args.def_file)
    layers = check_lef(args.lef, args.top, ports, die, faults) or {}
    used = sorted({layer for pin_layers in layers.values() for layer in pin_layers})
    print(f"check_views: {len(ports)} ports, die {die[0]} x {die[1]} um, pin layers {' '.join(used)}")

    clocked = clocked_ports(args.sdc)
    delays = []
    for path in args.lib:
        delays.append((Path(path).stem, check_liberty(path, args.top, ports, clocked, args.constant, faults)))
    check_corner_order(delays, faults)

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
