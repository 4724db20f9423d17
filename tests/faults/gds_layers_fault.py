# Copies of the routed top's GDS with one change each, which the layer comparison must pass or fail
import argparse
import csv
import os
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build/gds_layers_fault"
CHECK = ROOT / "scripts/compare_gds_layers.py"
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"


def net_layer(name):
    """Wire layer of a metal in the flow's DEF layer map, read apart from the comparison's own lookup."""
    path = PLATFORM / "sg13g2.map"
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    raise LookupError(f"{name} not in {path}")


def site_width():
    """Width of the core site in the platform's cell LEF, in um."""
    lines = (PLATFORM / "lef/sg13g2_stdcell.lef").read_text().splitlines()
    inside = False
    for line in lines:
        fields = line.split()
        if fields[:2] == ["SITE", "CoreSite"]:
            inside = True
        elif inside and fields[:1] == ["SIZE"]:
            return float(fields[1])
    raise LookupError("no CoreSite size in the cell LEF")


def drawing_layer(name):
    """Drawing layer of a base layer in the platform's layer properties."""
    path = PLATFORM / "sg13g2.lyp"
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        if (entry.findtext("name") or "").strip() == name + ".drawing":
            layer, datatype = (entry.findtext("source") or "").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise LookupError(f"{name}.drawing not in {path}")


def write_copy(name, change):
    """The reference layout with one change, written to the scratch folder, with the note and changes expected of it."""
    layout = db.Layout()
    layout.read(str(reference))
    note, changes = change(layout, layout.cell(arguments.cell))
    path = WORK / f"{name}.gds"
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(str(path), save)
    return path, note, changes


def add_box(layer):
    def change(layout, top):
        centre = top.bbox().center()
        top.shapes(layout.layer(*layer)).insert(db.Box(centre.x, centre.y, centre.x + 200, centre.y + 2000))
        return f"box on {layer[0]}/{layer[1]} at ({centre.x}, {centre.y}) dbu", {layer: (0, 1)}
    return change


def add_and_remove(added, removed):
    def change(layout, top):
        note, changes = add_box(added)(layout, top)
        shapes = top.shapes(layout.layer(*removed))
        shape = next(iter(shapes.each()))
        text = shape.to_s().split(" props=")[0]
        shapes.erase(shape)
        return f"{note}, {text} on {removed[0]}/{removed[1]} removed", {**changes, removed: (1, 0)}
    return change


# A moved instance changes every layer of its cell, each by the cell's own shapes there.
def move_fill(layout, top):
    fill = layout.cell("sg13g2_fill_1")
    instance = next(instance for instance in top.each_inst() if instance.cell_index == fill.cell_index())
    before = instance.trans.to_s()
    instance.transform(db.Trans(round(site_width() / layout.dbu), 0))
    changes = {layer: (size, size) for layer, size in own_layers(layout, fill).items()}
    return f"sg13g2_fill_1 moved from {before} to {instance.trans.to_s()}", changes


# A shape added in a cell definition counts once for every placement of the cell.
def grow_fill(layout, top):
    fill = layout.cell("sg13g2_fill_2")
    activ = drawing_layer("Activ")
    fill.shapes(layout.layer(*activ)).insert(db.Box(0, 0, 200, 200))
    iterator = top.begin_instances_rec()
    iterator.targets = [fill.cell_index()]
    placements = sum(1 for _ in iterator.each())
    return f"Activ box added in sg13g2_fill_2, placed {placements} times", {activ: (0, placements)}


# One fill square of the top cell moved by 1 um: a change on the fill datatype of its metal alone
def move_fill_shape(name):
    def change(layout, top):
        layer = fill_layer(name)
        shapes = top.shapes(layout.layer(*layer))
        shape = next(iter(shapes.each()), None)
        if shape is None:
            raise LookupError(f"no fill on {layer[0]}/{layer[1]} in the top cell")
        before = shape.box
        shapes.replace(shape, before.moved(round(1.0 / layout.dbu), 0))
        return f"{name} fill square at {before} moved by 1 um", {layer: (1, 1)}
    return change


def fill_layer(name):
    """Fill purpose of a metal in the platform's layer properties."""
    path = PLATFORM / "sg13g2.lyp"
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        if (entry.findtext("name") or "").strip() == name + ".filler":
            layer, datatype = (entry.findtext("source") or "").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise LookupError(f"{name}.filler not in {path}")


def rename_top(layout, top):
    top.name = top.name + "_renamed"
    return f"top cell renamed {top.name}", {}


def own_layers(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def run_check(name, path, *options):
    report = WORK / f"{name}.csv"
    report.unlink(missing_ok=True)
    start = time.monotonic()
    result = subprocess.run(
        [sys.executable, str(CHECK), str(reference), str(path), "--report", str(report), *options],
        capture_output=True, text=True, cwd=ROOT,
    )
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    (WORK / f"{name}.log").write_text(output)
    changes = {}
    if report.exists():
        with open(report) as table:
            for row in csv.DictReader(table):
                if row["changed"] == "yes":
                    layer, datatype = (int(field) for field in row["number"].split("/"))
                    changes[(layer, datatype)] = (int(row["only_old"]), int(row["only_new"]))
    return result.returncode, output, changes, seconds


parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default="build/pdc_top/final.gds")
parser.add_argument("--cell", default="pdc_top")
arguments = parser.parse_args()
reference = ROOT / arguments.gds
if not reference.is_file():
    print(f"FAIL: {reference} not found")
    sys.exit(1)
WORK.mkdir(parents=True, exist_ok=True)

metal2 = net_layer("Metal2")
metal3 = net_layer("Metal3")
metal4 = net_layer("Metal4")

# Name, changed copy, note, whether the comparison must pass, expected (only old, only new) per changed layer
cases = []
for name, change, passes in [
    ("metal2_added_metal3_removed", add_and_remove(metal2, metal3), True),
    ("fill_moved", move_fill, False),
    ("metal4_added", add_box(metal4), False),
    ("fill_definition_changed", grow_fill, False),
    ("metal2_fill_moved", move_fill_shape("Metal2"), True),
    ("metal4_fill_moved", move_fill_shape("Metal4"), False),
]:
    path, note, changes = write_copy(name, change)
    cases.append((name, path, note, passes, changes))
path = WORK / "identical.gds"
shutil.copyfile(reference, path)
cases.insert(3, ("identical", path, "byte copy", True, {}))

failures = 0
for name, path, note, passes, expected_changes in cases:
    code, output, changes, seconds = run_check(name, path, "--cell", arguments.cell)
    good = (code == 0) == passes and changes == expected_changes
    failures += not good
    shown = ", ".join(f"{layer}/{datatype} -{old} +{new}" for (layer, datatype), (old, new) in sorted(changes.items()))
    print(f"{'ok  ' if good else 'BAD '} {name} ({note}): exit {code} in {seconds:.0f} s, changed {shown or 'none'}")
    for line in output.splitlines():
        if line.startswith(("FAIL", "PASS", "instance only", "cell ")):
            print(f"     {line}")
    if not good:
        print(output)

# No comparison at all must fail as well.
unreadable = [
    ("missing_file", WORK / "missing.gds", ["--cell", arguments.cell]),
    ("missing_cell", write_copy("top_renamed", rename_top)[0], ["--cell", arguments.cell]),
]
for name, path, options in unreadable:
    code, output, changes, seconds = run_check(name, path, *options)
    good = code != 0 and "FAIL" in output
    failures += not good
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {code}, {output.strip().splitlines()[-1]}")

print(f"{failures} of {len(cases) + len(unreadable)} cases wrong")
sys.exit(1 if failures else 0)
