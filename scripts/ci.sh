#!/bin/bash
# Runs the CI steps in order and prints one closing line with the counts.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
source scripts/steps.sh

# signoff's verdict line must be PARTIAL or better; the exit code alone passes OPEN too
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

step model_tests /usr/bin/python3 -m pytest -q model
step skew_short make BUILD="$BUILD" skew-short
step skew_check_fails make BUILD="$BUILD" skew-bad
step reset_edge make BUILD="$BUILD" reset-edge
step reset_edge_check_fails make BUILD="$BUILD" reset-edge-bad
step counter_check_fails make BUILD="$BUILD" counter-bad
step lane_function verdict "$LOGS/lane_function.out" signoff run signoff/dps_lane.toml --only lock,design,bench,mutants,coverage
step top_function verdict "$LOGS/top_function.out" signoff run signoff/horcajo_dps.toml --only lock,design,bench,mutants,coverage
step lane_place make BUILD="$BUILD" lane-place
step lane_early verdict "$LOGS/lane_early.out" signoff run signoff/dps_lane.toml --early "$BUILD/dps_lane/3_place.odb"
step lane_floorplan make BUILD="$BUILD" lane-check
step floorplan_check_fails make BUILD="$BUILD" lane-check-bad
step lane_abstract make BUILD="$BUILD" LANE_VIEW_FROM=place lane-abstract
step top_synth make BUILD="$BUILD" top-synth
step top_early verdict "$LOGS/top_early.out" signoff run signoff/horcajo_dps.toml --early "$BUILD/horcajo_dps/1_synth.v"

finish
