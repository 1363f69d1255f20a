#!/usr/bin/env python3
"""Copies of a routed DEF with one supply strap on met4 moved by a track pitch, and with one via3 removed."""
import argparse
import re
import sys

STRAP = re.compile(r"^(\s+(?:NEW|\+ ROUTED) met4 )([1-9]\d*)( \+ SHAPE STRIPE \( )(\d+) (\d+)( \) \( )(\d+) (\d+)( \)\s*)$")
VIA = re.compile(r"^\s+NEW \w+ \d+ \+ SHAPE \w+ \( (\d+) (\d+) \) (\S+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--moved-strap", required=True, help="copy with one met4 strap moved")
    parser.add_argument("--missing-via3", required=True, help="copy with one via3 removed")
    args = parser.parse_args()

    pitch = {}
    via3_names = set()
    section = None
    supply = False
    moved = removed = None
    with open(args.def_file) as source, open(args.moved_strap, "w") as strap_copy, \
            open(args.missing_via3, "w") as via_copy:
        for line in source:
            strap_line = via_line = line
            words = line.split()
            if words[:1] in (["VIAS"], ["SPECIALNETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif words[:2] == ["TRACKS", "X"] or words[:2] == ["TRACKS", "Y"]:
                if words[-2] == "met4":
                    pitch[words[1]] = int(words[words.index("STEP") + 1])
            elif section == "VIAS" and "LAYERS" in words:
                index = words.index("LAYERS")
                if words[index + 2] == "via3":
                    via3_names.add(words[1])
            elif section == "SPECIALNETS" and (words[:1] == ["-"] or "USE" in words):
                if words[:1] == ["-"]:
                    net = words[1]
                    supply = False
                if "USE" in words:
                    supply = words[words.index("USE") + 1] in ("POWER", "GROUND")
            elif section == "SPECIALNETS" and supply:
                strap = STRAP.match(line)
                via = VIA.match(line)

                # Vertical straps move east, horizontal ones north
                if moved is None and strap:
                    x1, y1, x2, y2 = (int(strap.group(index)) for index in (4, 5, 7, 8))
                    axis = "X" if x1 == x2 else "Y"
                    if axis not in pitch:
                        raise SystemExit(f"supply_grid_bad: no met4 TRACKS {axis} line before SPECIALNETS")
                    step = pitch[axis]
                    if axis == "X":
                        x1, x2 = x1 + step, x2 + step
                    else:
                        y1, y2 = y1 + step, y2 + step
                    strap_line = (f"{strap.group(1)}{strap.group(2)}{strap.group(3)}{x1} {y1}{strap.group(6)}"
                                  f"{x2} {y2}{strap.group(9)}")
                    moved = f"{net} met4 strap {line.strip()} moved by {step} in {axis.lower()}"

                if removed is None and via and via.group(3) in via3_names:
                    via_line = ""
                    removed = f"{net} via3 {via.group(3)} at ( {via.group(1)} {via.group(2)} ) removed"
            strap_copy.write(strap_line)
            via_copy.write(via_line)

    if moved is None or removed is None:
        print(f"supply_grid_bad: {'no met4 strap' if moved is None else 'no via3'} of a supply net found "
              f"in {args.def_file}")
        return 1
    print(f"{args.moved_strap}: {moved}")
    print(f"{args.missing_via3}: {removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
