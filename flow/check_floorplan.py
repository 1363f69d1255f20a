#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan targets."""
import argparse
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach group {design kit floorplan pins route pdn place scan spares} {\n"
        "  foreach key [lsort [array names $group]] {\n"
        "    puts \"$group\\t$key\\t[string map {\\n { }} [set ${group}($key)]]\"\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = defaultdict(dict)
    for line in result.stdout.splitlines():
        group, key, value = line.split("\t", 2)
        settings[group][key] = value
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INOUT"
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(float), "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append((site, x, y, count_x * step_x, count_y))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    design["blockages"] = [tuple(int(value) for value in box) for box in re.findall(
        r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": None, "halo": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = (int(words[i + 2]), int(words[i + 3]))
                component["orient"] = words[i + 5]
            elif word == "HALO":
                component["halo"] = tuple(int(value) for value in words[i + 1:i + 5])
        design["components"][words[1]] = component
    design["regions"] = {}
    for words in statements(section("REGIONS")):
        if words[0] == "-" and len(words) >= 10:
            design["regions"][words[1]] = tuple(int(words[i]) for i in (3, 4, 7, 8))
    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "direction": None, "shapes": []}
        layer = None
        rect = None
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "LAYER":
                layer = words[i + 1]
                rect = [int(words[i + 3]), int(words[i + 4]), int(words[i + 7]), int(words[i + 8])]
            elif word in ("PLACED", "FIXED") and layer:
                x, y = int(words[i + 2]), int(words[i + 3])
                pin["shapes"].append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
        design["pins"][words[1]] = pin
    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        connections = []
        layers = set()
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                layers.add(words[j + 1])
        design["nets"][words[1]] = {"connections": connections, "layers": layers}
    for words in statements(section("SPECIALNETS")):
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 5 < len(words) and words[j + 2].isdigit():
                layer, width = words[j + 1], int(words[j + 2])
                if width == 0 or words[j + 3:j + 5] != ["+", "SHAPE"] or words[j + 5] not in ("STRIPE", "FOLLOWPIN", "RING"):
                    continue
                points = []
                k = j + 3
                while k < len(words) and words[k] not in ("NEW",):
                    if words[k] == "(":
                        points.append(words[k + 1:k + 3])
                        k += 4
                    else:
                        k += 1
                length = 0
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                design["special_layers"][layer] += width * length
    return design


def read_pin_table(path):
    """Pin shapes of a table: name layer x_low y_low x_high y_high in database units."""
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"check_floorplan: unreadable line in {path}: {line.strip()}")
            table[fields[0]] = (fields[1], *(int(v) for v in fields[2:]))
    if not table:
        raise SystemExit(f"check_floorplan: no pins in {path}")
    return table


def glob_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="legalized placement")
    parser.add_argument("--gpl-def", required=True, help="global placement")
    parser.add_argument("--scan-def", help="placement as the spare cells were placed (after stitching)")
    parser.add_argument("--spare-list", help="CSV of the spare cells to write")
    parser.add_argument("--layout-name", default="base", help="the layout that the spare list names")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/sdl.limits.toml")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = settings["kit"]
    floorplan = settings["floorplan"]
    pins = settings["pins"]
    scan = settings["scan"]
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    lefs = [kit["tech_lef"], kit["cell_lef"]] + [f"{kit['macro_views']}/{sram}.lef" for sram in kit["srams"].split()]
    cells = read_lef(lefs)
    gpl = read_def(args.gpl_def)
    placed = read_def(args.placed)
    check = Check()
    dbu = placed["dbu"]

    def um(value):
        return value / dbu

    def area_of(component):
        width, height = cells[component["master"]]["size"]
        return width * height

    def row_boxes(rows):
        boxes = []
        for site, x, y, width, count in rows:
            site_width, site_height = cells[site]["size"]
            boxes.append((x, y, x + max(width, round(site_width * dbu)), y + count * round(site_height * dbu)))
        return boxes

    # Outline
    rows = row_boxes(placed["rows"])
    check.item("rows", bool(rows), f"{len(rows)} rows")
    if not rows:
        return 1
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_width, core_height = um(core[2] - core[0]), um(core[3] - core[1])
    die = placed["die"]
    aspect = core_width / core_height
    target_aspect = float(floorplan["aspect"])
    check.item("aspect", abs(aspect / target_aspect - 1) <= 0.01 and core_width > core_height,
               f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1 against {target_aspect}:1, long side east-west")
    margins = [um(core[0] - die[0]), um(core[1] - die[1]), um(die[2] - core[2]), um(die[3] - core[3])]
    die_margin = float(floorplan["die_margin"])
    check.item("die margin", all(abs(m - die_margin) <= 1.0 for m in margins),
               "west, south, east, north " + ", ".join(f"{m:.2f}" for m in margins) + f" um against {die_margin}")

    # Outline against the specification's die-area goal and the settings
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    die_area = um(die[2] - die[0]) * um(die[3] - die[1])
    check.item("die area", len(goals) == 1 and goals[0]["min"] <= die_area <= goals[0]["max"],
               f"{die_area:,.0f} um2 against " + (f"{goals[0]['min']:,} to {goals[0]['max']:,} um2" if goals else "no goal"))
    planned = [float(v) for v in floorplan["core_size"].split()]
    check.item("core size", len(planned) == 2 and abs(core_width - planned[0]) < 0.01 and abs(core_height - planned[1]) < 0.01,
               f"core {core_width:.2f} x {core_height:.2f} um against {' x '.join(f'{v:.2f}' for v in planned) or 'none'} in the settings")

    # Utilization at global placement
    gpl_rows = row_boxes(gpl["rows"])
    gpl_core = (min(r[0] for r in gpl_rows), min(r[1] for r in gpl_rows), max(r[2] for r in gpl_rows), max(r[3] for r in gpl_rows)) if gpl_rows else core
    used = 0.0
    for component in gpl["components"].values():
        master = cells.get(component["master"])
        if master is None:
            check.item("cells", False, f"{component['master']} is in no LEF")
            continue
        if master["class"].startswith("CORE SPACER") or "decap" in component["master"] or "__fill_" in component["master"]:
            continue
        used += area_of(component)
    core_area = um(gpl_core[2] - gpl_core[0]) * um(gpl_core[3] - gpl_core[1])
    utilization = 100 * used / core_area
    target = 100 * float(floorplan["utilization"])
    check.item("utilization", abs(utilization - target) <= 1.0,
               f"{utilization:.2f}% at global placement against {target:g}% within one point")

    # Macros
    components = placed["components"]
    macros = {name: c for name, c in components.items() if cells.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    south_row = floorplan["south_row"].split()
    north_pairs = floorplan["north_row"].split()
    north_row = dict(zip(north_pairs[0::2], north_pairs[1::2]))
    orientation = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    halo = float(floorplan["halo"])
    grid = float(floorplan["sram_grid"])
    top_offset = float(floorplan["sram_top_offset"])
    boxes = {}
    unit_of = {}
    for unit in south_row + list(north_row):
        found = [name for name in macros if re.search(rf"(^|[./]){re.escape(unit)}([./]|$)", name.replace("\\", ""))]
        if len(found) != 1:
            check.item(f"macro {unit}", False, f"{len(found)} macros match")
            continue
        name = found[0]
        unit_of[name] = unit
        macro = macros[name]
        width, height = cells[macro["master"]]["size"]
        x, y = um(macro["placed"][0]), um(macro["placed"][1])
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[unit] = (x, y, x + width, y + height)
        north = unit in north_row
        wanted = orientation[floorplan["north_orient" if north else "south_orient"]]
        check.item(f"macro {unit} orientation", macro["orient"] == wanted,
                   f"{macro['orient']} in the {'north' if north else 'south'} row, {wanted} wanted")
        inset = um(core[3]) - (y + height) if north else y - um(core[1])
        channel = float(floorplan["outer_channel"])
        if channel:
            edge_ok = channel >= halo + 14 and channel <= inset < channel + grid
            wanted_inset = f"a channel of {channel} um, rows of 14 um or more beyond the halo"
        else:
            edge_ok = 0 <= inset < min(halo, grid)
            wanted_inset = f"flush, inside its {halo} um halo"
        check.item(f"macro {unit} edge", edge_ok,
                   f"{inset:.3f} um from the core's {'north' if north else 'south'} edge, {wanted_inset}")
        top = (y + height - top_offset) % grid
        top = min(top, grid - top)
        check.item(f"macro {unit} top edge", top <= 0.25,
                   f"top at {y + height:.3f} um, {top:.3f} um from {top_offset} above a {grid} um grid line")
        macro_halo = [um(value) for value in macro["halo"]] if macro["halo"] else []
        check.item(f"macro {unit} halo", len(macro_halo) == 4 and min(macro_halo) >= halo,
                   f"halo {macro_halo or 'none'} against {halo} um")
    unplaced = [name for name in macros if name not in unit_of]
    check.item("macros", not unplaced, f"{len(macros)} macros, {len(unplaced)} outside the rows {unplaced[:3]}")
    gap = float(floorplan["macro_gap"])
    for row_name, units in (("south", south_row), ("north", list(north_row))):
        placed_units = sorted((boxes[u] for u in units if u in boxes), key=lambda box: box[0])
        gaps = [b[0] - a[2] for a, b in zip(placed_units, placed_units[1:])]
        check.item(f"{row_name} row gaps", all(gap <= g for g in gaps) and (row_name != "south" or all(g < gap + 0.5 for g in gaps)),
                   ", ".join(f"{g:.2f}" for g in gaps) + f" um against {gap}")
    for unit, below in north_row.items():
        if unit in boxes and below in boxes:
            check.item(f"macro {unit} column", abs(boxes[unit][0] - boxes[below][0]) < 0.5,
                       f"west edge {boxes[unit][0]:.2f} um over {below} at {boxes[below][0]:.2f} um")

    # Keep-outs: no cell inside a macro's halo
    inside = []
    for name, component in components.items():
        if name in macros or component["placed"] is None:
            continue
        width, height = cells[component["master"]]["size"]
        x, y = um(component["placed"][0]), um(component["placed"][1])
        for unit, (lx, ly, ux, uy) in boxes.items():
            if x < ux + halo and x + width > lx - halo and y < uy + halo and y + height > ly - halo:
                inside.append(name)
    check.item("keep-outs", not inside, f"{len(inside)} cells inside a macro halo {inside[:3]}")

    # Pins by edge
    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    north_low = min((boxes[u][1] for u in north_row if u in boxes), default=um(core[3]))
    band_low = max((boxes[u][3] for u in south_row if u in boxes), default=um(core[1])) + halo
    band_high = north_low - halo
    groups = [
        ("west_north", "left", [pins["west_layer"]], (north_low, um(die[3]))),
        ("west_middle", "left", [pins["west_layer"]], (band_low, band_high)),
        ("east_north", "right", [pins["east_layer"]], (north_low, um(die[3]))),
        ("east_middle", "right", [pins["east_layer"]], (band_low, band_high)),
        ("south_west", "bottom", pins["south_layers"].split(), None),
        ("south_centre", "bottom", pins["south_layers"].split(), None),
    ]
    chain_patterns = [f"{scan['input']}[{c}]" for c in pins["south_chains"].split()]
    chain_patterns += [f"{scan['output']}[{c}]" for c in pins["south_chains"].split()]
    wanted_edge = {}
    for group, edge, layers, span in groups:
        for pattern in pins[group].split():
            regex = glob_regex(pattern)
            for name in signal_pins:
                if regex.match(name):
                    wanted_edge[name] = (edge, layers, span)
    for name in chain_patterns:
        wanted_edge[name] = ("bottom", pins["south_layers"].split(), None)
    wrong = []
    for name, pin in signal_pins.items():
        if not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        layer, (lx, ly, ux, uy) = pin["shapes"][0]
        edges = []
        if lx <= die[0]:
            edges.append("left")
        if ux >= die[2]:
            edges.append("right")
        if ly <= die[1]:
            edges.append("bottom")
        if uy >= die[3]:
            edges.append("top")
        if name not in wanted_edge:
            wrong.append(f"{name} has no edge in the settings")
            continue
        edge, layers, span = wanted_edge[name]
        middle = um(ly + uy) / 2
        if edges != [edge] or layer not in layers or (span and not span[0] <= middle <= span[1]):
            wrong.append(f"{name} on {edges} {layer} at y {middle:.1f}")
    check.item("pin sides", not wrong, f"{len(signal_pins)} signal pins, {len(wrong)} misplaced {wrong[:4]}")
    # Pins against the table that the floorplan takes them from, and their
    # order along each edge against another table's (a derivative's pins
    # keep the order of the layout that it derives from)
    table_path = pins.get("from_table", "")
    if table_path:
        table = read_pin_table(table_path)
        differ = []
        for name in sorted(set(signal_pins) | set(table)):
            shapes = signal_pins.get(name, {}).get("shapes", [])
            if name not in table or len(shapes) != 1:
                differ.append(name)
                continue
            layer, (lx, ly, ux, uy) = shapes[0]
            if (layer, lx, ly, ux, uy) != table[name]:
                differ.append(name)
        check.item("pin table", not differ,
                   f"{len(signal_pins)} signal pins against {table_path}, {len(differ)} differ {differ[:4]}")
    order_path = pins.get("order_from", "")
    if order_path:
        reference = read_pin_table(order_path)
        reference_die = (max(box[3] for box in reference.values()), max(box[4] for box in reference.values()))

        def edge_order(shapes, width):
            edges = defaultdict(list)
            for name, (layer, lx, ly, ux, uy) in shapes.items():
                edge = "west" if lx <= 0 else "east" if ux >= width else "south"
                position = (ly + uy) if edge != "south" else (lx + ux)
                edges[edge].append((position, name))
            return {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}

        current = {name: (pin["shapes"][0][0], *pin["shapes"][0][1]) for name, pin in signal_pins.items() if pin["shapes"]}
        wanted_order = edge_order(reference, reference_die[0])
        found_order = edge_order(current, die[2])
        moved = [edge for edge in sorted(set(wanted_order) | set(found_order))
                 if wanted_order.get(edge) != found_order.get(edge)]
        check.item("pin order", not moved,
                   f"order along the west, south and east edges against {order_path}, differing on {moved or 'none'}")
    on_top = [name for name, pin in placed["pins"].items() for _, shape in pin["shapes"] if shape[3] >= die[3]]
    check.item("north edge", not on_top, f"{len(on_top)} pins on the north edge {on_top[:3]}")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    layer_number = lambda layer: int(re.sub(r"\D", "", layer) or 0) if layer.startswith("met") else 0
    signal_top = settings["route"]["signal_layers"].split("-")[-1]
    check.item("signal layers", layer_number(signal_top) <= layer_number(top_layer),
               f"settings route signals up to {signal_top}, the limit is {top_layer}")
    high = sorted({layer for pin in signal_pins.values() for layer, _ in pin["shapes"] if layer_number(layer) > layer_number(top_layer)}
                  | {layer for net in placed["nets"].values() for layer in net["layers"] if layer_number(layer) > layer_number(top_layer)})
    check.item("signal wires", not high, f"signal pins and wires above {top_layer}: {high or 'none'}")
    supply_layers = sorted(placed["special_layers"])
    check.item("grid layers", set(supply_layers) <= {"met1", "met4", top_supply} and top_supply in supply_layers,
               f"supply wires on {supply_layers}")
    met5_share = placed["special_layers"].get(top_supply, 0) / ((die[2] - die[0]) * (die[3] - die[1]))
    check.item("met5 share", 0 < met5_share <= 0.2, f"{top_supply} straps cover {100 * met5_share:.1f}% of the die")

    # Scan chains
    loads = defaultdict(list)
    driver = {}
    pin_nets = {}
    net_of = {}
    for net_name, net in placed["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                pin_nets[pin] = net_name
                if placed["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net_name] = ("PIN", pin)
                continue
            net_of[(inst, pin)] = net_name
            master = components.get(inst, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[net_name] = (inst, pin)
            else:
                loads[net_name].append((inst, pin))

    def pins_of(inst):
        return cells[components[inst]["master"]]["pins"]

    def is_buffer(inst):
        signal = {p: d for p, d in pins_of(inst).items() if p not in ("VPWR", "VGND", "VPB", "VNB")}
        return sorted(signal) in (["A", "X"], ["A", "Y"])

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(100):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            if "GCLK" in pins_of(source):
                net = net_of.get((source, "CLK"))
            elif is_buffer(source):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def is_sync_first(inst):
        net = net_of.get((inst, "D"))
        while net is not None and net in driver:
            source, pin = driver[net]
            if source == "PIN":
                return False
            if "SCD" in pins_of(source):
                return clock_of(source) != clock_of(inst)
            if "HI" in pins_of(source) or "LO" in pins_of(source):
                break
            if not is_buffer(source):
                return False
            net = net_of.get((source, "A"))
        return any((inst, pin) in net_of for pin in ("RESET_B", "SET_B"))

    scan_flops = {name for name, c in components.items() if "SCD" in cells.get(c["master"], {}).get("pins", {})}
    plain_flops = [name for name, c in components.items() if re.search(r"__e?df", c["master"])]
    check.item("scan flops", bool(scan_flops) and not plain_flops,
               f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan {plain_flops[:3]}")
    chains = {}
    for chain in [int(c) for c in scan["core_chains"].split()] + [int(scan["det_chain"])]:
        net = pin_nets.get(f"{scan['input']}[{chain}]")
        end = f"{scan['output']}[{chain}]"
        order = []
        fault = None
        while fault is None:
            found = []
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                if pin_nets.get(end) == current:
                    found.append(None)
                for inst, pin in loads[current]:
                    if pin == "SCD":
                        found.append(inst)
                    elif is_buffer(inst):
                        stack.append(net_of.get((inst, "X")) or net_of.get((inst, "Y")))
                    elif components[inst]["master"] == scan["output_gate"] and pin == "A":
                        stack.append(net_of.get((inst, "X")))
            after = order[-1] if order else "the input"
            if len(found) != 1:
                fault = f"{len(found)} scan loads after {after}"
            elif found[0] is None:
                break
            elif found[0] in order:
                fault = f"loops back after {after}"
            else:
                order.append(found[0])
                net = net_of.get((found[0], "Q")) or net_of.get((found[0], "Q_N"))
        if fault:
            check.item(f"scan chain {chain}", False, fault)
            continue
        chains[chain] = order
        clocks = defaultdict(int)
        for inst in order:
            clocks[clock_of(inst)] += 1
        wanted_clock = scan["det_clock"] if chain == int(scan["det_chain"]) else scan["core_clock"]
        ends_on_sync = is_sync_first(order[-1]) if order else False
        check.item(f"scan chain {chain}", list(clocks) == [wanted_clock] and not ends_on_sync,
                   f"{len(order)} registers on {dict(clocks)}, ends at {order[-1] if order else '-'}"
                   + (" (a synchronizer's first stage)" if ends_on_sync else ""))
    in_chains = [inst for order in chains.values() for inst in order]
    missing = scan_flops - set(in_chains)
    check.item("scan coverage", not missing and len(in_chains) == len(set(in_chains)),
               f"{len(set(in_chains))} of {len(scan_flops)} scan flops in chains, {len(in_chains) - len(set(in_chains))} twice")
    core_lengths = [len(chains[int(c)]) for c in scan["core_chains"].split() if int(c) in chains]
    if core_lengths:
        spread = (max(core_lengths) - min(core_lengths)) / min(core_lengths) if min(core_lengths) else math.inf
        check.item("scan balance", spread <= float(scan["balance"]) and len(core_lengths) == len(scan["core_chains"].split()),
                   f"core chains of {min(core_lengths)} to {max(core_lengths)} registers, {100 * spread:.1f}% apart")

    # Scan enable behind a buffer tree
    enable_net = pin_nets.get(scan["enable"])
    fanouts = []
    pending = [enable_net] if enable_net else []
    while pending:
        net = pending.pop()
        fanouts.append(len(loads[net]))
        for inst, pin in loads[net]:
            if is_buffer(inst):
                pending.append(net_of.get((inst, "X")) or net_of.get((inst, "Y")))
    largest = max(fanouts, default=0)
    enable_nets = set()
    pending = [enable_net] if enable_net else []
    while pending:
        net = pending.pop()
        enable_nets.add(net)
        pending += [net_of.get((inst, "X")) or net_of.get((inst, "Y")) for inst, pin in loads[net] if is_buffer(inst)]
    ungated = []
    for chain in [int(c) for c in scan["core_chains"].split()] + [int(scan["det_chain"])]:
        port_net = pin_nets.get(f"{scan['output']}[{chain}]")
        source = driver.get(port_net, (None, None))[0]
        if source is None or source == "PIN" or components[source]["master"] != scan["output_gate"] \
                or net_of.get((source, "B")) not in enable_nets:
            ungated.append(chain)
    check.item("scan outputs gated", not ungated,
               f"{8 - len(ungated)} of 8 scan outputs behind an AND with {scan['enable']}, not: {ungated}")
    check.item("scan enable tree", enable_net is not None and largest <= int(scan["enable_fanout"]),
               f"{len(fanouts)} nets, largest fanout {largest} against {scan['enable_fanout']}")

    # Archive stages beside their pins
    place = settings["place"]
    reach = float(place["archive_reach"])

    def centre(inst):
        component = components[inst]
        width, height = cells[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return um(component["placed"][0]) + width / 2, um(component["placed"][1]) + height / 2

    for port, pin_name in ((place["archive_input"], "D"), (place["archive_output"], "Q")):
        distances = []
        for name, pin in signal_pins.items():
            if not name.startswith(port + "["):
                continue
            net = pin_nets.get(name)
            register = None
            for _ in range(20):
                if net is None:
                    break
                if pin_name == "D":
                    registers = [inst for inst, p in loads[net] if p == "D" and inst in scan_flops]
                    onward = [inst for inst, p in loads[net] if is_buffer(inst)]
                    if registers or len(onward) != 1:
                        register = registers[0] if len(registers) == 1 else None
                        break
                    net = net_of.get((onward[0], "X")) or net_of.get((onward[0], "Y"))
                else:
                    source, source_pin = driver.get(net, (None, None))
                    if source in scan_flops and source_pin == "Q":
                        register = source
                        break
                    if source is None or source == "PIN" or not is_buffer(source):
                        break
                    net = net_of.get((source, "A"))
            if register is None:
                distances.append((math.inf, name))
                continue
            _, (lx, ly, ux, uy) = pin["shapes"][0]
            x, y = centre(register)
            distances.append((abs(x - um(lx + ux) / 2) + abs(y - um(ly + uy) / 2), name))
        worst = max(distances, default=(math.inf, "no pins"))
        check.item(f"{port} stage", bool(distances) and worst[0] <= reach,
                   f"{len(distances)} registers, the farthest {worst[0]:.1f} um from its pin ({worst[1]}) against {reach} um")

    # Spare cells
    spares = settings.get("spares", {})
    if spares.get("place", "0") == "1":
        check_spares(check, settings, cells, placed, gpl, args, components, centre, chains, clock_of, used)

    print(f"{'FAIL' if check.failed else 'PASS'}: {check.failed} of the floorplan and scan items failed")
    return 1 if check.failed else 0


def lattice_nearest(x, y, spacing, x0, y0):
    """Nearest point (Manhattan) of the lattice whose points lie at (x0 + i s, y0 + j s) with i + j even."""
    column = math.floor((x - x0) / spacing)
    row = math.floor((y - y0) / spacing)
    best = None
    for i in range(column - 1, column + 3):
        for j in range(row - 1, row + 3):
            if (i + j) % 2:
                continue
            distance = abs(x0 + i * spacing - x) + abs(y0 + j * spacing - y)
            if best is None or distance < best[0]:
                best = (distance, i, j)
    return best[1], best[2]


def check_spares(check, settings, cells, placed, gpl, args, components, centre, chains, clock_of, used):
    spares = settings["spares"]
    floorplan = settings["floorplan"]
    dbu = placed["dbu"]
    words = spares["group"].split()
    mix = {words[i].replace("sky130_fd_sc_hd__", ""): int(words[i + 1]) for i in range(0, len(words), 2)}
    mix[spares["tie"].replace("sky130_fd_sc_hd__", "")] = 1

    # Groups and their kinds
    groups = defaultdict(list)
    for name, component in components.items():
        match = re.match(r"(spare_\d+)_", name)
        if match:
            groups[match.group(1)].append(name)
    wrong_mix = []
    for group, members in sorted(groups.items()):
        kinds = defaultdict(int)
        for name in members:
            kinds[components[name]["master"].replace("sky130_fd_sc_hd__", "")] += 1
        if dict(kinds) != mix:
            wrong_mix.append(group)
    check.item("spare kinds", bool(groups) and not wrong_mix,
               f"{len(groups)} groups of {sum(mix.values())} cells, {len(wrong_mix)} with another mix {wrong_mix[:3]}")
    spare_area = sum(cells[components[name]["master"]]["size"][0] * cells[components[name]["master"]]["size"][1]
                     for members in groups.values() for name in members)
    gpl_spares = sum(1 for name in gpl["components"] if name.startswith("spare_"))
    macro_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in gpl["components"].values()
                     if cells.get(c["master"], {}).get("class", "").startswith("BLOCK"))
    check.item("spare area", gpl_spares == sum(len(m) for m in groups.values()),
               f"{spare_area:.0f} um2, {100 * spare_area / (used - macro_area):.2f}% of the standard cells and taps; "
               f"{gpl_spares} spare cells counted at global placement")

    # Group places by the rule, from the registers as they stood when the
    # groups were placed
    group_centre = {}
    for group, members in groups.items():
        points = [centre(name) for name in members]
        group_centre[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if args.scan_def:
        scan_design = read_def(args.scan_def)
        rows = scan_design["rows"]
        row_height = round(cells[rows[0][0]]["size"][1] * dbu)
        core_x0 = min(r[1] for r in rows)
        core_x1 = max(r[1] + r[3] for r in rows)
        core_y0 = min(r[2] for r in rows)
        core_y1 = max(r[2] + r[4] * row_height for r in rows)
        middle = (core_y0 + core_y1) // 2
        halo = round(float(floorplan["halo"]) * dbu)
        band_low, band_high = core_y0, core_y1
        macro_boxes = []
        for component in scan_design["components"].values():
            if not cells.get(component["master"], {}).get("class", "").startswith("BLOCK"):
                continue
            width, height = (round(v * dbu) for v in cells[component["master"]]["size"])
            low_x, low = component["placed"]
            macro_boxes.append((low_x - halo, low - halo, low_x + width + halo, low + height + halo))
            if (2 * low + height) // 2 < middle:
                band_low = max(band_low, low + height + halo)
            else:
                band_high = min(band_high, low - halo)

        # Beyond the band, where the settings allow it, a group keeps its
        # place if its box is clear of the outer channels, every halo and
        # the placement blockages between macros
        macro_boxes += scan_design["blockages"]
        beyond_band = spares.get("beyond_band", "0") == "1"
        channel = round(float(floorplan["outer_channel"]) * dbu)
        box_width = round(float(spares["box_width"]) * dbu)
        box_height = int(spares["box_rows"]) * row_height

        def free_box(x, y):
            low_x = x - box_width // 2
            low_y = core_y0 + ((y - box_height // 2 - core_y0 + row_height - 1) // row_height) * row_height
            return low_x, low_y, low_x + box_width, low_y + box_height

        def point_is_free(x, y):
            if not beyond_band:
                return False
            lx, ly, ux, uy = free_box(x, y)
            if lx < core_x0 or ux > core_x1 or ly < core_y0 + channel or uy > core_y1 - channel:
                return False
            return not any(lx < b[2] and ux > b[0] and ly < b[3] and uy > b[1] for b in macro_boxes)
        control_patterns = [glob_regex(p) for p in spares["control_registers"].split()]
        datapath_patterns = [glob_regex(p) for p in spares["datapath_registers"].split()]
        dense_step = round(float(spares["control_spacing"]) * dbu)
        coarse_step = round(float(spares["datapath_spacing"]) * dbu)
        dense = set()
        for name, component in scan_design["components"].items():
            if "SCD" not in cells.get(component["master"], {}).get("pins", {}):
                continue
            plain = name.replace("\\", "")
            if not any(p.match(plain) for p in control_patterns) or any(p.match(plain) for p in datapath_patterns):
                continue
            width, height = (round(v * dbu) for v in cells[component["master"]]["size"])
            x = (2 * component["placed"][0] + width) // 2
            y = (2 * component["placed"][1] + height) // 2
            i, j = lattice_nearest(x, y, dense_step, core_x0, band_low)
            dense.add((core_x0 + i * dense_step, band_low + j * dense_step))
        expected = set(dense)
        coarse_high = core_y1 - channel if beyond_band else band_high
        j = 0
        while band_low + j * coarse_step <= coarse_high:
            i = j % 2
            while core_x0 + i * coarse_step <= core_x1:
                x, y = core_x0 + i * coarse_step, band_low + j * coarse_step
                if (y <= band_high or point_is_free(x, y)) and all(abs(a - x) + abs(b - y) > coarse_step // 2 for a, b in dense):
                    expected.add((x, y))
                i += 2
            j += 1

        # Each group's box, pulled into the band and the core as placed
        wanted_boxes = set()
        for x, y in expected:
            low_x = min(max(x - box_width // 2, core_x0), core_x1 - box_width)
            low_y = core_y0 + ((max(y - box_height // 2, band_low) - core_y0 + row_height - 1) // row_height) * row_height
            if low_y + box_height > band_high:
                low_y = core_y0 + ((band_high - box_height - core_y0) // row_height) * row_height
            if (y < band_low or y > band_high) and point_is_free(x, y):
                low_x, low_y = free_box(x, y)[:2]
            wanted_boxes.add((low_x, low_y, low_x + box_width, low_y + box_height))
        regions = {name: box for name, box in placed["regions"].items() if re.fullmatch(r"spare_\d+", name)}
        boxes = set(regions.values())
        off_rule = sorted(name for name, box in regions.items() if box not in wanted_boxes)
        empty = [name for name in regions if name not in groups]
        check.item("spare rule", not off_rule and boxes == wanted_boxes and len(boxes) == len(regions) and not empty
                   and set(groups) <= set(regions),
                   f"{len(regions)} groups against {len(wanted_boxes)} places of the rule ({len(dense)} dense at "
                   f"{dense_step / dbu:g} um, {len(wanted_boxes) - len(dense)} coarse at {coarse_step / dbu:g} um); "
                   f"{len(off_rule)} off the rule {off_rule[:3]}, {len(wanted_boxes - boxes)} places without a group")
        outside = []
        for group, members in groups.items():
            box = regions.get(group)
            for name in members:
                x, y = components[name]["placed"]
                width, height = (round(v * dbu) for v in cells[components[name]["master"]]["size"])
                if box is None or not (box[0] <= x and x + width <= box[2] and box[1] <= y and y + height <= box[3]):
                    outside.append(name)
        check.item("spares in their boxes", not outside,
                   f"{len(outside)} spare cells outside their group's box {outside[:3]}; band {band_low / dbu:.1f} to {band_high / dbu:.1f} um")

    # Reach of each control register to its nearest group
    reach = float(spares["control_reach"])
    control_patterns = [glob_regex(p) for p in spares["control_registers"].split()]
    datapath_patterns = [glob_regex(p) for p in spares["datapath_registers"].split()]
    far = []
    count = 0
    for name, component in components.items():
        if "SCD" not in cells.get(component["master"], {}).get("pins", {}) or name.startswith("spare_"):
            continue
        plain = name.replace("\\", "")
        if not any(p.match(plain) for p in control_patterns) or any(p.match(plain) for p in datapath_patterns):
            continue
        count += 1
        x, y = centre(name)
        distance = min((abs(gx - x) + abs(gy - y) for gx, gy in group_centre.values()), default=math.inf)
        far.append((distance, plain))
    far.sort(reverse=True)
    beyond = [f for f in far if f[0] > reach]
    check.item("spare reach", count > 0 and not beyond,
               f"{count} control registers, the farthest {far[0][0] if far else math.inf:.1f} um from a group "
               f"({far[0][1] if far else '-'}), {len(beyond)} beyond {reach:g} um")

    # Spare list for the chip
    if args.spare_list:
        chain_of = {inst: chain for chain, order in chains.items() for inst in order}
        with open(args.spare_list, "w") as handle:
            handle.write(f"# Spare cells of the {args.layout_name} layout: written by flow/check_floorplan.py from the placed design\n")
            handle.write("instance,kind,group,x_um,y_um,clock,chain\n")
            for group in sorted(groups):
                for name in sorted(groups[group]):
                    component = components[name]
                    x, y = component["placed"][0] / dbu, component["placed"][1] / dbu
                    kind = component["master"].replace("sky130_fd_sc_hd__", "")
                    clock = clock_of(name) or "" if "SCD" in cells[component["master"]]["pins"] else ""
                    chain = chain_of.get(name, "")
                    handle.write(f"{name},{kind},{group},{x:.2f},{y:.2f},{clock},{chain}\n")
        print(f"spare list: {args.spare_list}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
