#!/usr/bin/env python3
# ===========================================================================
# check_memory_markers.py : top M4 width markers on nested memory pins
# ===========================================================================
# The platform's memories have no layout. A slice's own sign-off run takes
# them as their LEF pins, so the via pads on their M4 supply pins merge
# into those pins, but at the top they stay empty cells inside the slice's
# GDS and each pad is flagged on its own (M4.W.3). This check stands in for
# that rule at the top. Every marker of the rule must lie on a memory's M4
# supply pin, and the slice's own run must have passed its deck with the
# memories taken as pins. Only that run's deck is asked for: its verdict
# may be open on another check, which the top's check of levels reports.

import argparse
import json
import re
import sys

EPS = 0.0015  # um: marker coordinates are rounded to 1 nm or half of it


def fail(text):
    print("FAIL  " + text)
    sys.exit(1)


def read_def(path, masters):
    """Die size and the placements of instances of the given masters."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    size = ((int(die.group(3)) - int(die.group(1))) / scale,
            (int(die.group(4)) - int(die.group(2))) / scale)
    places = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.M)
    for match in pattern.finditer(text):
        if match.group(2) in masters:
            places.append((match.group(1), match.group(2),
                           int(match.group(3)) / scale, int(match.group(4)) / scale,
                           match.group(5)))
    return size, places


def read_lef(path):
    """Macro name, size and the M4 rectangles of its supply pins."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    name = size = None
    rects = []
    pin_use = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2 and name is None:
            name = words[1]
        elif words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin_use, layer = None, None
        elif words[0] == "USE" and pin_use is None:
            pin_use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin_use in ("POWER", "GROUND") and layer == "M4":
            rects.append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "OBS":
            pin_use, layer = "OBS", None
    if name is None or size is None or not rects:
        fail(f"{path}: no macro, size or M4 supply pin")
    return name, size, rects


def to_local(x, y, origin_x, origin_y, orient, width, height):
    """A point of the parent in the placed child's own coordinates."""
    dx, dy = x - origin_x, y - origin_y
    if orient == "N":
        return dx, dy
    if orient == "FS":
        return dx, height - dy
    if orient == "FN":
        return width - dx, dy
    if orient == "S":
        return width - dx, height - dy
    fail(f"orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    args = parser.parse_args()

    # The block's own run: its DRC deck passed with the memories as pins
    try:
        report = json.load(open(args.block_report))
        drc = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.block_report}: no drc check ({error})")
    memories = {}
    for path in args.lef:
        name, size, rects = read_lef(path)
        memories[name] = (size, rects)
    boxed = " ".join(drc.get("notes", []))
    if drc.get("status") != "pass":
        fail(f"the block's own run did not pass its deck (drc {drc.get('status')}, "
             f"verdict {report.get('verdict')})")
    for name in memories:
        if not re.search(r"black boxes with no layout, taken as their LEF pins:.*\b"
                         + re.escape(name) + r"\b", boxed):
            fail(f"the block's drc does not name {name} as a black box taken as its pins")

    block_size, _ = read_def(args.block_def, set())
    _, blocks = read_def(args.top_def, {args.block})
    _, placed = read_def(args.block_def, set(memories))
    if not blocks:
        fail(f"{args.top_def}: no instance of {args.block}")
    if not placed:
        fail(f"{args.block_def}: no memory instance")

    # The markers of the rule; every line must parse
    try:
        lines = open(args.violations).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.violations}: {error}")
    markers = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5:
            fail(f"{args.violations}:{number}: unparsed line '{line}'")
        try:
            box = [float(value) for value in words[1:]]
        except ValueError:
            fail(f"{args.violations}:{number}: unparsed line '{line}'")
        if words[0] == args.rule:
            markers.append((number, box))
    if not markers:
        fail(f"no {args.rule} marker in {args.violations}: the rule no longer needs "
             f"this stand-in, or the file is not the top's")

    def on_pin(x, y):
        for _, _, bx, by, borient in blocks:
            lx, ly = to_local(x, y, bx, by, borient, *block_size)
            if not (-EPS <= lx <= block_size[0] + EPS and -EPS <= ly <= block_size[1] + EPS):
                continue
            for instance, master, mx, my, morient in placed:
                size, rects = memories[master]
                px, py = to_local(lx, ly, mx, my, morient, *size)
                for x0, y0, x1, y1 in rects:
                    if x0 - EPS <= px <= x1 + EPS and y0 - EPS <= py <= y1 + EPS:
                        return instance
        return None

    off = []
    used = set()
    for number, (x0, y0, x1, y1) in markers:
        first, second = on_pin(x0, y0), on_pin(x1, y1)
        if first is None or second is None or first != second:
            off.append((number, x0, y0, x1, y1))
        else:
            used.add(first)
    if off:
        shown = ", ".join(f"line {n} ({a:.3f}, {b:.3f})-({c:.3f}, {d:.3f})" for n, a, b, c, d in off[:5])
        fail(f"{len(off)} of {len(markers)} {args.rule} markers lie off the memories' "
             f"M4 supply pins: {shown}")
    print(f"PASS  {args.rule}: {len(markers)} of {len(markers)} markers lie on M4 supply pins "
          f"of the platform's memories inside {len(blocks)} copies of {args.block} "
          f"({len(used)} of {len(placed)} memory positions of the block); its own run "
          f"passed its deck with those memories taken as their pins")


if __name__ == "__main__":
    main()
