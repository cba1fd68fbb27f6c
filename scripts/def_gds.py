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

The DEF reader places a hardened block (--blocks) by its empty cell, so
that a mirrored copy lands below its row instead of on it: the copies of
such a block are placed again from the DEF's components and the block's
LEF size.
"""

import argparse
import re
import sys

import klayout.db as db


def lef_size(lef_files, macro):
    """The SIZE of a macro in microns, from the first LEF that has it"""
    for path in lef_files:
        text = open(path).read()
        found = re.search(r"^\s*MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^\s*END\s+" + re.escape(macro),
                          text, re.M | re.S)
        if found:
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", found.group(1), re.M)
            if not size:
                sys.exit(f"def_gds: macro {macro} in {path} has no SIZE")
            return float(size.group(1)), float(size.group(2))
    sys.exit(f"def_gds: no LEF gives macro {macro}")


def def_components(def_file, master):
    """(name, x, y, orientation) in microns of each component of the master"""
    units = None
    found = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) +
                         r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not inside:
                inside = re.match(r"^\s*COMPONENTS\s+\d+", line) is not None
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            match = pattern.match(line)
            if match:
                name, x, y, orient = match.groups()
                found.append((name, int(x) / units, int(y) / units, orient))
            elif re.match(r"^\s*-\s+\S+\s+" + re.escape(master) + r"\s", line):
                sys.exit(f"def_gds: unread component line: {line.strip()}")
    if units is None:
        sys.exit(f"def_gds: no UNITS in {def_file}")
    return found


def place_block(out, out_top, block, def_file, lef_files):
    """Place every copy of the block again, as the DEF gives it"""
    cell = out.cell(block)
    if cell is None:
        sys.exit(f"def_gds: no cell {block} in the layout")
    width, height = lef_size(lef_files, block)
    components = def_components(def_file, block)
    old = [inst for inst in out_top.each_inst() if inst.cell_index == cell.cell_index()]
    if len(old) != len(components):
        sys.exit(f"def_gds: {len(old)} copies of {block} in the layout, {len(components)} in the DEF")
    for inst in old:
        inst.delete()
    # DEF orientations as rotation, mirror about x first, and the offset
    # that keeps the placed outline at the given corner
    frames = {"N": (0, False, 0, 0), "S": (180, False, width, height),
              "FN": (180, True, width, 0), "FS": (0, True, 0, height)}
    for name, x, y, orient in components:
        if orient not in frames:
            sys.exit(f"def_gds: {name} has orientation {orient}, which is not handled")
        angle, mirror, dx, dy = frames[orient]
        trans = db.DCplxTrans(1.0, angle, mirror, db.DVector(x + dx, y + dy))
        out_top.insert(db.DCellInstArray(cell.cell_index(), trans))
    print(f"def_gds: {len(components)} copies of {block} placed from the DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="hardened blocks whose copies are placed from the DEF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Placement blockages would go to a layer of the reader's own (31/0),
    # which the kit does not have.
    options.lefdef_config.produce_placement_blockages = False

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

    for block in args.blocks:
        place_block(out, out_top, block, args.def_file, args.lef)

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
