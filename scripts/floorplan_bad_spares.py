#!/usr/bin/env python3
"""Copies of a placed design's DEFs with one spare group more than the rule places, for the floorplan check."""
import argparse
import re


def add_group(text, shift):
    regions = re.search(r"^REGIONS (\d+) ;\n(.*?)^END REGIONS", text, re.M | re.S)
    first = re.search(r"^\s*- spare_00 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\n", regions.group(2), re.M)
    x0, y0, x1, y1 = (int(value) for value in first.groups())
    line = f"    - spare_99 ( {x0 + shift} {y0} ) ( {x1 + shift} {y1} ) ;\n"
    text = text.replace(regions.group(0), f"REGIONS {int(regions.group(1)) + 1} ;\n{regions.group(2)}{line}END REGIONS")
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    copies = []
    for match in re.finditer(r"^\s*- spare_00_(\S+) (.*?);\n", components.group(2), re.M | re.S):
        body = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + shift} {m.group(2)} )", match.group(2), count=1)
        body = body.replace("REGION spare_00", "REGION spare_99")
        copies.append(f"    - spare_99_{match.group(1)} {body};\n")
    count = int(components.group(1)) + len(copies)
    return text.replace(components.group(0), f"COMPONENTS {count} ;\n{components.group(2)}{''.join(copies)}END COMPONENTS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift", type=float, default=200.0, help="um east of the first group")
    parser.add_argument("pairs", nargs="+", help="input DEF and output DEF, in pairs")
    args = parser.parse_args()
    for source, target in zip(args.pairs[0::2], args.pairs[1::2]):
        with open(source) as handle:
            text = handle.read()
        dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        with open(target, "w") as handle:
            handle.write(add_group(text, round(args.shift * dbu)))
        print(f"{target}: one spare group more")


if __name__ == "__main__":
    main()
