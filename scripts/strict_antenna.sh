#!/bin/sh
# The kit's antenna deck made stricter at run time, on the top's merged GDS
# A diode counts only where the metal up to the checked layer joins it to the gate, so a gate behind a
# partition pin that reaches its diode through a higher metal alone is held to the unprotected ratio.
# The deck is written to a temporary folder and never kept.
set -eu
cd "$(dirname "$0")/.."

gds=${1:-build/pdc_top/final.gds}
out=${ANTENNA_OUT:-build/antenna_strict}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$out"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$work/strict.drc"
if cmp -s "$decks/antenna.drc" "$work/strict.drc"; then
    echo "the kit's antenna deck did not change; its text no longer matches the edits" >&2
    exit 1
fi

# The deck takes a relative report path from the GDS's folder, so both paths are made absolute.
report=$(cd "$out" && pwd)/antenna.lyrdb
rm -f "$report"
klayout -b -r "$work/strict.drc" -rd input="$(realpath "$gds")" -rd topcell=pdc_top -rd report="$report" >"$out/antenna.log" 2>&1

# Markers in the report
count=$(python3 -c "import sys, xml.etree.ElementTree as tree; print(sum(1 for _ in tree.parse(sys.argv[1]).getroot().iter('item')))" "$report")
echo "strict antenna deck on $gds ($(sha256sum "$gds" | cut -c1-16)): $count marker(s)"
test "$count" -eq 0
