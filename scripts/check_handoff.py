#!/usr/bin/env python3
# ===========================================================================
# check_handoff.py : hand-off slack, constraints and slice pins
# ===========================================================================
"""Judge the hand-off views.

The top's slack from the fresh timing session must lie within the
tolerance of the expected figures. Each hand-off SDC must read alone,
without a sourced file or a procedure of the sign-off helper. Every LEF
pin of the slice must have the same shapes, on the same layers, in the
routed DEF's PINS and as pin shapes or labels in the slice's GDS cell,
and neither holds a pin shape that the LEF lacks.
"""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

FIGURES = ["setup_ss", "hold_ff"]


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
def read_figures(path, names):
    """{name: value} of a file of 'name value' lines"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in names:
            raise Unreadable(f"{path} line {number}: not understood: {line.strip()}")
        try:
            found[words[0]] = float(words[1])
        except ValueError:
            raise Unreadable(f"{path} line {number}: no number in: {line.strip()}")
    missing = [name for name in names if name not in found]
    if missing:
        raise Unreadable(f"{path}: no {' '.join(missing)}")
    return found


def check_slack(args):
    measured = read_figures(args.slack, FIGURES + ["unannotated"])
    expected = read_figures(args.expected, FIGURES)
    print(f"handoff slack: {int(measured['unannotated'])} drivers without parasitics")
    failed = False
    for name in FIGURES:
        gap = measured[name] - expected[name]
        line = f"handoff_{name}: {measured[name]:.2f} ps, expected {expected[name]:.2f} ps ({gap:+.2f})"
        if abs(gap) > args.tolerance:
            print(f"FAIL {line}, over {args.tolerance:g} ps apart")
            failed = True
        else:
            print(f"PASS {line}")
    return failed


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
def manufacturing_grid(tech_lef):
    found = re.search(r"^\s*MANUFACTURINGGRID\s+([0-9.]+)\s*;", open(tech_lef).read(), re.M)
    if not found:
        raise Unreadable(f"{tech_lef}: no MANUFACTURINGGRID")
    return float(found.group(1))


def layer_map(lyt):
    """{metal: (pin layer, label layer)} from the kit's KLayout technology"""
    text = open(lyt).read()
    pins = dict(re.findall(r"'(M\d+)\.PIN\s*:\s*(\d+/\d+)'", text))
    labels = dict(re.findall(r"'(M\d+)\.LABEL\s*:\s*(\d+/\d+)'", text))
    if not pins or pins.keys() != labels.keys():
        raise Unreadable(f"{lyt}: no pin and label layer of each metal")
    return {metal: (pins[metal], labels[metal]) for metal in pins}


def lef_pins(path, macro, snap):
    """{pin: {(layer, rect)}} of the macro, rects in grid steps"""
    text = open(path).read()
    body = re.search(r"^\s*MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^\s*END\s+" + re.escape(macro) + r"\s*$",
                     text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no macro {macro}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        shapes = set()
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S):
            layer = None
            for line in port.strip().splitlines():
                words = line.replace(";", " ").split()
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    shapes.add((layer, snap(words[1:])))
                else:
                    raise Unreadable(f"{path}: pin {name}: not understood: {line.strip()}")
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    if not pins:
        raise Unreadable(f"{path}: macro {macro} has no pin")
    return pins


def def_pins(path, snap):
    """{pin: {(layer, rect)}} of the PINS section, relative to the die"""
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    origin_x, origin_y = int(die.group(1)), int(die.group(2))
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: PINS entry not understood: {' '.join(words[:8])}")
        name = words[1]
        pending = []
        shapes = pins.setdefault(name, set())
        for clause in " ".join(words[2:]).split("+")[1:]:
            parts = clause.split()
            if parts[0] == "LAYER":
                numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(parts[2:]))]
                if len(numbers) != 4 or "MASK" in parts or "SPACING" in parts:
                    raise Unreadable(f"{path}: pin {name}: not understood: {clause.strip()}")
                pending.append((parts[1], numbers))
            elif parts[0] in ("FIXED", "PLACED", "COVER"):
                if parts[-1] != "N":
                    raise Unreadable(f"{path}: pin {name} has orientation {parts[-1]}, which is not handled")
                x, y = int(parts[2]) - origin_x, int(parts[3]) - origin_y
                for layer, (x1, y1, x2, y2) in pending:
                    shapes.add((layer, snap([(x + x1) / scale, (y + y1) / scale,
                                             (x + x2) / scale, (y + y2) / scale])))
                pending = []
            elif parts[0] not in ("NET", "SPECIAL", "DIRECTION", "USE", "PORT"):
                raise Unreadable(f"{path}: pin {name}: not understood: {clause.strip()}")
        if pending or not shapes:
            raise Unreadable(f"{path}: pin {name} has a shape without a place")
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    return pins


def gds_pins(path, cell_name, layers, snap):
    """Pin shapes {(layer, rect): net or None} and labels [(layer, name, x, y)] of the cell itself"""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    cell = layout.cell(cell_name)
    if cell is None:
        raise Unreadable(f"{path}: no cell {cell_name}")
    shapes, labels = {}, []
    for metal, (pin_layer, label_layer) in layers.items():
        for source, kind in ((pin_layer, "pin"), (label_layer, "label")):
            number, datatype = (int(part) for part in source.split("/"))
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if kind == "label" and shape.is_text():
                    point = shape.dtext.trans.disp
                    labels.append((metal, shape.text_string, snap([point.x, point.y])))
                elif kind == "pin" and (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                    box = shape.dbbox()
                    net = shape.property(1) if shape.has_prop_id() else None
                    shapes[(metal, snap([box.left, box.bottom, box.right, box.top]))] = net
                elif kind == "pin":
                    raise Unreadable(f"{path}: cell {cell_name} has a pin shape on {metal} that is not a rectangle")
    return shapes, labels


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def check_pins(args):
    grid = manufacturing_grid(args.tech_lef)

    def snap(values):
        return tuple(round(float(value) / grid) for value in values)

    lef = lef_pins(args.lef, args.cell, snap)
    routed = def_pins(args.def_file, snap)
    layers = layer_map(args.layer_map)
    gds_shapes, gds_labels = gds_pins(args.gds, args.cell, layers, snap)
    lef_shapes = {shape: name for name, shapes in lef.items() for shape in shapes}
    print(f"handoff pins: LEF {len(lef)} pins, {len(lef_shapes)} shapes; "
          f"DEF {len(routed)} pins; GDS cell {args.cell} {len(gds_shapes)} pin shapes, {len(gds_labels)} labels")

    def place(shape):
        layer, rect = shape
        return f"{layer} ({' '.join(f'{value * grid:.3f}' for value in rect)})"

    # DEF against LEF
    problems = []
    for name in sorted(lef.keys() | routed.keys()):
        for shape in sorted(lef.get(name, set()) - routed.get(name, set())):
            problems.append(f"{name} {place(shape)} of the LEF is not in the DEF")
        for shape in sorted(routed.get(name, set()) - lef.get(name, set())):
            problems.append(f"{name} {place(shape)} of the DEF is not in the LEF")
    failed = report("handoff_pins_def", problems)

    # GDS against LEF: each LEF shape drawn as a pin or labelled, nothing more
    labelled = defaultdict(set)
    problems = []
    for layer, text, point in gds_labels:
        owners = [shape for shape in lef.get(text, set()) if shape[0] == layer and inside(point, shape[1])]
        if not owners:
            problems.append(f"label {text} on {layer} at ({point[0] * grid:.3f} {point[1] * grid:.3f}) "
                            f"lies on no LEF shape of {text}")
        labelled[text].update(owners)
    for shape, net in sorted(gds_shapes.items(), key=lambda item: item[0]):
        if shape not in lef_shapes:
            problems.append(f"pin shape {place(shape)} of the GDS is not in the LEF")
        elif net is not None and str(net) != lef_shapes[shape]:
            problems.append(f"pin shape {place(shape)} of the GDS is net {net}, the LEF's pin {lef_shapes[shape]}")
    for name in sorted(lef):
        for shape in sorted(lef[name]):
            if shape not in gds_shapes and shape not in labelled[name]:
                problems.append(f"{name} {place(shape)} of the LEF has no pin shape or label in the GDS")
    return report("handoff_pins_gds", problems) or failed


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
SDC_NAMES = [f"{level}.{mode}.sdc" for level in ("goshen_mtt", "mtt_slice") for mode in ("func", "shift")]


def check_sdc(args):
    """Each hand-off SDC must read alone: no file sourced, no helper called"""
    problems = []
    for name in SDC_NAMES:
        path = f"{args.sdc_dir}/{name}"
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        if not any(line.startswith("create_clock") for line in lines):
            raise Unreadable(f"{path}: no create_clock")
        for number, line in enumerate(lines, 1):
            code = line.split("#", 1)[0]
            if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_tree_built", code):
                problems.append(f"{name} line {number}: {line.strip()}")
    return report("handoff_sdc_alone", problems)


def report(item, problems):
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    if problems:
        print(f"FAIL {item}: {len(problems)} differences")
        return True
    print(f"PASS {item}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slack", required=True, help="figures of the timing session")
    parser.add_argument("--expected", required=True, help="expected setup_ss and hold_ff in ps")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--lef", required=True, help="the slice's hand-off LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the slice's routed DEF")
    parser.add_argument("--gds", required=True, help="a GDS that holds the slice's cell")
    parser.add_argument("--cell", default="mtt_slice")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--sdc-dir", required=True, help="the hand-off SDC of both levels and modes")
    args = parser.parse_args()

    failed = False
    for item, check in (("handoff_slack", check_slack), ("handoff_pins", check_pins), ("handoff_sdc", check_sdc)):
        try:
            failed = check(args) or failed
        except (Unreadable, OSError) as error:
            print(f"FAIL {item}: {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
