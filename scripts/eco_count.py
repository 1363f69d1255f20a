#!/usr/bin/env python3
"""Cells added, removed and moved by the ECO against the base layout, from their DEF files."""
import argparse
import re
import sys

# Filling comes back after every edit and is not counted
FILLING = re.compile(r"__(decap|fill|tapvpwrvgnd)_")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def components(path):
    """Name to (master, x, y, orientation), and the file's lines with the span of the section."""
    found = {}
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS")), None)
    if start is None:
        raise RuntimeError(f"{path} has no COMPONENTS section")
    statement = ""
    end = start
    for end in range(start + 1, len(lines)):
        line = lines[end]
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if len(words) < 3 or words[0] != "-":
            continue
        match = PLACEMENT.search(" ".join(words))
        place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        found[words[1]] = (words[2], place)
    else:
        raise RuntimeError(f"{path}: COMPONENTS has no end")
    return found, lines, (start, end)


def shifted_copy(base_path, count, output):
    """The base DEF with its first cells (filling aside) one site to the east."""
    _, lines, (start, end) = components(base_path)
    moved = 0
    for index in range(start + 1, end):
        if moved >= count:
            break
        line = lines[index]
        words = line.split()
        if len(words) < 3 or words[0] != "-" or FILLING.search(words[2]) or "PLACED" not in line:
            continue
        lines[index] = PLACEMENT.sub(lambda m: f"+ {m.group(1)} ( {int(m.group(2)) + 460} {m.group(3)} ) {m.group(4)}",
                                     line, count=1)
        moved += 1
    if moved < count:
        raise RuntimeError(f"only {moved} cells to move in {base_path}")
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"eco_count: {output} has {moved} cells moved by one site")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--eco", help="DEF of the routed ECO")
    parser.add_argument("--limit", type=int, default=150, help="most cells added plus moved")
    parser.add_argument("--report", help="list of the cells counted")
    parser.add_argument("--shift", type=int, help="write a base copy with this many cells moved")
    parser.add_argument("--output", help="path of that copy")
    args = parser.parse_args()

    if args.shift is not None:
        shifted_copy(args.base, args.shift, args.output)
        return 0
    if not args.eco:
        raise RuntimeError("--eco is needed")

    base, _, _ = components(args.base)
    eco, _, _ = components(args.eco)
    counted = lambda cells: {name: value for name, value in cells.items() if not FILLING.search(value[0])}
    base = counted(base)
    eco = counted(eco)
    if not base or not eco:
        raise RuntimeError("no cells to compare")
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    moved = sorted(name for name in set(base) & set(eco) if base[name][1] != eco[name][1])
    resized = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])

    lines = [f"cells_added {len(added)}", f"cells_removed {len(removed)}", f"cells_moved {len(moved)}",
             f"cells_resized {len(resized)}", f"eco_cells {len(added) + len(moved)} (limit {args.limit})"]
    lines += [f"added {name} {eco[name][0]}" for name in added]
    lines += [f"removed {name} {base[name][0]}" for name in removed]
    lines += [f"moved {name} {base[name][1]} -> {eco[name][1]}" for name in moved]
    lines += [f"resized {name} {base[name][0]} -> {eco[name][0]}" for name in resized]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    if len(added) + len(moved) > args.limit:
        print(f"eco_count: FAIL: {len(added) + len(moved)} cells added or moved, at most {args.limit} allowed")
        return 1
    print("eco_count: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"eco_count: FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
