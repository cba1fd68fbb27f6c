#!/usr/bin/env python3
# ===========================================================================
# check_flat_timing.py : flat slack against zero and the pending list
# ===========================================================================
"""Judge the results of flat timing, one file a mode and corner.

Every item must have non-negative slack, unless signoff/pending lists its
key (flat_timing_MODE_CORNER_ITEM), in which case it is a listed miss. A
file that lacks an item, holds a line that is not understood or did not
reach its end fails.
"""

import argparse
import sys
from pathlib import Path

from pending import read_pending

ITEMS = {
    "ss": ["setup", "hold", "crossing_setup", "crossing_hold"],
    "ff": ["hold", "crossing_hold"],
}
SCAN_ITEMS = ["hops_hold"]

# A share of unannotated drivers above this means that the parasitics do
# not belong to the netlists read.
UNANNOTATED_SHARE = 0.05


class Unreadable(Exception):
    pass


def read_results(path):
    if not path.exists():
        raise Unreadable(f"{path}: no results, so flat timing did not run")
    found = {"items": {}, "hops": [], "netlists": {}, "parasitics": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "mode" and len(words) == 4 and words[2] == "corner":
            found["mode"], found["corner"] = words[1], words[3]
        elif key == "netlist" and len(words) == 3:
            found["netlists"][words[1]] = words[2]
        elif key == "parasitics" and len(words) == 3:
            found["parasitics"][words[1]] = words[2]
        elif key == "clocks" and len(words) == 2:
            found["clocks"] = words[1]
        elif key == "instances" and len(words) == 6:
            found["instances"], found["unannotated"] = int(words[1]), int(words[3])
        elif key == "item" and len(words) == 3 and words[2] == "none":
            found["items"][words[1]] = None
        elif key == "item" and len(words) == 5:
            found["items"][words[1]] = (float(words[2]), words[3], words[4])
        elif key == "hops_expected" and len(words) == 2:
            found["hops_expected"] = int(words[1])
        elif key == "hop" and len(words) == 6:
            found["hops"].append((words[1], words[2], float(words[3])))
        elif key == "held" and len(words) == 7 and words[1].isdigit():
            found["held"] = int(words[1])
        elif key == "end" and len(words) == 1:
            found["end"] = True
        else:
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
    for name in ("mode", "clocks", "instances", "end"):
        if name not in found:
            raise Unreadable(f"{path}: no '{name}' line, so the run did not finish")
    if found["mode"] == "func" and not found.get("held"):
        raise Unreadable(f"{path}: the slices' scan inputs were not held in the functional mode")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    listed = read_pending(args.pending)

    failures = []
    misses = []
    rows = []
    for path in args.results:
        try:
            found = read_results(path)
        except (Unreadable, ValueError) as error:
            failures.append(str(error))
            continue
        mode, corner = found["mode"], found["corner"]
        if corner not in ITEMS:
            failures.append(f"{path}: corner {corner} is neither ss nor ff")
            continue
        share = found["unannotated"] / max(found["instances"], 1)
        if share > UNANNOTATED_SHARE:
            failures.append(f"{path}: {found['unannotated']} drivers without parasitics "
                            f"({100 * share:.1f}% of instances)")
        wanted = ITEMS[corner] + (SCAN_ITEMS if mode == "shift" else [])
        if mode == "shift" and len(found["hops"]) != found.get("hops_expected", -1):
            failures.append(f"{path}: {len(found['hops'])} scan hops timed, "
                            f"{found.get('hops_expected')} expected")
        for item in wanted:
            key = f"flat_timing_{mode}_{corner}_{item}"
            if item not in found["items"]:
                failures.append(f"{path}: no item {item}")
                continue
            result = found["items"][item]
            if result is None:
                failures.append(f"{key}: no path was found")
                continue
            slack, start, end = result
            verdict = "met"
            if slack < 0 and key in listed:
                verdict = "LISTED"
                misses.append(f"{key} {slack:.1f} ps, listed: {listed[key]}")
            elif slack < 0:
                verdict = "FAIL"
                failures.append(f"{key}: {slack:.1f} ps from {start} to {end}")
            elif key in listed:
                verdict = "met, listed"
            rows.append((mode, corner, item, slack, verdict, start, end))
        clocks = found["clocks"]

    print(f"{'mode':<6} {'corner':<6} {'item':<15} {'slack ps':>9}  {'verdict':<11} path")
    for mode, corner, item, slack, verdict, start, end in rows:
        print(f"{mode:<6} {corner:<6} {item:<15} {slack:9.1f}  {verdict:<11} {start} -> {end}")
    if rows:
        print(f"clocks {clocks}")
    for path in args.results:
        paths = path.with_name("flat_paths.rpt")
        if paths.exists():
            print(f"paths across slice boundaries: {paths}")
    for miss in misses:
        print(f"LISTED {miss}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"flat timing: FAIL ({len(failures)} failed, {len(misses)} listed)")
        return 1
    verdict = "OPEN" if misses else "PASS"
    print(f"flat timing: {verdict} ({len(rows)} items, {len(misses)} listed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
