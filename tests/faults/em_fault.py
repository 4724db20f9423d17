"""The grid's electromigration check must fail on a copy of the top whose VDD straps are narrowed, and on bad input."""

import argparse
import os
import re
import subprocess
import sys

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", default="build/em_fault", help="output folder (default build/em_fault)")
args = parser.parse_args()
work = args.out
os.makedirs(work, exist_ok=True)
script = [sys.executable, "scripts/em.py"]
# A TopMetal2 line of 0.2 um is allowed 3.2 mA, and each strap end at the ring feeds several mA.
NARROW_WIDTH = 200
passed = 0
failed = 0


def run(name, options, expect, planted=None):
    """Runs the check into its own folder. It must exit 1 and explain itself by the expected line; with
    planted, every problem it lists must match that pattern too."""
    global passed, failed
    out = os.path.join(work, name)
    result = subprocess.run(script + ["--out", out] + options, capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(os.path.join(work, name + ".log"), "w") as log:
        log.write(text)
    verdict = [line for line in text.splitlines() if line.startswith("em:")]
    shown = verdict[-1] if verdict else "(no verdict line)"
    problems = [line for line in text.splitlines() if line.startswith("problem:")]
    good = result.returncode == 1 and shown.startswith("em: FAIL") and bool(re.search(expect, text, re.M))
    if planted is not None:
        strays = [line for line in problems if not re.match(planted, line)]
        good = good and not strays
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {result.returncode}, {shown}")
    for line in problems:
        print(f"       {line}")
    if good:
        passed += 1
    else:
        failed += 1


def narrowed(source, target, net, layer, width):
    """Copy of a DEF with every special wire of one net on one layer drawn at another width."""
    count = 0
    current = None
    with open(source) as text, open(target, "w") as out:
        special = False
        for line in text:
            if line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                special = False
            found = re.match(r"\s+- (\S+)", line)
            if special and found:
                current = found.group(1)
            wire = re.match(rf"(\s+(?:\+ ROUTED|NEW) {layer} )(\d+)( \+ SHAPE (?:STRIPE|RING) .*)", line)
            if special and current == net and wire and int(wire.group(2)) > width:
                line = f"{wire.group(1)}{width}{wire.group(3)}\n"
                count += 1
            out.write(line)
    if count == 0:
        sys.exit(f"em_fault: no {net} wire on {layer} found in {source}")
    return count


# Every VDD line of TopMetal2 at the top narrowed from 10 um, with the partitions and the feed as they are
top = os.path.join(work, "pdc_top_narrow.def")
count = narrowed("build/pdc_top/final.def", top, "VDD", "TopMetal2", NARROW_WIDTH)
print(f"     {count} VDD TopMetal2 lines of the top narrowed to {NARROW_WIDTH / 1000} um")
run("narrow_strap", ["--level", "pdc_top", "--def", f"pdc_top={top}"],
    r"^problem: pdc_top VDD \(ring\): TopMetal2 at [0-9.]+ of its limit",
    planted=r"problem: pdc_top VDD \(ring\): \S+ at [0-9.]+ of its limit")

# A layout that is missing, and one with a special wire that the check cannot read
run("missing", ["--level", "pdc_chan", "--def", f"pdc_chan={work}/none.def"], r"missing input .*none\.def")
garbled = os.path.join(work, "pdc_chan_garbled.def")
with open("build/pdc_chan/final.def") as text, open(garbled, "w") as out:
    for line in text:
        out.write(line.replace("+ SHAPE STRIPE", "+ SHAPE STRIPE + MASK 2", 1) if "+ ROUTED Metal5" in line else line)
run("garbled", ["--level", "pdc_chan", "--def", f"pdc_chan={garbled}"], r"unparsed token \+ in special net VDD")

print(f"em_fault: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
