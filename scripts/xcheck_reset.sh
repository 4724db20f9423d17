#!/usr/bin/env bash
# Four-state reset check of pdc_chan and pdc_top RTL: xcheck_reset.sh [--rtl ROOT] [LEVEL...]
set -uo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)

# ROOT holds rtl/ with its file lists, the checkout itself unless a patched copy is given, and the
# bench where the copy has its own
# Logs go beside a patched copy, so that they never replace the checkout's own
root=$repo
work=$repo/build/xcheck
if [[ ${1:-} == --rtl ]]; then
    root=$(cd "$2" && pwd) || exit 1
    work=$root
    shift 2
fi
levels=("$@")
if [[ ${#levels[@]} -eq 0 ]]; then
    levels=(pdc_chan pdc_top)
fi

mkdir -p "$work"
passed=0
failed=0

for level in "${levels[@]}"; do
    case $level in
        pdc_chan) files=rtl/chan/pdc_chan.f ;;
        pdc_top) files=rtl/top/pdc_top.f ;;
        *) echo "FAIL $level: no such level"; failed=$((failed + 1)); continue ;;
    esac
    log=$work/$level.log
    start=$SECONDS
    bench=$repo/tb/${level}_xcheck.sv
    if [[ -f $root/tb/${level}_xcheck.sv ]]; then
        bench=$root/tb/${level}_xcheck.sv
    fi
    (cd "$root" && timeout 600 "$repo/tools/simulate.sh" --kit ${level}_xcheck -f $files "$bench") > "$log" 2>&1
    status=$?
    grep -E "^(unknown|  |ERROR|$level:)" "$log" | head -n 30

    # Only the bench's own verdict with a clean exit counts
    if [[ $status -eq 0 ]] && grep -q "^XCHECK PASS $level\$" "$log"; then
        echo "PASS $level ($((SECONDS - start)) s, RTL from $root)"
        passed=$((passed + 1))
    else
        echo "FAIL $level (exit $status, $((SECONDS - start)) s, log $log)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
