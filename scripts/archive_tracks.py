#!/usr/bin/env python3
"""Routed wiring of the archive bus by layer and floorplan region.

usage: archive_tracks.py 6_final.def [--csv FILE] [--cuts 500,1000] [--bounds SB,ST,NB,NT,W,E]
"""
import argparse
import csv
import os
import re
import sys

import numpy as np

SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_sram_macros/lef")
DIRECTIONS = {"li1": "V", "met1": "H", "met2": "V", "met3": "H", "met4": "V", "met5": "H"}
PITCHES = {"li1": 0.46, "met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92, "met5": 3.4}
VIA_PREFIXES = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
                "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(message):
    print(f"archive_tracks: {message}", file=sys.stderr)
    sys.exit(2)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else None


def macro_sizes(lef_dir, masters):
    sizes = {}
    for master in masters:
        path = os.path.join(lef_dir, master + ".lef")
        try:
            with open(path) as handle:
                match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        except OSError as error:
            fail(f"cannot read macro LEF {path}: {error}")
        if not match:
            fail(f"no SIZE in {path}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


# Regions (the same rules as congestion_map.py)
def floorplan_regions(die, macros, bounds=None):
    """Rectangles per region in DBU; macros are (name, x0, y0, x1, y1)."""
    middle = (die[1] + die[3]) / 2
    south = [m for m in macros if (m[2] + m[4]) / 2 < middle]
    north = [m for m in macros if (m[2] + m[4]) / 2 >= middle]
    if not south or not north:
        fail("the SRAMs do not form a north and a south row")
    if bounds:
        south_bottom, south_top, north_bottom, north_top, west, east = bounds
    else:
        south_bottom = min(m[2] for m in south)
        south_top = max(m[4] for m in south)
        north_bottom = min(m[2] for m in north)
        north_top = max(m[4] for m in north)
        west = min(m[1] for m in macros)
        east = max(m[3] for m in macros)
    regions = {
        "north_channel": [(die[0], north_top, die[2], die[3])],
        "south_channel": [(die[0], die[1], die[2], south_bottom)],
        "band": [(west, south_top, east, north_bottom)],
        "west_end": [(die[0], south_bottom, west, north_top)],
        "east_end": [(east, south_bottom, die[2], north_top)],
        "gaps": [],
        "over_macros": [],
    }
    gaps = {}
    for row, members, bottom, top in (("n", north, north_bottom, north_top), ("s", south, south_bottom, south_top)):
        edges = sorted({west, east} | {m[1] for m in members} | {m[3] for m in members})
        edges = [x for x in edges if west <= x <= east]
        number = 0
        for left, right in zip(edges, edges[1:]):
            covered = sorted((max(m[2], bottom), min(m[4], top)) for m in members if m[1] < right and m[3] > left)
            if not covered:
                number += 1
                gaps[f"gap_{row}{number}"] = [(left, bottom, right, top)]
            y = bottom
            for low, high in covered:
                if low > y:
                    regions["gaps"].append((left, y, right, low))
                regions["over_macros"].append((left, low, right, high))
                y = max(y, high)
            if y < top:
                regions["gaps"].append((left, y, right, top))
    return regions, gaps, (south_bottom, south_top, north_bottom, north_top, west, east)


def read_design(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    nets = section(text, "NETS")
    components = section(text, "COMPONENTS")
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    if nets is None:
        fail(f"{path}: no complete NETS section")
    if components is None:
        fail(f"{path}: no complete COMPONENTS section")
    tracks = {}
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        tracks.setdefault(layer, {})[axis] = int(step)
    via_layers = {}
    vias = section(text, "VIAS") or ""
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias, re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if layers:
            via_layers[name] = layers.groups()
        else:
            metals = sorted({layer for layer in re.findall(r"\+ RECT (\S+)", body) if layer in DIRECTIONS})
            if len(metals) == 2:
                via_layers[name] = tuple(metals)
    return int(units.group(1)), [int(v) for v in die.groups()], nets, components, tracks, via_layers


# Connectivity
def read_connections(nets_text):
    connections = {}
    wiring = {}
    for chunk in re.split(r"^\s*- ", nets_text, flags=re.M)[1:]:
        name, _, rest = chunk.partition(" ")
        plus = re.search(r"\s\+\s", rest)
        header = rest[:plus.start()] if plus else rest
        connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
        wiring[name] = rest[plus.start():] if plus else ""
    return connections, wiring


def one_input_masters(masters, pins_of):
    used = {}
    for instance, pins in pins_of.items():
        used.setdefault(masters.get(instance), set()).update(pins)
    return {master for master, pins in used.items() if pins in ({"A", "X"}, {"A", "Y"})}


class Tracer:
    def __init__(self, connections, masters):
        self.connections = connections
        self.pins_of = {}
        for net, members in connections.items():
            for instance, pin in members:
                if instance != "PIN":
                    self.pins_of.setdefault(instance, {})[pin] = net
        self.buffers = one_input_masters(masters, self.pins_of)
        self.masters = masters

    def is_buffer(self, instance):
        return self.masters.get(instance) in self.buffers

    def buffer_output(self, instance):
        pins = self.pins_of[instance]
        return pins.get("X", pins.get("Y"))

    def forward(self, net, is_target, kept, seen=None):
        """Targets reached from a net through buffers; nets on the way to a target go into kept."""
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.connections.get(net, []):
            if instance == "PIN":
                continue
            if is_target(instance, pin):
                found.append(instance)
            elif pin == "A" and self.is_buffer(instance):
                found += self.forward(self.buffer_output(instance), is_target, kept, seen)
        if found:
            kept.add(net)
        return found

    def backward(self, net, is_source, kept):
        """Register behind a net's buffers, or None."""
        for _ in range(200):
            if net is None:
                return None
            kept.add(net)
            step = None
            for instance, pin in self.connections.get(net, []):
                if instance == "PIN":
                    continue
                if is_source(instance, pin):
                    return instance
                if pin in ("X", "Y") and self.is_buffer(instance):
                    step = self.pins_of[instance].get("A")
            net = step
        return None


def trace(connections, masters, in_port, out_port, stage1, stage2, bits):
    tracer = Tracer(connections, masters)
    plain = {instance: instance.replace("\\", "") for instance in tracer.pins_of}
    port_nets = {}
    for net, members in connections.items():
        for instance, pin in members:
            if instance == "PIN":
                port_nets[pin.replace("\\", "")] = net
    archive = set()
    west, middle, east, whole = {}, {}, {}, 0
    for bit in range(bits):
        net = port_nets.get(f"{in_port}[{bit}]")
        kept = set()
        found = tracer.forward(net, lambda i, p: p == "D" and plain[i].startswith(stage1), kept)
        if net is not None:
            kept.add(net)
        archive |= kept
        if found:
            west[bit] = found[0]
    for bit, register in west.items():
        kept = set()
        start = tracer.pins_of[register].get("Q")
        found = tracer.forward(start, lambda i, p: p == "D" and plain[i].startswith(stage2), kept)
        if start is not None:
            kept.add(start)
        archive |= kept
        if found:
            middle[bit] = set(found)
    for bit in range(bits):
        net = port_nets.get(f"{out_port}[{bit}]")
        kept = set()
        register = tracer.backward(net, lambda i, p: p == "Q" and plain[i].startswith(stage2), kept)
        archive |= kept
        if register:
            east[bit] = register
            whole += register in middle.get(bit, ())
    return archive, west, middle, east, whole, tracer


# Wiring
def wire_segments(text, via_layers):
    """(layer, x0, y0, x1, y1) for every routed segment; vias and patches are skipped."""
    segments = []
    tokens = TOKEN.findall(text)
    layer = None
    previous = None
    wiring = False
    virtual = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "+":
            keyword = tokens[index] if index < len(tokens) else ""
            index += 1
            wiring = keyword in WIRE_KEYWORDS or keyword == "SHIELD"
            if keyword == "SHIELD":
                index += 1
            if wiring:
                layer = tokens[index]
                index += 1
                previous = None
            continue
        if not wiring:
            continue
        if token == "NEW":
            layer = tokens[index]
            index += 1
            previous = None
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index:close]
            index = close + 1
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and not virtual and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            virtual = False
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            virtual = True
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif token in ("TAPER", ";"):
            continue
        else:
            pair = via_layers.get(token)
            if pair is None:
                pair = next((layers for prefix, layers in VIA_PREFIXES.items() if token.startswith(prefix)), None)
            if pair and layer in pair:
                layer = pair[1] if layer == pair[0] else pair[0]
    return segments


def clip(segments, rects, die):
    """Pieces of segments inside a list of rectangles: net, layer, horizontal, low, high, across."""
    pieces = []
    net, layer, x0, y0, x1, y1 = segments
    horizontal = y0 == y1
    for rx0, ry0, rx1, ry1 in rects:
        top = ry1 if ry1 < die[3] else ry1 + 1
        right = rx1 if rx1 < die[2] else rx1 + 1
        along_low = np.where(horizontal, np.maximum(x0, rx0), np.maximum(y0, ry0))
        along_high = np.where(horizontal, np.minimum(x1, rx1), np.minimum(y1, ry1))
        across = np.where(horizontal, y0, x0)
        inside = np.where(horizontal, (y0 >= ry0) & (y0 < top), (x0 >= rx0) & (x0 < right))
        keep = inside & (along_high > along_low)
        pieces.append(np.stack([net[keep], layer[keep], horizontal[keep], along_low[keep],
                                along_high[keep], across[keep]], axis=1))
    return np.concatenate(pieces) if pieces else np.zeros((0, 6), dtype=np.int64)


def extent(rects, coordinate, axis):
    """Summed size of a region's rectangles along a cut line (axis 0: the line x = coordinate)."""
    total = 0
    for rx0, ry0, rx1, ry1 in rects:
        if axis == 0 and rx0 <= coordinate < rx1:
            total += ry1 - ry0
        elif axis == 1 and ry0 <= coordinate < ry1:
            total += rx1 - rx0
    return total


def crossing(pieces, coordinate, horizontal):
    chosen = pieces[(pieces[:, 2] == horizontal) & (pieces[:, 3] <= coordinate) & (pieces[:, 4] >= coordinate)]
    return np.unique(chosen[:, 0]).size


def cut_samples(rects, axis, step):
    low = min(r[axis] for r in rects)
    high = max(r[axis + 2] for r in rects)
    samples = np.arange(low + step // 2, high, step)
    return [int(s) for s in samples if extent(rects, s, axis) > 0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="routed DEF")
    parser.add_argument("--csv", help="write the tables to this CSV file")
    parser.add_argument("--lef-dir", default=SRAM_LEF, help="SRAM LEF folder")
    parser.add_argument("--bits", type=int, default=144)
    parser.add_argument("--in-port", default="arc_in")
    parser.add_argument("--out-port", default="arc_out")
    parser.add_argument("--stage1", default="u_archive_pipe.stage1_q")
    parser.add_argument("--stage2", default="u_archive_pipe.arc_out")
    parser.add_argument("--step", type=float, default=10.0, help="cut line sampling step in um")
    parser.add_argument("--cuts", help="named vertical cut lines in um (default every 500 um)")
    parser.add_argument("--bounds", help="um: south_bottom,south_top,north_bottom,north_top,west,east (default from the SRAMs)")
    args = parser.parse_args()

    dbu, die, nets_text, components, tracks, via_layers = read_design(args.design)
    masters = {}
    macros = []
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", components, re.M):
        masters[name] = master
        if master.startswith("sky130_sram_"):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                macros.append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
    if not macros:
        fail(f"{args.design}: no sky130_sram_ components")
    sizes = macro_sizes(args.lef_dir, {m[1] for m in macros})
    boxes = []
    for name, master, x, y, orientation in macros:
        width, height = (round(v * dbu) for v in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    bounds = None
    if args.bounds:
        try:
            bounds = [round(float(v) * dbu) for v in args.bounds.split(",")]
        except ValueError:
            bounds = []
        if len(bounds) != 6:
            fail("--bounds takes six numbers in um")
    regions, gaps, limits = floorplan_regions(die, boxes, bounds)

    connections, wiring = read_connections(nets_text)
    archive, west, middle, east, whole, tracer = trace(
        connections, masters, args.in_port, args.out_port, args.stage1, args.stage2, args.bits)
    if not archive:
        fail("no archive nets found")

    um = 1.0 / dbu
    print(f"design {args.design}: die {die[2] * um:.1f} x {die[3] * um:.1f} um, {len(connections)} nets")
    names = ("south_bottom", "south_top", "north_bottom", "north_top", "west", "east")
    print("bounds (um): " + ", ".join(f"{n} {v * um:.2f}" for n, v in zip(names, limits))
          + (" (given)" if bounds else " (from the SRAMs)"))
    for name, x0, y0, x1, y1 in boxes:
        print(f"  macro {name}: x {x0 * um:.2f}..{x1 * um:.2f} y {y0 * um:.2f}..{y1 * um:.2f}")
    for name, rects in gaps.items():
        x0, y0, x1, y1 = rects[0]
        print(f"  {name}: x {x0 * um:.2f}..{x1 * um:.2f} y {y0 * um:.2f}..{y1 * um:.2f}")
    print(f"traced: {len(west)}/{args.bits} {args.in_port} to stage 1, {len(middle)}/{args.bits} stage 1 to stage 2, "
          f"{len(east)}/{args.bits} stage 2 to {args.out_port}, {whole}/{args.bits} end to end")
    buffers = sum(1 for net in archive for i, p in connections[net] if p == "A" and tracer.is_buffer(i))
    print(f"archive nets: {len(archive)}, buffers on them: {buffers}")
    if len(west) < args.bits or len(east) < args.bits:
        fail(f"fewer than {args.bits} paths traced ({len(west)} west, {len(east)} east)")
    if whole < args.bits:
        print(f"archive_tracks: warning: only {whole} bits traced end to end", file=sys.stderr)

    # Segments
    wires = {net: wire_segments(wiring[net], via_layers) for net in sorted(archive)}
    found = {segment[0] for segments in wires.values() for segment in segments}
    layers = [layer for layer in DIRECTIONS if layer in found or layer in ("met1", "met2", "met3", "met4")]
    layer_index = {layer: i for i, layer in enumerate(layers)}
    rows = []
    net_ids = {}
    skipped = 0
    for net, segments in wires.items():
        for layer, x0, y0, x1, y1 in segments:
            if layer not in layer_index or (x0 != x1 and y0 != y1):
                skipped += 1
                continue
            rows.append((net_ids.setdefault(net, len(net_ids)), layer_index[layer],
                         min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not rows:
        fail("the archive nets have no routed segments")
    segments = np.array(rows, dtype=np.int64).T
    print(f"segments: {segments.shape[1]} on {len(net_ids)} routed nets"
          + (f", {skipped} skipped (diagonal)" if skipped else ""))
    lengths = []
    for i, layer in enumerate(layers):
        chosen = segments[:, segments[1] == i]
        lengths.append(float(np.sum(chosen[4] - chosen[2] + chosen[5] - chosen[3])) * um)
    print("length by layer (um): " + ", ".join(f"{l} {v:.0f}" for l, v in zip(layers, lengths))
          + f", total {sum(lengths):.0f}")

    pitches = {}
    for layer in layers:
        axis = "Y" if DIRECTIONS[layer] == "H" else "X"
        pitches[layer] = tracks.get(layer, {}).get(axis, round(PITCHES[layer] * dbu))
    print("pitches (um): " + ", ".join(f"{l} {pitches[l] * um:g} {DIRECTIONS[l]}" for l in layers)
          + ("" if all(l in tracks for l in layers) else " (some not in TRACKS, defaults used)"))

    # Per region and layer
    step = round(args.step * dbu)
    table = []
    all_regions = dict(regions)
    all_regions.update(gaps)
    pieces_of = {name: clip(segments, rects, die) for name, rects in all_regions.items() if rects}
    print()
    print(f"per region: wire length, and distinct archive nets crossing cut lines every {args.step:g} um "
          "(x: vertical cuts for H layers, y: horizontal cuts for V layers), with the tracks at the peak cut")
    print(f"{'region':14} {'layer':6} {'cut':3} {'length_um':>10} {'samples':>7} {'max':>5} {'median':>7}"
          f" {'tracks':>7} {'use':>5}")
    entries = [(layer, DIRECTIONS[layer]) for layer in layers] + [("all", "H"), ("all", "V")]
    for name, pieces in pieces_of.items():
        rects = all_regions[name]
        for layer, direction in entries:
            axis = 0 if direction == "H" else 1
            samples = cut_samples(rects, axis, step)
            chosen = pieces if layer == "all" else pieces[pieces[:, 1] == layer_index[layer]]
            length = float(np.sum(chosen[:, 4] - chosen[:, 3])) * um
            if length == 0:
                continue
            counts = [crossing(chosen, s, 1 - axis) for s in samples]
            peak = max(counts) if counts else 0
            median = float(np.median(counts)) if counts else 0.0
            label = "x" if axis == 0 else "y"
            capacity = ""
            shown = f"{'':7} {'':5}"
            if layer != "all" and counts:
                at_peak = samples[counts.index(peak)]
                capacity = round(extent(rects, at_peak, axis) / pitches[layer], 1)
                shown = f"{capacity:7.0f} {100 * peak / capacity:4.0f}%"
            table.append(["region", name, layer, label, round(length, 1), len(samples), peak, median, capacity])
            print(f"{name:14} {layer:6} {label:3} {length:10.0f} {len(samples):7d} {peak:5d} {median:7.1f} {shown}")

    # Named cut lines
    if args.cuts:
        try:
            cuts = [round(float(v) * dbu) for v in args.cuts.split(",")]
        except ValueError:
            fail("--cuts takes numbers in um")
    else:
        cuts = list(range(die[0] + 500 * dbu, die[2], 500 * dbu))
    horizontal = [l for l in layers if DIRECTIONS[l] == "H"]
    print()
    print("named vertical cuts: archive nets crossing x in each region, on any layer and per layer, "
          "with the region's tracks there")
    print(f"{'x_um':>7} {'region':14} {'nets':>5} " + " ".join(f"{l:>5}" for l in layers)
          + " " + " ".join(f"{'tracks_' + l:>11}" for l in horizontal))
    for cut in cuts:
        for name in ("north_channel", "band", "south_channel", "over_macros", "gaps", "west_end", "east_end"):
            rects = all_regions[name]
            height = extent(rects, cut, 0)
            if height == 0:
                continue
            pieces = pieces_of[name]
            count = crossing(pieces, cut, 1)
            per_layer = [crossing(pieces[pieces[:, 1] == layer_index[l]], cut, 1) for l in layers]
            capacity = [round(height / pitches[l], 1) for l in horizontal]
            table.append(["cut", name, "all", f"x={cut * um:g}", "", 1, count, "", ""])
            for l, value in zip(layers, per_layer):
                tracks_here = capacity[horizontal.index(l)] if l in horizontal else ""
                table.append(["cut", name, l, f"x={cut * um:g}", "", 1, value, "", tracks_here])
            print(f"{cut * um:7.0f} {name:14} {count:5d} " + " ".join(f"{v:5d}" for v in per_layer)
                  + " " + " ".join(f"{v:11.0f}" for v in capacity))

    if args.csv:
        try:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["table", "region", "layer", "cut", "length_um", "samples", "max", "median", "tracks"])
                writer.writerows(table)
        except OSError as error:
            fail(f"cannot write {args.csv}: {error}")
        print(f"\nwrote {args.csv}")


if __name__ == "__main__":
    main()
