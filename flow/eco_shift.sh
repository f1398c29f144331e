#!/bin/sh
# 5_7_eco_shift: shift-mode repairs (eco_shift.tcl), then the functional
# check and the route (eco_shift_route.tcl). The router can stop with
# DRT-1231 on a pin of a net that no repair touched; the pin's net then
# loses its wires too and the second session runs again, at most four times
# and never twice for the same pin. Runs in the top's build folder.
# Environment: LEVEL, PROJECT_DIR, NUM_CORES, DONT_USE, MACRO_LIBS, INPUT,
# OUTPUT, SPEF, SHIFT_SDC, FUNC_SDC.
set -e
work=eco_shift
pins=$work/clear_pins.txt
tcl=$PROJECT_DIR/flow/tcl
rm -f $pins $work/5_7_shift.odb logs/5_7_eco_shift_route*.log
touch $pins
env INPUT=$INPUT OUTPUT=$work/5_7_shift.odb SDC=$SHIFT_SDC \
    openroad -exit -no_init -no_splash -threads $NUM_CORES $tcl/eco_shift.tcl > logs/5_7_eco_shift.log 2>&1 \
    || { tail -30 logs/5_7_eco_shift.log; exit 1; }
attempt=1
while :; do
    log=logs/5_7_eco_shift_route_$attempt.log
    if env INPUT=$work/5_7_shift.odb SDC=$FUNC_SDC CLEAR_PINS=$pins \
        openroad -exit -no_init -no_splash -threads $NUM_CORES $tcl/eco_shift_route.tcl > $log 2>&1; then
        exit 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' $log | head -1)
    if [ -z "$pin" ] || [ $attempt -ge 4 ] || grep -qxF "$pin" $pins; then
        tail -30 $log
        echo "eco_shift: the route failed (attempt $attempt, see $log)"
        exit 1
    fi
    echo "eco_shift: DRT-1231 on $pin, its net loses its wires (attempt $attempt)"
    printf '%s\n' "$pin" >> $pins
    attempt=$((attempt + 1))
done
