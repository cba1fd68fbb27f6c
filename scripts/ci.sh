#!/usr/bin/env bash
# ===========================================================================
# ci.sh : the landing checks, each counted as passed or failed
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Free disk space for the build. A run at full size fills about 10 GB, and
# a full disk fails every later step with an unrelated message, so a short
# disk ends the run here with its reason.
free_gb=$(df -P -B1G build/ | awk 'NR == 2 {print $4}')
echo "disk: $free_gb GB free under build/"
if [ -z "$free_gb" ] || [ "$free_gb" -lt 20 ]; then
    echo "FAIL disk: fewer than 20 GB free under build/"
    echo "0 passed, 1 failed"
    exit 1
fi

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

# Flow at full size through detailed routing and GDS at both levels, in
# the background beside the checks that need no layout. Its threads are
# pinned to the Makefile's 12, with which the committed figures were
# built, since the router's results depend on the thread count.
flow_started=$SECONDS
( make final-slice final-top > build/ci/flow.log 2>&1; echo $? > build/ci/flow.status ) &
flow_job=$!

flow_done() {
    wait "$flow_job"
    echo "flow: $((SECONDS - flow_started)) s in all"
    cat build/ci/flow.log | grep -E '^(mtt_slice|goshen_mtt) ' || true
    [ "$(cat build/ci/flow.status 2>/dev/null)" = 0 ] || { tail -n 40 build/ci/flow.log; return 1; }
}

# Function: lock, design and bench at both levels
step slice-function signoff run signoff/mtt_slice.toml --only lock,design,bench --out build/ci/slice-function
step top-function signoff run signoff/goshen_mtt.toml --only lock,design,bench --out build/ci/top-function

# Mutants at both levels; misses stand in signoff/pending
step slice-mutants signoff run signoff/mtt_slice.toml --only mutants -j 4 --out build/ci/slice-mutants
step top-mutants signoff run signoff/goshen_mtt.toml --only mutants -j 4 --out build/ci/top-mutants

# Coverage of the RTL by the bench at both levels
step slice-coverage signoff run signoff/mtt_slice.toml --only coverage -j 4 --out build/ci/slice-coverage
step top-coverage signoff run signoff/goshen_mtt.toml --only coverage -j 4 --out build/ci/top-coverage

# Four-state reset check and its failing case
step xcheck make xcheck
step xcheck-bad-input make xcheck-fails

# The register handshake on its own, and its failing case
step handshake make handshake
step handshake-bad-input make handshake-fails

# Flow results: the stages ran without error, and the router left no
# violation (the route stage fails on any)
step flow flow_done

# The top's slack check on the routed layout takes about 75 minutes, so it
# runs in the background beside the rest. Its constraint check (over two
# hours: the SDC audit of each mode) and its grid, routing, placement and
# macro checks run in the whole sign-off run of make signoff and not here.
top_routed() {
    signoff run signoff/goshen_mtt.toml --only slack -j 8 --out build/ci/top-routed \
        > build/ci/top-routed.out 2>&1
    echo $? > build/ci/top-routed.status
}
top_routed_job=

top_routed_done() {
    [ -n "$top_routed_job" ] || { echo "top-routed: never started (the flow failed)"; return 1; }
    wait "$top_routed_job"
    cat build/ci/top-routed.out
    [ "$(cat build/ci/top-routed.status 2>/dev/null)" = 0 ]
}

if [ "$(cat build/ci/flow.status 2>/dev/null)" = 0 ]; then
    top_routed &
    top_routed_job=$!
fi

# Constraints and taps on the placed layouts
step slice-early signoff run signoff/mtt_slice.toml --early build/mtt_slice/3_place.def --out build/ci/slice-early
step top-early signoff run signoff/goshen_mtt.toml --early build/goshen_mtt/3_place.def --out build/ci/top-early

# The routed slice: placement, macros, supply grid, routing, constraints
# and slack, where a miss that signoff/pending does not list fails
step slice-routed signoff run signoff/mtt_slice.toml --only placement,macros,grid,routing,constrained,slack -j 4 --out build/ci/slice-routed

# Own checks: floorplan and scan plan, clock taps, flat timing, clock
# figures, cell shares and scan shift, each with its failing case
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails
step loads make check-loads
step loads-bad-input make check-loads-fails
step gds-layers make check-gds-layers
step gds-layers-bad-input make check-gds-layers-fails
step taps make taps-top
step taps-bad-input make taps-top-fails
step flat-timing make flat-timing
step clock-figures make clock-figures
step cell-shares make cell-shares
step slice-positions make slice-positions
step slice-positions-bad-input make slice-positions-fails
step handoff make handoff
step handoff-views make check-handoff
step handoff-views-bad-input make check-handoff-fails
step scan-shift make scan-shift
step analysis-bad-input make analysis-fails

# Equivalence of the last netlists with the RTL, and its failing case
step equivalence make equivalence
step equivalence-bad-input make equivalence-fails

# The top's slack, started after the flow
step top-routed top_routed_done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
