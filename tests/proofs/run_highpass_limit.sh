#!/usr/bin/env bash
# Proof that the high-pass saturates as specified and otherwise equals the wrapping one of release 1.0:
# run_highpass_limit.sh [--out DIR] [--broken]
# With --broken the high-pass of 1.0 stands in for the design's, and the proof must fail.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=$repo/build/proofs/highpass_limit
broken=0
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --broken) broken=1; out=$repo/build/proofs/highpass_limit_broken; shift ;;
        *) echo "usage: $0 [--out DIR] [--broken]" >&2; exit 2 ;;
    esac
done

rm -rf "$out"
mkdir -p "$out/src"
cp "$here/highpass_limit.sby" "$out/"
cp "$here/highpass_limit.sv" "$here/clock_gate_held.sv" "$here/pdc_highpass_base.sv" "$out/src/"
cp "$repo/rtl/top/pdc_highpass.sv" "$repo/rtl/top/pdc_highpass_limit.sv" "$out/src/"
if [[ $broken -eq 1 ]]; then
    sed -e 's/^module pdc_highpass_base (/module pdc_highpass (/' "$here/pdc_highpass_base.sv" > "$out/src/pdc_highpass.sv"
    if ! grep -q '^module pdc_highpass (' "$out/src/pdc_highpass.sv"; then
        echo "FAIL: the high-pass of release 1.0 was not renamed" >&2
        exit 1
    fi
fi

cd "$out"
if [[ $broken -eq 1 ]]; then
    if sby -f highpass_limit.sby prove > prove.log 2>&1; then
        echo "FAIL fault highpass_limit: the proof passed on the high-pass of 1.0"
        exit 1
    fi
    if grep -q 'Assert failed' prove.log; then
        echo "PASS fault highpass_limit: the proof failed on the high-pass of 1.0"
        exit 0
    fi
    echo "FAIL fault highpass_limit: the proof stopped without a failed assertion (see $out/prove.log)"
    exit 1
fi
status=0
for task in prove cover; do
    if sby -f highpass_limit.sby $task > $task.log 2>&1; then
        echo "$task: PASS"
    else
        echo "$task: FAIL (see $out/$task.log)"
        status=1
    fi
done
exit $status
