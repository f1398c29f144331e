#!/bin/sh
# 5_9_trunk_route (flow/tcl/trunk_route.tcl), run again on DRT-1231
# (route_retry.sh). Runs in the top's build folder.
# Environment: LEVEL, PROJECT_DIR, NUM_CORES, INPUT, OUTPUT.
set -e
. "$PROJECT_DIR/flow/route_retry.sh"
mkdir -p trunk_route
route_retry logs/5_9_trunk_route trunk_route/clear_pins.txt env INPUT=$INPUT OUTPUT=$OUTPUT \
    openroad -exit -no_init -no_splash -threads $NUM_CORES $PROJECT_DIR/flow/tcl/trunk_route.tcl
