#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0),
              "V7": (75, 0)}


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros without a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READER OPTIONS
    # The technology file names its LEF relative to the DEF's folder. The DEF is read from its own folder,
    # with every LEF given by its full path, so that no via definition is lost.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    # Placement blockages and regions have no mask layer; the technology file would give them one of
    # their own.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    output = os.path.abspath(args.out)
    cell_files = [os.path.abspath(path) for path in args.cells]
    os.chdir(os.path.dirname(os.path.abspath(args.def_file)))

    # LAYOUT FROM THE DEF
    layout = db.Layout()
    layout.read(os.path.basename(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The cells that the DEF read from LEF hold only pins and outlines; they are emptied and take the
    # kit's layouts. Via cells stay as the DEF made them.
    kit_cells = set()
    for path in cell_files:
        kit_cells |= cell_names(path)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and (cell.name in kit_cells or cell.name in args.black_box):
            cell.clear()
    for path in cell_files:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # CHECKS
    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.is_empty() and cell.name not in args.black_box)
    if empty:
        fail(f"{len(empty)} cells without a layout: {' '.join(empty[:20])}")
    orphans = sorted(cell.name for cell in merged.each_cell()
                     if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0)
    if orphans:
        fail(f"cells outside the top cell: {' '.join(orphans[:20])}")
    for name, (number, datatype) in VIA_LAYERS.items():
        layer = merged.find_layer(number, datatype)
        count = 0
        if layer is not None:
            shapes = merged_top.begin_shapes_rec(layer)
            while not shapes.at_end() and count < 1:
                count += 1
                shapes.next()
        if not count:
            fail(f"no {name} shapes: the via definitions were not read")

    merged.write(output)
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"gds: {output}, top cell {args.top}, {instances} instances, {merged.cells()} cells, "
          f"black boxes {' '.join(args.black_box) or 'none'}")


if __name__ == "__main__":
    main()
