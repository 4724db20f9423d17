#!/usr/bin/env bash
# Deliberate RTL bugs for make bench-lanes1: each case changes one line of the one-lane memory banks in a
# copy of the RTL (the bank a bin's state is written to or read from, the row, or the registered bank bit
# of the read data), and the one-lane bench must fail on it with mismatches in its lanes1 run. Each case
# names the line by its text, so a case whose text is no longer found fails instead of passing unchanged.
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
root=$repo/build/lanes1_faults

# name | file | text of the line | part of it | its replacement
cases=(
    "drift_even_write|rtl/top/pdc_core_path.sv|assign drift_write_enable = valid_q[11] & ~drift_write_address[0];|address[0]|address[1]"
    "drift_even_read|rtl/top/pdc_core_path.sv|assign drift_read_enable = drift_read_en & ~drift_read_address[0];|address[0]|address[1]"
    "drift_odd_write|rtl/top/pdc_core_path.sv|.wr_en   (valid_q[11] & drift_write_address[0]),|address[0]|address[1]"
    "drift_odd_read|rtl/top/pdc_core_path.sv|.rd_en   (drift_read_en & drift_read_address[0]),|address[0]|address[1]"
    "drift_read_bank|rtl/top/pdc_core_path.sv|read_odd <= drift_read_address[0];|address[0]|address[1]"
    "drift_write_row|rtl/top/pdc_core_path.sv|assign drift_write_row = drift_write_address[9:1];|address[9:1]|address[8:0]"
    "phase_even_write|rtl/top/pdc_core_path.sv|assign phase_write_enable = valid_q[9] & ~phase_write_address[0];|address[0]|address[1]"
    "phase_even_read|rtl/top/pdc_core_path.sv|assign phase_read_enable = phase_read_en & ~phase_read_address[0];|address[0]|address[1]"
    "phasor_even_write|rtl/chan/pdc_chan_lane.sv|assign phasor_write_enable = phasor_write & ~phasor_write_address[0];|address[0]|address[1]"
    "phasor_read_bank|rtl/chan/pdc_chan_lane.sv|read_odd <= phasor_read_address[0];|address[0]|address[1]"
    "amplitude_even_write|rtl/chan/pdc_chan_lane.sv|assign amplitude_write_enable = amplitude_write & ~amplitude_write_address[0];|address[0]|address[1]"
    "amplitude_even_read|rtl/chan/pdc_chan_lane.sv|assign amplitude_read_enable = amplitude_read & ~amplitude_read_address[0];|address[0]|address[1]"
    "amplitude_odd_write|rtl/chan/pdc_chan_lane.sv|.wr_en   (amplitude_write & amplitude_write_address[0]),|address[0]|address[1]"
    "amplitude_read_bank|rtl/chan/pdc_chan_lane.sv|read_odd <= amplitude_read_address[0];|address[0]|address[1]"
)

rm -rf "$root"
mkdir -p "$root"
status=0
for entry in "${cases[@]}"; do
    IFS='|' read -r name file text old new <<< "$entry"
    work=$root/$name
    mkdir -p "$work/build"
    # The copy shares every file of the repository but its RTL and build folder
    for item in "$repo"/* "$repo"/.[!.]*; do
        base=$(basename "$item")
        case $base in build|rtl|.git) ;; *) ln -s "$item" "$work/$base" ;; esac
    done
    cp -r "$repo/rtl" "$work/rtl"
    CASE_TEXT=$text CASE_OLD=$old CASE_NEW=$new python3 - "$work/$file" <<'EOF'
import os
import sys
path = sys.argv[1]
text, old, new = os.environ["CASE_TEXT"], os.environ["CASE_OLD"], os.environ["CASE_NEW"]
lines = open(path).read().split("\n")
found = [number for number, line in enumerate(lines) if line.strip() == text]
if len(found) != 1:
    sys.exit(f"{len(found)} lines read '{text}'")
lines[found[0]] = lines[found[0]].replace(old, new, 1)
open(path, "w").write("\n".join(lines))
print(f"line {found[0] + 1}: {lines[found[0]].strip()}")
EOF
    if [[ $? -ne 0 ]] || cmp -s "$repo/$file" "$work/$file"; then
        echo "FAIL fault $name: the copy could not be changed"
        status=1
        continue
    fi
    make -C "$work" bench-lanes1 > "$work/make.log" 2>&1
    result=$?
    log=$work/build/bench_lanes1/lanes1.log
    mismatches=$(grep -c "^MISMATCH" "$log" 2>/dev/null)
    if [[ $result -ne 0 ]] && grep -q "^lanes1: FAIL" "$work/make.log" && [[ ${mismatches:-0} -gt 0 ]]; then
        echo "PASS fault $name: the lanes1 run failed, $(grep -o '[0-9]* mismatches' "$log" | tail -1)"
    else
        echo "FAIL fault $name: bench-lanes1 exit $result, lanes1 mismatches ${mismatches:-none} (log $work/make.log)"
        status=1
    fi
done
exit $status
