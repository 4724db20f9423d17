#!/usr/bin/env bash
# Proof that the configuration path of rtl/ equals that of a reference release at every output:
# run_config_equal.sh [--ref REV] [--out DIR] [--broken]
# The reference is release 2.2 by default: the RTL of its release commit with the ECO 2 patch of
# that commit applied. The proof covers the AXI slave and the core registers together, and every
# other source must be the same in both trees. With --broken, wrong copies of rtl/ stand in, and
# each must fail.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
ref_rev=6440fe2
ref_patch=eco/eco2/rtl.patch
out=$repo/build/proofs/config_equal
broken=0
while [[ $# -gt 0 ]]; do
    case $1 in
        --ref) ref_rev=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --broken) broken=1; shift ;;
        *) echo "usage: $0 [--ref REV] [--out DIR] [--broken]" >&2; exit 2 ;;
    esac
done

# reference sources
ref=$out/reference
rm -rf "$ref"
mkdir -p "$ref"
git -C "$repo" archive "$ref_rev" rtl | tar -x -C "$ref"
if git -C "$repo" cat-file -e "$ref_rev:$ref_patch" 2>/dev/null; then
    git -C "$repo" show "$ref_rev:$ref_patch" | patch -p1 -s --no-backup-if-mismatch -d "$ref"
    echo "reference: rtl of $ref_rev with its $ref_patch"
else
    echo "reference: rtl of $ref_rev"
fi
ref_rtl=$ref/rtl
new_rtl=$repo/rtl

# rest of the top
# A file that differs only in its // comments counts as the same, and the
# reference's file list may hold the ECO module beyond the new one.
proof_files=" top/pdc_axi_slave.sv top/pdc_regs.sv top/pdc_eco2_terms.sv "
code() {
    sed -e 's|//.*$||' -e 's/[[:space:]]*$//' "$1" | grep -v '^$' || true
}

same=0
while read -r file; do
    [[ $proof_files == *" $file "* ]] && continue
    if [[ ! -f $new_rtl/$file ]]; then
        echo "FAIL rest: $file of the reference is missing from rtl/"
        same=1
    elif cmp -s "$ref_rtl/$file" "$new_rtl/$file"; then
        :
    elif [[ $file == top/pdc_top.f ]]; then
        if ! cmp -s <(grep -vx 'rtl/top/pdc_eco2_terms.sv' "$ref_rtl/$file") "$new_rtl/$file"; then
            echo "FAIL rest: $file differs beyond the ECO module"
            same=1
        fi
    elif [[ $file == *.sv ]] && cmp -s <(code "$ref_rtl/$file") <(code "$new_rtl/$file"); then
        echo "rest: $file differs in comments only"
    else
        echo "FAIL rest: $file differs"
        same=1
    fi
done < <(cd "$ref_rtl" && find . -type f | sed 's|^\./||' | sort)

while read -r file; do
    if [[ ! -f $ref_rtl/$file ]]; then
        echo "FAIL rest: $file is new in rtl/"
        same=1
    fi
done < <(cd "$new_rtl" && find . -type f | sed 's|^\./||' | sort)

if [[ $same -ne 0 ]]; then
    exit 1
fi
echo "rest: every other source of the top is the same"

# sources of one proof folder
# The reference's modules are renamed, so that both copies load into one design.
prepare() {
    local dir=$1 rtl=$2
    rm -rf "$dir"
    mkdir -p "$dir/src"
    cp "$here/config_equal.sby" "$dir/"
    cp "$here/config_equal.sv" "$here/clock_gate_model.sv" "$dir/src/"
    cp "$rtl/top/pdc_sync_2ff.sv" "$rtl/top/pdc_axi_slave.sv" "$rtl/top/pdc_regs.sv" "$dir/src/"
    sed -E 's/\b(pdc_sync_2ff)\b/\1_ref/g' "$ref_rtl/top/pdc_sync_2ff.sv" > "$dir/src/pdc_sync_2ff_ref.sv"
    local file
    : > "$dir/src/reference.sv"
    for file in pdc_axi_slave.sv pdc_regs.sv pdc_eco2_terms.sv; do
        if [[ -f $ref_rtl/top/$file ]]; then
            sed -E 's/\b(pdc_axi_slave|pdc_regs|pdc_eco2_terms|pdc_sync_2ff)\b/\1_ref/g' "$ref_rtl/top/$file" >> "$dir/src/reference.sv"
        fi
    done
    for module in pdc_axi_slave_ref pdc_regs_ref; do
        if ! grep -q "^module $module\b" "$dir/src/reference.sv"; then
            echo "FAIL: $module is missing from the reference" >&2
            exit 1
        fi
    done
}

# abc can hang under a long TMPDIR
export TMPDIR=/tmp

if [[ $broken -eq 1 ]]; then
    status=0

    # fault name, file of rtl/ and the edit of its copy
    run_fault() {
        local fault=$1 file=$2 expression=$3
        local dir=$out/broken/$fault
        rm -rf "$dir.rtl"
        mkdir -p "$dir.rtl"
        cp -r "$new_rtl/top" "$dir.rtl/"
        sed -i -e "$expression" "$dir.rtl/top/$file"
        local changed
        changed=$(diff "$new_rtl/top/$file" "$dir.rtl/top/$file" | grep -c '^>' || true)
        if [[ $changed -ne 1 ]]; then
            echo "FAIL fault $fault: the edit changed $changed lines, expected 1"
            status=1
            return
        fi
        prepare "$dir" "$dir.rtl"
        if (cd "$dir" && sby -f config_equal.sby prove > prove.log 2>&1); then
            echo "FAIL fault $fault: the proof passed"
            status=1
        elif grep -q 'failed assertion' "$dir/prove.log"; then
            echo "PASS fault $fault: the proof failed"
        else
            echo "FAIL fault $fault: the proof stopped without a failed assertion (see $dir/prove.log)"
            status=1
        fi
    }

    run_fault old_id pdc_regs.sv "s/32'h5044_4303/32'h5044_4302/"
    run_fault refuse_three_bits pdc_axi_slave.sv "s/value_ok = |s_axi_wdata\[3:0\];/value_ok = |s_axi_wdata[2:0];/"
    run_fault no_refusal pdc_axi_slave.sv "s/value_ok = |s_axi_wdata\[3:0\];/value_ok = 1'b1;/"
    exit $status
fi

dir=$out/proof
prepare "$dir" "$new_rtl"
cd "$dir"
status=0
for task in prove cover; do
    if sby -f config_equal.sby $task > $task.log 2>&1 && grep -q 'DONE (PASS' $task.log; then
        echo "$task: PASS"
    else
        echo "$task: FAIL (see $dir/$task.log)"
        status=1
    fi
done
exit $status
