#!/usr/bin/env python3
# ===========================================================================
# check_slice_positions.py : each slice copy against its port budgets
# ===========================================================================
"""Judge the port slack and slice side of each slice copy, timed flat.

The slice side of a port group must fit the cycle less the setup
uncertainty less the group's port budget in the slice's sign-off
configuration. Both modes need an SS and an FF result; a result that is
missing, holds a line that is not understood or did not reach its end
fails, and so does a port with no timed path that is not held on purpose.
"""

import argparse
import subprocess
import sys
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

from check_flat_timing import UNANNOTATED_SHARE

SLICES = [f"u_slice{index}" for index in range(8)]
MODES = ["func", "shift"]
CORNERS = {"ss": "setup", "ff": "hold"}

GROUPS = {
    "requests": ["req_valid", "req_data", "req_src", "req_ready"],
    "updates": ["upd_valid", "upd_data", "upd_ready"],
    "bursts": ["bst_valid", "bst_data", "bst_dst", "bst_ready"],
    "events": ["tables_ready", "evt_*", "rst_n"],
    "scan": ["scan_in", "scan_out"],
}

# In the functional mode flat timing holds every slice scan input at 0, so
# no path enters a scan input, and only the last slice of each chain has a
# scan output path (to the top's scan output ports).
HELD = {("func", "scan_in"), ("func", "scan_out")}


class Unreadable(Exception):
    pass


def group_of(port):
    for group, patterns in GROUPS.items():
        if any(fnmatchcase(port, pattern) for pattern in patterns):
            return group
    raise Unreadable(f"port {port} belongs to no group")


def number(word):
    return None if word in ("none", "-") else float(word)


def read_results(path):
    if not path.exists():
        raise Unreadable(f"{path}: no results, so the session did not run")
    found = {"means": {}, "ports": [], "netlists": {}, "parasitics": {}}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "mode" and len(words) == 4 and words[2] == "corner":
                found["mode"], found["corner"] = words[1], words[3]
            elif key == "netlist" and len(words) == 3:
                found["netlists"][words[1]] = words[2]
            elif key == "parasitics" and len(words) == 3:
                found["parasitics"][words[1]] = words[2]
            elif key == "clocks" and len(words) == 2:
                found["clocks"] = words[1]
            elif key == "instances" and len(words) == 4 and words[2] == "unannotated":
                found["instances"], found["unannotated"] = int(words[1]), int(words[3])
            elif key == "period" and len(words) == 4 and words[2] == "uncertainty":
                found["period"], found["uncertainty"] = float(words[1]), float(words[3])
            elif key == "mean" and len(words) == 4 and words[1] in SLICES:
                found["means"][words[1]] = float(words[2])
            elif key == "check" and len(words) == 2:
                found["check"] = words[1]
            elif key == "port" and len(words) == 8 and words[1] in SLICES and words[3] in ("input", "output"):
                found["ports"].append({
                    "slice": words[1], "port": words[2], "direction": words[3], "bits": int(words[4]),
                    "slack": number(words[5]), "side": number(words[6]), "bit": words[7],
                })
            elif key == "end" and len(words) == 1:
                found["end"] = True
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{line_number}: line not understood: {line}") from None
    for name in ("mode", "clocks", "instances", "period", "check", "end"):
        if name not in found:
            raise Unreadable(f"{path}: no '{name}' line, so the session did not finish")
    if found["corner"] not in CORNERS or found["check"] != CORNERS[found["corner"]]:
        raise Unreadable(f"{path}: {found['check']} at {found['corner']}, not SS setup or FF hold")
    missing = [slice_name for slice_name in SLICES if slice_name not in found["means"]]
    if missing:
        raise Unreadable(f"{path}: no mean clock arrival for {' '.join(missing)}")
    return found


def read_budgets(path):
    """{mode: [(pattern, direction, ps)]} from the maximum of each port budget."""
    if not path.exists():
        raise Unreadable(f"{path}: no budget file")
    entries = tomllib.loads(path.read_text()).get("timing", {}).get("port", [])
    budgets = {mode: [] for mode in MODES}
    for entry in entries:
        for mode in entry.get("modes", []):
            for key, direction in (("input_ns", "input"), ("output_ns", "output")):
                if key in entry and mode in budgets:
                    for pattern in entry["name"]:
                        budgets[mode].append((pattern, direction, 1000.0 * max(entry[key])))
    for mode, listed in budgets.items():
        if not listed:
            raise Unreadable(f"{path}: no port budget for the {mode} mode")
    return budgets


def budget_of(budgets, mode, port, direction):
    values = {ps for pattern, side, ps in budgets[mode] if side == direction and fnmatchcase(port, pattern)}
    if len(values) != 1:
        raise Unreadable(f"{mode} {direction} {port}: {len(values)} port budgets, not one")
    return values.pop()


def commit_line():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise Unreadable("git rev-parse failed, so the table cannot name its commit")
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if status.returncode != 0:
        raise Unreadable("git status failed")
    state = "working tree with uncommitted changes on " if status.stdout.strip() else ""
    return f"{state}commit {head.stdout.strip()}"


def cell(value, width=7):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", type=Path)
    parser.add_argument("--budgets", type=Path, default=Path("signoff/mtt_slice.toml"))
    parser.add_argument("--table", type=Path)
    args = parser.parse_args()

    failures = []
    try:
        budgets = read_budgets(args.budgets)
    except (Unreadable, tomllib.TOMLDecodeError) as error:
        print(f"FAIL slice_positions: {error}")
        print("slice positions: FAIL (no budgets)")
        return 1

    runs = {}
    for path in args.results:
        try:
            found = read_results(path)
        except Unreadable as error:
            failures.append(f"slice_positions: {error}")
            continue
        share = found["unannotated"] / max(found["instances"], 1)
        if share > UNANNOTATED_SHARE:
            failures.append(f"slice_positions: {path}: {100 * share:.1f}% of drivers without parasitics")
        runs[(found["mode"], found["corner"])] = found
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in runs:
                failures.append(f"slice_positions_{mode}_{corner}: no result")
    netlists = {tuple(sorted(found["netlists"].items())) for found in runs.values()}
    if len(netlists) > 1:
        failures.append("slice_positions: the results come from different netlists")
    inputs = sorted({f"{level} {name}" for found in runs.values() for kind in ("netlists", "parasitics")
                     for level, name in found[kind].items()})

    # copy, group and mode: worst setup, worst hold, and the direction of least margin
    rows = {}
    for (mode, corner), found in runs.items():
        for port in found["ports"]:
            try:
                group = group_of(port["port"])
            except Unreadable as error:
                failures.append(f"slice_positions_{mode}: {error}")
                continue
            row = rows.setdefault((port["slice"], group, mode), {"setup": None, "hold": None, "margin": None})
            if port["bits"] == 0:
                if (mode, port["port"]) not in HELD:
                    failures.append(f"slice_positions_{mode}_{corner}_{port['slice']}_{port['port']}: no timed path")
                continue
            check = found["check"]
            if row[check] is None or port["slack"] < row[check]:
                row[check] = port["slack"]
            if check != "setup":
                continue
            key = f"slice_positions_{mode}_{port['slice']}_{group}_{'in' if port['direction'] == 'input' else 'out'}"
            if port["side"] is None:
                failures.append(f"{key}: {port['port']} has slack but no slice side")
                continue
            try:
                budget = budget_of(budgets, mode, port["port"], port["direction"])
            except Unreadable as error:
                failures.append(f"{key}: {error}")
                continue
            share = found["period"] - found["uncertainty"] - budget
            margin = share - port["side"]
            if row["margin"] is None or margin < row["margin"]:
                row.update(margin=margin, side=port["side"], budget=budget,
                           direction="in" if port["direction"] == "input" else "out")
            if margin < 0:
                failures.append(f"{key}: {port['port']} slice side {port['side']:.1f} ps over its share "
                                f"{share:.1f} ps (port budget {budget:.0f} ps)")
    for mode in MODES:
        if (mode, "ss") not in runs:
            continue
        for slice_name in SLICES:
            for group in GROUPS:
                if (mode, group) != ("func", "scan") and (slice_name, group, mode) not in rows:
                    failures.append(f"slice_positions_{mode}_{slice_name}_{group}: no port of the group was timed")

    lines = []
    try:
        lines.append(f"Slice positions, flat timing at SS setup and FF hold, {commit_line()}; "
                     f"written by scripts/check_slice_positions.py (make slice-positions)")
    except Unreadable as error:
        failures.append(f"slice_positions: {error}")
    lines.append(f"inputs: {', '.join(inputs)}")
    heading = "  ".join(f"{'setup':>7} {'hold':>7} {'side':>7} {'budget':>7} {'margin':>7} dir" for _ in MODES)
    lines.append(f"{'':<18}  " + "  ".join(f"{mode + ' (ps)':<43}" for mode in MODES).rstrip())
    lines.append(f"{'copy':<8}  {'group':<8}  {heading}")
    for slice_name in SLICES:
        for group in GROUPS:
            cells = []
            for mode in MODES:
                row = rows.get((slice_name, group, mode), {"setup": None, "hold": None, "margin": None})
                if row["margin"] is None:
                    cells.append(f"{cell(row['setup'])} {cell(row['hold'])} {'-':>7} {'-':>7} {'-':>7}    ")
                else:
                    cells.append(f"{cell(row['setup'])} {cell(row['hold'])} {cell(row['side'])} "
                                 f"{cell(row['budget'])} {cell(row['margin'])} "
                                 f"{row['direction']:<3}")
            lines.append(f"{slice_name:<8}  {group:<8}  {'  '.join(cells)}".rstrip())
    periods = {mode: found["period"] for (mode, _), found in runs.items()}
    uncertainty = {found["uncertainty"] for found in runs.values()}
    lines.append("setup, hold: worst slack of the group's paths; side, budget, margin: its direction of least margin")
    lines.append(f"margin: period ({', '.join(f'{mode} {periods[mode]:.0f}' for mode in MODES if mode in periods)})"
                 f" less setup uncertainty ({', '.join(f'{value:.0f}' for value in sorted(uncertainty))}),"
                 f" port budget ({args.budgets}) and slice side")
    lines.append("-: no timed path; in the functional mode the slices' scan inputs are held at 0")

    for line in lines:
        print(line)
    if args.table and rows:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"slice positions: FAIL ({len(failures)} failed)")
        return 1
    print(f"slice positions: PASS ({len(rows)} copy, group and mode rows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
