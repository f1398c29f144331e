#!/bin/sh
# 5_9_trunk_route (flow/tcl/trunk_route.tcl) on the extraction of its input
# (flat_extract.tcl), run again on DRT-1231 (route_retry.sh). Runs in the
# top's build folder. Environment: LEVEL, PROJECT_DIR, NUM_CORES, DONT_USE,
# MACRO_LIBS, INPUT, OUTPUT, SDC.
set -e
. "$PROJECT_DIR/flow/route_retry.sh"
rm -rf trunk_route
mkdir -p trunk_route
env INPUT=$INPUT OUT_DIR=trunk_route openroad -exit -no_init -no_splash -threads $NUM_CORES $PROJECT_DIR/flow/tcl/flat_extract.tcl \
    > logs/5_9_extract.log 2>&1 || { tail -30 logs/5_9_extract.log; exit 1; }
route_retry logs/5_9_trunk_route trunk_route/clear_pins.txt env INPUT=$INPUT OUTPUT=$OUTPUT SPEF=trunk_route/$LEVEL.spef \
    openroad -exit -no_init -no_splash -threads $NUM_CORES $PROJECT_DIR/flow/tcl/trunk_route.tcl
