#!/bin/bash
# Runs the integration checks and prints one line a step and a closing count.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

step() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/$name.status"
    else
        echo fail > "$out/$name.status"
    fi
}

# FUNCTION, BOTH LEVELS SIDE BY SIDE
step lane-function signoff run signoff/rfc_lane.toml --only lock,design,bench,coverage,mutants -j 5 --out "$out/rfc_lane" &
step top-function signoff run signoff/rfc_top.toml --only lock,design,bench,coverage,mutants -j 5 --out "$out/rfc_top" &

# FLOW THROUGH PLACEMENT, ALONGSIDE
step lane-place make lane-ci
step lane-early signoff run signoff/rfc_lane.toml --early build/rfc_lane/place.odb --out "$out/rfc_lane.early"
step top-synth make top-synth
step top-early signoff run signoff/rfc_top.toml --early build/rfc_top/synth.v --out "$out/rfc_top.early"
wait

# SEPARATE BENCH RUNS
step four-candidates scripts/run_bench.sh -D RFC_CANDIDATES=4 "+test=c4 +seed=1" "+test=c4 +seed=2"
step four-state scripts/xcheck.sh
# SRAM enables and gated clock edges against the accesses the ports call for, counted
# by monitors bound to the macros and the clock gate cell. The sign-off bench may not
# reach inside the design, so this build of the same runs is the project's own.
mapfile -t activity_runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/rfc_lane.json"))["bench"]["plusargs"]))')
step activity scripts/run_bench.sh -D RFC_ACTIVITY -f tb/rfc_activity_files.txt "${activity_runs[@]}"

passed=0
failed=0
for name in lane-function top-function lane-place lane-early top-synth top-early four-candidates four-state activity; do
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
        echo "CI step $name: PASS"
    else
        failed=$((failed + 1))
        echo "CI step $name: FAIL (log $out/$name.log)"
        tail -n 25 "$out/$name.log"
    fi
done

echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
