#!/usr/bin/env bash
# Sources of an ECO: a copy of the frozen sources with the ECO's patches applied
set -euo pipefail
eco=$1
out=build/$eco/src

rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb tests doc "$out"/
for part in rtl model bench doc; do
    if [ -f "eco/$eco/$part.patch" ]; then
        patch -p1 -s --no-backup-if-mismatch -d "$out" < "eco/$eco/$part.patch"
    fi
done

# File list of the patched top, with paths from the project's root
sed -e "s|^rtl/|$out/rtl/|" "$out/rtl/top/pdc_top.f" > "build/$eco/pdc_top.f"

# The expected values of the patched bench come from the patched model
rm -f "$out"/tests/cases/top_*.hex
python3 "$out"/tests/gen_top_cases.py > "build/$eco/cases.log"
