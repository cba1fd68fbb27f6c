#!/usr/bin/env python3
# ===========================================================================
# check_loads.py : every cell of a routed netlist drives a load
# ===========================================================================
"""Fail on a cell none of whose outputs is read.

Pin directions come from the LEF views. A load is an input pin of another
instance or an output port of the level. A cell with no signal output
(tap, filler) is not judged.
"""

import argparse
import re
import sys
from pathlib import Path

from scan_chains import NetlistError, read_netlists


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "USE" and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not directions:
        raise NetlistError("no LEF macro read")
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        directions = pin_directions(args.lef)
        modules = read_netlists([args.netlist])
    except (NetlistError, OSError) as error:
        print(f"FAIL loads_{args.level}: {error}")
        return 1
    if args.level not in modules:
        print(f"FAIL loads_{args.level}: {args.netlist} has no module {args.level}")
        return 1
    module = modules[args.level]

    # Loads of each net
    read = set()
    for name, (direction, _, _) in module.ports.items():
        if direction == "output":
            read.update(module.root(bit) for bit in module.bits(name))
    unknown = set()
    for cell, name, pins in module.insts:
        if cell not in directions:
            unknown.add(cell)
            continue
        for pin, net in pins.items():
            if directions[cell].get(re.sub(r"\[\d+\]$", "", pin), directions[cell].get(pin)) in ("INPUT", "INOUT"):
                read.add(module.root(net))
    if unknown:
        print(f"FAIL loads_{args.level}: no LEF view for {', '.join(sorted(unknown))}")
        return 1

    # Cells with outputs, none read
    judged = 0
    unloaded = []
    for cell, name, pins in module.insts:
        outputs = [pin for pin, direction in directions[cell].items() if direction == "OUTPUT"]
        if not outputs:
            continue
        judged += 1
        if not any(pin in pins and module.root(pins[pin]) in read for pin in outputs):
            unloaded.append(f"{name} ({cell})")

    print(f"loads {args.level}: {judged} cells with outputs, {len(unloaded)} without a load")
    for line in unloaded[:20]:
        print(f"  {line}")
    if unloaded:
        print(f"FAIL loads_{args.level}: {len(unloaded)} cells drive no load")
        return 1
    print(f"PASS loads_{args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
