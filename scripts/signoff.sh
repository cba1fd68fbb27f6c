#!/usr/bin/env bash
# ===========================================================================
# signoff.sh : every level to GDS, sign-off and own checks
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/signoff-log

step() {
    local name="$1"
    shift
    local log="build/signoff-log/$name.log"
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

# Both levels from the RTL to GDS, with the hand-off views
step flow make final-slice final-top
step handoff make handoff

# The sign-off command on each level in full, one at a time; the top's
# check of levels reads the slice's run under build/signoff
step slice-signoff signoff run signoff/mtt_slice.toml -j 8
step top-signoff signoff run signoff/goshen_mtt.toml -j 4

# Stand-in for the top's M4 width rule on the memories inside the slices,
# which the command flags at the top only (signoff/pending), read from the
# top's run just made
step memory-markers make check-memory-markers
step memory-markers-bad-input make check-memory-markers-fails

# Own checks on the routed layouts, each with its failing case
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
step scan-shift make scan-shift
step analysis-bad-input make analysis-fails
step xcheck make xcheck
step xcheck-bad-input make xcheck-fails
step equivalence make equivalence
step equivalence-bad-input make equivalence-fails

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
