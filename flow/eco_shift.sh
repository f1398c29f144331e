#!/bin/sh
# 5_7_eco_shift: shift-mode repairs (eco_shift.tcl), then the functional
# check and the route (eco_shift_route.tcl), run again on DRT-1231
# (route_retry.sh). Runs in the top's build folder.
# Environment: LEVEL, PROJECT_DIR, NUM_CORES, DONT_USE, MACRO_LIBS, INPUT,
# OUTPUT, SPEF, SHIFT_SDC, FUNC_SDC.
set -e
. "$PROJECT_DIR/flow/route_retry.sh"
work=eco_shift
tcl=$PROJECT_DIR/flow/tcl
rm -f $work/5_7_shift.odb
env INPUT=$INPUT OUTPUT=$work/5_7_shift.odb SDC=$SHIFT_SDC \
    openroad -exit -no_init -no_splash -threads $NUM_CORES $tcl/eco_shift.tcl > logs/5_7_eco_shift.log 2>&1 \
    || { tail -30 logs/5_7_eco_shift.log; exit 1; }
route_retry logs/5_7_eco_shift_route $work/clear_pins.txt env INPUT=$work/5_7_shift.odb SDC=$FUNC_SDC \
    openroad -exit -no_init -no_splash -threads $NUM_CORES $tcl/eco_shift_route.tcl
