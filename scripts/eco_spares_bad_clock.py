#!/usr/bin/env python3
"""Bad input for the mapper's clock test: a copy of a routed DEF in which every
spare flop's clock pin is moved onto the detector clock's tree (the net that
clocks the first det_clk spare flop, traced as the mapper traces it).

usage: eco_spares_bad_clock.py ROUTED.def OUT.def
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_spares  # noqa: E402


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, target = sys.argv[1:]
    components, nets = eco_spares.read_def(source)
    net_of = {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}
    flops = sorted(name for name, (kind, _, _) in components.items()
                   if re.match(r"spare_\d+_sdfrtp_1_\d+$", name))
    if not flops:
        raise SystemExit("eco_spares_bad_clock: no spare flop")
    det_net = None
    for name in flops:
        net = net_of.get((name, "CLK"))
        if net and eco_spares.clock_port(net, nets, net_of, components) == "det_clk":
            det_net = net
            break
    if det_net is None:
        raise SystemExit("eco_spares_bad_clock: no spare flop on det_clk")
    with open(source) as handle:
        text = handle.read()
    head, nets_text = text.split("\nNETS ", 1)
    moved = 0
    for name in flops:
        pattern = re.compile(r"\( " + re.escape(name) + r" CLK \)")
        nets_text, count = pattern.subn("", nets_text)
        moved += count
    extra = " ".join(f"( {name} CLK )" for name in flops)
    nets_text, count = re.subn(r"(^\s*- " + re.escape(det_net) + r" )", r"\g<1>" + extra + " ", nets_text,
                               count=1, flags=re.M)
    if count != 1 or moved != len(flops):
        raise SystemExit(f"eco_spares_bad_clock: moved {moved} of {len(flops)} clock pins, net found {count}")
    with open(target, "w") as handle:
        handle.write(head + "\nNETS " + nets_text)
    print(f"eco_spares_bad_clock: {moved} spare flops moved onto {det_net} (det_clk)")


if __name__ == "__main__":
    main()
