#!/bin/bash
# make signoff: every level from its sources to GDS, the sign-off command at both
# levels, and the project's own checks on the final layouts. Each step runs even when
# an earlier one failed, as long as its inputs exist; the closing line says whether
# everything passed. Only a SIGNOFF PASS at both levels and every own check passing
# count as signed off, and the script exits 1 otherwise.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff-all
mkdir -p "$out"
rm -f "$out"/*.status

step() {
    local name=$1
    shift
    echo "signoff step $name: running, log in $out/$name.log"
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/$name.status"
    else
        echo fail > "$out/$name.status"
    fi
    echo "signoff step $name: $(cat "$out/$name.status")"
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
    [ "$last" = "SIGNOFF PASS" ] || echo fail > "$out/$name.status"
}

# The thread counts are those of the recorded runs, so that the layouts come out the same
step lane-layout make THREADS=4 lane-final
verdict lane-signoff signoff run signoff/rfc_lane.toml -j "$threads" --out build/signoff/rfc_lane
# The top's detailed route is capped at seventeen passes (the router on eight threads),
# as in the recorded run, and its timing repair swaps flavours only
step top-layout make THREADS=4 ROUTE_THREADS=8 ROUTE_ITERATIONS=16 top-final
step top-sources scripts/check_sources.sh signoff/rfc_top.toml build/rfc_top/sources.toml
verdict top-signoff signoff run signoff/rfc_top.toml -j "$threads" --out build/signoff/rfc_top
step own-checks make -k CHECK_THREADS="$threads" checks
step crossing-clocks env DATABASE=build/rfc_top/final.odb openroad -no_init -exit scripts/check_crossing_clocks.tcl

# THE ECO DATABASES
# The reconstruction point ECO on the closed lane, and the top finished again on its views
step eco-layout make THREADS=4 ROUTE_THREADS=8 ROUTE_ITERATIONS=16 eco-top
verdict lane-eco-signoff signoff run signoff/rfc_lane_eco.toml -j "$threads" --out build/signoff/rfc_lane_eco
verdict top-eco-signoff signoff run signoff/rfc_top_eco.toml -j "$threads" --out build/signoff/rfc_top_eco
step eco-checks make -k CHECK_THREADS="$threads" CHECK_OUT=build/checks_eco \
    LANE_DB=build/eco/rfc_lane/final.odb LANE_NETLIST=build/eco/rfc_lane/final.v \
    LANE_SPEF=build/eco/rfc_lane/final.spef LANE_SCAN_REPORT= TOP_DB=build/eco/rfc_top/final.odb \
    TOP_NETLIST=build/eco/rfc_top/final.v TOP_SPEF=build/eco/rfc_top/final.spef checks

passed=0
failed=0
for name in lane-layout lane-signoff top-layout top-sources top-signoff own-checks crossing-clocks eco-layout lane-eco-signoff top-eco-signoff eco-checks; do
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "signoff step $name: FAIL (log $out/$name.log)"
    fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
