#!/usr/bin/env python3
"""Draw commands that outline a layout's regions (the spare groups) on its picture."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--width", type=int, required=True, help="picture width in pixels")
    parser.add_argument("--height", type=int, required=True, help="picture height in pixels")
    parser.add_argument("--pattern", default=r"spare_\d+")
    parser.add_argument("--grow", type=float, default=12.0, help="um added round each box, so that it shows")
    args = parser.parse_args()
    with open(args.design) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    # The picture keeps the same margin on every side of the die
    margin = (args.width - args.height * width / height) / (2 - 2 * width / height)
    scale = (args.width - 2 * margin) / width
    boxes = re.findall(rf"^\s*- ({args.pattern}) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not boxes:
        raise SystemExit("picture_boxes: no region matches")
    commands = []
    for name, *values in boxes:
        x0, y0, x1, y1 = (int(v) / dbu for v in values)
        left = margin + (x0 - args.grow - die[0]) * scale
        right = margin + (x1 + args.grow - die[0]) * scale
        top = margin + (die[3] - y1 - args.grow) * scale
        bottom = margin + (die[3] - y0 + args.grow) * scale
        commands.append(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
    print(" ".join(f"-draw '{c}'" for c in commands))


if __name__ == "__main__":
    main()
