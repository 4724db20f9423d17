#!/usr/bin/env bash
# Does sign-off's extraction see fill in the database? One net's capacitance with shapes beside,
# above and below it, added once as fill and once as ground wires.
set -euo pipefail
cd "$(dirname "$0")/../.."

def=${1:-build/pdc_chan/final.def}
out=build/fill_extraction_test
rm -rf "$out"
mkdir -p "$out"
segment=$(python3 tests/fill/longest_segment.py "$def" Metal3)
net=${segment%% *}
echo "net $net, longest Metal3 segment $segment (DEF units)"

for mode in base fill ground; do
    FILL_TEST_DEF=$def FILL_TEST_SEGMENT="$segment" FILL_TEST_MODE=$mode FILL_TEST_SPEF=$out/$mode.spef \
        openroad -threads 2 -no_init -no_splash -exit tests/fill/extraction_sees_fill.tcl > "$out/$mode.log" 2>&1 &
done
wait

capacitance() {
    local spef=$1 name id
    name=$(printf '%s' "$net" | sed 's/\\//g')
    id=$(grep -F -m1 " $name" "$spef" | awk -v name="$name" '$2 == name { print $1 }')
    [ -n "$id" ] || { echo "no $name in $spef" >&2; exit 1; }
    grep -F -m1 "*D_NET $id " "$spef" | awk '{ print $3 }'
}
base=$(capacitance "$out/base.spef")
fill=$(capacitance "$out/fill.spef")
ground=$(capacitance "$out/ground.spef")
grep -h "fill shapes in the database" "$out/fill.log"
echo "capacitance of $net (pF): no shapes $base, as fill $fill, as ground wires $ground"

# The ground wires must change the figure, or the test has no power to tell.
if [ "$ground" = "$base" ]; then
    echo "FAIL: the ground wires did not change the capacitance, so the test shows nothing"
    exit 1
fi
if [ "$fill" = "$base" ]; then
    echo "RESULT: the extraction does not see fill in the database"
else
    echo "RESULT: the extraction sees fill in the database"
fi
