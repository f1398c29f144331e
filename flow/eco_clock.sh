#!/bin/sh
# 5_8_eco_clock: the falling-edge sinks on taps of their own (eco_clock.tcl),
# a split and a trim, each on the extraction of its input (flat_extract.tcl)
# and each routed, again on DRT-1231 (route_retry.sh). Runs in the top's
# build folder. Environment: LEVEL, PROJECT_DIR, NUM_CORES, DONT_USE,
# MACRO_LIBS, INPUT, OUTPUT, SDC.
set -e
. "$PROJECT_DIR/flow/route_retry.sh"
work=eco_clock
tcl=$PROJECT_DIR/flow/tcl
session="openroad -exit -no_init -no_splash -threads $NUM_CORES"
rm -rf $work
mkdir -p $work/split $work/trim
env INPUT=$INPUT OUT_DIR=$work/split $session $tcl/flat_extract.tcl > logs/5_8_extract_split.log 2>&1 \
    || { tail -30 logs/5_8_extract_split.log; exit 1; }
route_retry logs/5_8_eco_clock_split $work/clear_pins_split.txt env STEP=split INPUT=$INPUT OUTPUT=$work/5_8_split.odb \
    SPEF=$work/split/$LEVEL.spef $session $tcl/eco_clock.tcl
env INPUT=$work/5_8_split.odb OUT_DIR=$work/trim $session $tcl/flat_extract.tcl > logs/5_8_extract_trim.log 2>&1 \
    || { tail -30 logs/5_8_extract_trim.log; exit 1; }
route_retry logs/5_8_eco_clock_trim $work/clear_pins_trim.txt env STEP=trim INPUT=$work/5_8_split.odb OUTPUT=$OUTPUT \
    SPEF=$work/trim/$LEVEL.spef $session $tcl/eco_clock.tcl
