#!/usr/bin/env python3
"""Map the functional patch onto the base's spare cells, for a change of wiring alone."""
import argparse
import re
import sys
from collections import defaultdict

KIT_PREFIX = "sky130_fd_sc_hd__"

# Functions that the groups hold, by the spare that serves them
DIRECT = {"and2": "and2_1", "nand2": "nand2_1", "nand3": "nand3_1", "nand4": "nand4_1", "nor2": "nor2_1",
          "a21oi": "a21oi_1", "o21ai": "o21ai_1", "inv": "inv_1", "buf": "buf_4", "sdfrtp": "sdfrtp_1"}
# Other functions as small nets of those, each spare's pins on a pin of the
# patch gate or on an inner net (n0, n1)
SPLIT = {
    "nand2b": [("inv_1", {"A": "A_N", "Y": "n0"}), ("nand2_1", {"A": "n0", "B": "B", "Y": "Y"})],
    "nand3b": [("inv_1", {"A": "A_N", "Y": "n0"}), ("nand3_1", {"A": "n0", "B": "B", "C": "C", "Y": "Y"})],
    "nand4b": [("inv_1", {"A": "A_N", "Y": "n0"}), ("nand4_1", {"A": "n0", "B": "B", "C": "C", "D": "D", "Y": "Y"})],
    "nor2b": [("inv_1", {"A": "B_N", "Y": "n0"}), ("nor2_1", {"A": "A", "B": "n0", "Y": "Y"})],
    "and2b": [("inv_1", {"A": "A_N", "Y": "n0"}), ("and2_1", {"A": "n0", "B": "B", "X": "X"})],
    "and3": [("nand3_1", {"A": "A", "B": "B", "C": "C", "Y": "n0"}), ("inv_1", {"A": "n0", "Y": "X"})],
    "and4": [("nand4_1", {"A": "A", "B": "B", "C": "C", "D": "D", "Y": "n0"}), ("inv_1", {"A": "n0", "Y": "X"})],
    "or2": [("nor2_1", {"A": "A", "B": "B", "Y": "n0"}), ("inv_1", {"A": "n0", "Y": "X"})],
    "or3": [("nor2_1", {"A": "A", "B": "B", "Y": "n0"}), ("inv_1", {"A": "C", "Y": "n1"}),
            ("nand2_1", {"A": "n0", "B": "n1", "Y": "X"})],
    "or3b": [("nor2_1", {"A": "A", "B": "B", "Y": "n0"}), ("nand2_1", {"A": "n0", "B": "C_N", "Y": "X"})],
    "nor3": [("nor2_1", {"A": "A", "B": "B", "Y": "n0"}), ("inv_1", {"A": "C", "Y": "n1"}),
             ("and2_1", {"A": "n0", "B": "n1", "X": "Y"})],
    "o21a": [("o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "n0"}), ("inv_1", {"A": "n0", "Y": "X"})],
    "a21o": [("a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "n0"}), ("inv_1", {"A": "n0", "Y": "X"})],
    "a21boi": [("inv_1", {"A": "B1_N", "Y": "n0"}), ("a21oi_1", {"A1": "A1", "A2": "A2", "B1": "n0", "Y": "Y"})],
    "a211oi": [("nor2_1", {"A": "B1", "B": "C1", "Y": "n0"}), ("nand2_1", {"A": "A1", "B": "A2", "Y": "n1"}),
               ("and2_1", {"A": "n0", "B": "n1", "X": "Y"})],
    "a31oi": [("nand3_1", {"A": "A1", "B": "A2", "C": "A3", "Y": "n0"}), ("inv_1", {"A": "B1", "Y": "n1"}),
              ("and2_1", {"A": "n0", "B": "n1", "X": "Y"})],
    "a41o": [("nand4_1", {"A": "A1", "B": "A2", "C": "A3", "D": "A4", "Y": "n0"}), ("inv_1", {"A": "B1", "Y": "n1"}),
             ("nand2_1", {"A": "n0", "B": "n1", "Y": "X"})],
    "o31ai": [("nor2_1", {"A": "A1", "B": "A2", "Y": "n0"}), ("inv_1", {"A": "A3", "Y": "n1"}),
              ("nand2_1", {"A": "n0", "B": "n1", "Y": "n2"}), ("nand2_1", {"A": "n2", "B": "B1", "Y": "Y"})],
    "o311ai": [("nor2_1", {"A": "A1", "B": "A2", "Y": "n0"}), ("inv_1", {"A": "A3", "Y": "n1"}),
               ("nand2_1", {"A": "n0", "B": "n1", "Y": "n2"}), ("nand3_1", {"A": "n2", "B": "B1", "C": "C1", "Y": "Y"})],
}
OUTPUTS = ("X", "Y", "Q")
# Outputs of the clock tree's cells: buffers and inverters, and clock gates
CLOCK_OUTPUTS = ("X", "Y", "GCLK")
# A spare gate drives this much wire (um, half perimeter) and so many loads
# at most before a spare buffer of its group takes over
DRIVE_REACH = 100.0
DRIVE_LOADS = 3


def read_patch(path):
    registers, gates, connections, removed = [], [], [], []
    pattern = re.compile(r"^(eco_\w+)\s+(.*)$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                raise ValueError(f"unparsed patch line: {line}")
            words = re.findall(r"\{([^}]*)\}|(\S+)", match.group(2))
            words = [a or b for a, b in words]
            command = match.group(1)
            if command == "eco_register":
                registers.append((words[0], words[1].replace(KIT_PREFIX, "")))
            elif command == "eco_gate":
                gates.append((words[0], words[1].replace(KIT_PREFIX, "")))
            elif command == "eco_connect":
                connections.append((words[0], words[1], words[2]))
            elif command == "eco_remove":
                removed.append(words[0])
            else:
                raise ValueError(f"unknown patch command: {command}")
    return registers, gates, connections, removed


def read_def(path):
    """Components (master, origin) and nets (pins) of a DEF, names without escapes."""
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if ";" not in line:
                continue
            text, statement = statement, ""
            words = text.split()
            if not words or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if section == "components":
                for i, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM"):
                        components[name] = (words[2].replace(KIT_PREFIX, ""), int(words[i + 2]), int(words[i + 3]))
                        break
            else:
                pins = []
                i = 2
                while i + 3 < len(words) and words[i] == "(":
                    pins.append((words[i + 1].replace("\\", ""), words[i + 2]))
                    i += 4
                nets[name] = pins
    return components, nets


def hpwl_of(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def clock_port(net, nets, net_of, components, depth=0):
    """Clock port that reaches a net through the tree's buffers, inverters and gates."""
    if depth > 64:
        raise ValueError(f"clock trace from {net} does not end")
    pins = nets.get(net, [])
    ports = [pin for inst, pin in pins if inst == "PIN"]
    if ports:
        return ports[0]
    for inst, pin in pins:
        if pin not in CLOCK_OUTPUTS or inst not in components:
            continue
        kind = components[inst][0]
        source_pin = "CLK" if re.match(r"s?dlclkp", kind) else "A"
        source = net_of.get((inst, source_pin))
        if source is None:
            raise ValueError(f"clock trace: {inst} ({kind}) has no {source_pin} net")
        return clock_port(source, nets, net_of, components, depth + 1)
    raise ValueError(f"clock trace: no driver of {net}")


def netlist_clocks(path, names):
    """Clock port of each named register in a synthesized netlist."""
    with open(path) as handle:
        text = handle.read()
    clocks = {}
    for name in names:
        escaped = re.escape("\\" + name) if not re.fullmatch(r"\w+", name) else re.escape(name)
        match = re.search(escaped + r"\s+\((.*?)\);", text, re.S)
        if not match:
            raise ValueError(f"register {name} is not in {path}")
        clock = re.search(r"\.CLK\(\s*\\?([^\s)]+)\s*\)", match.group(1))
        if not clock:
            raise ValueError(f"register {name} has no CLK connection in {path}")
        clocks[name] = clock.group(1)
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch of the placement form")
    parser.add_argument("--base-def", required=True, help="routed base with its spare cells")
    parser.add_argument("--output", required=True, help="patch of the wiring alone")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL, for the registers' clocks")
    parser.add_argument("--exclude", help="spares left out, one per line with its reason after it")
    parser.add_argument("--far-buffers", action="store_true",
                        help="buffer far clusters of loads, and far spare branches of base nets, by spare buffers")
    args = parser.parse_args()

    registers, gates, connections, removed = read_patch(args.patch)
    components, nets = read_def(args.base_def)
    dbu = 1000.0
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    # A base net whose driver the patch removes and whose loads all move onto
    # one new net takes that net's place: the new driver joins the base net,
    # which keeps its wiring to the same loads, met4 included
    patch_cells = {name for name, _ in registers + gates}
    moved = {(inst, pin): net for inst, pin, net in connections if inst not in patch_cells}
    renamed = {}
    for inst in removed:
        for net, pins in nets.items():
            if not any(i == inst and p in OUTPUTS for i, p in pins):
                continue
            loads = [(i, p) for i, p in pins if i != inst]
            targets = {moved.get(load) for load in loads}
            if loads and all(i in components for i, _ in loads) and len(targets) == 1:
                target = targets.pop()
                if target and target.startswith("eco_net_") and target not in renamed:
                    renamed[target] = net
    connections = [(inst, pin, renamed.get(net, net)) for inst, pin, net in connections
                   if not (inst not in patch_cells and renamed.get(net) == net_of.get((inst, pin)))]

    # Free spares by kind, and the groups' tie nets
    spares = defaultdict(list)
    for name, (kind, x, y) in components.items():
        match = re.match(r"(spare_\d+)_(\w+?)_\d+$", name)
        if match and not name.endswith("_tie"):
            spares[kind].append(name)
    if not spares:
        raise ValueError("the base holds no spare cells")
    # Spares that a routing run could not reach are left out by name
    excluded = {}
    if args.exclude:
        with open(args.exclude) as handle:
            for line in handle:
                words = line.split(None, 1)
                if not words or words[0].startswith("#"):
                    continue
                if words[0] not in components or len(words) < 2:
                    raise ValueError(f"{args.exclude}: {words[0]} is no spare of the design or has no reason")
                excluded[words[0]] = words[1].strip()
        for kind in spares:
            spares[kind] = [name for name in spares[kind] if name not in excluded]
    group_of = lambda name: re.match(r"(spare_\d+)_", name).group(1)
    stock = {kind: len(names) for kind, names in spares.items()}

    # A new register takes only a spare flop of its own clock: the clock of
    # each spare flop is traced through the tree to its port, and that of
    # each register read from the netlist
    register_clock = netlist_clocks(args.netlist, [name for name, kind in registers])
    spare_clock = {}
    for kind, names in spares.items():
        if not kind.startswith("sdf"):
            continue
        for name in names:
            net = net_of.get((name, "CLK"))
            if net is None:
                raise ValueError(f"spare flop {name} has no clock net")
            spare_clock[name] = clock_port(net, nets, net_of, components)
    refused = defaultdict(set)

    def clock_ok(cell, spare):
        if cell not in register_clock:
            return True
        if spare_clock.get(spare) == register_clock[cell]:
            return True
        refused[cell].add(spare)
        return False

    def place(inst):
        kind, x, y = components[inst]
        return x / dbu, y / dbu

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Patch gates in the groups' kinds
    patch_pins = defaultdict(dict)
    for inst, pin, net in connections:
        patch_pins[inst][pin] = net
    pins_of = {}
    cells = []
    kind_of = {}
    for name, kind in registers + gates:
        function = re.sub(r"_\d+$", "", kind)
        if function in DIRECT:
            kind_of[name] = DIRECT[function]
            pins_of[name] = dict(patch_pins[name])
            cells.append(name)
            continue
        if function not in SPLIT:
            raise ValueError(f"{name}: no spare form of {kind}")
        for index, (spare_kind, pin_map) in enumerate(SPLIT[function]):
            part = f"{name}_{index}"
            kind_of[part] = spare_kind
            pins_of[part] = {}
            for spare_pin, source in pin_map.items():
                if re.fullmatch(r"n\d", source):
                    pins_of[part][spare_pin] = f"eco_net_{name}_{source}"
                elif source in patch_pins[name]:
                    pins_of[part][spare_pin] = patch_pins[name][source]
                else:
                    raise ValueError(f"{name}: pin {source} of {kind} is not in the patch")
            cells.append(part)
    missing = sorted({kind for kind in kind_of.values() if kind not in spares})
    if missing:
        raise ValueError(f"no spare of the kinds {missing}")

    # Each cell takes the free spare of its kind nearest the pins that it
    # joins, the cells with most fixed pins first
    new_nets = {net for cell in cells for net in pins_of[cell].values() if net.startswith("eco_net_")}
    assigned = {}

    def anchors(cell):
        points = []
        for pin, net in pins_of[cell].items():
            if net in new_nets:
                for other in cells:
                    if other != cell and other in assigned and net in pins_of[other].values():
                        points.append(place(assigned[other]))
                continue
            for inst, other_pin in nets.get(net, []):
                if inst != "PIN" and inst in components and not inst.startswith("spare_"):
                    points.append(place(inst))
        return points

    pending = list(cells)
    while pending:
        scored = [(len(anchors(cell)), cell) for cell in pending]
        count, cell = max(scored, key=lambda item: (item[0], -pending.index(item[1])))
        points = anchors(cell)
        if not points:
            raise ValueError(f"{cell} joins no placed pin")
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        free = [s for s in spares[kind_of[cell]] if s not in assigned.values() and clock_ok(cell, s)]
        if not free:
            clock = f" on {register_clock[cell]}" if cell in register_clock else ""
            raise ValueError(f"spares of kind {kind_of[cell]}{clock} ran out at {cell}")
        choice = min(free, key=lambda s: distance(place(s), target))
        assigned[cell] = choice
        pending.remove(cell)

    # Moves and swaps that shorten the patch's wiring, until none does: the
    # greedy order strings a chain of gates across several groups
    base_moved = defaultdict(list)
    for inst, pin, net in connections:
        if inst not in pins_of and inst not in dict(gates) and inst not in dict(registers) and inst in components:
            base_moved[net].append(inst)
    patch_nets = defaultdict(list)
    for cell in cells:
        for pin, net in pins_of[cell].items():
            patch_nets[net].append(cell)
    fixed_points = {}
    for net in patch_nets:
        points = [place(i) for i, p in nets.get(net, []) if i in components and not i.startswith("spare_")]
        points += [place(i) for i in base_moved.get(net, [])]
        fixed_points[net] = points

    def net_length(net):
        points = fixed_points[net] + [place(assigned[c]) for c in patch_nets[net]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cell_cost(cell):
        return sum(net_length(net) for net in set(pins_of[cell].values()))

    improved = True
    while improved:
        improved = False
        for cell in cells:
            kind = kind_of[cell]
            owner = {spare: other for other, spare in assigned.items()}
            for spare in spares[kind]:
                if spare == assigned[cell] or not clock_ok(cell, spare):
                    continue
                other = owner.get(spare)
                if other and not clock_ok(other, assigned[cell]):
                    continue
                before = cell_cost(cell) + (cell_cost(other) if other else 0)
                old = assigned[cell]
                assigned[cell] = spare
                if other:
                    assigned[other] = old
                after = cell_cost(cell) + (cell_cost(other) if other else 0)
                if after < before - 0.5:
                    improved = True
                    owner = {s: o for o, s in assigned.items()}
                else:
                    assigned[cell] = old
                    if other:
                        assigned[other] = spare

    # Spare flops keep their scan chain on Q, so the new net of a register's
    # output becomes the chain net that the spare already drives
    alias = {}
    for name, kind in registers:
        q_net = pins_of[name].get("Q")
        spare_q = net_of.get((assigned[name], "Q"))
        if q_net and spare_q:
            alias[q_net] = spare_q

    # Reset pins join the core reset tree's leaf net nearest the spare
    reset_leaves = [net for net in nets if re.match(r"reset_tree_1_\d+_net$", net)]

    def nearest_reset(point):
        best = None
        for net in reset_leaves:
            for inst, pin in nets[net]:
                if inst in components:
                    d = distance(place(inst), point)
                    if best is None or d < best[0]:
                        best = (d, net)
        if best is None:
            raise ValueError("no reset tree leaf in the base")
        return best[1]

    lines = ["# Generated by scripts/eco_spares.py from the patch and the base's spare cells"]
    report = []
    for new, base in sorted(renamed.items()):
        report.append(f"{new} takes the place of {base}, whose driver is removed and whose loads all moved")
    for cell in cells:
        spare = assigned[cell]
        lines.append(f"eco_use {{{spare}}}")
        for pin, net in sorted(pins_of[cell].items()):
            net = alias.get(net, net)
            if pin == "RESET_B" and net.startswith("reset_tree_"):
                net = nearest_reset(place(spare))
            if pin in ("CLK", "SCD", "SCE") or net_of.get((spare, pin)) == net:
                continue
            lines.append(f"eco_connect {{{spare}}} {pin} {{{net}}}")

    # Base pins that move onto new nets
    patched = {cell for cell in cells}
    for inst, pin, net in connections:
        if inst in patched or inst.startswith("eco_gate_") or inst in dict(registers):
            continue
        lines.append(f"eco_connect {{{inst}}} {pin} {{{alias.get(net, net)}}}")

    # A replaced base gate stays, its output open and its inputs on the tie
    # cell of the nearest group
    ties = {}
    for name in components:
        match = re.match(r"(spare_\d+)_tie$", name)
        if match:
            ties[match.group(1)] = name
    for inst in removed:
        point = place(inst)
        group = min(ties, key=lambda g: distance(place(ties[g]), point))
        lines.append(f"eco_open {{{inst}}} {{{group}_lo}}")
        report.append(f"opened {inst} {components[inst][0]}, inputs tied to {group}_lo, "
                      f"{distance(place(ties[group]), point):.1f} um away")

    # Spare gates that drive far take their group's buffer
    placed_pins = defaultdict(list)
    for cell in cells:
        for pin, net in pins_of[cell].items():
            placed_pins[alias.get(net, net)].append(place(assigned[cell]))
    buffered = 0
    for cell in cells:
        output = next((p for p in OUTPUTS if p in pins_of[cell]), None)
        if output is None:
            continue
        net = alias.get(pins_of[cell][output], pins_of[cell][output])
        points = placed_pins[net] + [place(i) for i, p in nets.get(net, []) if i in components]
        width = max(p[0] for p in points) - min(p[0] for p in points)
        height = max(p[1] for p in points) - min(p[1] for p in points)
        loads = len(points) - 1 + len(base_moved.get(net, []))
        if width + height <= DRIVE_REACH and loads <= DRIVE_LOADS:
            continue
        group = group_of(assigned[cell])
        buffers = [s for s in spares["buf_4"] if group_of(s) == group and s not in assigned.values()]
        if not buffers:
            # The group's buffers are taken: the nearest free buffer of
            # another group takes the load, a short wire away
            others = [s for s in spares["buf_4"] if s not in assigned.values()]
            if not others:
                raise ValueError(f"{net} spans {width + height:.0f} um from {assigned[cell]} and no spare buffer is free")
            buffers = [min(others, key=lambda s: distance(place(s), place(assigned[cell])))]
            report.append(f"{net}: the buffers of {group} are taken; {buffers[0]} is "
                          f"{distance(place(buffers[0]), place(assigned[cell])):.1f} um from {assigned[cell]}")
        buffer = buffers[0]
        assigned[f"{cell}_buffer"] = buffer
        inner = f"{net}_driver" if net.startswith("eco_net_") else f"eco_net_{net}_driver"
        lines.append(f"eco_use {{{buffer}}}")
        lines.append(f"eco_connect {{{assigned[cell]}}} {output} {{{inner}}}")
        lines.append(f"eco_connect {{{buffer}}} A {{{inner}}}")
        lines.append(f"eco_connect {{{buffer}}} X {{{net}}}")
        report.append(f"buffered {net}: {width + height:.0f} um and {loads} loads from {assigned[cell]}, through {buffer}")
        buffered += 1

    # Where the settings ask, far loads get a buffer of their own: a net
    # whose loads all lie far from its driver, in one cluster, takes a spare
    # buffer beside the cluster; and spare inputs far from the driver of a
    # base net that they join are fed by a spare buffer beside that driver
    far_buffered = 0
    if args.far_buffers:
        def free_buffer_near(point):
            free = [b for b in spares["buf_4"] if b not in assigned.values()]
            if not free:
                raise ValueError("no spare buffer is free for a far load")
            return min(free, key=lambda b: distance(place(b), point))

        current = {}
        for line in lines:
            match = re.match(r"eco_connect \{(\S+)\} (\S+) \{(\S+)\}", line)
            if match:
                current[(match.group(1), match.group(2))] = match.group(3)
        by_net = defaultdict(list)
        for (inst, pin), net in current.items():
            by_net[net].append((inst, pin))
        for (inst, pin), net in net_of.items():
            if (inst, pin) not in current and inst in components:
                by_net[net].append((inst, pin))

        # Clusters of far loads on the patch's new nets
        for net in sorted(n for n in by_net if n.startswith("eco_net_") and not n.endswith("_driver")):
            drivers = [(i, p) for i, p in by_net[net] if p in OUTPUTS]
            loads = [(i, p) for i, p in by_net[net] if p not in OUTPUTS]
            if len(drivers) != 1 or len(loads) <= DRIVE_LOADS:
                continue
            driver_point = place(drivers[0][0])
            far = [(i, p) for i, p in loads if distance(place(i), driver_point) > DRIVE_REACH]
            clusters = [[m for m in far if distance(place(m[0]), place(seed[0])) <= DRIVE_REACH] for seed in far]
            cluster = max(clusters, key=len, default=[])
            if len(cluster) < 2:
                continue
            points = [place(i) for i, _ in cluster]
            centre = (sum(q[0] for q in points) / len(points), sum(q[1] for q in points) / len(points))
            buffer = free_buffer_near(centre)
            assigned[f"{net}_far_buffer"] = buffer
            branch = f"{net}_far"
            lines.append(f"eco_use {{{buffer}}}")
            lines.append(f"eco_connect {{{buffer}}} A {{{net}}}")
            lines.append(f"eco_connect {{{buffer}}} X {{{branch}}}")
            for inst, pin in cluster:
                lines.append(f"eco_connect {{{inst}}} {pin} {{{branch}}}")
            report.append(f"far loads of {net}: {len(cluster)} of its {len(loads)} loads "
                          f"{distance(driver_point, centre):.0f} um from {drivers[0][0]}, through {buffer} beside them")
            far_buffered += 1

        # Spare inputs far from the driver of a base net
        used_spares = set(assigned.values())
        for net in sorted(n for n in by_net if not n.startswith(("eco_net_", "spare_", "reset_tree_", "scan_"))):
            far = []
            drivers = [(i, p) for i, p in by_net[net] if p in OUTPUTS + ("Q_N",) and i in components
                       and not i.startswith("spare_")]
            # base cells of drive 1 and 2 are helped: an a2111oi_2 took 1.6 ns
            # over a 250 um branch; drive 4 and above carry the branch
            if len(drivers) != 1 or not re.search(r"_[12]$", components[drivers[0][0]][0]):
                continue
            driver_point = place(drivers[0][0])
            for inst, pin in by_net[net]:
                if (inst in used_spares and pin not in OUTPUTS and current.get((inst, pin)) == net
                        and distance(place(inst), driver_point) > 2 * DRIVE_REACH):
                    far.append((inst, pin))
            if not far:
                continue
            buffer = free_buffer_near(driver_point)
            assigned[f"{net}_branch_buffer"] = buffer
            branch = f"eco_net_{net}_branch"
            lines.append(f"eco_use {{{buffer}}}")
            lines.append(f"eco_connect {{{buffer}}} A {{{net}}}")
            lines.append(f"eco_connect {{{buffer}}} X {{{branch}}}")
            for inst, pin in far:
                lines.append(f"eco_connect {{{inst}}} {pin} {{{branch}}}")
            report.append(f"far branch of {net}: {len(far)} spare inputs over {2 * DRIVE_REACH:.0f} um from "
                          f"{drivers[0][0]}, through {buffer} "
                          f"{distance(place(buffer), driver_point):.0f} um from it")
            far_buffered += 1
        report.append(f"far-load buffers {far_buffered}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Record: groups drawn from, each spare's distance to what it joins, and
    # the stock left of each kind
    used_groups = defaultdict(list)
    for cell, spare in sorted(assigned.items()):
        used_groups[group_of(spare)].append(spare)
        points = anchors(cell) if cell in pins_of else []
        reach = max((distance(place(spare), p) for p in points), default=0.0)
        report.append(f"{cell} -> {spare} ({components[spare][0]}), farthest pin joined {reach:.1f} um")
    for name in sorted(register_clock):
        report.append(f"clock: {name} on {register_clock[name]} takes {assigned[name]} on "
                      f"{spare_clock[assigned[name]]}; refused spare flops of another clock: "
                      f"{', '.join(sorted(refused[name])) or 'none'}")
    for name, reason in sorted(excluded.items()):
        report.append(f"left out: {name} ({reason})")
    report.append(f"groups drawn from: {', '.join(f'{g} ({len(s)})' for g, s in sorted(used_groups.items()))}")
    used_kinds = defaultdict(int)
    for spare in assigned.values():
        used_kinds[components[spare][0]] += 1
    report.append("left by kind: " + ", ".join(f"{kind} {stock[kind] - used_kinds[kind]} of {stock[kind]}"
                                              for kind in sorted(stock)))
    report.insert(0, f"patch cells {len(registers) + len(gates)}, spares used {len(assigned)}, "
                     f"buffers for far loads {buffered}, base gates opened {len(removed)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(report[0])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as error:
        print(f"eco_spares: {error}", file=sys.stderr)
        sys.exit(1)
