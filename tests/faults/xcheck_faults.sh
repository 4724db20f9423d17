# deliberate test bug: patches a copy of the RTL so that s_axi_bvalid has no reset, and the four-state check must fail on it
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$repo/build/xcheck/faults/bvalid_reset

# Patched copy
rm -rf "$work"
mkdir -p "$work"
cp -r "$repo/rtl" "$work/rtl"
slave=$work/rtl/top/pdc_axi_slave.sv
awk '/if \(!slave_rst_n\) begin/ { inside = 1 }
     inside && /s_axi_bvalid <= 1.b0;/ && !done { done = 1; inside = 0; next }
     { print }' "$repo/rtl/top/pdc_axi_slave.sv" > "$slave"
if diff -q "$repo/rtl/top/pdc_axi_slave.sv" "$slave" > /dev/null; then
    echo "FAIL fault bvalid_reset: the patch changed nothing"
    exit 1
fi
diff "$repo/rtl/top/pdc_axi_slave.sv" "$slave"

# The check must fail, and on the unknown response valid
"$repo/scripts/xcheck_reset.sh" --rtl "$work" pdc_top > "$work/check.log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "^unknown s_axi_bvalid" "$work/check.log"; then
    echo "PASS fault bvalid_reset: the check failed on s_axi_bvalid"
    grep -E "^  s_axi_bvalid|^FAIL" "$work/check.log"
    exit 0
fi
echo "FAIL fault bvalid_reset: check exit $status (log $work/check.log)"
exit 1
