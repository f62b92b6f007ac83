#!/bin/bash
# Prints the SHA-256 of every stage's database, netlist and view, one line a file, in
# the order the flow writes them. Two builds of one commit give the same lines, so a
# rebuild elsewhere can be compared with a run record line by line. GDS and SPEF files
# carry the date they were written and are left out.
set -u
cd "$(dirname "$0")/.."

missing=0
list() {
    local folder=$1
    shift
    local name
    for name in "$@"; do
        if [ -f "$folder/$name" ]; then
            printf '%s  %s\n' "$(sha256sum < "$folder/$name" | cut -d' ' -f1)" "$folder/$name"
        else
            printf '%-64s  %s\n' missing "$folder/$name"
            missing=$((missing + 1))
        fi
    done
}

stages="floorplan pdn place cts groute route repair final"
odbs=$(for stage in $stages; do echo "$stage.odb"; done)

# LANE
list build/rfc_lane synth.v $odbs final.v rfc_lane.lef rfc_lane_ss.lib rfc_lane_ff.lib rfc_lane_tt.lib

# TOP, TO GLOBAL ROUTE OR FURTHER
list build/rfc_top synth.v $odbs final.v

# ECO LEVELS, WHERE BUILT
if [ -d build/eco ]; then
    list build/eco/rfc_lane synth.v repair.odb final.odb final.v rfc_lane.lef rfc_lane_ss.lib rfc_lane_ff.lib
    list build/eco/rfc_top final.odb final.v
fi

echo "$missing files missing"
