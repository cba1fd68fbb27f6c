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
started=$SECONDS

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

# The sign-off command on each level in full, one level at a time, since
# the top's check of levels reads the slice's run under build/signoff.
# The slice takes 12 of the 15 cores. Each run writes its figures to
# runs/signoff.csv.
step slice-signoff signoff run signoff/mtt_slice.toml -j 12 --record

# The top's run is mostly its SDC audit, one timing session a mode that
# searches from each port in turn on one core, and the deck. It takes 12
# cores in the background while the own checks, which need neither its
# results nor much memory, run beside it on the other three.
top_signoff() {
    local start=$SECONDS
    signoff run signoff/goshen_mtt.toml -j 12 --record > build/signoff-log/top-run.log 2>&1
    echo $? > build/signoff-log/top-signoff.status
    echo $((SECONDS - start)) > build/signoff-log/top-signoff.seconds
}
rm -f build/signoff-log/top-signoff.status
top_signoff &
top_job=$!

# Own checks on the routed layouts, each with its failing case
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails
step loads make check-loads
step loads-bad-input make check-loads-fails
step gds-layers make check-gds-layers
step gds-layers-bad-input make check-gds-layers-fails
step taps make taps-top
step taps-bad-input make taps-top-fails
step flat-timing make flat-timing ANALYSIS_THREADS=3
step clock-figures make clock-figures ANALYSIS_THREADS=3
step cell-shares make cell-shares
step slice-positions make slice-positions ANALYSIS_THREADS=3
step slice-positions-bad-input make slice-positions-fails ANALYSIS_THREADS=3
step handoff-views make check-handoff
step handoff-views-bad-input make check-handoff-fails
step scan-shift make scan-shift
step analysis-bad-input make analysis-fails ANALYSIS_THREADS=3
step xcheck make xcheck XCHECK_THREADS=3
step xcheck-bad-input make xcheck-fails XCHECK_THREADS=3
step handshake make handshake
step handshake-bad-input make handshake-fails
step equivalence make equivalence EQ_THREADS=3
step equivalence-bad-input make equivalence-fails EQ_THREADS=3

# The top's run, and the stand-in for its M4 width rule on the memories
# inside the slices (signoff/pending), read from that run
top_done() {
    wait "$top_job"
    cat build/signoff-log/top-run.log
    echo "top sign-off: $(cat build/signoff-log/top-signoff.seconds 2>/dev/null) s"
    [ "$(cat build/signoff-log/top-signoff.status 2>/dev/null)" = 0 ]
}
step top-signoff top_done
step memory-markers make check-memory-markers
step memory-markers-bad-input make check-memory-markers-fails

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
