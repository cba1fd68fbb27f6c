#!/usr/bin/env python3
# ===========================================================================
# check_top_floorplan.py : top floorplan, pins and grid against the plan
# ===========================================================================

import argparse
import os
import re
import sys

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]

SLICE_MASTER = "mtt_slice"
NORTH_ROW = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SOUTH_ROW = ["u_slice4", "u_slice5", "u_slice6", "u_slice7"]
NORTH_ORIENT = "N"
SOUTH_ORIENT = "FS"

CHANNEL_MAX = 10.0
STRIP_WIDTH = 15.0
STRIP_SLACK = 1.0
SPINE_RANGE = (50.0, 70.0)
CLOCK_FROM_CENTRE = 1.0
PIN_TRACKS = 2

SIDE_LAYERS = {"M4", "M6"}
SOUTH_LAYERS = {"M3", "M5", "M7"}
SIGNAL_TOP = 7
FOLLOWPIN_LAYERS = {"M1", "M2"}
STRAP_LAYERS = {"M5", "M8", "M9"}
MESH_LAYERS = {"M8", "M9"}
SUPPLY_NETS = ("VDD", "VSS")

# South-edge groups by port pattern
SOUTH_GROUPS = {
    "update": r"upd_.*",
    "apb": r"(pclk|presetn|psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr)",
    "clock and reset": r"(clk|rst_n)",
    "test": r"(scan_en|scan_in\[\d+\]|scan_out\[\d+\])",
}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_lef(paths):
    sizes = {}
    pitches = {}
    for path in paths:
        macro = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, layer = words[1], None
                elif words[0] == "LAYER" and len(words) >= 2 and macro is None:
                    layer = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
                    layer = None
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif layer and words[0] == "PITCH" and len(words) >= 2:
                    pitches[layer] = float(words[1])
    return sizes, pitches


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if match is None:
        raise CheckError("the DEF has no %s section" % name)
    return match.group(1)


def statements(body):
    return [part.strip() for part in re.split(r";\s*(?=-|\Z)", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if units is None or die is None:
        raise CheckError("the DEF has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups())}

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        head = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if head is None:
            raise CheckError("unread component: %s" % item[:80])
        entry = {"master": head.group(2), "placed": place is not None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / scale,
                         y=int(place.group(3)) / scale, orient=place.group(4))
        components[head.group(1)] = entry
    layout["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        ports = []
        for port in re.split(r"\+\s+PORT\b", item):
            layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              port)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if layer is None or place is None:
                continue
            if place.group(4) not in ("N", "S", "FN", "FS"):
                raise CheckError("pin %s turned %s, which the check does not read" % (name, place.group(4)))
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            px, py = int(place.group(2)), int(place.group(3))
            if place.group(4) in ("S", "FS"):
                y0, y1 = -y1, -y0
            if place.group(4) in ("S", "FN"):
                x0, x1 = -x1, -x0
            ports.append({"layer": layer.group(1),
                          "box": ((px + x0) / scale, (py + y0) / scale, (px + x1) / scale, (py + y1) / scale)})
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "ports": ports}
    layout["pins"] = pins

    blockages = []
    match = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES\b", text, re.S | re.M)
    if match:
        for item in statements(match.group(1)):
            if not item.startswith("- PLACEMENT"):
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                blockages.append({"soft": "SOFT" in item or "PARTIAL" in item,
                                  "box": tuple(int(value) / scale for value in rect.groups())})
    layout["blockages"] = blockages

    special = {}
    for item in statements(section(text, "SPECIALNETS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        shapes = []
        for segment in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b", item)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)\s*(?:\+\s+SHAPE\s+(\S+))?", segment)
            if head is None:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            tail = re.sub(r"\(\s*[^)]*\)", " ", segment[head.end():]).split()
            via = [word for word in tail if not word.startswith("+") and word.upper() not in
                   ("STRIPE", "FOLLOWPIN", "RING", "DRCFILL", "BLOCKWIRE", "COREWIRE", "PADRING",
                    "BLOCKRING", "IOWIRE", "FILLWIRE", "SHAPE")]
            shapes.append({"layer": head.group(1), "width": int(head.group(2)),
                           "shape": head.group(3) or "", "via": bool(via) and len(points) < 2})
        special[name] = shapes
    layout["special"] = special

    routed_layers = {}
    match = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS\b", text, re.S | re.M)
    if match:
        for item in statements(match.group(1)):
            name = re.match(r"-\s+(\S+)", item).group(1)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
                routed_layers.setdefault(layer, set()).add(name)
    layout["routed_layers"] = routed_layers
    return layout


# ---------------------------------------------------------------------------
# Items
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print("%s  %-28s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else None


def box_of(component, sizes):
    if component["master"] not in sizes:
        raise CheckError("no LEF size for %s" % component["master"])
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b, margin=1e-3):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def check(layout, sizes, pitches, report):
    die = layout["die"]
    components = layout["components"]

    # Slices
    slices = {name: entry for name, entry in components.items() if entry["master"] == SLICE_MASTER}
    expected = set(NORTH_ROW + SOUTH_ROW)
    report.item("slices", set(slices) == expected and all(entry["placed"] for entry in slices.values()),
                "%d placed instances of %s: %s" % (len(slices), SLICE_MASTER, " ".join(sorted(slices))))
    if set(slices) != expected:
        raise CheckError("the slices are not u_slice0 to u_slice7")
    boxes = {name: box_of(entry, sizes) for name, entry in slices.items()}

    wrong = ["%s %s" % (name, slices[name]["orient"]) for name in NORTH_ROW if slices[name]["orient"] != NORTH_ORIENT]
    wrong += ["%s %s" % (name, slices[name]["orient"]) for name in SOUTH_ROW if slices[name]["orient"] != SOUTH_ORIENT]
    report.item("orientations", not wrong,
                "north row %s, south row %s%s" % (NORTH_ORIENT, SOUTH_ORIENT,
                                                  ("; wrong: " + ", ".join(wrong)) if wrong else ""))

    rows_ok = True
    details = []
    for row in (NORTH_ROW, SOUTH_ROW):
        ys = {round(boxes[name][1], 3) for name in row}
        xs = [boxes[name][0] for name in row]
        rows_ok &= len(ys) == 1 and xs == sorted(xs)
        details.append("%s at y %s" % ("-".join(row), ",".join("%.3f" % y for y in sorted(ys))))
    rows_ok &= boxes[NORTH_ROW[0]][1] > boxes[SOUTH_ROW[0]][3]
    report.item("rows", rows_ok, "; ".join(details) + ", each west to east, north above south")

    gaps = []
    for row in (NORTH_ROW, SOUTH_ROW):
        for west, east in zip(row, row[1:]):
            gaps.append((west, east, boxes[east][0] - boxes[west][2]))
    bad = [gap for gap in gaps if not 0.0 < gap[2] <= CHANNEL_MAX + 1e-6]
    report.item("channels", not bad, "widths %s um, at most %.1f"
                % (" ".join("%.3f" % gap[2] for gap in gaps), CHANNEL_MAX))

    west_strip = min(boxes[name][0] for name in boxes) - die[0]
    east_strip = die[2] - max(boxes[name][2] for name in boxes)
    ok = all(STRIP_WIDTH <= strip <= STRIP_WIDTH + STRIP_SLACK for strip in (west_strip, east_strip))
    report.item("port strips", ok, "west %.3f um, east %.3f um, %.1f to %.1f"
                % (west_strip, east_strip, STRIP_WIDTH, STRIP_WIDTH + STRIP_SLACK))

    spine = (boxes[SOUTH_ROW[0]][3], boxes[NORTH_ROW[0]][1])
    spine_height = spine[1] - spine[0]
    report.item("spine", SPINE_RANGE[0] <= spine_height <= SPINE_RANGE[1],
                "%.3f um high, from y %.3f to %.3f" % (spine_height, spine[0], spine[1]))
    report.item("die", abs(die[3] - die[1] - (2 * (boxes[NORTH_ROW[0]][3] - boxes[NORTH_ROW[0]][1]) + spine_height)) < 1e-3,
                "%.3f x %.3f um, two slice rows and the spine" % (die[2] - die[0], die[3] - die[1]))

    # Cells off the slices, and blockages over them
    cells = {name: entry for name, entry in components.items() if entry["master"] != SLICE_MASTER}
    unplaced = [name for name, entry in cells.items() if not entry["placed"]]
    over = []
    cell_boxes = []
    for name, entry in cells.items():
        if not entry["placed"]:
            continue
        box = box_of(entry, sizes)
        cell_boxes.append(box)
        for slice_name, slice_box in boxes.items():
            if overlaps(box, slice_box):
                over.append("%s on %s" % (name, slice_name))
                break
    report.item("cells off the slices", not over,
                "%d cells, %d placed, %d over a slice%s" % (len(cells), len(cells) - len(unplaced), len(over),
                                                            (": " + ", ".join(over[:5])) if over else ""))
    hard = [blockage["box"] for blockage in layout["blockages"] if not blockage["soft"]]
    uncovered = [name for name, box in boxes.items()
                 if not any(abs(area(clip(box, other)) - area(box)) < 1e-3 for other in hard)]
    report.item("slice blockages", not uncovered, "hard placement blockage over each slice%s"
                % ((": missing on " + ", ".join(sorted(uncovered))) if uncovered else ""))

    # Regions: spine, strips, channels
    columns = sorted(boxes[name][0] for name in SOUTH_ROW)
    regions = {
        "spine": (boxes[SOUTH_ROW[0]][0], spine[0], boxes[SOUTH_ROW[-1]][2], spine[1]),
        "west strip": (die[0], die[1], die[0] + west_strip, die[3]),
        "east strip": (die[2] - east_strip, die[1], die[2], die[3]),
    }
    channel_area = 0.0
    channel_cells = 0.0
    for row in (NORTH_ROW, SOUTH_ROW):
        for west, east in zip(row, row[1:]):
            channel = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
            channel_area += area(channel)
            channel_cells += sum(area(clip(cell, channel)) for cell in cell_boxes)
    shares = []
    for name, region in regions.items():
        used = sum(area(clip(cell, region)) for cell in cell_boxes)
        shares.append("%s %.1f %%" % (name, 100.0 * used / area(region)))
    shares.append("channels %.1f %%" % (100.0 * channel_cells / channel_area if channel_area else 0.0))
    report.item("utilization", True, ", ".join(shares) + " of their area, placed cells and taps"
                + (" (%d cells not placed yet)" % len(unplaced) if unplaced else ""))

    # Pins by group and edge
    pins = layout["pins"]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced_pins = [name for name, pin in signal.items() if not pin["ports"]]
    report.item("pins placed", not unplaced_pins, "%d signal pins%s" % (len(signal),
                (", unplaced: " + " ".join(unplaced_pins[:5])) if unplaced_pins else ""))

    def side(box):
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1],
                     "north": die[3] - box[3]}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] < 1e-3 else "inside"

    placed = {name: pin["ports"][0] for name, pin in signal.items() if pin["ports"]}
    groups = {
        "request": ([name for name in placed if re.match(r"req_", name)], "west", SIDE_LAYERS),
        "burst": ([name for name in placed if re.match(r"bst_", name)], "east", SIDE_LAYERS),
    }
    for group, pattern in SOUTH_GROUPS.items():
        groups[group] = ([name for name in placed if re.fullmatch(pattern, name)], "south", SOUTH_LAYERS)
    grouped = set(name for names, _, _ in groups.values() for name in names)
    stray = sorted(set(placed) - grouped)
    report.item("pin groups", not stray, "%d pins in %d groups%s" % (len(grouped), len(groups),
                ("; in no group: " + " ".join(stray[:5])) if stray else ""))
    for group, (names, edge, layers) in groups.items():
        wrong_side = [name for name in names if side(placed[name]["box"]) != edge]
        wrong_layer = [name for name in names if placed[name]["layer"] not in layers]
        report.item("%s pins" % group, names and not wrong_side and not wrong_layer,
                    "%d on the %s edge on %s%s%s" % (len(names), edge, "/".join(sorted(layers)),
                    ("; off the edge: " + " ".join(wrong_side[:5])) if wrong_side else "",
                    ("; wrong layer: " + " ".join(wrong_layer[:5])) if wrong_layer else ""))

    for group, prefix in (("request", "req"), ("burst", "bst")):
        names = groups[group][0]
        engines = {}
        data_bits = [name for name in names if re.match(r"%s_data\[" % prefix, name)]
        valids = [name for name in names if re.match(r"%s_valid\[" % prefix, name)]
        width = len(data_bits) // max(1, len(valids))
        for name in names:
            index = int(re.search(r"\[(\d+)\]$", name).group(1))
            engine = index // width if name.startswith("%s_data" % prefix) else index
            engines.setdefault(engine, []).append(placed[name]["box"][1])
        order = sorted(engines)
        ok = len(order) == 8 and all(min(engines[a]) > max(engines[b]) for a, b in zip(order, order[1:]))
        report.item("%s engine order" % group, ok, "%d engines of %d bits, engine 0 northmost: %s"
                    % (len(order), width + 2, " ".join("%d@%.0f-%.0f" % (e, min(engines[e]), max(engines[e]))
                                                      for e in order)))

    crowded = []
    for edge in ("west", "east", "south", "north"):
        by_layer = {}
        for name, port in placed.items():
            if side(port["box"]) != edge:
                continue
            box = port["box"]
            centre = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
            by_layer.setdefault(port["layer"], []).append((centre, name))
        for layer, entries in by_layer.items():
            entries.sort()
            least = PIN_TRACKS * pitches.get(layer, 0.0) - 1e-4
            for (a, first), (b, second) in zip(entries, entries[1:]):
                if b - a < least:
                    crowded.append("%s/%s on %s" % (first, second, layer))
    report.item("pin spacing", not crowded, "same-layer pins at least %d tracks apart%s"
                % (PIN_TRACKS, ("; too close: " + ", ".join(crowded[:5])) if crowded else ""))

    high = [name for name, port in placed.items() if (layer_number(port["layer"]) or 0) > SIGNAL_TOP]
    report.item("pin layers", not high, "every signal pin at M%d or below" % SIGNAL_TOP)

    clock = placed.get("clk")
    if clock is None:
        report.item("clock pin", False, "clk has no pin")
    else:
        centre = (clock["box"][0] + clock["box"][2]) / 2
        channel = (boxes[SOUTH_ROW[1]][2], boxes[SOUTH_ROW[2]][0])
        ok = (side(clock["box"]) == "south" and channel[0] < centre < channel[1]
              and abs(centre - (die[0] + die[2]) / 2) <= CLOCK_FROM_CENTRE)
        report.item("clock pin", ok, "clk on %s at x %.3f, middle channel %.3f to %.3f, die centre %.3f"
                    % (clock["layer"], centre, channel[0], channel[1], (die[0] + die[2]) / 2))

    # Supply grid
    special = layout["special"]
    missing = [net for net in SUPPLY_NETS if net not in special]
    report.item("supply nets", not missing, "special nets %s%s" % (" ".join(SUPPLY_NETS),
                ("; missing: " + " ".join(missing)) if missing else ""))
    for net in SUPPLY_NETS:
        wires = [shape for shape in special.get(net, []) if not shape["via"]]
        straps = {shape["layer"] for shape in wires if shape["shape"] == "STRIPE"}
        rails = {shape["layer"] for shape in wires if shape["shape"] == "FOLLOWPIN"}
        odd = sorted({shape["layer"] for shape in wires
                      if shape["shape"] in ("STRIPE", "RING") and shape["layer"] not in STRAP_LAYERS}
                     | (rails - FOLLOWPIN_LAYERS))
        ok = MESH_LAYERS <= straps and not odd
        report.item("%s grid" % net, ok, "straps on %s, rails on %s%s" % (
            "/".join(sorted(straps)) or "none", "/".join(sorted(rails)) or "none",
            ("; straps or rails on " + " ".join(odd)) if odd else ""))
    above = sorted(layer for layer, nets in layout["routed_layers"].items()
                   if (layer_number(layer) or 0) > SIGNAL_TOP and nets)
    report.item("signals below M8", not above, "no signal wire on %s" % "/".join(sorted(MESH_LAYERS))
                + ((": found on " + " ".join(above)) if above else ""))


def main():
    parser = argparse.ArgumentParser(description="Check the top floorplan against the plan.")
    parser.add_argument("def_file", help="placed or floorplanned DEF of goshen_mtt")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the slice abstract")
    args = parser.parse_args()
    report = Report()
    try:
        lefs = [os.path.join(KIT_LEF_DIR, name) for name in [TECH_LEF] + CELL_LEFS] + args.lef
        sizes, pitches = read_lef(lefs)
        if SLICE_MASTER not in sizes:
            raise CheckError("no LEF gives the size of %s" % SLICE_MASTER)
        check(read_def(args.def_file), sizes, pitches, report)
    except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print("FAIL  %-28s %s" % ("check", error))
        report.failed += 1
    print("top floorplan: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
