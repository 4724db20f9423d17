#!/usr/bin/env bash
# The checks of the ECO 2 stage, each on a broken copy of its input: the connection list's gate limit
# and fanout check, the router check of the scratch region, the splice's layer check and the
# floorplan check's used-spare item. Needs the ECO top built (make eco).
set -u
cd "$(dirname "$0")/../.."
eco=build/pdc_top_g140_eco2
work=build/eco2_faults
rm -rf "$work"
mkdir -p "$work"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
status=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local out code
    out=$("$@" 2>&1); code=$?
    if [ $code -ne 0 ] && grep -q -- "$pattern" <<< "$out"; then
        echo "PASS $name: fails as it should ($(grep -m1 -- "$pattern" <<< "$out" | cut -c1-110))"
    else
        echo "FAIL $name: exit $code, no '$pattern'"
        tail -3 <<< "$out"
        status=1
    fi
}

for file in $eco/terms.v $eco/work/info.json $eco/work/scratch_drc.rpt $eco/work/scratch_routed.def $eco/final.def; do
    [ -f "$file" ] || { echo "FAIL: $file missing, run make eco first"; exit 1; }
done

# More gates than the limit: the terms with five extra inverters
python3 - "$eco/terms.v" "$work/terms_21.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
extra = ''.join('  sg13g2_inv_1 extra%d (\n    .Y(extra_net%d),\n    .A(write_low[0])\n  );\n' % (n, n) for n in range(5))
open(sys.argv[2], 'w').write(text.replace('endmodule', extra + 'endmodule'))
PY
expect_failure gate_limit "more than 20" python3 scripts/eco2_connect.py --def build/pdc_top/final.def \
    --terms "$work/terms_21.v" --lib "$lib" --out "$work/connections_21.txt"

# A tapped net past the fanout limit: four more inverters on the buffered awaddr[4]
python3 - "$eco/terms.v" "$work/terms_fanout.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
extra = ''.join('  sg13g2_inv_1 extra%d (\n    .Y(extra_net%d),\n    .A(write_offset[2])\n  );\n' % (n, n) for n in range(4))
open(sys.argv[2], 'w').write(text.replace('endmodule', extra + 'endmodule'))
PY
expect_failure fanout "over 8" python3 scripts/eco2_connect.py --def build/pdc_top/final.def \
    --terms "$work/terms_fanout.v" --lib "$lib" --out "$work/connections_fanout.txt"

# A violation between a routed net and a held one, outside any tap
cp "$eco/work/scratch_drc.rpt" "$work/drc_short.rpt"
printf 'violation type: Short\n\tsrcs: net:eco2_n01 net:net1811\n\tbbox = ( 1500.0000, 1100.0000 ) - ( 1500.2000, 1100.2000 ) on Layer Metal2\n' >> "$work/drc_short.rpt"
expect_failure route_short "1 on routed nets" python3 scripts/eco2_layout.py check-route \
    --info "$eco/work/info.json" --report "$work/drc_short.rpt"

# A violation entry that the check cannot read
cp "$eco/work/scratch_drc.rpt" "$work/drc_unread.rpt"
printf 'violation type: Short\n\tsrcs: net:eco2_n01 net:net1811\n\tbbox = somewhere on Layer Metal2\n' >> "$work/drc_unread.rpt"
expect_failure route_unread "were not read" python3 scripts/eco2_layout.py check-route \
    --info "$eco/work/info.json" --report "$work/drc_unread.rpt"

# A branch that the router took up to Metal4
python3 - "$eco/work/scratch_routed.def" "$work/scratch_metal4.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'(\n    - eco2_branch_0 \( PIN[^\n]*\n\s+\+ ROUTED )', text)
text = text[:match.end()] + 'Metal4 ( 1550000 1200000 ) ( * 1201000 )\n      NEW ' + text[match.end():]
open(sys.argv[2], 'w').write(text)
PY
lefs="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
expect_failure splice_metal4 "gains a shape on Metal4" python3 scripts/eco2_layout.py splice \
    --cut-def "$eco/work/cut.def" --routed "$work/scratch_metal4.def" --info "$eco/work/info.json" --lef $lefs \
    --out-def "$work/final_metal4.def" --report "$work/wires.csv" --shapes "$work/shapes.tsv"

# A used spare left out of the connection list
grep -v 'spare_g07_a21oi_1_0' eco/eco2/connections.txt > "$work/connections_short.txt"
expect_failure spare_used "FAIL spare_used" env FP_LEVEL=pdc_top FP_DEF=$eco/final.def FP_FINAL_DEF=$eco/final.def \
    FP_SKIP="utilization utilization_spares" FP_USED_SPARES="$work/connections_short.txt" \
    openroad -exit -no_init scripts/check_floorplan.tcl

exit $status
