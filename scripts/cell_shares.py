#!/usr/bin/env python3
# ===========================================================================
# cell_shares.py : hold buffer area and SLVT share of a level
# ===========================================================================
"""Count a level's standard cells in its netlist, with sizes from LEF.

Cells are those of LEF class CORE alone, as in the stage reports, so taps,
fillers, decaps, ties and macros are left out. Hold buffers are found by
the hold repair's naming: it names every buffer that it inserts holdN.
A share over its limit is a listed miss where signoff/pending holds its
key, cell_shares_LEVEL_hold or cell_shares_LEVEL_slvt.
"""

import argparse
import re
import sys
from pathlib import Path

from pending import read_pending

HOLD_AREA_SHARE = 0.07
SLVT_SHARE = 0.28
HOLD_NAME = re.compile(r"hold\d+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def read_lef_sizes(paths):
    """{master: area um2} of the masters of class CORE."""
    sizes = {}
    for path in paths:
        master = kind = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, kind = words[1], None
            elif words[:1] == ["CLASS"] and master:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and master and kind == "CORE":
                sizes[master] = float(words[1]) * float(words[3])
    if not sizes:
        sys.exit(f"cell shares: no CORE cell in {', '.join(map(str, paths))}")
    return sizes


def read_instances(netlist, module):
    """(master, name) of every instance in the module's body."""
    found = []
    inside = False
    for line in Path(netlist).read_text().splitlines():
        if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
            inside = True
            continue
        if inside and re.match(r"^\s*endmodule\b", line):
            return found
        if inside:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                found.append((match.group(1), match.group(2).lstrip("\\")))
    sys.exit(f"cell shares: no module {module} in {netlist}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--hold-list", type=Path,
                        help="names that the hold repair added, to compare with the naming")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    for path in [args.netlist, *args.lef]:
        if not path.exists():
            sys.exit(f"cell shares: {path} is missing")
    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, args.level)

    cells = 0
    area = 0.0
    slvt = 0
    hold_cells = 0
    hold_area = 0.0
    for master, name in instances:
        if not VT_SUFFIX.search(master):
            continue
        if master not in sizes:
            # taps, fillers and ties have other classes
            continue
        cells += 1
        area += sizes[master]
        if master.endswith("_SL"):
            slvt += 1
        if HOLD_NAME.match(name):
            hold_cells += 1
            hold_area += sizes[master]
    if not cells:
        sys.exit(f"cell shares: no standard cell in {args.netlist}")

    listed = read_pending(args.pending)
    figures = [
        (f"cell_shares_{args.level}_hold", "hold buffer area", hold_area / area, HOLD_AREA_SHARE, "<"),
        (f"cell_shares_{args.level}_slvt", "SLVT cells", slvt / cells, SLVT_SHARE, "<="),
    ]
    print(f"{args.level}: {args.netlist}")
    print(f"cells {cells}, area {area:.1f} um2")
    print(f"hold buffers {hold_cells} (named holdN), area {hold_area:.1f} um2")
    if args.hold_list:
        if not args.hold_list.exists():
            sys.exit(f"cell shares: {args.hold_list} is missing")
        names = {line.strip() for line in args.hold_list.read_text().splitlines() if line.strip()}
        kept = sum(1 for master, name in instances if name in names)
        print(f"hold repair list {args.hold_list}: {len(names)} added, {kept} still in the netlist")
    print(f"SLVT cells {slvt}")
    failures = []
    for key, text, share, limit, relation in figures:
        within = share < limit if relation == "<" else share <= limit
        verdict = "met"
        if not within:
            verdict = "LISTED" if key in listed else "FAIL"
            if verdict == "FAIL":
                failures.append(key)
        print(f"{text:<18} {100 * share:6.2f} %  limit {relation} {100 * limit:.0f} %  {verdict}")
        if verdict == "FAIL":
            print(f"FAIL {key}: {text} {100 * share:.2f} % of "
                  f"{'cell area' if 'area' in text else 'cells'}")
        elif verdict == "LISTED":
            print(f"LISTED {key}: {listed[key]}")
    if failures:
        print(f"cell shares {args.level}: FAIL ({len(failures)} failed)")
        return 1
    listed_misses = [key for key, _, share, limit, _ in figures if key in listed and share > limit]
    print(f"cell shares {args.level}: {'OPEN' if listed_misses else 'PASS'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
