#!/usr/bin/env python3
# ===========================================================================
# analysis_inputs.py : netlist and parasitics of a level, latest first
# ===========================================================================
"""Print one input of a level for the measurement scripts.

The extracted parasitics of sign-off come first, then those that the flow
wrote beside its final netlist, and else the latest placed stage, whose
parasitics are estimated into the analysis folder.
"""

import argparse
import re
import sys
from pathlib import Path

BUILD = Path("build")
SIGNOFF_CORNERS = {"ss": "slow", "ff": "fast"}


def newer(path, than):
    return not than.exists() or path.stat().st_mtime >= than.stat().st_mtime


def placed_stages(level):
    """Stages from placement on that have both a database and a netlist."""
    found = []
    for odb in (BUILD / level).glob("[3-9]_*.odb"):
        netlist = odb.with_suffix(".v")
        if netlist.exists() and newer(netlist, odb):
            found.append(odb.stem)
    return sorted(found, key=lambda stage: [int(part) if part.isdigit() else part
                                            for part in re.split(r"[_.]", stage)])


def choose(level, corner, analysis):
    final_odb = BUILD / level / "6_final.odb"
    signoff = BUILD / "signoff" / level
    netlist = signoff / "layout" / "final.v"
    spef = signoff / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef"
    if netlist.exists() and spef.exists() and newer(netlist, final_odb):
        return {"netlist": netlist, "spef": spef, "stage": "6_final", "tree": 1,
                "source": "extracted by sign-off"}

    # The final stage extracts before it saves its database, so its SPEF is
    # known by being newer than the stage's input, the ECO database.
    netlist = BUILD / level / "6_final.v"
    eco_odb = BUILD / level / "5_eco.odb"
    for name in (f"6_final_{corner}.spef", f"6_final_{SIGNOFF_CORNERS[corner]}.spef", "6_final.spef"):
        spef = BUILD / level / name
        if netlist.exists() and spef.exists() and newer(spef, eco_odb) and newer(netlist, spef):
            return {"netlist": netlist, "spef": spef, "stage": "6_final", "tree": 1,
                    "source": "extracted by the flow"}

    stages = placed_stages(level)
    if not stages:
        sys.exit(f"analysis_inputs: {level} has no placed stage under {BUILD / level}")
    stage = stages[-1]
    return {"netlist": BUILD / level / f"{stage}.v", "spef": analysis / level / f"{stage}.spef",
            "stage": stage, "tree": int(int(stage.split("_")[0]) >= 4),
            "source": f"estimated from {stage}"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["mtt_slice", "goshen_mtt"])
    parser.add_argument("field", choices=["netlist", "spef", "stage", "tree", "source", "summary", "stamp"])
    parser.add_argument("--corner", choices=sorted(SIGNOFF_CORNERS), default="ss")
    parser.add_argument("--analysis", type=Path, default=BUILD / "analysis")
    args = parser.parse_args()
    chosen = choose(args.level, args.corner, args.analysis)
    chosen["summary"] = (f"{args.level} {args.corner} {chosen['netlist']} {chosen['spef']} "
                         f"({chosen['source']})")
    # Sizes and times of the layout's files, by which a result made from
    # older ones is known; an estimate is made from the database.
    files = [chosen["netlist"], BUILD / args.level / f"{chosen['stage']}.odb"]
    if not chosen["source"].startswith("estimated"):
        files.append(chosen["spef"])
    chosen["stamp"] = " ".join(f"{path}:{path.stat().st_size}:{int(path.stat().st_mtime)}"
                               for path in files if path.exists())
    print(chosen[args.field])


if __name__ == "__main__":
    main()
