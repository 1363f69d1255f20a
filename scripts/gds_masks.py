#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one block, and cells placed differently."""
import argparse
import sys
from collections import Counter

import klayout.db as db

# sky130 drawing layers of the block's own wiring (GDS layer, datatype)
NAMES = {
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (67, 16): "li1 pin", (68, 16): "met1 pin", (69, 16): "met2 pin", (70, 16): "met3 pin",
    (71, 16): "met4 pin", (72, 16): "met5 pin", (67, 5): "li1 label", (68, 5): "met1 label",
    (69, 5): "met2 label", (70, 5): "met3 label", (71, 5): "met4 label", (72, 5): "met5 label",
}


def top_cell(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    return tops[0]


def placements(layout, cell):
    found = Counter()
    for instance in cell.each_inst():
        found[(instance.cell.name, str(instance.cplx_trans))] += 1
    return found


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(str(text) for text in cell.shapes(index).each() if text.is_text())
        shapes[(info.layer, info.datatype)] = (region.merged(), texts)
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--allowed", nargs="*", default=[], help="layer names that may change")
    parser.add_argument("--cells-may-change", action="store_true",
                        help="cells may be added, removed or moved, as in the placement form of an ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    eco = db.Layout()
    eco.read(args.eco)
    base_top = top_cell(base)
    eco_top = top_cell(eco)
    lines = [f"masks of {args.eco} against {args.base}"]

    # Library cells and macros against the vias that the router placed as
    # cells of their own; a via counts on its layers
    base_cells = placements(base, base_top)
    eco_cells = placements(eco, eco_top)
    added = eco_cells - base_cells
    removed = base_cells - eco_cells
    is_library = lambda name: name.startswith("sky130_")
    via_changes = Counter()
    for layout, differing in ((eco, added), (base, removed)):
        for (name, _), count in differing.items():
            if is_library(name):
                continue
            cell = layout.cell(name)
            for index in layout.layer_indexes():
                if not cell.shapes(index).is_empty():
                    info = layout.get_info(index)
                    via_changes[(info.layer, info.datatype)] += count
    # Mask geometry around each via that differs, both layouts flattened
    window_region = db.Region()
    for layout, top, differing in ((eco, eco_top, added), (base, base_top, removed)):
        wanted = {key for key in differing if not is_library(key[0])}
        for instance in top.each_inst():
            if (instance.cell.name, str(instance.cplx_trans)) in wanted:
                window_region.insert(instance.bbox().enlarged(1000))
    window_region.merge()
    mask_changes = {}
    for key in via_changes:
        base_index = base.find_layer(*key)
        eco_index = eco.find_layer(*key)
        old = db.Region(db.RecursiveShapeIterator(base, base_top, base_index, window_region, True)) & window_region \
            if base_index is not None else db.Region()
        new = db.Region(db.RecursiveShapeIterator(eco, eco_top, eco_index, window_region, True)) & window_region \
            if eco_index is not None else db.Region()
        mask_changes[key] = (old ^ new).merged()
    cells_added = sum(count for (name, _), count in added.items() if is_library(name))
    cells_removed = sum(count for (name, _), count in removed.items() if is_library(name))
    lines.append(f"cell placements: {sum(c for (n, _), c in base_cells.items() if is_library(n))} in the base, "
                 f"{cells_added} added, {cells_removed} removed or moved")
    lines.append(f"via placements: {sum(c for (n, _), c in added.items() if not is_library(n))} added, "
                 f"{sum(c for (n, _), c in removed.items() if not is_library(n))} removed")

    base_shapes = own_shapes(base, base_top)
    eco_shapes = own_shapes(eco, eco_top)
    changed = []
    for key in sorted(set(base_shapes) | set(eco_shapes)):
        name = NAMES.get(key, f"{key[0]}/{key[1]}")
        empty = (db.Region(), [])
        old, old_texts = base_shapes.get(key, empty)
        new, new_texts = eco_shapes.get(key, empty)
        difference = old ^ new
        vias = via_changes.get(key, 0)
        around_vias = mask_changes.get(key, db.Region())
        if difference.is_empty() and old_texts == new_texts and around_vias.is_empty():
            note = f", {vias} via placements differ with the same mask" if vias else ""
            lines.append(f"  {name:10s} unchanged{note}")
            continue
        area = (difference.area() + around_vias.area()) / 1e6
        lines.append(f"  {name:10s} CHANGED: {difference.count()} wire and {around_vias.count()} via polygons differ "
                     f"({area:.2f} um2), {vias} via placements")
        changed.append(name)
    outside = [name for name in changed if name not in args.allowed]
    faults = outside + (["cell placements"] if (cells_added or cells_removed) and not args.cells_may_change else [])
    lines.append(f"changed masks: {', '.join(changed) or 'none'}")
    lines.append(f"outside {' '.join(args.allowed) or 'nothing'}: {', '.join(faults) or 'none'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"gds_masks: the comparison could not run: {type(error).__name__}: {error}")
        sys.exit(2)
