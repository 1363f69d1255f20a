#!/usr/bin/env python3
"""Scan chain lengths of a stitched netlist, as plusargs for the shift testbench."""
import argparse
import re
import sys

from netlist import DEFAULT_LIBERTY, Netlist, read_liberty


def behind_buffers(design, net):
    """Driver of a net behind buffers and inverters, and whether they invert."""
    inverted = False
    while True:
        driver = design.driver.get(net)
        if driver is None or design.buffer_kind(driver[0]) is None:
            return driver, inverted
        inverted ^= design.buffer_kind(driver[0]) == "inverter"
        net = design.buffer_input(driver[0])


def output_gate(design, chain):
    """The gate in front of scan_out: its data pin, and whether the way to the port inverts."""
    driver, inverted = behind_buffers(design, design.net(f"scan_out[{chain}]"))
    if driver is None or driver[0] == "PORT":
        raise RuntimeError(f"chain {chain}: scan_out[{chain}] is driven by no gate")
    gate = driver[0]
    data = []
    for pin in design.cell(gate).inputs():
        source, _ = behind_buffers(design, design.pin_net(gate, pin))
        if source != ("PORT", "scan_en"):
            data.append(pin)
    if len(data) != 1:
        raise RuntimeError(f"chain {chain}: {gate} in front of scan_out has {len(data)} inputs besides scan_en")
    return (gate, data[0]), inverted


def trace(design, chain):
    """Registers of one chain from scan_in to scan_out, and whether the path inverts."""
    net = design.net(f"scan_in[{chain}]")
    end, end_inverted = output_gate(design, chain)
    order = []
    inverted = False
    while True:
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in design.loads[current]:
                if instance == "PORT":
                    continue
                kind = design.buffer_kind(instance)
                if pin == "SCD":
                    found.append((instance, parity))
                elif (instance, pin) == end:
                    found.append((None, parity ^ end_inverted))
                elif kind:
                    stack.append((design.buffer_output(instance), parity ^ (kind == "inverter")))
        after = order[-1] if order else "the input"
        if len(found) != 1:
            raise RuntimeError(f"chain {chain}: {len(found)} scan loads after {after}")
        instance, inverted = found[0]
        if instance is None:
            return order, inverted
        if instance in order:
            raise RuntimeError(f"chain {chain}: loops back after {after}")
        order.append(instance)
        net = design.pin_net(instance, "Q")
        if net is None:
            net = design.pin_net(instance, "Q_N")
            inverted = not inverted


def swap_scan_data(design, first, second):
    """Netlist text with the SCD connections of two registers exchanged."""
    pattern = re.compile(r"\.SCD\s*\(([^()]*)\)")
    found = {}
    for instance in (first, second):
        start, end = design.spans[instance]
        matches = list(pattern.finditer(design.text, start, end))
        if len(matches) != 1:
            raise RuntimeError(f"{instance}: {len(matches)} SCD connections in its text")
        found[instance] = matches[0]
    pieces = []
    position = 0
    for instance, other in sorted(((first, second), (second, first)), key=lambda pair: found[pair[0]].start()):
        match = found[instance]
        pieces += [design.text[position:match.start(1)], found[other].group(1)]
        position = match.end(1)
    pieces.append(design.text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="cell and macro Liberty (default: the kit's tt views)")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="write a copy with the SCD pins of two registers of CHAIN exchanged")
    parser.add_argument("--output", help="path of that copy")
    args = parser.parse_args()

    design = Netlist(args.netlist, read_liberty(args.liberty or DEFAULT_LIBERTY))
    chains = sorted(int(match.group(1)) for port in design.ports
                    if (match := re.fullmatch(r"scan_in\[(\d+)\]", port)))
    if not chains:
        raise RuntimeError(f"{args.netlist} has no scan_in port")

    # Chain order
    orders = {}
    inverted = 0
    for chain in chains:
        order, flips = trace(design, chain)
        if not order:
            raise RuntimeError(f"chain {chain} holds no register")
        orders[chain] = order
        inverted |= flips << chain
        print(f"chain {chain}: {len(order)} registers{', inverted' if flips else ''}", file=sys.stderr)

    # Every scan register in exactly one chain
    stitched = [instance for order in orders.values() for instance in order]
    registers = {name for name, (cell, pins) in design.instances.items()
                 if cell in design.cells and "SCD" in design.cells[cell].pins}
    missing = registers - set(stitched)
    if missing or len(stitched) != len(set(stitched)):
        raise RuntimeError(f"{len(missing)} of {len(registers)} scan registers in no chain, "
                           f"{len(stitched) - len(set(stitched))} in two")

    # Broken copy: the registers a third and two thirds along the chain
    # swap their scan inputs, which shortens the chain and leaves a loop
    # behind it
    if args.break_chain is not None:
        order = orders[args.break_chain]
        first, second = order[len(order) // 3], order[2 * len(order) // 3]
        with open(args.output, "w") as handle:
            handle.write(swap_scan_data(design, first, second))
        print(f"chain {args.break_chain}: SCD of {first} and {second} exchanged in {args.output}", file=sys.stderr)
        return 0

    words = [f"+scan_chains={len(chains)}", f"+scan_inverted={inverted:x}"]
    words += [f"+scan_length_{chain}={len(orders[chain])}" for chain in chains]
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_chains: FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
