#!/usr/bin/env python3
"""Reads for a metal-only ECO on a routed start database.

Before mapping (--patch, --def): the pins that the patch joins and their
spread, and met2 use per gcell along the patch's spans. With the timing
reads (--timing-start, --timing-calibration) it writes the wire budget of
the grant-and-hold chain. After mapping (--mapping) it gives every used
spare's distance to each pin that it joins with its net's length, the
chain's wire against the budget, and the met2 use along each mapped net.
After routing (--eco-def, --changed) it gives the new wire by layer and
region, the two hot spots included.

Exit status: 0 when every read was made and the chain fits the budget,
1 when the chain exceeds it, 2 when a read could not be made.

usage: eco_reads.py --def 6_final.def --patch patch.tcl [--mapping patch_metal.tcl]
         [--timing-start reads.rpt --timing-calibration base.rpt eco.rpt base_map.tcl base.def]
         [--eco-def 6_final.def --changed eco_nets.txt] [--report FILE]
"""
import argparse
import os
import re
import sys
from collections import defaultdict

KIT_PREFIX = "sky130_fd_sc_hd__"
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_sram_macros/lef")
OUTPUTS = ("X", "Y", "Q")
# Register outputs whose nets start the grant-and-hold chain (the plan's
# grant-and-hold path: detector clear, writer request, issue register)
GRANT_SOURCES = (r"u_det_clear_sync\.q", r"u_line_writer\.wr_req", r"u_gather\.issue_valid",
                 r"u_gather\.issue_straddle")
# A drive-1 stage loses about 4 to 5 ps per um of wire at ss (plan, spare
# cells section); the budget takes the upper figure and keeps a margin
PS_PER_UM = 5.0
MARGIN_NS = 0.10
HOT_MARGIN = 60.0
LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")


class ReadError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise ReadError(f"no complete {name} section")
    return match.group(1)


def macro_size(master):
    path = os.path.join(SRAM_LEF, master + ".lef")
    try:
        with open(path) as handle:
            match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if not match:
        raise ReadError(f"no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def statements(body):
    for text in re.split(r";\s*\n", body):
        text = text.strip()
        if text.startswith("- "):
            yield text


class Design:
    """Placement, connections and routed segments of a DEF, in um."""

    def __init__(self, path):
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise ReadError(f"{path}: no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = [int(v) / self.dbu for v in die.groups()]
        grid = {axis: (int(start), int(count), int(step)) for axis, start, count, step in
                re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M)}
        if "X" not in grid or "Y" not in grid:
            raise ReadError(f"{path}: no GCELLGRID")
        self.gcell = (grid["X"][2] / self.dbu, grid["Y"][2] / self.dbu)
        tracks = re.search(r"^TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER met2 ;", text, re.M)
        if not tracks:
            raise ReadError(f"{path}: no met2 tracks")
        self.met2_pitch = int(tracks.group(2)) / self.dbu
        self.place = {}
        self.master = {}
        self.macros = []
        for text_line in statements(section(text, "COMPONENTS")):
            words = text_line.split()
            name = words[1].replace("\\", "")
            self.master[name] = words[2].replace(KIT_PREFIX, "")
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    x, y = int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu
                    self.place[name] = (x, y)
                    if words[2].startswith("sky130_sram"):
                        width, height = macro_size(words[2])
                        if words[i + 5] in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        self.macros.append((name, x, y, x + width, y + height))
                    break
        self.net_of = {}
        self.pins = defaultdict(list)
        self.segments = defaultdict(list)
        for text_line in statements(section(text, "NETS")):
            head, _, routing = text_line.partition("+ ROUTED")
            words = head.split()
            name = words[1].replace("\\", "")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                inst = inst.replace("\\", "")
                self.pins[name].append((inst, pin))
                self.net_of[(inst, pin)] = name
            if routing:
                self.segments[name] = parse_routing(routing, self.dbu)
        if not self.segments:
            raise ReadError(f"{path}: no routed wiring")

    def point(self, inst):
        if inst not in self.place:
            raise ReadError(f"no placed instance {inst}")
        return self.place[inst]


def parse_routing(routing, dbu):
    """Segments (layer, x1, y1, x2, y2) of a net's routed wiring, vias left out."""
    segments = []
    for piece in re.split(r"\bNEW\b", routing):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        i = 1
        while i < len(tokens):
            if tokens[i] == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                if len(values) >= 2 and not (points == [] and False):
                    previous = points[-1] if points else (None, None)
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                i = end + 1
            elif tokens[i] in ("RECT", "VIRTUAL", "MASK"):
                break
            else:
                i += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if None in (x1, y1, x2, y2):
                continue
            segments.append((layer, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu))
    return segments


def read_patch(path):
    """Connections of a patch file: (instance, pin, net), used spares, opened gates."""
    connections, used, opened, registers, gates = [], [], [], [], []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        if words[0] == "eco_connect" and len(words) == 4:
            connections.append((words[1], words[2], words[3]))
        elif words[0] == "eco_use" and len(words) == 2:
            used.append(words[1])
        elif words[0] == "eco_open" and len(words) == 3:
            opened.append((words[1], words[2]))
        elif words[0] == "eco_register" and len(words) == 3:
            registers.append(words[1])
        elif words[0] == "eco_gate" and len(words) == 3:
            gates.append(words[1])
        elif words[0] == "eco_remove" and len(words) == 2:
            opened.append((words[1], None))
        else:
            raise ReadError(f"{path}: unparsed line: {line}")
    return connections, used, opened, registers, gates


def span(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def hpwl(points):
    if len(points) < 2:
        return 0.0
    x1, y1, x2, y2 = span(points)
    return x2 - x1 + y2 - y1


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return 0.0
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


class Met2Use:
    """Vertical met2 wire over met2 track length, per gcell of the DEF's grid."""

    def __init__(self, design):
        self.design = design
        self.width, self.height = design.gcell
        self.use = defaultdict(float)
        for segments in design.segments.values():
            for layer, x1, y1, x2, y2 in segments:
                if layer != "met2" or x1 != x2:
                    continue
                low, high = min(y1, y2), max(y1, y2)
                column = int(x1 // self.width)
                row = int(low // self.height)
                while row * self.height < high:
                    top = min(high, (row + 1) * self.height)
                    bottom = max(low, row * self.height)
                    self.use[(column, row)] += top - bottom
                    row += 1
        self.capacity = (self.width / design.met2_pitch) * self.height

    def cells(self, box):
        """Gcells inside the box that are not over an SRAM."""
        x1, y1, x2, y2 = box
        result = []
        for column in range(int(x1 // self.width), int(x2 // self.width) + 1):
            for row in range(int(y1 // self.height), int(y2 // self.height) + 1):
                cx, cy = (column + 0.5) * self.width, (row + 0.5) * self.height
                if any(m[1] <= cx <= m[3] and m[2] <= cy <= m[4] for m in self.design.macros):
                    continue
                result.append((column, row))
        return result

    def figures(self, box):
        values = [self.use[cell] / self.capacity for cell in self.cells(box)]
        if not values:
            return None
        free = sum(max(0.0, 1.0 - v) for v in values) * self.capacity
        return {"gcells": len(values), "mean": sum(values) / len(values), "p95": percentile(values, 0.95),
                "max": max(values), "full": sum(1 for v in values if v >= 0.9), "free_um": free}


def patch_points(design, connections, registers, gates):
    """Places of the base pins that the patch joins, by net: pins that move
    onto a new net, and the drivers and loads of base nets that it reads."""
    patch_cells = set(registers) | set(gates)
    joined = defaultdict(list)
    for inst, pin, net in connections:
        if inst in patch_cells:
            if net.startswith("eco_net_") or net.startswith("reset_tree_"):
                continue
            for other, other_pin in design.pins.get(net, []):
                if other in design.place and not other.startswith("spare_"):
                    joined[net].append((other, other_pin, design.point(other)))
        elif inst in design.place:
            joined[net].append((inst, pin, design.point(inst)))
    if not joined:
        raise ReadError("the patch joins no placed base pin")
    return joined


def apply_mapping(design, connections):
    """Connections of the design after the mapping's eco_connect lines."""
    net_of = dict(design.net_of)
    for inst, pin, net in connections:
        net_of[(inst, pin)] = net
    pins = defaultdict(list)
    for (inst, pin), net in net_of.items():
        pins[net].append((inst, pin))
    return net_of, pins


def chain_wire(design, connections, used):
    """Longest wire (sum of the nets' half perimeters) from a grant source
    through the used spares, with the nets on it."""
    net_of, pins = apply_mapping(design, connections)
    used_set = set(used)
    sources = set()
    for (inst, pin), net in design.net_of.items():
        if pin == "Q" and any(re.match(pattern, inst) for pattern in GRANT_SOURCES):
            sources.add(net)
    if not sources:
        raise ReadError("no grant-and-hold source register in the design")

    def length(net):
        return hpwl([design.point(i) for i, _ in pins[net] if i in design.place])

    best = (0.0, [])
    memo = {}

    def walk(net, seen):
        if net in memo:
            return memo[net]
        result = (length(net), [net])
        for inst, pin in pins[net]:
            if inst not in used_set or pin in OUTPUTS or pin in ("CLK", "SCD", "SCE", "RESET_B"):
                continue
            if design.master.get(inst, "").startswith("sdf"):
                continue
            for out in OUTPUTS:
                out_net = net_of.get((inst, out))
                if out_net and out_net not in seen:
                    below = walk(out_net, seen | {out_net})
                    if length(net) + below[0] > result[0]:
                        result = (length(net) + below[0], [net] + below[1])
        memo[net] = result
        return result

    for net in sorted(sources):
        touches = any(inst in used_set for inst, _ in pins[net])
        if not touches:
            continue
        found = walk(net, {net})
        if found[0] > best[0]:
            best = found
    return best, length


def read_slack(path, label):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    match = re.search(rf"^read {label} slack (-?[\d.]+)$", text, re.M)
    if not match:
        raise ReadError(f"{path}: no {label} slack line")
    return float(match.group(1))


def hot_spots(design):
    """The compact's two tight spots: the north channel at the north-east
    corner of the even grid macro, and the north-west corner where the
    archive bus turns in from the west pins."""
    grid = [m for m in design.macros if m[0].startswith("u_grid_even")]
    if not grid:
        raise ReadError("no even grid macro")
    _, x1, y1, x2, y2 = grid[0]
    top = design.die[3]
    return {
        "north channel at the even grid macro's north-east corner": (x2 - HOT_MARGIN, y2, x2 + 2 * HOT_MARGIN, top),
        "north-west archive turn": (design.die[0], y2 - HOT_MARGIN, x1 + HOT_MARGIN, top),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="design", required=True, help="routed start database as DEF")
    parser.add_argument("--patch", required=True, help="placement-form patch found on that database")
    parser.add_argument("--mapping", help="patch of the wiring alone (after mapping)")
    parser.add_argument("--timing-start", help="timing reads on the start database")
    parser.add_argument("--timing-calibration", nargs=4, metavar=("BASE_READS", "ECO_READS", "BASE_MAPPING", "BASE_DEF"),
                        help="the same reads on the base and on its routed metal-only ECO, with the ECO's mapping")
    parser.add_argument("--eco-def", help="routed ECO as DEF, for the new wire by layer and region")
    parser.add_argument("--changed", help="changed nets of the ECO's routing stage")
    parser.add_argument("--report", help="write the reads here as well")
    args = parser.parse_args()

    design = Design(args.design)
    connections, _, _, registers, gates = read_patch(args.patch)
    lines = [f"Reads on {args.design} for the patch {args.patch}"]

    # Pins that the patch joins and their spread
    joined = patch_points(design, connections, registers, gates)
    points = [p for entries in joined.values() for _, _, p in entries]
    box = span(points)
    spread = max(distance(a, b) for a in points for b in points)
    lines.append(f"joined base pins: {len(points)} on {len(joined)} nets, box x {box[0]:.1f} to {box[2]:.1f} um, "
                 f"y {box[1]:.1f} to {box[3]:.1f} um, farthest two {spread:.1f} um apart")
    for net in sorted(joined):
        entries = joined[net]
        lines.append(f"  {net}: {len(entries)} pins, half perimeter {hpwl([p for _, _, p in entries]):.1f} um")

    # met2 use along the patch's span
    met2 = Met2Use(design)
    figures = met2.figures(box)
    if figures is None:
        raise ReadError("the patch's span holds no gcell outside the SRAMs")
    lines.append(f"met2 use per gcell ({design.gcell[0]:.1f} um, {met2.capacity / design.gcell[1]:.0f} tracks) over the "
                 f"patch's span: {figures['gcells']} gcells, mean {figures['mean']:.2f}, 95th percentile "
                 f"{figures['p95']:.2f}, max {figures['max']:.2f}, {figures['full']} at 0.9 or more; "
                 f"free met2 {figures['free_um']:.0f} um")

    status = 0
    budget = None
    if args.timing_start:
        start = read_slack(args.timing_start, "grant_hold")
        lines.append(f"grant-and-hold slack at ss on the start: {start:+.3f} ns")
        if args.timing_calibration:
            base_reads, eco_reads, base_mapping, base_def = args.timing_calibration
            base = read_slack(base_reads, "grant_hold")
            eco = read_slack(eco_reads, "grant_hold")
            base_design = Design(base_def)
            base_connections, base_used, _, _, _ = read_patch(base_mapping)
            (base_wire, base_nets), _ = chain_wire(base_design, base_connections, base_used)
            # The base ECO lost (base - eco) ns on the chain with base_wire um:
            # a fixed part for the spare stages and the wire's part.
            # The base's chain cost (base - eco) ns with base_wire um; the
            # compact's chain may carry as much more wire as the rest of its
            # start slack pays for, keeping the margin.
            loss = base - eco
            extra = (start - loss - MARGIN_NS) * 1000.0 / PS_PER_UM
            budget = base_wire + extra
            lines.append(f"calibration on the base: {base:+.3f} ns before the change, {eco:+.3f} ns after it "
                         f"(the change cost {loss:.3f} ns), chain wire {base_wire:.0f} um ({' '.join(base_nets)})")
            lines.append(f"wire budget of the grant-and-hold chain: {budget:.0f} um, the base's {base_wire:.0f} um and "
                         f"{extra:.0f} um more ({start:+.3f} - {loss:.3f} - {MARGIN_NS:.2f} ns at {PS_PER_UM:.1f} ps/um)")

    if args.mapping:
        map_connections, used, opened, _, _ = read_patch(args.mapping)
        if not used:
            raise ReadError(f"{args.mapping} uses no spare")
        net_of, pins = apply_mapping(design, map_connections)
        lines.append(f"mapping: {len(used)} spares used, {len(opened)} base gates opened")
        groups = defaultdict(int)
        for spare in used:
            groups[re.match(r"(spare_\d+)_", spare).group(1)] += 1
        lines.append("groups drawn from: " + ", ".join(f"{g} ({n})" for g, n in sorted(groups.items())))
        lines.append("spare, kind, net, net half perimeter (um), distance to each pin joined (um)")
        for spare in used:
            here = design.point(spare)
            for pin in sorted(p for (i, p) in net_of if i == spare):
                net = net_of[(spare, pin)]
                if pin in ("CLK", "SCD", "SCE") or net.startswith(("scan_", "reset_tree_")) and pin != "Q":
                    continue
                others = [(i, p) for i, p in pins[net] if i != spare and i in design.place]
                if not others:
                    continue
                reach = ", ".join(f"{i}/{p} {distance(here, design.point(i)):.0f}" for i, p in sorted(others))
                length = hpwl([design.point(i) for i, _ in pins[net] if i in design.place])
                lines.append(f"  {spare} {design.master[spare]} {pin} {net} {length:.0f}: {reach}")
        (wire, nets), length = chain_wire(design, map_connections, used)
        lines.append(f"grant-and-hold chain wire: {wire:.0f} um over {len(nets)} nets ({' '.join(nets)})")
        for net in nets:
            net_box = span([design.point(i) for i, _ in pins[net] if i in design.place])
            net_figures = met2.figures(net_box)
            if net_figures:
                lines.append(f"  {net}: {length(net):.0f} um, met2 along its box mean {net_figures['mean']:.2f}, "
                             f"max {net_figures['max']:.2f}")
        if budget is not None:
            if wire > budget:
                lines.append(f"FAIL grant-and-hold chain: {wire:.0f} um of wire against a budget of {budget:.0f} um")
                status = 1
            else:
                lines.append(f"PASS grant-and-hold chain: {wire:.0f} um of wire within a budget of {budget:.0f} um")

    if args.eco_def:
        if not args.changed:
            raise ReadError("--eco-def needs --changed")
        eco = Design(args.eco_def)
        try:
            with open(args.changed) as handle:
                changed = [line.strip() for line in handle if line.strip()]
        except OSError as error:
            raise ReadError(f"cannot read {args.changed}: {error}")
        if not changed:
            raise ReadError(f"{args.changed} names no net")
        spots = hot_spots(design)
        regions = dict(spots)
        by_layer = defaultdict(float)
        by_region = defaultdict(lambda: defaultdict(float))
        for net in changed:
            before = set(design.segments.get(net, []))
            for segment in eco.segments.get(net, []):
                if segment in before:
                    continue
                layer, x1, y1, x2, y2 = segment
                length = abs(x2 - x1) + abs(y2 - y1)
                by_layer[layer] += length
                for name, (rx1, ry1, rx2, ry2) in regions.items():
                    # length of the segment inside the region
                    sx1, sx2 = max(min(x1, x2), rx1), min(max(x1, x2), rx2)
                    sy1, sy2 = max(min(y1, y2), ry1), min(max(y1, y2), ry2)
                    if sx1 <= sx2 and sy1 <= sy2:
                        by_region[name][layer] += (sx2 - sx1) + (sy2 - sy1)
        lines.append(f"new wire of {len(changed)} changed nets (um): "
                     + " ".join(f"{layer} {by_layer[layer]:.1f}" for layer in LAYERS))
        for name, (rx1, ry1, rx2, ry2) in regions.items():
            lines.append(f"  {name} (x {rx1:.0f} to {rx2:.0f}, y {ry1:.0f} to {ry2:.0f} um): "
                         + " ".join(f"{layer} {by_region[name][layer]:.1f}" for layer in LAYERS))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReadError as error:
        print(f"eco_reads: {error}", file=sys.stderr)
        sys.exit(2)
