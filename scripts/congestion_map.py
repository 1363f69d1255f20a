#!/usr/bin/env python3
"""Picture of global-route demand over capacity per gcell, from the router's guides.

usage: congestion_map.py 5_2_grt_repair.guide 5_2_grt_repair.def -o map.png [--region-csv FILE]
"""
import argparse
import csv
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy as np

SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_sram_macros/lef")
LAYERS = ("met1", "met2", "met3", "met4")
DIRECTIONS = {"met1": "H", "met2": "V", "met3": "H", "met4": "V"}
PITCHES = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
COLOR_STOPS = (0.0, 0.5, 0.8, 1.0)
COLORS = np.array([(0, 0, 110), (0, 170, 0), (240, 230, 0), (230, 0, 0)], dtype=float)
SCALE_TOP = 1.2


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(2)


def read_design(path):
    """Header and SRAM placements of a DEF; reading stops after COMPONENTS."""
    units, die, tracks, gcells, macros = None, None, {}, {"X": [], "Y": []}, []
    in_components, ended = False, False
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                if in_components:
                    if line.startswith("END COMPONENTS"):
                        ended = True
                        break
                    if "sky130_sram_" in line:
                        match = re.match(r"\s*- (\S+) (sky130_sram_\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                        if match:
                            name, master, x, y, orientation = match.groups()
                            macros.append((name, master, int(x), int(y), orientation))
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(v) for v in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("TRACKS"):
                    fields = line.split()
                    tracks.setdefault(fields[-2], {})[fields[1]] = int(fields[6])
                elif line.startswith("GCELLGRID"):
                    fields = line.split()
                    gcells[fields[1]].append((int(fields[2]), int(fields[4]), int(fields[6])))
                elif line.startswith("COMPONENTS"):
                    in_components = True
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not ended:
        fail(f"{path}: no complete COMPONENTS section")
    return units, die, tracks, gcells, macros


def read_guides(path):
    layer_ids = {layer: i for i, layer in enumerate(LAYERS)}
    rows = []
    nets = 0
    depth = 0
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields == ["("]:
                    depth += 1
                elif fields == [")"]:
                    depth -= 1
                elif len(fields) == 5:
                    layer = layer_ids.get(fields[4])
                    if layer is not None:
                        rows.append((nets, layer, int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3])))
                elif len(fields) == 1:
                    nets += 1
    except (OSError, UnicodeDecodeError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if depth != 0:
        fail(f"{path}: unbalanced parentheses, the file is cut short")
    if not rows:
        fail(f"{path}: no route guides on {', '.join(LAYERS)}")
    return nets, np.array(rows, dtype=np.int64)


def macro_boxes(macros, dbu, lef_dir):
    sizes = {}
    boxes = []
    for name, master, x, y, orientation in macros:
        if master not in sizes:
            path = os.path.join(lef_dir, master + ".lef")
            try:
                with open(path) as handle:
                    match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            except OSError as error:
                fail(f"cannot read macro LEF {path}: {error}")
            if not match:
                fail(f"no SIZE in {path}")
            sizes[master] = (round(float(match.group(1)) * dbu), round(float(match.group(2)) * dbu))
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    return boxes


# Regions (the same rules as archive_tracks.py)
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


def grid_lines(lines, low, high, step):
    """Gcell boundaries along one axis; a remainder narrower than a gcell joins the last one."""
    if lines:
        start, count, pitch = lines[0]
        edges = [start + k * pitch for k in range(count)]
    else:
        edges = list(range(low, high - step + 1, step)) or [low]
    if edges[-1] >= high:
        edges.pop()
    return np.array(edges + [high], dtype=np.int64)


def overlap(edges, low, high):
    return np.clip(np.minimum(edges[1:], high) - np.maximum(edges[:-1], low), 0, None)


def colorize(values):
    clipped = np.clip(np.nan_to_num(values, nan=0.0, posinf=SCALE_TOP), 0.0, SCALE_TOP)
    rgb = np.stack([np.interp(clipped, COLOR_STOPS, COLORS[:, c]) for c in range(3)], axis=-1)
    return rgb.astype(np.uint8)


def write_png(path, image):
    """Plain PNG writer, used only when convert is missing."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide", help="route guide file of the global router")
    parser.add_argument("design", help="DEF of the same design")
    parser.add_argument("-o", "--output", required=True, help="PNG picture to write")
    parser.add_argument("--ppm", help="also keep the PPM here")
    parser.add_argument("--width", type=int, default=1000, help="die width in pixels")
    parser.add_argument("--adjust", default="met1=0.05,met2=0.15,met3=0.0,met4=0.2",
                        help="capacity reduction per layer")
    parser.add_argument("--blocked-layers", default="met1,met2,met3,met4", help="layers with no capacity over SRAMs")
    parser.add_argument("--count-access", action="store_true",
                        help="add one demand for a single-gcell guide (pin access or via) on the layer")
    parser.add_argument("--lef-dir", default=SRAM_LEF, help="SRAM LEF folder")
    parser.add_argument("--bounds", help="um: south_bottom,south_top,north_bottom,north_top,west,east (default from the SRAMs)")
    parser.add_argument("--region-csv", help="write the per-region table here")
    args = parser.parse_args()

    adjust = {layer: 0.0 for layer in LAYERS}
    for item in filter(None, args.adjust.split(",")):
        layer, _, value = item.partition("=")
        if layer not in adjust:
            fail(f"--adjust: unknown layer {layer}")
        adjust[layer] = float(value)
    blocked = {layer for layer in args.blocked_layers.split(",") if layer}
    if blocked - set(LAYERS):
        fail(f"--blocked-layers: unknown layer {', '.join(sorted(blocked - set(LAYERS)))}")

    dbu, die, tracks, gcell_lines, macros = read_design(args.design)
    if not os.path.isfile(args.guide):
        fail(f"cannot read {args.guide}")
    net_count, guides = read_guides(args.guide)
    if not macros:
        fail(f"{args.design}: no sky130_sram_ components")
    boxes = macro_boxes(macros, dbu, args.lef_dir)
    bounds = None
    if args.bounds:
        try:
            bounds = [round(float(v) * dbu) for v in args.bounds.split(",")]
        except ValueError:
            bounds = []
        if len(bounds) != 6:
            fail("--bounds takes six numbers in um")
    regions, gaps, limits = floorplan_regions(die, boxes, bounds)
    um = 1.0 / dbu

    # Gcell grid
    net, layer, x0, y0, x1, y1 = guides.T
    step = int(np.min(np.minimum(x1 - x0, y1 - y0)))
    x_edges = grid_lines(gcell_lines["X"], die[0], die[2], step)
    y_edges = grid_lines(gcell_lines["Y"], die[1], die[3], step)
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    source = "GCELLGRID" if gcell_lines["X"] else "smallest guide"
    print(f"gcells: {columns} x {rows}, {(x_edges[1] - x_edges[0]) * um:g} um ({source}); "
          f"{net_count} nets, {len(guides)} guides on {', '.join(LAYERS)}")

    # Demand per layer
    gx0 = np.clip(np.searchsorted(x_edges, x0, side="right") - 1, 0, columns - 1)
    gx1 = np.clip(np.searchsorted(x_edges, x1 - 1, side="right") - 1, 0, columns - 1)
    gy0 = np.clip(np.searchsorted(y_edges, y0, side="right") - 1, 0, rows - 1)
    gy1 = np.clip(np.searchsorted(y_edges, y1 - 1, side="right") - 1, 0, rows - 1)
    horizontal = np.array([DIRECTIONS[l] == "H" for l in LAYERS])[layer]
    spans_x = gx1 > gx0
    spans_y = gy1 > gy0
    single = ~spans_x & ~spans_y
    segment = np.where(horizontal, spans_x & ~spans_y, spans_y & ~spans_x)
    wrong = ~single & ~segment
    chosen = segment | (single & args.count_access)
    widths = (gx1 - gx0 + 1)[chosen]
    heights = (gy1 - gy0 + 1)[chosen]
    sizes = widths * heights
    owner = np.repeat(np.arange(len(sizes)), sizes)
    offset = np.arange(owner.size) - np.repeat(np.cumsum(sizes) - sizes, sizes)
    cell_x = gx0[chosen][owner] + offset % widths[owner]
    cell_y = gy0[chosen][owner] + offset // widths[owner]
    plane = columns * rows
    keys = (net[chosen][owner] * len(LAYERS) + layer[chosen][owner]) * plane + cell_y * columns + cell_x
    keys = np.unique(keys) % (len(LAYERS) * plane)
    demand = np.bincount(keys, minlength=len(LAYERS) * plane).reshape(len(LAYERS), rows, columns).astype(float)
    print(f"guides: {int(segment.sum())} segments, {int(single.sum())} single-gcell"
          f" ({'counted' if args.count_access else 'not counted'})"
          + (f", {int(wrong.sum())} off the preferred direction (ignored)" if wrong.any() else ""))

    # Capacity per layer
    heights_um = np.diff(y_edges) * um
    widths_um = np.diff(x_edges) * um
    covered = np.zeros((rows, columns))
    for name, mx0, my0, mx1, my1 in boxes:
        covered += np.outer(overlap(y_edges, my0, my1), overlap(x_edges, mx0, mx1))
    free = 1.0 - np.clip(covered / np.outer(np.diff(y_edges), np.diff(x_edges)), 0.0, 1.0)
    capacity = np.zeros_like(demand)
    pitches = {}
    for index, name in enumerate(LAYERS):
        axis = "Y" if DIRECTIONS[name] == "H" else "X"
        pitch = tracks.get(name, {}).get(axis, round(PITCHES[name] * dbu)) * um
        pitches[name] = pitch
        across = heights_um[:, None] if DIRECTIONS[name] == "H" else widths_um[None, :]
        capacity[index] = np.broadcast_to(across / pitch * (1.0 - adjust[name]), (rows, columns))
        if name in blocked:
            capacity[index] *= free
    print("capacity per gcell: " + ", ".join(
        f"{l} {(x_edges[1] - x_edges[0]) * um / pitches[l] * (1 - adjust[l]):.1f}"
        f" (pitch {pitches[l]:g}, adjust {adjust[l]:g})" for l in LAYERS)
        + f"; blocked over SRAMs: {', '.join(l for l in LAYERS if l in blocked) or 'none'}")

    # Ratios
    ratio = {}
    for direction in ("H", "V"):
        members = [i for i, l in enumerate(LAYERS) if DIRECTIONS[l] == direction]
        need = demand[members].sum(axis=0)
        have = capacity[members].sum(axis=0)
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio[direction] = np.where(have > 0, need / np.where(have > 0, have, 1),
                                        np.where(need > 0, np.inf, np.nan))
    with np.errstate(invalid="ignore"):
        value = np.fmax(ratio["H"], ratio["V"])

    # Regions of gcell centres
    centre_x = (x_edges[:-1] + x_edges[1:]) / 2
    centre_y = (y_edges[:-1] + y_edges[1:]) / 2
    label = np.full((rows, columns), "", dtype=object)
    masks = {}
    for name, rects in list(regions.items()) + list(gaps.items()):
        mask = np.zeros((rows, columns), dtype=bool)
        for rx0, ry0, rx1, ry1 in rects:
            inside_x = (centre_x >= rx0) & (centre_x < rx1)
            inside_y = (centre_y >= ry0) & (centre_y < ry1)
            mask |= np.outer(inside_y, inside_x)
        masks[name] = mask
        if name in regions:
            label[mask] = name

    names = ("south_bottom", "south_top", "north_bottom", "north_top", "west", "east")
    print("bounds (um): " + ", ".join(f"{n} {v * um:.2f}" for n, v in zip(names, limits))
          + (" (given)" if bounds else " (from the SRAMs)"))
    print(f"scale: 0 dark blue, 0.5 green, 0.8 yellow, 1.0 and above red; legend bar 0 to {SCALE_TOP:g} "
          "with ticks at 0, 0.5, 0.8 and 1.0; SRAMs grey with a white outline")

    print()
    print("share of gcells with capacity, by direction (H: met1+met3, V: met2+met4)")
    for direction in ("H", "V"):
        values = ratio[direction]
        usable = np.isfinite(values)
        count = int(usable.sum())
        above_08 = int((values[usable] > 0.8).sum())
        above_10 = int((values[usable] > 1.0).sum())
        stranded = int(np.isinf(values).sum())
        print(f"  {direction}: {count} gcells, above 0.8: {above_08} ({100 * above_08 / max(count, 1):.2f}%), "
              f"above 1.0: {above_10} ({100 * above_10 / max(count, 1):.2f}%)"
              + (f"; {stranded} gcells with demand and no capacity" if stranded else ""))
    print("  per layer, demand over capacity: " + ", ".join(
        f"{l} {100 * demand[i].sum() / max(capacity[i].sum(), 1e-9):.1f}% "
        f"(>1.0 in {int((demand[i] > capacity[i]).sum())})" for i, l in enumerate(LAYERS)))

    print()
    print("worst gcells")
    print(f"  {'x_um':>8} {'y_um':>8} {'region':14} {'H':>6} {'V':>6}  demand/capacity met1 met2 met3 met4")
    finite = np.where(np.isfinite(value), value, -1.0)
    for flat in np.argsort(finite, axis=None)[::-1][:10]:
        gy, gx = divmod(int(flat), columns)
        cells = " ".join(f"{demand[i, gy, gx]:.0f}/{capacity[i, gy, gx]:.1f}" for i in range(len(LAYERS)))
        print(f"  {centre_x[gx] * um:8.1f} {centre_y[gy] * um:8.1f} {label[gy, gx]:14} "
              f"{ratio['H'][gy, gx]:6.2f} {ratio['V'][gy, gx]:6.2f}  {cells}")
    stranded = np.argwhere(np.isinf(value))
    if len(stranded):
        print(f"  and {len(stranded)} gcells with demand where every layer of a direction is blocked, e.g. "
              + ", ".join(f"({centre_x[gx] * um:.1f}, {centre_y[gy] * um:.1f})" for gy, gx in stranded[:5]))

    print()
    print("per region: mean, 95th percentile and maximum of demand over capacity, by gcell centre "
          "(usable: gcells with capacity)")
    print(f"  {'region':14} {'gcells':>7} {'usable':>7} {'H_mean':>7} {'H_p95':>7} {'H_max':>7} {'V_mean':>7} {'V_p95':>7} {'V_max':>7}")
    table = []
    for name, mask in masks.items():
        row = [name, int(mask.sum()), int((mask & np.isfinite(value)).sum())]
        for direction in ("H", "V"):
            values = ratio[direction][mask]
            values = values[np.isfinite(values)]
            if values.size:
                row += [round(float(values.mean()), 3), round(float(np.percentile(values, 95)), 3),
                        round(float(values.max()), 3)]
            else:
                row += ["", "", ""]
        if row[1] == 0:
            continue
        table.append(row)
        shown = " ".join(f"{v:7.3f}" if v != "" else f"{'-':>7}" for v in row[3:])
        print(f"  {name:14} {row[1]:7d} {row[2]:7d} {shown}")
    if args.region_csv:
        try:
            with open(args.region_csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["region", "gcells", "usable", "h_mean", "h_p95", "h_max", "v_mean", "v_p95", "v_max"])
                writer.writerows(table)
        except OSError as error:
            fail(f"cannot write {args.region_csv}: {error}")

    # Picture
    scale = args.width / ((die[2] - die[0]) * um)
    die_height = max(1, round((die[3] - die[1]) * um * scale))
    margin, bar = 10, 14
    image = np.zeros((die_height + 3 * margin + bar + 6, args.width + 2 * margin, 3), dtype=np.uint8)
    pixel_x = die[0] + (np.arange(args.width) + 0.5) / scale * dbu
    pixel_y = die[3] - (np.arange(die_height) + 0.5) / scale * dbu
    column = np.clip(np.searchsorted(x_edges, pixel_x, side="right") - 1, 0, columns - 1)
    row = np.clip(np.searchsorted(y_edges, pixel_y, side="right") - 1, 0, rows - 1)
    picture = colorize(value[np.ix_(row, column)])
    picture[np.isnan(value[np.ix_(row, column)])] = (40, 40, 40)
    for name, mx0, my0, mx1, my1 in boxes:
        left, right = np.searchsorted(pixel_x, mx0), np.searchsorted(pixel_x, mx1)
        top, bottom = np.searchsorted(-pixel_y, -my1), np.searchsorted(-pixel_y, -my0)
        if blocked >= set(LAYERS):
            picture[top:bottom, left:right] = (128, 128, 128)
        picture[top:bottom, [left, max(left, right - 1)]] = 255
        picture[[top, max(top, bottom - 1)], left:right] = 255
    image[margin:margin + die_height, margin:margin + args.width] = picture
    bar_top = die_height + 2 * margin
    levels = np.linspace(0.0, SCALE_TOP, args.width)
    image[bar_top:bar_top + bar, margin:margin + args.width] = colorize(levels)[None, :, :]
    for tick in COLOR_STOPS:
        position = margin + int(round(tick / SCALE_TOP * (args.width - 1)))
        image[bar_top + bar:bar_top + bar + 6, max(margin, position - 1):position + 1] = 255

    output = os.path.abspath(args.output)
    converter = shutil.which("convert")
    with tempfile.TemporaryDirectory() as folder:
        ppm = args.ppm or os.path.join(folder, "map.ppm")
        with open(ppm, "wb") as handle:
            handle.write(b"P6\n%d %d\n255\n" % (image.shape[1], image.shape[0]))
            handle.write(image.tobytes())
        done = converter and subprocess.run([converter, ppm, output], capture_output=True).returncode == 0
        if not done:
            write_png(output, image)
    print()
    print(f"wrote {args.output} ({image.shape[1]} x {image.shape[0]} px)"
          + ("" if done else ", without convert"))


if __name__ == "__main__":
    main()
