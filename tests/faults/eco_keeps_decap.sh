#!/usr/bin/env bash
# The ECO stage keeps the decap of both levels, and the check fails on unlocked decap under the
# stock fill removal.
# PNR names the layout program with its options (the make include's PNR).
set -u
cd "$(dirname "$0")/../.."
: "${PNR:?PNR must name the layout program}"
status=0
for level in pdc_chan pdc_top; do
    out=$(LEVEL=$level $PNR tests/faults/eco_keeps_decap.tcl 2>&1); code=$?
    grep -E '^(PASS|FAIL)' <<< "$out" || echo "$out" | tail -3
    [ $code -eq 0 ] || { echo "FAIL $level: the stage's fill removal did not keep the decap"; status=1; }
    out=$(LEVEL=$level FILL_REMOVAL=unlocked $PNR tests/faults/eco_keeps_decap.tcl 2>&1); code=$?
    grep -E '^(PASS|FAIL)' <<< "$out" || echo "$out" | tail -3
    if [ $code -eq 1 ] && grep -q '^FAIL remove_fillers' <<< "$out"; then
        echo "PASS $level: the check fails on unlocked decap under remove_fillers"
    else
        echo "FAIL $level: the check did not fail on unlocked decap (exit $code)"; status=1
    fi
done
exit $status
