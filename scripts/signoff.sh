#!/bin/bash
# Rebuilds both levels to GDS, runs sign-off on each and the own checks, and
# prints one closing line with the counts. Runs for hours, outside CI.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/signoff-logs
mkdir -p "$LOGS"
source scripts/steps.sh

# Sign-off passes only on SIGNOFF PASS; OPEN counts as a miss here.
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
}

# LAYOUT
step lane_layout make BUILD="$BUILD" lane-final lane-abstract
step top_layout make BUILD="$BUILD" top-final bump-sources
step views make BUILD="$BUILD" views
step views_manifest make BUILD="$BUILD" views-manifest RUN=make-signoff
step views_load make BUILD="$BUILD" views-load

# SIGN-OFF, PARTITION FIRST
step lane_signoff verdict "$LOGS/lane_signoff.out" signoff run signoff/dps_lane.toml --record -j 4
step top_signoff verdict "$LOGS/top_signoff.out" signoff run signoff/horcajo_dps.toml --record -j 4

# OWN CHECKS
step scan_shift_lane make BUILD="$BUILD" scan-shift-lane
step scan_shift_top make BUILD="$BUILD" scan-shift-top
step four_state_lane make BUILD="$BUILD" four-state-lane
step four_state_top make BUILD="$BUILD" four-state-top
step gray_report make BUILD="$BUILD" gray-doc RUN=make-signoff
step flat_timing make BUILD="$BUILD" flat-timing
step flat_clocks make BUILD="$BUILD" flat-clocks
step slvt_share make BUILD="$BUILD" slvt-share
step skew_long make BUILD="$BUILD" skew-long

# OWN CHECKS ON BAD INPUTS
for check in scan-shift four-state gray-report gray-doc flat-timing flat-clocks slvt-share views skew lane-abstract; do
    step "${check}_bad" make BUILD="$BUILD" "$check-bad"
done

finish
