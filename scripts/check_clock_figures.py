#!/usr/bin/env python3
# ===========================================================================
# check_clock_figures.py : insertion, skew and taps of the flat clock
# ===========================================================================
"""Judge the clock arrivals of the flat design at SS and FF.

Insertion is the late arrival of the rising clk edge at a flop's clock pin
at SS, skew the spread of those arrivals over the whole design and within
each slice, and the taps the late arrivals at the eight slice clock pins,
at both corners. A missing corner, flop or tap, or an unread line, fails.
A figure over its limit is a listed miss where signoff/pending holds its
key: clock_insertion, clock_skew_flat, clock_skew_slice, clock_taps_ss or
clock_taps_ff.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

from pending import read_pending

INSERTION_PS = 646.0
SKEW_FLAT_PS = 120.0
SKEW_SLICE_PS = 60.0
TAP_SPREAD_PS = 15.0
SLICES = [f"u_slice{index}" for index in range(8)]


class Unreadable(Exception):
    pass


def read_arrivals(path):
    if not path.exists():
        raise Unreadable(f"{path}: no arrivals, so the flat clock run did not finish")
    found = {"flops": {}, "taps": {}, "netlists": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "corner" and len(words) == 2:
                found["corner"] = words[1]
            elif words[0] == "netlist" and len(words) == 3:
                found["netlists"][words[1]] = words[2]
            elif words[0] == "flop" and len(words) == 4:
                found["flops"][words[1]] = float(words[3])
            elif words[0] == "tap" and len(words) == 4:
                found["taps"][words[1]] = float(words[3])
            elif words == ["end"]:
                found["end"] = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
    if "end" not in found or "corner" not in found:
        raise Unreadable(f"{path}: the file stops early")
    if not found["flops"]:
        raise Unreadable(f"{path}: no flop arrivals")
    missing = [slice for slice in SLICES if slice not in found["taps"]]
    if missing:
        raise Unreadable(f"{path}: no tap arrival at {', '.join(missing)}")
    return found


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ss", type=Path, help="arrivals at SS")
    parser.add_argument("ff", type=Path, help="arrivals at FF")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    listed = read_pending(args.pending)

    corners = {}
    failures = []
    for corner, path in (("ss", args.ss), ("ff", args.ff)):
        try:
            corners[corner] = read_arrivals(path)
        except Unreadable as error:
            failures.append(str(error))
            continue
        if corners[corner]["corner"] != corner:
            failures.append(f"{path}: holds corner {corners[corner]['corner']}, not {corner}")

    # Figures and their limits: key, text, value, limit
    figures = []
    if "ss" in corners:
        flops = corners["ss"]["flops"]
        late = list(flops.values())
        print(f"flops of clk: {len(late)}")
        print(f"insertion at ss: min {min(late):.1f}  mean {statistics.fmean(late):.1f}  "
              f"max {max(late):.1f} ps")
        figures.append(("clock_insertion", "insertion max, ss", max(late), INSERTION_PS))
        figures.append(("clock_skew_flat", "skew flat, ss", spread(late), SKEW_FLAT_PS))
        for slice in SLICES:
            inside = [time for pin, time in flops.items() if pin.startswith(slice + "/")]
            if not inside:
                failures.append(f"no flop of {slice} among the arrivals")
                continue
            figures.append(("clock_skew_slice", f"skew in {slice}, ss ({len(inside)} flops)",
                            spread(inside), SKEW_SLICE_PS))
        top = [time for pin, time in flops.items() if not re.match(r"u_slice\d+/", pin)]
        inside = [time for pin, time in flops.items() if re.match(r"u_slice\d+/", pin)]
        if top and inside:
            print(f"mean at ss: top flops {statistics.fmean(top):.1f} ps ({len(top)}), "
                  f"slice flops {statistics.fmean(inside):.1f} ps ({len(inside)})")
    if "ff" in corners:
        late = list(corners["ff"]["flops"].values())
        print(f"insertion at ff: min {min(late):.1f}  mean {statistics.fmean(late):.1f}  "
              f"max {max(late):.1f} ps, spread {spread(late):.1f} ps")
    for corner, found in corners.items():
        taps = found["taps"]
        print(f"taps at {corner}: " + "  ".join(f"{slice[7:]}:{taps[slice]:.1f}" for slice in SLICES))
        figures.append((f"clock_taps_{corner}", f"tap spread, {corner}",
                        spread(list(taps.values())), TAP_SPREAD_PS))

    misses = []
    print(f"{'figure':<34} {'ps':>8} {'limit':>7}  verdict")
    for key, text, value, limit in figures:
        verdict = "met"
        if value > limit and key in listed:
            verdict = "LISTED"
            misses.append(f"{key}: {text} {value:.1f} ps, listed: {listed[key]}")
        elif value > limit:
            verdict = "FAIL"
            failures.append(f"{key}: {text} {value:.1f} ps over {limit:.0f} ps")
        print(f"{text:<34} {value:8.1f} {limit:7.0f}  {verdict}")
    for miss in misses:
        print(f"LISTED {miss}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"clock figures: FAIL ({len(failures)} failed, {len(misses)} listed)")
        return 1
    verdict = "OPEN" if misses else "PASS"
    print(f"clock figures: {verdict} ({len(figures)} figures, {len(misses)} listed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
