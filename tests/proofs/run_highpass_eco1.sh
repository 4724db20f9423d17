#!/usr/bin/env bash
# Proof that the high-pass of ECO 1 saturates as specified and otherwise equals release 1.0:
# run_highpass_eco1.sh [--eco ROOT] [--out DIR] [--broken]
# With --broken the high-pass of 1.0 stands in for the ECO's, and the proof must fail.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
eco=$repo/build/eco1/src
out=$repo/build/proofs/highpass_eco1
broken=0
while [[ $# -gt 0 ]]; do
    case $1 in
        --eco) eco=$(cd "$2" && pwd); shift 2 ;;
        --out) out=$2; shift 2 ;;
        --broken) broken=1; out=$repo/build/proofs/highpass_eco1_broken; shift ;;
        *) echo "usage: $0 [--eco ROOT] [--out DIR] [--broken]" >&2; exit 2 ;;
    esac
done

rm -rf "$out"
mkdir -p "$out/src"
cp "$here/highpass_eco1.sby" "$out/"
cp "$here/highpass_eco1.sv" "$here/clock_gate_held.sv" "$out/src/"
cp "$eco/rtl/top/pdc_highpass.sv" "$eco/rtl/top/pdc_highpass_limit.sv" "$out/src/"
sed -e 's/^module pdc_highpass (/module pdc_highpass_base (/' "$repo/rtl/top/pdc_highpass.sv" > "$out/src/pdc_highpass_base.sv"
if ! grep -q '^module pdc_highpass_base (' "$out/src/pdc_highpass_base.sv"; then
    echo "FAIL: the copy of release 1.0 was not renamed" >&2
    exit 1
fi
if [[ $broken -eq 1 ]]; then
    cp "$repo/rtl/top/pdc_highpass.sv" "$out/src/pdc_highpass.sv"
fi

cd "$out"
if [[ $broken -eq 1 ]]; then
    if sby -f highpass_eco1.sby prove > prove.log 2>&1; then
        echo "FAIL fault highpass_eco1: the proof passed on the high-pass of 1.0"
        exit 1
    fi
    if grep -q 'Assert failed' prove.log; then
        echo "PASS fault highpass_eco1: the proof failed on the high-pass of 1.0"
        exit 0
    fi
    echo "FAIL fault highpass_eco1: the proof stopped without a failed assertion (see $out/prove.log)"
    exit 1
fi
status=0
for task in prove cover; do
    if sby -f highpass_eco1.sby $task > $task.log 2>&1; then
        echo "$task: PASS"
    else
        echo "$task: FAIL (see $out/$task.log)"
        status=1
    fi
done
exit $status
