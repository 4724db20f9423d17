#!/usr/bin/env bash
# Proof that the top of ECO 2 equals release 2.1 outside the change and makes the change as specified:
# run_eco2_equal.sh [--eco ROOT] [--out DIR] [--broken]
# ROOT holds the patched sources that scripts/eco_apply.sh eco2 writes. With --broken, four wrong
# patched slaves stand in for the real one, and each must fail its proof.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
eco=$repo/build/eco2/src
out=$repo/build/proofs/eco2
broken=0
while [[ $# -gt 0 ]]; do
    case $1 in
        --eco) eco=$(cd "$2" && pwd); shift 2 ;;
        --out) out=$2; shift 2 ;;
        --broken) broken=1; shift ;;
        *) echo "usage: $0 [--eco ROOT] [--out DIR] [--broken]" >&2; exit 2 ;;
    esac
done

base_rtl=$repo/rtl
eco_rtl=$eco/rtl
if [[ ! -f $eco_rtl/top/pdc_axi_slave.sv || ! -f $eco_rtl/top/pdc_eco2_terms.sv ]]; then
    echo "FAIL: no patched sources in $eco (run scripts/eco_apply.sh eco2 first)" >&2
    exit 1
fi

# rest of the top
# The proof covers the slave alone, so every other source must be the same in
# both trees. A file that differs only in its // comments counts as the same,
# and the file list may gain only the new module.
code() {
    sed -e 's|//.*$||' -e 's/[[:space:]]*$//' "$1" | grep -v '^$' || true
}

same=0
while read -r file; do
    [[ $file == top/pdc_axi_slave.sv ]] && continue
    if [[ ! -f $eco_rtl/$file ]]; then
        echo "FAIL rest: $file is missing from the patched sources"
        same=1
    elif cmp -s "$base_rtl/$file" "$eco_rtl/$file"; then
        :
    elif [[ $file == top/pdc_top.f ]]; then
        if ! cmp -s "$base_rtl/$file" <(grep -vx 'rtl/top/pdc_eco2_terms.sv' "$eco_rtl/$file"); then
            echo "FAIL rest: $file differs beyond the new module"
            same=1
        fi
    elif [[ $file == *.sv ]] && cmp -s <(code "$base_rtl/$file") <(code "$eco_rtl/$file"); then
        echo "rest: $file differs in comments only"
    else
        echo "FAIL rest: $file differs"
        same=1
    fi
done < <(cd "$base_rtl" && find . -type f | sed 's|^\./||' | sort)

while read -r file; do
    if [[ ! -f $base_rtl/$file && $file != top/pdc_eco2_terms.sv ]]; then
        echo "FAIL rest: $file is new in the patched sources"
        same=1
    fi
done < <(cd "$eco_rtl" && find . -type f | sed 's|^\./||' | sort)

if [[ $same -ne 0 ]]; then
    exit 1
fi
echo "rest: every other source of the top is the same"

# sources of one proof folder
# The slave of 2.1 is renamed, so that both slaves load into one design.
prepare() {
    local dir=$1
    rm -rf "$dir"
    mkdir -p "$dir/src"
    cp "$here/eco2_equal.sby" "$dir/"
    cp "$here/eco2_equal.sv" "$here/clock_gate_model.sv" "$dir/src/"
    cp "$base_rtl/top/pdc_sync_2ff.sv" "$dir/src/"
    cp "$eco_rtl/top/pdc_axi_slave.sv" "$eco_rtl/top/pdc_eco2_terms.sv" "$dir/src/"
    sed -e 's/^module pdc_axi_slave (/module pdc_axi_slave_base (/' "$base_rtl/top/pdc_axi_slave.sv" > "$dir/src/pdc_axi_slave_base.sv"
    if ! grep -q '^module pdc_axi_slave_base (' "$dir/src/pdc_axi_slave_base.sv"; then
        echo "FAIL: the slave of release 2.1 was not renamed" >&2
        exit 1
    fi
}

# abc can hang under a long TMPDIR
export TMPDIR=/tmp

if [[ $broken -eq 1 ]]; then
    status=0

    # fault, the proof that must fail, and the edit of the patched slave
    run_fault() {
        local fault=$1 task=$2 file=$3 expression=$4
        local dir=$out/broken/$fault
        prepare "$dir"
        cp "$dir/src/$file" "$dir/$file.orig"
        sed -i -e "$expression" "$dir/src/$file"
        local changed
        changed=$(diff "$dir/$file.orig" "$dir/src/$file" | grep -c '^>' || true)
        if [[ $changed -ne 1 ]]; then
            echo "FAIL fault $fault: the edit changed $changed lines, expected 1"
            status=1
            return
        fi
        if (cd "$dir" && sby -f eco2_equal.sby "$task" > "$task.log" 2>&1); then
            echo "FAIL fault $fault: the $task proof passed"
            status=1
        elif grep -q 'failed assertion' "$dir/$task.log"; then
            echo "PASS fault $fault: the $task proof failed"
        else
            echo "FAIL fault $fault: the $task proof stopped without a failed assertion (see $dir/$task.log)"
            status=1
        fi
    }

    run_fault refuse_one equal pdc_eco2_terms.sv \
        "s/(write_low == 4'd0)/(write_low <= 4'd1)/"
    run_fault id_on_slverr equal pdc_eco2_terms.sv \
        "s/read_bit0_in | (read_ok \& (read_offset == INDEX_ID))/read_bit0_in | (read_offset == INDEX_ID)/"
    run_fault no_refusal change pdc_eco2_terms.sv \
        "s/write_ok_out  = write_ok_in \& ~refuse;/write_ok_out  = write_ok_in;/"
    run_fault no_id change pdc_axi_slave.sv \
        "s/s_axi_rdata <= {read_ok ? read_value\[31:1\] : 31'd0, read_bit0_eco};/s_axi_rdata <= read_ok ? read_value : 32'd0;/"
    exit $status
fi

dir=$out/proof
prepare "$dir"
cd "$dir"
status=0
for task in equal change equal_cover change_cover; do
    if sby -f eco2_equal.sby $task > $task.log 2>&1 && grep -q 'DONE (PASS' $task.log; then
        echo "$task: PASS"
    else
        echo "$task: FAIL (see $dir/$task.log)"
        status=1
    fi
done
exit $status
