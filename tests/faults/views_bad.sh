#!/bin/sh
set -u
if [ $# -ne 2 ]; then
    echo "usage: $0 VIEWS OUT" >&2
    exit 2
fi
views=$(cd "$1" && pwd) || exit 1
out=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-2}
level=dps_lane
failures=0

# A copy of the lane's views made of links, in which the case replaces one file.
prepare() {
    rm -rf "$out/$1"
    mkdir -p "$out/$1/$level"
    for file in "$views/$level"/*; do
        ln -s "$file" "$out/$1/$level/"
    done
    if [ ! -e "$out/$1/$level/$level.v" ]; then
        echo "views_bad: no $level views in $views" >&2
        exit 1
    fi
}

replace() {
    rm -f "$out/$1/$level/$2"
    cat > "$out/$1/$level/$2"
}

# The load test must fail with the expected FAIL line and listed item.
expect() {
    log=$out/$1.log
    if VIEWS=$out/$1 LEVEL=$level CORNER=SS openroad -exit -no_init -no_splash -threads "$threads" \
            "$project/scripts/load_views.tcl" > "$log" 2>&1; then
        echo "$1: the load test passed a bad view ($log)"
        failures=$((failures + 1))
    elif grep -Eq "^FAIL load_views $level SS: $2" "$log" && grep -Eq "^    .*$3" "$log"; then
        echo "$1: failed as it must"
        grep -E "^FAIL load_views $level SS: $2" "$log" | sed 's/^/    /'
        grep -E "^    .*$3" "$log" | head -3 | sed 's/^/    /'
    else
        echo "$1: the load test failed, but not on the planted fault ($log)"
        grep "^FAIL" "$log" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
}

# CELL NOT IN THE LIBRARIES
prepare cell
sed '0,/NAND2x1_ASAP7_75t_R /s//NAND2x1_ASAP7_75t_Q /' "$views/$level/$level.v" | replace cell $level.v
expect cell 'link' 'NAND2x1_ASAP7_75t_Q not found'

# INPUT PIN LEFT OPEN
prepare pin
sed '0,/^    \.B(.*),$/s//    .B(),/' "$views/$level/$level.v" | replace pin $level.v
expect pin '1 instance signal pins unconnected' '/B \(.* input\)'

# SPEF NET NOT IN THE NETLIST
prepare spef
sed '0,/^\*1 _000_$/s//*1 _000_missing/' "$views/$level/$level.spef" | replace spef $level.spef
expect spef 'spef: [0-9]+ warnings' 'net _000_missing not found'

# SDC PORT NOT IN THE NETLIST
prepare sdc
{
    cat "$views/$level/$level.func.sdc"
    echo 'set_input_delay 100 -clock [get_clocks {core_clk}] [get_ports {lane_spare}]'
} | replace sdc $level.func.sdc
expect sdc 'func sdc: 1 warnings' "port 'lane_spare' not found"

# MANIFEST WITH AN EMPTY VIEW
rm -rf "$out/manifest"
for folder in "$views"/dps_lane "$views"/horcajo_dps; do
    mkdir -p "$out/manifest/$(basename "$folder")"
    ln -s "$folder"/* "$out/manifest/$(basename "$folder")/"
done
: | replace manifest $level.lef
if python3 "$project/scripts/views_manifest.py" --run bad --output "$out/manifest.rst" "$out/manifest" > "$out/manifest.log" 2>&1; then
    echo "manifest: the generator passed an empty view ($out/manifest.log)"
    failures=$((failures + 1))
elif grep -q "^FAIL views_manifest: .*/$level.lef: empty" "$out/manifest.log" && [ ! -e "$out/manifest.rst" ]; then
    echo "manifest: failed as it must"
    sed 's/^/    /' "$out/manifest.log"
else
    echo "manifest: the generator failed, but not on the empty view ($out/manifest.log)"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "views_bad: $failures cases not caught"
    exit 1
fi
echo "views_bad: every bad view was caught"
