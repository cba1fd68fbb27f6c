#!/usr/bin/env python3
# ===========================================================================
# def_gds.py : stream a routed DEF to GDS with the cells' own layouts
# ===========================================================================
"""Write the GDS of a routed level.

The DEF is read with the kit's layer map and every LEF, so that the wires,
vias and pins of the level come from the DEF. Each cell that the DEF
places then gets its layout from the GDS files given: the kit's cells and,
at the top, the routed slice. A cell that no GDS holds fails the run,
unless its name matches --allow-empty (the memories, whose kit has layout
views only).
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"def_gds: no cell {args.design} in {args.def_file}")

    # Cells placed by the DEF keep only their names; vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.design)
    out_top.copy_tree(layout.cell(args.design))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty = []
    for cell in out.each_cell():
        if cell.is_empty() and cell.name != args.design:
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"ERROR cell {cell.name} has no layout in the GDS files given")
                errors += 1
        elif cell.name != args.design and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    if empty:
        print(f"cells left empty, as allowed: {' '.join(sorted(empty))}")
    if errors:
        sys.exit(f"def_gds: {errors} errors, no GDS written")

    # Without timestamps the same layout gives the same bytes at every build,
    # so that a level's sign-off record stays true of a rebuilt GDS.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    out.write(args.output, options)
    print(f"def_gds: {args.output} with {sum(1 for _ in out.each_cell())} cells")


if __name__ == "__main__":
    main()
