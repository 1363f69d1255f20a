#!/usr/bin/env python3
"""Functional patch of the routed base netlist towards the ECO netlist, found by simulation signatures."""
import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np

from netlist import KIT, Netlist, read_liberty

# Signatures of 512 words: at 128 the patch on a relaid base matched nets that
# fresh patterns then told apart
WORDS = 512
DENSITIES = np.resize(np.array([0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97]), WORDS)
# The equivalence check holds scan_en low and leaves test_mode free, and so
# does the simulation
HELD_LOW = ("scan_en",)
SCAN_PINS = ("SCD", "SCE")


# Liberty functions as numpy expressions
def compile_function(text):
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            take()
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONE"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def both():
        terms = [primary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    body = either()
    return eval(f"lambda v, ZERO, ONE: {body}")


def is_sequential(cell):
    return cell is not None and (cell.next_state is not None or cell.clock_gate)


def is_source(design, instance):
    cell_name = design.instances[instance][0]
    return cell_name.startswith("sky130_sram") or is_sequential(design.cells.get(cell_name))


def compile_cells(cells):
    compiled = {}
    for name, cell in cells.items():
        if is_sequential(cell):
            continue
        compiled[name] = {pin: compile_function(cell.functions[pin])
                          for pin in cell.outputs() if pin in cell.functions}
    return compiled


def pattern_source(seed):
    """Random values for each pseudo-input, the same for every netlist.

    Words are drawn at several densities, so that wide compares and counter
    limits, which even patterns almost never meet, are reached as well."""
    generator = np.random.default_rng(seed)
    drawn = {}

    def source(name):
        if name in HELD_LOW:
            return np.zeros(WORDS, dtype=np.uint64)
        if name not in drawn:
            bits = generator.random((WORDS, 64)) < DENSITIES[:, None]
            drawn[name] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)
        return drawn[name]
    return source


def popcount(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


class Simulation:
    """Signatures of every net of one netlist under shared random pseudo-inputs."""

    def __init__(self, design, sources, compiled):
        self.design = design
        self.compiled = compiled
        self.values = {}
        self.zero = np.zeros(WORDS, dtype=np.uint64)
        self.one = ~self.zero

        # Pseudo-inputs
        for port, direction in design.ports.items():
            if direction == "input":
                self.values[design.net(port)] = sources(port)
        gates = []
        for name, (cell_name, pins) in design.instances.items():
            cell = design.cells.get(cell_name)
            if cell is None or not cell.outputs():
                continue
            if is_source(design, name):
                for bit_pin, net in pins.items():
                    if net is None or cell.pins.get(bit_pin, cell.pins.get(bit_pin.split("[")[0])) != "output":
                        continue
                    if bit_pin == "Q_N":
                        self.values[net] = ~sources(f"{name}/Q")
                    else:
                        self.values[net] = sources(f"{name}/{bit_pin}")
                continue
            gates.append(name)
        for name in self.ordered(gates):
            self.values.update(self.evaluate(name, {}, {}))

    def ordered(self, gates):
        """Gates in order of their inputs (Kahn)."""
        design = self.design
        members = set(gates)
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for name in gates:
            cell_name, pins = design.instances[name]
            inputs = {pins.get(pin) for pin in design.cells[cell_name].inputs()} - {None}
            missing = 0
            for net in inputs:
                driver = design.driver.get(net)
                if driver is not None and driver[0] in members:
                    readers[net].append(name)
                    missing += 1
            waiting[name] = missing
            if not missing:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell_name, pins = design.instances[name]
            for pin in design.cells[cell_name].outputs():
                for reader in readers.get(pins.get(pin), ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(order) != len(gates):
            stuck = [name for name, count in waiting.items() if count > 0][:5]
            raise RuntimeError(f"{design.path}: combinational loop near {stuck}")
        return order

    def evaluate(self, name, overlay, pin_values):
        cell_name, pins = self.design.instances[name]
        cell = self.design.cells[cell_name]
        inputs = {}
        for pin in cell.inputs():
            if (name, pin) in pin_values:
                inputs[pin] = pin_values[(name, pin)]
                continue
            net = pins.get(pin)
            if net is None:
                inputs[pin] = self.zero
            elif net in overlay:
                inputs[pin] = overlay[net]
            else:
                inputs[pin] = self.values.get(net, self.zero)
        result = {}
        for pin, function in self.compiled[cell_name].items():
            net = pins.get(pin)
            if net is not None:
                result[net] = function(inputs, self.zero, self.one)
        return result

    def net(self, net):
        if net is None:
            return self.zero
        return self.values.get(net, self.zero)


def read_def_places(path):
    """Component origins from a DEF, in DEF units."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def tcl_name(name):
    return "{" + name + "}"


class Rectifier:
    """Greedy rewiring of the base netlist until every root carries the ECO netlist's function."""

    def __init__(self, base, eco, base_sim, eco_sim, places):
        self.base = base
        self.eco = eco
        self.base_sim = base_sim
        self.eco_sim = eco_sim
        self.places = places
        self.original = {name: dict(pins) for name, (_, pins) in base.instances.items()}
        self.new_gates = []
        self.new_registers = []
        self.count = 0
        self.realized = {}
        self.clock_nets = self.find_clock_nets()
        self.held = {base.net(port) for port in HELD_LOW if port in base.ports}
        self.constant = {base_sim.zero.tobytes(), base_sim.one.tobytes()}
        self.table = defaultdict(set)
        for net, value in base_sim.values.items():
            self.enter(net, value)
        self.targets = {}

    # Signature table of usable base nets
    def enter(self, net, value):
        if net in self.clock_nets or net in self.held:
            return
        key = value.tobytes()
        if key not in self.constant:
            self.table[key].add(net)

    def leave(self, net, value):
        self.table.get(value.tobytes(), set()).discard(net)

    def find_clock_nets(self):
        nets = set()
        for name, (cell_name, pins) in self.base.instances.items():
            for pin in ("CLK", "GCLK"):
                if pins.get(pin):
                    nets.add(pins[pin])
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "PORT":
                continue
            if self.base.buffer_kind(driver[0]):
                source = self.base.buffer_input(driver[0])
                if source not in nets:
                    nets.add(source)
                    stack.append(source)
        return nets

    # Roots
    def add_root(self, key, target):
        self.targets[key] = target

    def root_value(self, key):
        if key[0] == "PORT":
            return self.base_sim.net(self.base.net(key[1]))
        return self.base_sim.net(self.base.instances[key[0]][1].get(key[1]))

    def error(self, key, value=None):
        if value is None:
            value = self.root_value(key)
        return popcount(value ^ self.targets[key])

    def root_key(self, instance, pin):
        key = ("PORT", pin) if instance == "PORT" else (instance, pin)
        return key if key in self.targets else None

    # Structure
    def is_source(self, instance):
        return instance != "PORT" and is_source(self.base, instance)

    def connect(self, instance, pin, net):
        cell_name, pins = self.base.instances[instance]
        cell = self.base.cells[cell_name]
        old = pins.get(pin)
        output = cell.pins.get(pin) == "output"
        if old is not None:
            if output:
                self.base.driver.pop(old, None)
            else:
                self.base.loads[old].remove((instance, pin))
        pins[pin] = net
        if output:
            self.base.driver[net] = (instance, pin)
        else:
            self.base.loads[net].append((instance, pin))

    def cone(self, instances):
        """Gates reached forward from some instances, and the nets they drive."""
        gates = set()
        nets = set()
        stack = [name for name in instances if not self.is_source(name)]
        while stack:
            name = stack.pop()
            if name in gates:
                continue
            gates.add(name)
            cell_name, pins = self.base.instances[name]
            for pin in self.base.cells[cell_name].outputs():
                net = pins.get(pin)
                if net is None or net in nets:
                    continue
                nets.add(net)
                for reader, _ in self.base.loads.get(net, ()):
                    if reader != "PORT" and not self.is_source(reader) and reader not in gates:
                        stack.append(reader)
        return gates, nets

    def resimulate(self, pin_values):
        """Changed nets and root errors when some input pins see other values."""
        gates, _ = self.cone([name for name, _ in pin_values])
        overlay = {}
        for name in self.base_sim.ordered(list(gates)):
            for net, value in self.base_sim.evaluate(name, overlay, pin_values).items():
                if not np.array_equal(value, self.base_sim.net(net)):
                    overlay[net] = value
        errors = {}
        for (name, pin), value in pin_values.items():
            key = self.root_key(name, pin)
            if key:
                errors[key] = self.error(key, value)
        for net, value in overlay.items():
            for name, pin in self.base.loads.get(net, ()):
                key = self.root_key(name, pin)
                if key and key not in errors:
                    errors[key] = self.error(key, value)
        return overlay, errors

    def judge(self, errors):
        delta = 0
        broken = 0
        for key, error in errors.items():
            before = self.error(key)
            delta += error - before
            if before == 0 and error > 0:
                broken += 1
        return delta, broken

    # Realization of ECO nets in the base
    def new_name(self, kind):
        self.count += 1
        return f"eco_{kind}_{self.count}"

    def choose(self, nets, near):
        nets = sorted(nets)
        if near is None or len(nets) == 1:
            return nets[0]

        def distance(net):
            driver = self.base.driver.get(net)
            if driver is None or driver[0] not in self.places:
                return math.inf
            x, y = self.places[driver[0]]
            return abs(x - near[0]) + abs(y - near[1])
        return min(nets, key=distance)

    def safe(self, net, forbidden, plan):
        """A net, existing or planned, that reaches no forbidden net through gates."""
        if net in forbidden:
            return False
        for kind, _, _, connections, values in plan:
            if net in values:
                return kind == "register" or all(self.safe(other, forbidden, plan)
                                                  for other in connections.values() if other != net)
        return True

    def realize(self, eco_net, forbidden, near, plan, memo):
        """Base net (existing or planned) for an ECO net; new cells go into plan."""
        # A register's inputs are realized with nothing forbidden. Their nets
        # serve the gates before the moved loads only where they reach no
        # forbidden net: a net from behind a register once loaded a gate in
        # the loads' cone and closed a loop.
        key = (eco_net, bool(forbidden))
        if key in memo:
            return memo[key]
        other = (eco_net, not forbidden)
        if other in memo and self.safe(memo[other], forbidden, plan):
            memo[key] = memo[other]
            return memo[key]
        value = self.eco_sim.net(eco_net)
        # A net realized in an earlier round serves only while later moves
        # have left its signature as it was
        earlier = self.realized.get(eco_net)
        if earlier is not None and earlier not in forbidden \
                and np.array_equal(self.base_sim.net(earlier), value):
            return earlier
        usable = [net for net in self.table.get(value.tobytes(), ()) if net not in forbidden]
        if usable:
            memo[key] = self.choose(usable, near)
            return memo[key]
        driver = self.eco.driver.get(eco_net)
        if driver is None or driver[0] == "PORT":
            raise RuntimeError(f"ECO net {eco_net} has no match and no gate to copy")
        instance, out_pin = driver
        cell_name, pins = self.eco.instances[instance]
        cell = self.eco.cells[cell_name]

        if is_source(self.eco, instance):
            if instance in self.base.instances:
                raise RuntimeError(f"{instance}/{out_pin}: register output without a base match")
            net = self.new_name("net")
            memo[(eco_net, True)] = memo[(eco_net, False)] = net
            twin = re.sub(r"__(e?df)", r"__s\1", cell_name)
            if twin not in self.base.cells or out_pin != "Q":
                raise RuntimeError(f"{instance}: no scan twin for {cell_name} or output {out_pin}")
            connections = {"Q": net}
            plan.append(("register", instance, twin, connections, {net: value}))
            for pin in cell.inputs():
                if pin != "CLK":
                    connections[pin] = self.realize(pins[pin], set(), near, plan, memo)
            return net

        complement = [net for net in self.table.get((~value).tobytes(), ()) if net not in forbidden]
        net = self.new_name("net")
        memo[key] = net
        if complement:
            source = self.choose(complement, near)
            plan.append(("gate", self.new_name("gate"), "sky130_fd_sc_hd__inv_1", {"A": source, "Y": net},
                         {net: value}))
            return net
        connections = {}
        plan.append(("gate", self.new_name("gate"), cell_name, connections, {net: value}))
        for pin in cell.inputs():
            connections[pin] = self.realize(pins[pin], forbidden, near, plan, memo)
        connections[out_pin] = net
        return net

    def commit(self, plan, memo):
        for kind, name, cell_name, connections, values in plan:
            self.base.instances[name] = (cell_name, {})
            for pin, net in connections.items():
                self.connect(name, pin, net)
            for net, value in values.items():
                self.base_sim.values[net] = value
                self.enter(net, value)
            if kind == "register":
                self.new_registers.append(name)
                eco_pins = self.eco.instances[name][1]
                for pin in connections:
                    if pin != "Q":
                        self.add_root((name, pin), self.eco_sim.net(eco_pins[pin]))
            else:
                self.new_gates.append(name)
        for (eco_net, _), net in memo.items():
            self.realized.setdefault(eco_net, net)

    def move(self, loads, net):
        """Input pins onto another net, with the signatures that follow."""
        value = self.base_sim.net(net)
        overlay, _ = self.resimulate({load: value for load in loads})
        for name, pin in loads:
            self.connect(name, pin, net)
        for changed, new_value in overlay.items():
            self.leave(changed, self.base_sim.net(changed))
            self.base_sim.values[changed] = new_value
            self.enter(changed, new_value)

    def near(self, loads):
        points = [self.places[name] for name, _ in loads if name in self.places]
        if not points:
            return None
        return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    def substitute(self, loads, eco_net):
        """Moves loads onto a realization of an ECO net; returns the cells added."""
        _, forbidden = self.cone([name for name, _ in loads])
        forbidden = set(forbidden)
        for name, pin in loads:
            if self.base.cell(name).pins.get(pin) != "input":
                raise RuntimeError(f"{name}/{pin} is no input")
        plan = []
        memo = {}
        net = self.realize(eco_net, forbidden, self.near(loads), plan, memo)
        self.commit(plan, memo)
        self.move(loads, net)
        return len(plan)


def fanin_nets(rect, nets):
    """Base nets behind some nets, through combinational gates."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = rect.base.driver.get(net)
        if driver is None or driver[0] == "PORT" or rect.is_source(driver[0]):
            continue
        cell_name, pins = rect.base.instances[driver[0]]
        stack.extend(pins.get(pin) for pin in rect.base.cells[cell_name].inputs())
    return seen - rect.clock_nets - rect.held


def eco_fanin(eco, nets, base_instances):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = eco.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        if is_source(eco, driver[0]) and driver[0] in base_instances:
            continue
        cell_name, pins = eco.instances[driver[0]]
        stack.extend(pins.get(pin) for pin in eco.cells[cell_name].inputs() if pin != "CLK")
    return seen


def eco_net_of(eco, key):
    if key[0] == "PORT":
        return eco.net(key[1])
    return eco.instances[key[0]][1].get(key[1])


def search(rect, log, rounds=200, evaluations=4000):
    """Each round moves input pins of one base net onto an ECO net whose signature is close to it,
    the move that brings the roots nearest to their ECO signatures per cell added."""
    bits = WORDS * 64
    for round_number in range(rounds):
        changed = [key for key in rect.targets if rect.error(key) > 0]
        total = sum(rect.error(key) for key in changed)
        log(f"round {round_number}: {len(changed)} roots differ, {total} bits")
        if not changed:
            return
        root_nets = []
        for key in changed:
            root_nets.append(rect.base.net(key[1]) if key[0] == "PORT" else rect.base.instances[key[0]][1].get(key[1]))
        base_nets = sorted(net for net in fanin_nets(rect, root_nets)
                           if any(name != "PORT" for name, _ in rect.base.loads.get(net, ())))
        eco_nets = sorted(net for net in eco_fanin(rect.eco, [eco_net_of(rect.eco, key) for key in changed],
                                                   rect.original) if net in rect.eco_sim.values)
        base_matrix = np.array([rect.base_sim.net(net) for net in base_nets])
        eco_matrix = np.array([rect.eco_sim.net(net) for net in eco_nets])
        base_ones = np.bitwise_count(base_matrix).sum(axis=1)
        eco_ones = np.bitwise_count(eco_matrix).sum(axis=1)
        base_room = np.minimum(base_ones, bits - base_ones) // 2
        eco_room = np.minimum(eco_ones, bits - eco_ones) // 2

        # Pairs that differ in a few bits
        pairs = []
        step = 64
        for start in range(0, len(eco_nets), step):
            block = eco_matrix[start:start + step]
            distance = np.bitwise_count(base_matrix[:, None, :] ^ block[None, :, :]).sum(axis=2)
            limit = np.minimum(base_room[:, None], eco_room[None, start:start + step])
            rows, columns = np.nonzero((distance > 0) & (distance <= limit))
            for row, column in zip(rows, columns):
                pairs.append((int(distance[row, column]), base_nets[row], eco_nets[start + column]))
        pairs.sort()
        per_net = defaultdict(int)
        kept = []
        for distance, base_net, eco_net in pairs:
            if per_net[base_net] < 3:
                per_net[base_net] += 1
                kept.append((distance, base_net, eco_net))
        kept = kept[:evaluations]
        log(f"  {len(base_nets)} base nets, {len(eco_nets)} ECO nets, {len(pairs)} pairs, {len(kept)} tried")

        # Effect of each move
        candidates = []
        for _, base_net, eco_net in kept:
            # Scan pins stay where they are: with scan_en held low a move of
            # them looks free, but it would cut the chain
            loads = [load for load in rect.base.loads.get(base_net, ())
                     if load[0] != "PORT" and load[1] not in SCAN_PINS]
            value = rect.eco_sim.net(eco_net)
            _, errors = rect.resimulate({load: value for load in loads})
            delta, broken = rect.judge(errors)
            if delta >= 0:
                continue
            if broken:
                chosen = []
                for load in loads:
                    _, errors = rect.resimulate({load: value})
                    load_delta, load_broken = rect.judge(errors)
                    if load_delta < 0 and not load_broken:
                        chosen.append(load)
                if not chosen:
                    continue
                loads = chosen
                _, errors = rect.resimulate({load: value for load in loads})
                delta, broken = rect.judge(errors)
                if delta >= 0 or broken:
                    continue
            candidates.append((delta, base_net, eco_net, loads))
        if not candidates:
            log("  no move helps")
            return
        candidates.sort(key=lambda item: item[0])

        # Cheapest among the best
        best = None
        for delta, base_net, eco_net, loads in candidates[:20]:
            _, forbidden = rect.cone([name for name, _ in loads])
            plan = []
            rect.realize(eco_net, set(forbidden), rect.near(loads), plan, {})
            rate = -delta / (len(plan) + 1)
            if best is None or rate > best[0]:
                best = (rate, delta, base_net, eco_net, loads, len(plan))
        _, delta, base_net, eco_net, loads, cost = best
        added = rect.substitute(loads, eco_net)
        log(f"  {len(loads)} loads of {base_net} onto ECO net {eco_net}: {delta} bits, {added} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--base-def", required=True, help="routed base DEF, for placement")
    parser.add_argument("--eco", required=True, help="synthesized ECO netlist")
    parser.add_argument("--output", required=True, help="Tcl patch")
    parser.add_argument("--report", help="text summary")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    def log(text):
        print(f"eco_patch: {text}", file=sys.stderr, flush=True)

    liberty = [os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")]
    liberty += sorted(glob.glob(os.path.join("build", "synth", "macros", "*.lib")))
    cells = read_liberty(liberty)
    compiled = compile_cells(cells)
    base = Netlist(args.base, cells)
    eco = Netlist(args.eco, cells)
    log(f"base {len(base.instances)} instances, ECO {len(eco.instances)}")

    sources = pattern_source(args.seed)
    eco_sim = Simulation(eco, sources, compiled)
    base_sim = Simulation(base, sources, compiled)
    places = read_def_places(args.base_def)
    rect = Rectifier(base, eco, base_sim, eco_sim, places)

    # Roots: register and clock gate inputs, macro inputs, output ports
    for instance, (cell_name, pins) in eco.instances.items():
        if not is_source(eco, instance):
            continue
        if instance not in base.instances:
            continue
        cell = eco.cells[cell_name]
        for pin, net in pins.items():
            name = pin.split("[")[0]
            if cell.pins.get(pin, cell.pins.get(name)) != "input" or name in ("CLK", "SCE", "SCD"):
                continue
            rect.add_root((instance, pin), eco_sim.net(net))
    for port, direction in eco.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            rect.add_root(("PORT", port), eco_sim.net(eco.net(port)))
    changed = [key for key in rect.targets if rect.error(key) > 0]
    log(f"{len(rect.targets)} roots, {len(changed)} differ")
    for key in changed:
        if key[0] == "PORT":
            raise RuntimeError(f"output port {key[1]} differs; the patch moves no port")

    search(rect, log)

    # Roots left over take a copy of their cone
    for key in [key for key in rect.targets if rect.error(key) > 0]:
        added = rect.substitute([key], eco_net_of(eco, key))
        log(f"copy for {key[0]}/{key[1]}: {added} cells")
    left = [key for key in rect.targets if rect.error(key) > 0]
    if left:
        raise RuntimeError(f"{len(left)} roots still differ, first {left[0]}")

    # Base gates left driving nothing
    removed = []
    stack = sorted({net for name, pins in rect.original.items() for pin, net in pins.items()
                    if net is not None and rect.base.instances[name][1].get(pin) != net})
    gone = set()
    while stack:
        net = stack.pop()
        if rect.base.loads.get(net):
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == "PORT" or driver[0] in gone or rect.is_source(driver[0]):
            continue
        name = driver[0]
        cell_name, pins = base.instances[name]
        outputs = [pins.get(pin) for pin in base.cells[cell_name].outputs()]
        if any(rect.base.loads.get(other) for other in outputs if other is not None):
            continue
        gone.add(name)
        removed.append(name)
        for pin in base.cells[cell_name].inputs():
            source = pins.get(pin)
            if source is not None:
                rect.base.loads[source].remove((name, pin))
                stack.append(source)
    removed = [name for name in removed if name in rect.original]

    # Fresh patterns on the patched netlist
    removed_cells = {name: base.instances.pop(name)[0] for name in removed}
    check_sources = pattern_source(args.seed + 1)
    eco_check = Simulation(eco, check_sources, compiled)
    base_check = Simulation(base, check_sources, compiled)
    differ = []
    for key in rect.targets:
        eco_net = eco_net_of(eco, key)
        base_net = base.net(key[1]) if key[0] == "PORT" else base.instances[key[0]][1].get(key[1])
        if not np.array_equal(eco_check.net(eco_net), base_check.net(base_net)):
            differ.append(key)
    log(f"check with fresh patterns: {len(differ)} roots differ")
    if differ:
        raise RuntimeError(f"{len(differ)} roots differ on fresh patterns, first {differ[0][0]}/{differ[0][1]}")

    # Patch script
    added = rect.new_registers + rect.new_gates
    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py\n")
        for name in rect.new_registers:
            handle.write(f"eco_register {tcl_name(name)} {base.instances[name][0]}\n")
        for name in rect.new_gates:
            handle.write(f"eco_gate {tcl_name(name)} {base.instances[name][0]}\n")
        for name in added:
            for pin, net in sorted(base.instances[name][1].items()):
                handle.write(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net)}\n")
        for name, pins in rect.original.items():
            if name in gone:
                continue
            now = base.instances[name][1]
            for pin in sorted(pins):
                if now.get(pin) != pins[pin]:
                    handle.write(f"eco_connect {tcl_name(name)} {pin} {tcl_name(now[pin])}\n")
        for name in removed:
            handle.write(f"eco_remove {tcl_name(name)}\n")

    summary = [
        f"registers added {len(rect.new_registers)}",
        f"gates added {len(rect.new_gates)}",
        f"cells removed {len(removed)}",
    ]
    summary += [f"added register {name} {base.instances[name][0]}" for name in rect.new_registers]
    summary += [f"added {name} {base.instances[name][0]}" for name in rect.new_gates]
    summary += [f"removed {name} {removed_cells[name]}" for name in removed]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(summary) + "\n")
    log(", ".join(summary[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
