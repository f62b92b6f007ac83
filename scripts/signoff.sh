#!/bin/bash
# make signoff: every level from its sources to GDS, the sign-off command on the closed
# and ECO configurations, and the project's own checks on the final layouts. Each step
# runs even when an earlier one failed, as long as its inputs exist; the closing lines say
# whether everything passed. Only SIGNOFF PASS in all four configurations and every own
# check passing count as signed off, and the script exits 1 otherwise.
#
# Steps that do not depend on each other run side by side, within 15 cores. A step that
# already ran on the same sources and databases is not run again after a stop: the layout
# stages keep their own content stamps, and every other step keeps a stamp of the tracked
# sources and of the build files that it reads.
set -u
cd "$(dirname "$0")/.."

out=build/signoff-all
mkdir -p "$out"
# The layout scripts count through the databases they write, and documents not at all
sources=$(git ls-files -s -- . ':!flow/top' ':!flow/lane' ':!doc' ':!runs' ':!README.md' | sha256sum | cut -d' ' -f1)
[ -z "$(git status --porcelain --untracked-files=no)" ] || echo "signoff: the checkout has uncommitted changes"

# STEPS
# step NAME [FILE...] -- COMMAND: the files are the build results that the step reads
step() {
    local name=$1
    shift
    local inputs=()
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        inputs+=("$1")
        shift
    done
    shift
    local file
    for file in "${inputs[@]}"; do
        if [ ! -f "$file" ]; then
            echo "signoff step $name: fail, not run: $file is missing"
            echo "not run: $file is missing" > "$out/$name.log"
            echo fail > "$out/$name.status"
            return
        fi
    done
    local hash
    hash=$({
        echo "$sources"
        printf '%s\n' "$*"
        for file in "${inputs[@]}"; do
            printf '%s ' "$file"
            sha256sum < "$file"
        done
    } | sha256sum | cut -d' ' -f1)
    if [ ${#inputs[@]} -gt 0 ] && [ "$(cut -d' ' -f1 "$out/$name.stamp" 2>/dev/null)" = "$hash" ]; then
        cut -d' ' -f2 "$out/$name.stamp" > "$out/$name.status"
        echo "signoff step $name: $(cat "$out/$name.status") (stamp unchanged, not run again)"
        return
    fi
    rm -f "$out/$name.stamp"
    echo "signoff step $name: running from $(date -u +%H:%M), log in $out/$name.log"
    local start
    start=$(date +%s)
    local status=fail
    # Peak memory is the largest single process's resident set, from GNU time
    local timer=()
    [ ! -x /usr/bin/time ] || timer=(/usr/bin/time -f %M -o "$out/$name.peak")
    rm -f "$out/$name.peak"
    if "${timer[@]}" "$@" > "$out/$name.log" 2>&1; then
        status=pass
    fi
    local minutes=$(( ($(date +%s) - start + 30) / 60 ))
    local peak="not measured"
    [ ! -s "$out/$name.peak" ] || peak="$(( $(tail -n 1 "$out/$name.peak") / 1024 )) MB"
    echo "$(date -u +%F) $name start $(date -u -d @"$start" +%H:%M) $minutes min peak $peak $status" >> "$out/minutes.txt"
    [ ${#inputs[@]} -eq 0 ] || echo "$hash $status" > "$out/$name.stamp"
    echo "$status" > "$out/$name.status"
    echo "signoff step $name: $status after $minutes minutes"
}

# The sign-off command passes only on SIGNOFF PASS; OPEN and PARTIAL exit 0 but are
# not signed off
verdict() {
    local name=$1
    shift
    step "$name" "$@"
    local last
    last=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out/$name.log" | tail -n 1)
    echo "signoff step $name: ${last:-no verdict line}"
    if [ "$last" != "SIGNOFF PASS" ]; then
        echo fail > "$out/$name.status"
    fi
}

# Waits for another branch's step to end
after() {
    while [ ! -f "$out/$1.status" ]; do
        sleep 30
    done
}

# A step that builds on others runs only where they passed
passed() {
    local name
    for name in "$@"; do
        [ "$(cat "$out/$name.status" 2>/dev/null)" = pass ] || return 1
    done
}
not_run() {
    echo "signoff step $1: fail, not run: $2"
    echo "not run: $2" > "$out/$1.log"
    echo fail > "$out/$1.status"
}

# Layout results that a step reads
lane_results() {
    echo "$1"/final.odb "$1"/final.gds "$1"/final.v "$1"/final.spef "$1"/synth.v "$1"/rfc_lane_ss.lib "$1"/rfc_lane_ff.lib
}
top_results() {
    echo "$1"/final.odb "$1"/final.gds "$1"/final.v "$1"/final.spef "$1"/synth.v
}

# A status belongs to this run only; the stamps keep what earlier runs found
rm -f "$out"/*.status

# THE CLOSED LANE
# The Makefile fixes every layout stage's thread count, so that the layouts come out the same
step lane-layout -- make lane-final

# Three branches side by side from here: the lane's sign-off, the lane ECO, and the top.
# The top's router takes twelve threads and each lane sign-off three, and the lane ECO's
# four threads add to them for its first quarter hour. The two top sign-offs and their
# own checks then share the machine.
(
    verdict lane-signoff $(lane_results build/rfc_lane) -- \
        signoff run signoff/rfc_lane.toml -j 3 --out build/signoff/rfc_lane
) &

(
    step lane-eco-layout -- make eco-lane
    after lane-signoff
    verdict lane-eco-signoff $(lane_results build/eco/rfc_lane) -- \
        signoff run signoff/rfc_lane_eco.toml -j 3 --out build/signoff/rfc_lane_eco
) &

(
    step top-layout -- make top-final
    step top-sources signoff/rfc_top.toml build/rfc_top/sources.toml -- \
        scripts/check_sources.sh signoff/rfc_top.toml build/rfc_top/sources.toml
    (
        step own-checks $(top_results build/rfc_top) $(lane_results build/rfc_lane) -- \
            make -k CHECK_THREADS=3 checks
        step crossing-clocks build/rfc_top/final.odb -- \
            env DATABASE=build/rfc_top/final.odb openroad -no_init -exit scripts/check_crossing_clocks.tcl
    ) &
    # The top's power, IR and levels checks read the lane's sign-off report, which the
    # lane's run empties first, so each top run starts after its lane's run has ended
    (
        after lane-signoff
        verdict top-signoff $(top_results build/rfc_top) $(lane_results build/rfc_lane) \
            build/signoff/rfc_lane/report.json -- \
            signoff run signoff/rfc_top.toml -j 4 --out build/signoff/rfc_top
    ) &

    # The top finished again on the ECO lane's views. Where the top's own layout failed,
    # make would lay it again here, so the step waits for the next run.
    after lane-eco-layout
    if passed top-layout lane-eco-layout; then
        step top-eco-layout -- make eco-top
    else
        not_run top-eco-layout "the top's layout or the lane ECO failed"
    fi
    (
        after lane-eco-signoff
        verdict top-eco-signoff $(top_results build/eco/rfc_top) $(lane_results build/eco/rfc_lane) \
            build/signoff/rfc_lane_eco/report.json -- \
            signoff run signoff/rfc_top_eco.toml -j 4 --out build/signoff/rfc_top_eco
    ) &
    step eco-checks $(top_results build/eco/rfc_top) $(lane_results build/eco/rfc_lane) -- \
        make -k CHECK_THREADS=3 CHECK_OUT=build/checks_eco \
        LANE_DB=build/eco/rfc_lane/final.odb LANE_NETLIST=build/eco/rfc_lane/final.v \
        LANE_SPEF=build/eco/rfc_lane/final.spef LANE_SCAN_REPORT= TOP_DB=build/eco/rfc_top/final.odb \
        TOP_NETLIST=build/eco/rfc_top/final.v TOP_SPEF=build/eco/rfc_top/final.spef checks
    wait
) &

# The four-state run on the RTL
step four-state -- scripts/xcheck.sh
wait

# RESULT
passed=0
failed=0
for name in lane-layout lane-signoff lane-eco-layout lane-eco-signoff top-layout top-sources top-signoff \
    own-checks crossing-clocks top-eco-layout top-eco-signoff eco-checks four-state; do
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "signoff step $name: FAIL (log $out/$name.log)"
    fi
done
echo "signoff: each step's start, wall time, peak memory and result"
cat "$out/minutes.txt"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
