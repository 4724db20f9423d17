"""Timing with fill must pass on the partition's own GDS and fail on broken copies of it."""

import os
import re
import subprocess
import sys

import klayout.db as db

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
work = "build/fill_timing_fault"
os.makedirs(work, exist_ok=True)
gds = "build/pdc_chan/final.gds"
script = [sys.executable, "scripts/fill_timing.py", "--level", "pdc_chan", "--no-flat", "--no-signoff-compare"]
passed = 0
failed = 0


def run(name, options, expect):
    """Runs the script into its own folder and checks its exit and the line that must explain it."""
    global passed, failed
    out = os.path.join(work, name)
    result = subprocess.run(script + ["--out", out] + options, capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(os.path.join(work, name + ".log"), "w") as log:
        log.write(text)
    verdict = [line for line in text.splitlines() if line.startswith("fill timing:")]
    shown = verdict[-1] if verdict else "(no verdict line)"
    good = bool(re.search(expect, text)) and (result.returncode == 0) == (name == "real")
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {result.returncode}, {shown}")
    for line in text.splitlines():
        if line.startswith("problem:"):
            print(f"       {line}")
    if good:
        passed += 1
    else:
        failed += 1
    return out


def copy_with(name, shapes, clearance=None):
    """Copy of the partition's GDS with more shapes in its top cell, {GDS layer: boxes} on the fill datatype,
    kept clearance away from what is drawn on the same layer."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell("pdc_chan")
    for layer, boxes in shapes.items():
        added = db.Region(boxes).merged()
        if clearance is not None:
            drawn = db.Region()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer == layer and info.datatype != 22:
                    drawn.insert(top.begin_shapes_rec_touching(index, added.bbox()))
            added -= drawn.sized(clearance)
        top.shapes(layout.layer(layer, 22)).insert(added)
    path = os.path.join(work, name + ".gds")
    layout.write(path)
    return path


# Real fill, every corner and mode of the partition
real = run("real", [], r"fill timing: PASS")

# Slabs 4 um wide along every routed segment of every net, on its own layer and the one above or below,
# 0.3 um clear of every wire of their layer, as fill with too small a keep-out would lie. Slabs
# beside the worst setup path alone no longer reach the floor, since that path became a memory read
# with one short net and 0.2 ns to spare.
with open(os.path.join(real, "pdc_chan", "worst_setup_nets.txt")) as text:
    worst = {line.strip() for line in text if not line.startswith("#")}
nets = set()
slabs = {10: [], 30: [], 50: [], 67: []}
beside = {"Metal2": 30, "Metal3": 50, "Metal4": 30, "Metal5": 50}
own = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
with open("build/pdc_chan/final.def") as text:
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text.read())
    inside = db.Box(*(int(value) for value in die.groups())).enlarged(-1000, -1000)
with open("build/pdc_chan/final.def") as text:
    net = None
    for line in text:
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            net = start.group(1).replace("\\", "")
        if net is None:
            continue
        found = re.search(r"(?:ROUTED|NEW) (Metal[2-5]) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if found:
            x1, y1 = int(found.group(2)), int(found.group(3))
            x2 = x1 if found.group(4) == "*" else int(found.group(4))
            y2 = y1 if found.group(5) == "*" else int(found.group(5))
            box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(2000, 2000) & inside
            if box.empty():
                continue
            slabs[beside[found.group(1)]].append(box)
            slabs[own[found.group(1)]].append(box)
            nets.add(net)
if not worst <= nets:
    sys.exit(f"no routed segment found for the nets of {real}/pdc_chan/worst_setup_nets.txt")
slab_gds = copy_with("slab", slabs, clearance=300)
print(f"     slabs over {len(nets)} nets: " + ", ".join(f"{len(boxes)} on {layer}/22" for layer, boxes in slabs.items()))
run("slab", ["--gds", f"pdc_chan={slab_gds}", "--corner", "slow", "--mode", "func"],
    r"problem: pdc_chan func setup at slow with fill is -?[0-9.]+ ns, under the floor of 0.10 ns")

# Missing fill GDS, a GDS of the wrong level and fill on a layer that is no fill layer
run("missing", ["--gds", f"pdc_chan={work}/none.gds"], r"missing input .*none\.gds")
run("wrong_cell", ["--gds", "pdc_chan=build/pdc_top/final.gds"], r"has no top cell pdc_chan")
run("unknown_layer", ["--gds", f"pdc_chan={copy_with('unknown_layer', {99: [db.Box(10000, 10000, 12000, 12000)]})}"],
    r"fill on layer 99/22, which is no known fill layer")

print(f"fill_timing_fault: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
