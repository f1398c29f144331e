#!/bin/sh
set -u
if [ $# -ne 2 ]; then
    echo "usage: $0 REPORT_OUTPUT OUT" >&2
    exit 2
fi
log=$1
out=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
failures=0
mkdir -p "$out"

if ! grep -q '^PASS gray_bus_report\|^FAIL gray_bus_report' "$log" || ! grep -q '^SS  *u_lane3/' "$log"; then
    echo "gray_doc_bad: $log is not a complete report with u_lane3 at SS" >&2
    exit 1
fi

# The generator must fail with the expected line and write no note.
expect() {
    rm -f "$out/$1.rst"
    if python3 "$project/scripts/gray_doc.py" --run bad --commit bad --output "$out/$1.rst" "$out/$1.out" > "$out/$1.log" 2>&1; then
        echo "$1: the generator passed a damaged report ($out/$1.log)"
        failures=$((failures + 1))
    elif grep -Eq "^FAIL gray_doc: .*$2" "$out/$1.log" && [ ! -e "$out/$1.rst" ]; then
        echo "$1: failed as it must"
        sed 's/^/    /' "$out/$1.log"
    else
        echo "$1: the generator failed, but not on the damage ($out/$1.log)"
        sed 's/^/    /' "$out/$1.log"
        failures=$((failures + 1))
    fi
}

# LANE MISSING
grep -v '^[A-Z][A-Z]  *u_lane3/' "$log" > "$out/lane.out"
expect lane 'missing from the report: SS u_lane3, FF u_lane3'

# POINTER MISSING AT ONE CORNER
grep -v '^FF  *u_lane5/u_elastic/read_pointer_gray' "$log" > "$out/pointer.out"
expect pointer 'missing from the report: FF u_lane5 read_pointer_gray'

# ROW CUT SHORT
sed '/^SS  *u_lane2\/u_elastic\/write_pointer_gray/s/ *[0-9.]* *$//' "$log" > "$out/row.out"
expect row 'line [0-9]+ does not parse: SS +u_lane2/u_elastic/write_pointer_gray'

# REPORT WITHOUT ITS VERDICT
grep -v '^PASS gray_bus_report\|^FAIL gray_bus_report' "$log" > "$out/verdict.out"
expect verdict 'no PASS or FAIL line'

if [ $failures -ne 0 ]; then
    echo "gray_doc_bad: $failures damaged reports not caught"
    exit 1
fi
echo "gray_doc_bad: every damaged report was caught"
