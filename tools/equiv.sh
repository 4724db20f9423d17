#!/usr/bin/env bash
# Equivalence of a level's routed netlist with its RTL: tools/equiv.sh LEVEL FILELIST [NETLIST NAME]
set -euo pipefail
level=$1
filelist=$2
netlist=${3:-build/$level/final.v}
name=${4:-$level}
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder, so it works in the build cache
# itself, with the inputs one folder down.
work=$(realpath build)/equiv_$name
rm -rf "$work"
mkdir -p "$work/in"

platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
      "$srams/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib")

# The partition is a box at the top, compared at its pins. The clocks of the AXI slave and the core
# are checked apart, so the rule on pulses between them is off.
boxes=()
clocks="'clk'"
rule=""
if [ "$level" = pdc_top ]; then
    boxes=(--blackbox pdc_chan)
    clocks="'clk', 'axi_clk'"
    rule="control_rule: off"
fi

# Reference from the RTL, without the scan outputs, which only the stitched chains drive
sources=$(sed -e 's|//.*||' -e 's|#.*||' -e '/^[-+]/d' "$filelist")
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources

# Netlist without the scan outputs, which stay as inner wires
python3 - "$root/$netlist" "$work/in/net.v" "$level" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"(module %s\s*\()(.*?)(\);)" % sys.argv[3], text, re.S)
ports = [port.strip() for port in header.group(2).split(",") if port.strip() != "scan_out"]
text = text[:header.start(2)] + "\n    " + ",\n    ".join(ports) + text[header.end(2):]
text = re.sub(r"output\s+(\[\d+:0\])\s+scan_out;", r"wire \1 scan_out;", text)
open(sys.argv[2], "w").write(text)
PY

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LEVEL@|$level|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" \
    "$root/tools/equiv_job.yaml" > "$work/job.yaml"
[ -n "$rule" ] && echo "$rule" >> "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
