#!/usr/bin/env bash
# deliberate test bug: one gate that the ECO put at a changed endpoint takes another function, and the
# equivalence of the ECO's netlist with the patched RTL must find it (exit 1, not a crash or no answer)
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/faults/eco_equiv
mkdir -p "$work"

python3 - build/pdc_top_eco1/final.v "$work/final.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
gate = re.search(r"sg13g2_nor2b_1 (eco1_select_\d+) \((.*?)\);", text, re.S)
if not gate:
    sys.exit("no endpoint gate of the ECO in the netlist")
broken = gate.group(0).replace("sg13g2_nor2b_1", "sg13g2_nor2_1", 1).replace(".B_N(", ".B(")
open(sys.argv[2], "w").write(text.replace(gate.group(0), broken, 1))
print(f"{gate.group(1)}: nor2b replaced by nor2")
PY
[ $? -eq 0 ] || exit 1

tools/equiv.sh pdc_top build/eco1/pdc_top.f "$work/final.v" pdc_top_eco1_fault > "$work/equiv.log" 2>&1
status=$?
if [ $status -eq 1 ]; then
    echo "PASS fault eco_equiv: the equivalence check found the changed endpoint gate"
    exit 0
fi
echo "FAIL fault eco_equiv: exit $status where 1 (not equivalent) was due (log $work/equiv.log)"
exit 1
