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

# Function: lock, design and bench at both levels
step slice-function signoff run signoff/mtt_slice.toml --only lock,design,bench --out build/ci/slice-function
step top-function signoff run signoff/goshen_mtt.toml --only lock,design,bench --out build/ci/top-function

# Mutants at both levels; misses stand in signoff/pending
step slice-mutants signoff run signoff/mtt_slice.toml --only mutants -j 6 --out build/ci/slice-mutants
step top-mutants signoff run signoff/goshen_mtt.toml --only mutants -j 6 --out build/ci/top-mutants

# Coverage of the RTL by the bench at both levels
step slice-coverage signoff run signoff/mtt_slice.toml --only coverage -j 6 --out build/ci/slice-coverage
step top-coverage signoff run signoff/goshen_mtt.toml --only coverage -j 6 --out build/ci/top-coverage

# Four-state reset check and its failing case
step xcheck make xcheck
step xcheck-bad-input make xcheck-fails

# Flow at full size, as far as it goes: both levels through the clock tree
step flow make place cts-slice cts-top

# Constraints and taps on the placed layouts
step slice-early signoff run signoff/mtt_slice.toml --early build/mtt_slice/3_place.def --out build/ci/slice-early
step top-early signoff run signoff/goshen_mtt.toml --early build/goshen_mtt/3_place.def --out build/ci/top-early

# Own checks: floorplan and scan plan, clock taps, flat timing, clock
# figures, cell shares and scan shift, each with its failing case
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails
step taps make taps-top
step taps-bad-input make taps-top-fails
step flat-timing make flat-timing
step clock-figures make clock-figures
step cell-shares make cell-shares
step scan-shift make scan-shift
step analysis-bad-input make analysis-fails

# Equivalence of the last netlists with the RTL, and its failing case
step equivalence make equivalence
step equivalence-bad-input make equivalence-fails

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
