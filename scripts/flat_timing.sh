#!/bin/sh
# Flat timing of both levels at the slow (setup) and fast (hold) corners, into build/flat
set -eu
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat}
chan_signoff=${FLAT_CHAN_SIGNOFF:-build/signoff/pdc_chan_g140}
top_signoff=${FLAT_TOP_SIGNOFF:-build/signoff/pdc_top_g140}
mkdir -p "$out"
record=$out/run.txt

stamp() {
    printf '%s %s %s\n' "$1" "$(sha256sum "$1" | cut -c1-16)" "$(date -u -r "$1" +%H:%M:%S)" >>"$record"
}

# Each level's netlist and parasitics come from its sign-off run where that has them, since sign-off
# extracts each corner with its own rules. Otherwise the flow's single extraction stands in for both corners.
pick() {
    level=$1
    signoff=$2
    corner=$3
    if [ -f "$signoff/layout/final.v" ] && [ -f "$signoff/parasitics/$corner.spef" ]; then
        echo "$signoff/layout/final.v $signoff/parasitics/$corner.spef"
    else
        echo "build/$level/final.v build/$level/final.spef"
    fi
}

{
    echo "flat timing run $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- constraints scripts/flat_timing.tcl scripts/flat_timing.sh || echo ' with local changes')"
} >"$record"
stamp build/pdc_chan/final.def
stamp "${FLAT_TOP_DEF:-build/pdc_top/final.def}"

status=0
for corner in slow fast; do
    case $corner in
        slow) name=slow_1p08V_125C ;;
        fast) name=fast_1p32V_m40C ;;
    esac
    set -- $(pick pdc_chan "$chan_signoff" $name)
    chan_netlist=$1
    chan_spef=$2
    set -- $(pick pdc_top "$top_signoff" $name)
    top_netlist=$1
    top_spef=$2
    echo "$corner:" >>"$record"
    for file in "$chan_netlist" "$chan_spef" "$top_netlist" "$top_spef"; do
        stamp "$file"
    done

    start=$(date +%s)
    if FLAT_CORNER=$corner FLAT_OUT=$out FLAT_CHAN_NETLIST=$chan_netlist FLAT_CHAN_SPEF=$chan_spef \
        FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
        sta -no_splash -threads 2 -exit scripts/flat_timing.tcl >"$out/$corner.log" 2>&1; then
        result=done
    else
        result=FAILED
        status=1
    fi
    echo "$corner $result in $(($(date +%s) - start)) s" | tee -a "$record"
done

for file in "$chan_signoff/report.json" "$top_signoff/report.json"; do
    if [ -f "$file" ]; then
        echo "$file lists build/pdc_chan/final.def $(grep -o '"build/pdc_chan/final.def": "[0-9a-f]\{16\}' "$file" | cut -d'"' -f4)" >>"$record"
    fi
done
exit $status
