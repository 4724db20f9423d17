#!/usr/bin/env bash
# Proof that bit 21 of -y0 in the normalizer's quarter turn is never set:
# run_normalize_sign.sh [--rtl ROOT] [--out DIR]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=$repo
out=$repo/build/proofs/normalize_sign
while [[ $# -gt 0 ]]; do
    case $1 in
        --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "usage: $0 [--rtl ROOT] [--out DIR]" >&2; exit 2 ;;
    esac
done

rm -rf "$out"
mkdir -p "$out/src"
cp "$here/normalize_sign.sby" "$out/"
cp "$here/normalize_sign.sv" "$here/clock_gate_model.sv" "$out/src/"
cp "$rtl/rtl/chan/pdc_conj_product.sv" "$rtl/rtl/chan/pdc_normalize.sv" "$out/src/"

# the mutant: the copy must change exactly the module name and the one assignment
sed -e 's/^module pdc_normalize (/module pdc_normalize_mutant (/' \
    -e "s/^\( *\)x_turned = -y0;/\1x_turned = (-y0) \& 22'h1F_FFFF;/" \
    "$out/src/pdc_normalize.sv" > "$out/src/pdc_normalize_mutant.sv"
changed=$(diff "$out/src/pdc_normalize.sv" "$out/src/pdc_normalize_mutant.sv" | grep -c '^>' || true)
if [[ $changed -ne 2 ]]; then
    echo "FAIL: the mutant copy changed $changed lines, expected 2" >&2
    exit 1
fi

cd "$out"
status=0
for task in prove cover; do
    if sby -f normalize_sign.sby $task > $task.log 2>&1; then
        echo "$task: PASS"
    else
        echo "$task: FAIL (see $out/$task.log)"
        status=1
    fi
done
exit $status
