#!/usr/bin/env python3
"""Spare list with the spares that a metal-only ECO uses marked.

Writes the spare list with a last column `eco_used` (1 for a spare that the
patch's eco_use lines take, 0 otherwise); a used spare that the list lacks
fails the run.

usage: spares_used.py --spare-list LIST.csv --patch patch_metal.tcl --output OUT.csv
"""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spare-list", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.patch) as handle:
        used = set(re.findall(r"^eco_use \{(\S+)\}", handle.read(), re.M))
    if not used:
        raise SystemExit(f"spares_used: {args.patch} uses no spare")
    with open(args.spare_list) as handle:
        lines = handle.read().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    rows = list(csv.reader(line for line in lines if not line.startswith("#")))
    header, body = rows[0], rows[1:]
    names = {row[0] for row in body}
    missing = sorted(used - names)
    if missing:
        raise SystemExit(f"spares_used: used spares not in the list: {' '.join(missing)}")
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# {comments[0].lstrip('# ') if comments else 'Spare cells'}; eco_used marks the spares that "
                     f"the metal-only ECO takes (scripts/spares_used.py)\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header + ["eco_used"])
        for row in body:
            writer.writerow(row + ["1" if row[0] in used else "0"])
    print(f"spares_used: {len(used)} of {len(body)} spares marked used in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
