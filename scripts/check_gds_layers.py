#!/usr/bin/env python3
# ===========================================================================
# check_gds_layers.py : a GDS holds only the kit's layers
# ===========================================================================
"""Fail on any layer of a GDS that the kit's layer properties do not list."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    with open(args.layers) as handle:
        kit = set(re.findall(r"<source>\s*(\d+/\d+)@\d+\s*</source>", handle.read()))
    if not kit:
        print(f"FAIL gds_layers: no layer read from {args.layers}")
        return 1

    failed = False
    for path in args.gds:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL gds_layers: {path}: {error}")
            failed = True
            continue
        used = {f"{info.layer}/{info.datatype}" for info in layout.layer_infos()
                if any(not cell.shapes(layout.layer(info)).is_empty() for cell in layout.each_cell())}
        foreign = sorted(used - kit, key=lambda name: tuple(int(part) for part in name.split("/")))
        print(f"gds layers {path}: {len(used)} layers with shapes, {len(foreign)} not the kit's")
        if foreign:
            print(f"FAIL gds_layers: {path} holds {' '.join(foreign)}")
            failed = True
    if not failed:
        print("PASS gds_layers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
