"""Stream the final DEF to GDS with the cells' and SRAMs' own layouts."""

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = range(68, 73)


def cell_names(path):
    library = db.Layout()
    library.read(path)
    return {cell.name for cell in library.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEFs by their full paths, because relative ones are looked for beside
    # the DEF, and a DEF streamed without them loses its vias
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # Cells from the DEF hold only their LEF shapes: empty them, and the
    # libraries' layouts then fill them by name
    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA_"))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cell(s): {' '.join(missing[:10])}")
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in drawn:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Library cells that the design doesn't use
    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    # Pin shapes get drawn metal too, or a wire from above can stop short
    # of a pin that exists only on the pin datatype
    copied = 0
    for number in METAL_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)

    if len(layout.top_cells()) != 1:
        sys.exit(f"gds: {len(layout.top_cells())} top cells after the merge")
    # No time stamps, so that an unchanged layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out}, {len(used)} cells merged, {copied} pin shapes drawn")


if __name__ == "__main__":
    main()
