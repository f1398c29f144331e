#!/bin/sh
set -u
if [ $# -ne 2 ]; then
    echo "usage: $0 LANE_BUILD OUT" >&2
    exit 2
fi
lane=$1
out=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
model=$lane/dps_lane_SS.model.lib
tables=$lane/dps_lane_SS.func.tables
shift=$lane/dps_lane_SS.shift.tables
failures=0
mkdir -p "$out"

if [ ! -s "$model" ] || [ ! -s "$tables" ] || [ ! -s "$shift" ]; then
    echo "view_tables_bad: no model or tables in $lane, run make lane-abstract first" >&2
    exit 1
fi

# The generator must fail with the expected message and write no view.
expect() {
    rm -f "$out/$1.lib"
    if python3 "$project/flow/view_tables.py" "$out/$1.model.lib" "$out/$1.tables" "$out/$1.shift.tables" "$out/$1.lib" \
            > "$out/$1.log" 2>&1; then
        echo "$1: the generator passed a damaged input ($out/$1.log)"
        failures=$((failures + 1))
    elif grep -q "$2" "$out/$1.log" && [ ! -e "$out/$1.lib" ]; then
        echo "$1: failed as it must"
        sed 's/^/    /' "$out/$1.log"
    else
        echo "$1: the generator failed, but not on the damage ($out/$1.log)"
        sed 's/^/    /' "$out/$1.log"
        failures=$((failures + 1))
    fi
}

# DAMAGES
# The undamaged inputs must pass first.
for name in intact missing_point extra_pin short_line early_late shift_point; do
    cp "$shift" "$out/$name.shift.tables"
done
cp "$model" "$out/intact.model.lib"
cp "$tables" "$out/intact.tables"
if ! python3 "$project/flow/view_tables.py" "$out/intact.model.lib" "$out/intact.tables" "$out/intact.shift.tables" \
        "$out/intact.lib" > "$out/intact.log" 2>&1; then
    echo "view_tables_bad: the intact inputs failed ($out/intact.log)" >&2
    exit 1
fi

# A grid point of one input missing
cp "$model" "$out/missing_point.model.lib"
awk '!(/^check \{?seq_sol\}? / && $4 == 0 && $5 == 0 && !done) {print} /^check \{?seq_sol\}? / && $4 == 0 && $5 == 0 {done = 1}' \
    "$tables" > "$out/missing_point.tables"
expect missing_point "seq_sol hold_rising: no value at clock transition"

# An input timed with no arcs in the model
cp "$tables" "$out/extra_pin.tables"
sed 's/pin("seq_sol")/pin("seq_sol_renamed")/' "$model" > "$out/extra_pin.model.lib"
expect extra_pin "seq_sol has timed checks to core_clk and no such arcs in the model"

# A line cut short
cp "$model" "$out/short_line.model.lib"
sed '5s/ [^ ]*$//' "$tables" > "$out/short_line.tables"
expect short_line "can't read"

# Early arrival over the late one
cp "$model" "$out/early_late.model.lib"
awk '/^output \{?res_data\[11\]\}? / {$7 = $5 + 50} {print}' "$tables" > "$out/early_late.tables"
expect early_late "early arrival over the late one"

# A grid point of the lane word's shift-mode checks missing
cp "$model" "$out/shift_point.model.lib"
cp "$tables" "$out/shift_point.tables"
awk '!(/^check \{?lane_ctrl\}? / && $4 == 25 && $5 == 100)' "$shift" > "$out/shift_point.shift.tables"
expect shift_point "lane_ctrl shift hold_rising: no value at clock transition 25.0, 100.0"

if [ $failures -ne 0 ]; then
    echo "FAIL view_tables_bad: $failures damages passed"
    exit 1
fi
echo "PASS view_tables_bad: every damage failed"
