#!/usr/bin/env python3
"""Archive bus: two core_clk registers and only buffers from arc_in[i] to arc_out[i]."""
import argparse
import re
import sys

from netlist import DEFAULT_LIBERTY, Netlist, read_liberty

PLAIN_FLOP = {"D", "(D&!SCE)|(SCD&SCE)"}


def spread(design, net):
    """Loads reached from a net through buffers and inverters, each with its inversion."""
    reached = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in design.loads[current]:
            if instance != "PORT" and not design.cell(instance).outputs():
                continue
            kind = design.buffer_kind(instance)
            if kind:
                stack.append((design.buffer_output(instance), inverted ^ (kind == "inverter")))
            else:
                reached.append((instance, pin, inverted))
    return reached


def source(design, net):
    """Driver of a net behind buffers and inverters, with the inversion on the way."""
    inverted = False
    for _ in range(1000):
        driver = design.driver.get(net)
        if driver is None:
            return None, inverted
        instance, pin = driver
        kind = design.buffer_kind(instance)
        if not kind:
            return driver, inverted
        inverted ^= kind == "inverter"
        net = design.buffer_input(instance)
    return None, inverted


def check_register(design, register, clock, enable):
    """Faults of one stage: its function, clock and scan enable."""
    cell = design.cell(register)
    faults = []
    if cell.next_state is None or re.sub(r"\s", "", cell.next_state) not in PLAIN_FLOP:
        faults.append(f"{register} is a {cell.name}, not a plain flop")
        return faults
    driver, inverted = source(design, design.pin_net(register, "CLK"))
    if driver != ("PORT", clock) or inverted:
        what = "nothing" if driver is None else ".".join(driver)
        faults.append(f"{register} is clocked from {what}{' inverted' if inverted else ''}, not {clock}")
    if "SCE" in cell.pins:
        driver, inverted = source(design, design.pin_net(register, "SCE"))
        if driver != ("PORT", enable) or inverted:
            faults.append(f"{register} takes its scan enable from {driver}, not {enable}")
    return faults


def follow(design, net, register_pin):
    """The one register D pin (or output port) reached from net, scan data pins aside."""
    targets = []
    others = []
    for instance, pin, inverted in spread(design, net):
        if pin == "SCD":
            continue
        if instance == "PORT" or pin == register_pin:
            targets.append((instance, pin, inverted))
        else:
            others.append(f"{instance}.{pin}")
    return targets, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="cell and macro Liberty (default: the kit's tt views)")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--input", default="arc_in")
    parser.add_argument("--output", default="arc_out")
    parser.add_argument("--stages", type=int, default=2)
    args = parser.parse_args()

    design = Netlist(args.netlist, read_liberty(args.liberty or DEFAULT_LIBERTY))
    bits = sorted(int(match.group(1)) for port in design.ports
                  if (match := re.fullmatch(re.escape(args.input) + r"\[(\d+)\]", port)))
    outputs = sorted(int(match.group(1)) for port in design.ports
                     if (match := re.fullmatch(re.escape(args.output) + r"\[(\d+)\]", port)))
    if not bits or bits != outputs:
        raise RuntimeError(f"{args.input} has {len(bits)} bits and {args.output} {len(outputs)}")

    failed = 0
    depth = {}
    for bit in bits:
        net = design.net(f"{args.input}[{bit}]")
        stages = []
        faults = []
        inverted = False

        # Forward from the pin, one register at a time, until a port
        while True:
            targets, others = follow(design, net, "D")
            if others:
                faults.append(f"{net} also reaches {', '.join(sorted(others)[:3])}")
            if len(targets) != 1:
                faults.append(f"{net} reaches {len(targets)} registers or ports")
                break
            instance, pin, flips = targets[0]
            inverted ^= flips
            if instance == "PORT":
                if pin != f"{args.output}[{bit}]":
                    faults.append(f"ends at {pin}")
                break
            if instance in stages or len(stages) > args.stages + 4:
                faults.append(f"loops through {instance}")
                break
            stages.append(instance)
            faults += check_register(design, instance, args.clock, args.scan_enable)
            net = design.pin_net(instance, "Q")
            if net is None:
                net = design.pin_net(instance, "Q_N")
                inverted = not inverted
        if inverted:
            faults.append("the path inverts")
        if len(stages) != args.stages:
            faults.append(f"{len(stages)} registers, {args.stages} wanted")
        depth[len(stages)] = depth.get(len(stages), 0) + 1
        if faults:
            failed += 1
            print(f"FAIL {args.input}[{bit}]: " + "; ".join(faults) + f" (registers: {', '.join(stages) or 'none'})")

    counts = ", ".join(f"{count} bits through {stages}" for stages, count in sorted(depth.items()))
    print(f"{'FAIL' if failed else 'PASS'}: {len(bits) - failed} of {len(bits)} {args.input} bits reach "
          f"{args.output} through exactly {args.stages} {args.clock} registers and buffers ({counts})")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
