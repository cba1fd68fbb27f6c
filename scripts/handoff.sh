#!/usr/bin/env bash
# ===========================================================================
# handoff.sh : collect the hand-off views of the routed unit
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

build="$1"
out="$2"
rm -rf "$out"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc}

# Assembled layout and the top's views
cp "$build"/goshen_mtt/6_final.gds "$out/gds/goshen_mtt.gds"
cp "$build"/goshen_mtt/goshen_mtt.lef "$out/lef/"
for corner in ss tt ff; do
    cp "$build"/goshen_mtt/goshen_mtt_$corner.lib "$out/lib/"
done

# Both levels: routed netlist, extracted parasitics, constraints by mode
# with their clock reference resolved
for level in goshen_mtt mtt_slice; do
    cp "$build"/$level/6_final.v "$out/netlist/$level.v"
    cp "$build"/$level/6_final.spef "$out/spef/$level.spef"
    for mode in func shift; do
        cp "$build"/$level/handoff.$mode.sdc "$out/sdc/$level.$mode.sdc"
    done
done

# The slice's own views, for flat timing of the assembled unit
cp "$build"/mtt_slice/mtt_slice.lef "$out/lef/"
for corner in ss tt ff; do
    cp "$build"/mtt_slice/mtt_slice_$corner.lib "$out/lib/"
done

# Commit of the files, and whether the tree differs from it. Without git
# the manifest cannot name its commit, so the hand-off fails.
commit=$(git rev-parse HEAD)
changes=$(git status --porcelain)
state="clean"
if [ -n "$changes" ]; then
    state="with uncommitted changes to $(echo "$changes" | wc -l) paths"
fi
( cd "$out" && { echo "# hand-off views built from commit $commit, $state"; find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > MANIFEST )
echo "hand-off in $out from commit $commit, $state:"
cat "$out/MANIFEST"
