#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : slice floorplan, pins and scan against the plan
# ===========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

from pending import read_pending

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
]

# Macro columns of the plan: master, name pattern, DEF orientation, column
COLUMNS = [
    ("fakeram_256x64", r"u_l1_0\b", "FN", 0),
    ("fakeram_256x64", r"u_l1_1\b", "FN", 0),
    ("fakeram_256x128", r"u_region\b", "FN", 0),
    ("fakeram_256x128", r"u_run0\b", "FN", 1),
    ("fakeram_256x128", r"u_run1\b", "FN", 1),
    ("fakeram_256x128", r"u_run2\b", "N", 2),
    ("fakeram_256x128", r"u_run3\b", "N", 2),
    ("fakeram7_64x256", r"u_valid0\b", "N", 3),
    ("fakeram7_64x256", r"u_valid1\b", "N", 3),
]

ALLOWED_PIN_LAYERS = {"M3", "M5"}
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
TARGET_UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 2.0
LEAST_PIN_BAND = 25.0


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CheckError("no cell sizes read from the kit's LEF files")
    return sizes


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
        raise CheckError("%s: no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design = {"path": path, "die": tuple(int(v) / scale for v in die.groups())}

    rows = []
    sites = set()
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        sites.add(match.group(1))
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
        rows.append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, y / scale))
    if not rows:
        raise CheckError("%s: no rows" % path)
    if len(sites) != 1:
        raise CheckError("%s: rows of %d sites" % (path, len(sites)))
    design["rows"] = rows
    design["site"] = sites.pop()

    components = []
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match is None:
            raise CheckError("%s: unread component: %s" % (path, statement[:80]))
        entry = {"name": match.group(1).replace("\\", ""), "master": match.group(2), "placed": None}
        if place:
            entry["placed"] = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components.append(entry)
    design["components"] = components

    pins = []
    for statement in statements(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", statement).group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        pins.append({
            "name": name,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(v) / scale for v in layer.groups()[1:]) if layer else None,
            "placed": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
        })
    design["pins"] = pins

    nets = {}
    for statement in statements(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", statement).group(1).replace("\\", "")
        nets[name] = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    design["nets"] = nets

    layers = set()
    for name in ("SPECIALNETS", "NETS"):
        try:
            body = section(text, name)
        except CheckError:
            continue
        layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", body))
        layers.update(re.findall(r"\+\s+RECT\s+(\w+)", body))
    design["wire_layers"] = layers
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def placed_box(component, sizes):
    x, y, orient = component["placed"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def pin_box(pin):
    x, y, orient = pin["placed"]
    x0, y0, x1, y1 = pin["shape"]
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "S":
        return (x - x1, y - y1, x - x0, y - y0)
    if orient == "E":
        return (x + y0, y - x1, x + y1, y - x0)
    if orient == "W":
        return (x - y1, y + x0, x - y0, y + x1)
    raise CheckError("pin %s: orientation %s" % (pin["name"], orient))


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Report:
    """A miss is LISTED where signoff/pending holds floorplan_slice_NAME;
    a listed item that passes fails, so that the row is taken out."""

    def __init__(self, listed=None):
        self.failed = 0
        self.passed = 0
        self.listed = listed or {}

    def item(self, ok, name, detail):
        key = "floorplan_slice_" + name.replace(" ", "_")
        if key in self.listed and ok:
            print("%-4s %-26s %s, but %s is still listed in signoff/pending" % ("FAIL", name, detail, key))
            self.failed += 1
        elif key in self.listed:
            print("%-4s %-26s %s (%s)" % ("LISTED", name, detail, key))
            self.passed += 1
        else:
            print("%-4s %-26s %s" % ("PASS" if ok else "FAIL", name, detail))
            if ok:
                self.passed += 1
            else:
                self.failed += 1


def find_macros(design, sizes):
    found = {}
    for master, pattern, orient, column in COLUMNS:
        hits = [c for c in design["components"] if c["master"] == master and re.search(pattern, c["name"])]
        found[pattern] = hits
    return found


def check(floorplan, placed, settings, sizes, report):
    die = placed["die"]
    rows = placed["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + sizes_row_height(placed, sizes))

    # Utilization at the floorplan
    fp_rows = floorplan["rows"]
    fp_core = (min(r[0] for r in fp_rows), min(r[1] for r in fp_rows),
               max(r[2] for r in fp_rows), max(r[1] for r in fp_rows) + sizes_row_height(floorplan, sizes))
    used = 0.0
    for component in floorplan["components"]:
        if component["master"] not in sizes:
            raise CheckError("no size for master %s" % component["master"])
        width, height = sizes[component["master"]]
        used += width * height
    core_area = (fp_core[2] - fp_core[0]) * (fp_core[3] - fp_core[1])
    utilization = 100.0 * used / core_area
    report.item(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                "%.2f %% at the floorplan (plan %.0f +- %.0f)" % (utilization, TARGET_UTILIZATION, UTILIZATION_TOLERANCE))

    # Macros: count, orientation, columns on the north edge, pin band
    macros = find_macros(placed, sizes)
    count = sum(1 for c in placed["components"] if c["master"].startswith("fakeram"))
    report.item(count == 9 and all(len(v) == 1 for v in macros.values()), "macro count",
                "%d macros, one for each of the nine planned" % count)
    boxes = {}
    for master, pattern, orient, column in COLUMNS:
        hits = macros[pattern]
        if len(hits) != 1 or hits[0]["placed"] is None:
            report.item(False, "macro %s" % pattern.rstrip("\\b"), "missing or unplaced")
            continue
        macro = hits[0]
        boxes[pattern] = (column, placed_box(macro, sizes))
        report.item(macro["placed"][2] == orient, "orientation %s" % pattern.rstrip("\\b"),
                    "%s (plan %s)" % (macro["placed"][2], orient))
    for column in range(4):
        tops = [box[3] for col, box in boxes.values() if col == column]
        if tops:
            report.item(abs(max(tops) - core[3]) < 0.01, "column %d on north edge" % column,
                        "top %.3f, core top %.3f" % (max(tops), core[3]))
    if boxes:
        band = min(box[1] for col, box in boxes.values()) - core[1]
        report.item(band >= LEAST_PIN_BAND, "pin band", "%.2f um free of macros (least %.0f)" % (band, LEAST_PIN_BAND))
        order = [min(box[0] for col, box in boxes.values() if col == c) for c in range(4)
                 if any(col == c for col, box in boxes.values())]
        report.item(order == sorted(order), "column order", "west to east at %s" % ", ".join("%.1f" % x for x in order))

    # Keep-outs: no row and no cell within the halo of a macro
    halo = float(settings.get("macro_halo", "nan"))
    report.item(halo == halo and halo > 0, "halo setting", "macro_halo %s um" % settings.get("macro_halo"))
    macro_boxes = [placed_box(c, sizes) for c in placed["components"]
                   if c["master"].startswith("fakeram") and c["placed"]]
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macro_boxes]
    row_height = sizes_row_height(placed, sizes)
    bad_rows = sum(1 for r in rows for k in keep_outs if overlaps((r[0], r[1], r[2], r[1] + row_height), k))
    bad_cells = 0
    for component in placed["components"]:
        if component["master"].startswith("fakeram") or component["placed"] is None:
            continue
        box = placed_box(component, sizes)
        if any(overlaps(box, k) for k in keep_outs):
            bad_cells += 1
    report.item(bad_rows == 0 and bad_cells == 0, "macro keep-outs",
                "%d rows and %d cells within %.2f um of a macro" % (bad_rows, bad_cells, halo))

    # Pins: south edge, allowed layers, groups by half
    signal_pins = [p for p in placed["pins"] if p["use"] not in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in signal_pins if p["placed"] is None or p["shape"] is None]
    report.item(not unplaced and signal_pins, "pins placed", "%d signal pins, %d unplaced" % (len(signal_pins), len(unplaced)))
    placed_pins = [p for p in signal_pins if p["placed"] and p["shape"]]
    off_edge = [p["name"] for p in placed_pins if abs(pin_box(p)[1] - die[1]) > 1e-3]
    report.item(not off_edge, "pins on south edge", "%d off it%s" % (len(off_edge), (": " + " ".join(off_edge[:5])) if off_edge else ""))
    bad_layer = [p["name"] for p in placed_pins if p["layer"] not in ALLOWED_PIN_LAYERS]
    report.item(not bad_layer, "pin layers", "%d pins off %s%s" % (len(bad_layer), "/".join(sorted(ALLOWED_PIN_LAYERS)),
                (": " + " ".join(bad_layer[:5])) if bad_layer else ""))
    centre = (die[0] + die[2]) / 2
    centre_x = lambda p: (pin_box(p)[0] + pin_box(p)[2]) / 2
    west = [p["name"] for p in placed_pins if p["name"].startswith("req_") and centre_x(p) >= centre]
    east = [p["name"] for p in placed_pins if p["name"].startswith("bst_") and centre_x(p) <= centre]
    requests = sum(1 for p in placed_pins if p["name"].startswith("req_"))
    bursts = sum(1 for p in placed_pins if p["name"].startswith("bst_"))
    report.item(requests > 0 and not west, "request pins west", "%d of %d east of the centre" % (len(west), requests))
    report.item(bursts > 0 and not east, "burst pins east", "%d of %d west of the centre" % (len(east), bursts))
    clocks = [p for p in placed_pins if p["name"] == "clk"]
    report.item(len(clocks) == 1 and abs(centre_x(clocks[0]) - centre) < 1.0, "clock pin at centre",
                "%s (centre %.2f)" % ("%.2f" % centre_x(clocks[0]) if clocks else "missing", centre))

    # Routing layers M1 to M5, in the layout and in the settings
    pin_layers = {p["layer"] for p in placed["pins"] if p["layer"]}
    above = sorted((placed["wire_layers"] | pin_layers) - ALLOWED_LAYERS)
    report.item(not above, "layout layers", "wires and pins on %s" % ", ".join(sorted(placed["wire_layers"] | pin_layers)))
    signal = settings.get("signal_layers", "")
    match = re.match(r"M(\d+)-M(\d+)$", signal)
    report.item(bool(match) and 1 <= int(match.group(1)) <= int(match.group(2)) <= 5, "routing layer setting",
                "signal_layers %s (plan within M1-M5)" % (signal or "missing"))

    # Scan flops swapped
    plain = [c["name"] for c in placed["components"] if c["master"].startswith("DFFHQN")]
    scan = sum(1 for c in placed["components"] if c["master"].startswith("SDFH"))
    report.item(not plain and scan > 0, "scan flops", "%d SDFH, %d DFFHQN left" % (scan, len(plain)))
    lockups = sum(1 for c in placed["components"] if c["master"].startswith("DLLx1") and c["name"].startswith("scan_lockup"))
    chains = int(settings.get("scan_chains", "0"))
    report.item(lockups == chains, "lockup latches", "%d for %d chains" % (lockups, chains))
    results, scan_total, chained = trace_chains(placed, chains)
    for chain, flops, end in results:
        report.item(end == "ok", "scan chain %d" % chain, "%d flops, %s" % (flops, end))
    report.item(chains > 0 and chained == scan_total, "scan flops chained", "%d of %d in a chain" % (chained, scan_total))


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain runs from scan_in[k] through scan flops, QN to SI, to a lockup
# latch whose Q drives scan_out[k]; buffers and inverters may stand between.
def trace_chains(design, chains):
    masters = {c["name"]: c["master"] for c in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net

    # Loads and ports that a net reaches through buffers and inverters
    def reach(net):
        found, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for comp, pin in design["nets"][current]:
                if comp != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", masters.get(comp, "")):
                    pending.append(net_of.get((comp, "Y")))
                else:
                    found.append((comp, pin))
        return found

    results = []
    seen = set()
    for chain in range(chains):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        flops = 0
        end = "no scan_in[%d] net" % chain if net is None else None
        while end is None:
            loads = reach(net)
            scan = [c for c, p in loads if p == "SI" and masters.get(c, "").startswith("SDFH")]
            latch = [c for c, p in loads if p == "D" and masters.get(c, "").startswith("DLLx1")]
            if len(scan) == 1 and not latch:
                flop = scan[0]
                if flop in seen:
                    end = "flop %s met twice" % flop
                    break
                seen.add(flop)
                flops += 1
                net = net_of.get((flop, "QN"))
                if net is None:
                    end = "chain broken after %d flops" % flops
            elif len(latch) == 1 and not scan:
                out = net_of.get((latch[0], "Q"))
                ok = out is not None and ("PIN", "scan_out[%d]" % chain) in reach(out)
                end = "ok" if ok else "latch %s does not drive scan_out[%d]" % (latch[0], chain)
            else:
                end = "net %s reaches %d scan inputs and %d latches" % (net, len(scan), len(latch))
        results.append((chain, flops, end))
    scan_total = sum(1 for c in design["components"] if c["master"].startswith("SDFH"))
    return results, scan_total, len(seen)


def sizes_row_height(design, sizes):
    return sizes[design["site"]][1]


def main():
    parser = argparse.ArgumentParser(description="Holds the slice floorplan to the plan.")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--setup", required=True, help="the level's setup.tcl")
    parser.add_argument("--pending", default="signoff/pending", help="listed misses")
    args = parser.parse_args()
    report = Report(read_pending(Path(args.pending)))
    try:
        sizes = read_lef_sizes([os.path.join(KIT_LEF_DIR, name) for name in KIT_LEFS])
        check(read_def(args.floorplan), read_def(args.placed), read_settings(args.setup), sizes, report)
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        print("FAIL %-26s %s" % ("check could not run", error))
        report.failed += 1
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
