#!/bin/sh
# Repair rounds on flat timing across the partition pins (eco_flat.tcl),
# each judged by flat_paths.tcl on the extracted wires of the round before.
# Runs in the top's build folder. Environment: LEVEL, PROJECT_DIR, NUM_CORES,
# DONT_USE, MACRO_LIBS, SDC (functional), INPUT, OUTPUT, LANE_NETLIST,
# LANE_SPEF, ROUNDS, SETUP_MARGIN, HOLD_MARGIN.
set -e
work=flat_eco
rm -rf $work
mkdir -p $work/lane
ln -s "$LANE_SPEF" $work/lane/SS.spef
ln -s "$LANE_SPEF" $work/lane/FF.spef
tcl=$PROJECT_DIR/flow/tcl
sta_threads=$(( NUM_CORES / 4 > 0 ? NUM_CORES / 4 : 1 ))

db=$INPUT
round=0
while :; do
    dir=$work/round$round
    mkdir -p $dir/parasitics
    env INPUT=$db OUT_DIR=$dir openroad -exit -no_init -no_splash -threads $NUM_CORES $tcl/flat_extract.tcl \
        > $dir/extract.log 2>&1 || { tail -20 $dir/extract.log; exit 1; }
    ln -s ../$LEVEL.spef $dir/parasitics/SS.spef
    ln -s ../$LEVEL.spef $dir/parasitics/FF.spef

    # Both modes at both corners, one session each.
    pids=""
    for mode in func shift; do
        for corner in SS FF; do
            env DESIGN=$LEVEL CORNER=$corner MODE=$mode TOP_NETLIST=$dir/$LEVEL.v TOP_PARASITICS=$dir/parasitics \
                LANE_PARASITICS=$work/lane OUT=$dir/paths_${mode}_$corner.tcl \
                sta -no_init -no_splash -threads $sta_threads -exit $tcl/flat_paths.tcl \
                > $dir/paths_${mode}_$corner.log 2>&1 &
            pids="$pids $!"
        done
    done
    for pid in $pids; do
        wait $pid || { echo "flat_eco: a flat timing session failed in $dir"; tail -20 $dir/paths_*.log; exit 1; }
    done
    paths=""
    for mode in func shift; do
        for corner in SS FF; do
            file=$dir/paths_${mode}_$corner.tcl
            grep -q "^FLAT PATHS" $dir/paths_${mode}_$corner.log || { echo "flat_eco: no result in $file"; exit 1; }
            grep "^FLAT PATHS" $dir/paths_${mode}_$corner.log
            paths="$paths $file"
        done
    done
    count=$(cat $paths | grep -c "^lappend" || true)
    echo "flat_eco: round $round, $count paths under the margins"
    if [ "$count" -eq 0 ] || [ $round -ge "$ROUNDS" ]; then break; fi

    round=$((round + 1))
    env INPUT=$db OUTPUT=$work/round$round.odb SPEF=$dir/$LEVEL.spef PATHS="$paths" ROUND=$round \
        openroad -exit -no_init -no_splash -threads $NUM_CORES $tcl/eco_flat.tcl \
        > $work/eco_$round.log 2>&1 || { tail -30 $work/eco_$round.log; exit 1; }
    grep "^FLAT ECO" $work/eco_$round.log
    db=$work/round$round.odb
done
cp $db $OUTPUT
