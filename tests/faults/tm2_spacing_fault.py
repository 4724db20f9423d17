# deliberate test bug: writes TopMetal2 lines too close beside a wide line, and the spacing check must fail on them
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build/tm2"
CHECK = ROOT / "scripts/check_tm2_spacing.py"


def map_layer(name):
    """Net layer of a metal in the kit's DEF layer map, read apart from the check's own lookup."""
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    raise LookupError(f"{name} not in {path}")


def write_gds(name, lines, layer):
    """Boxes as (x, y, width, height) in um, in a top cell pdc_top."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pdc_top")
    index = layout.layer(*layer)
    for x, y, width, height in lines:
        top.shapes(index).insert(db.DBox(x, y, x + width, y + height))
    path = WORK / f"{name}.gds"
    layout.write(str(path))
    return path


def run_check(path, *options):
    result = subprocess.run([sys.executable, str(CHECK), str(path), *options], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def summary(output):
    match = re.search(r"(\d+) TopMetal2 spacings .* smallest (\S+)", output)
    return (int(match.group(1)), match.group(2)) if match else None


def closest(output):
    match = re.search(r"closest TopMetal2 spacing .*: (\S+)", output)
    return match.group(1) if match else None


WORK.mkdir(parents=True, exist_ok=True)
topmetal2 = map_layer("TopMetal2")
topmetal1 = map_layer("TopMetal1")

# Name, lines, expected exit code, expected count and smallest spacing
cases = [
    ("wide_4um_100um", [(0, 0, 10, 100), (14, 0, 10, 100)], 1, (1, "4.000")),
    ("wide_6um_100um", [(0, 0, 10, 100), (16, 0, 10, 100)], 0, (0, "none")),
    ("narrow_4um_60um", [(0, 0, 4, 60), (8, 0, 4, 60)], 0, (0, "none")),
    ("exactly_5um_wide", [(0, 0, 5, 100), (9, 0, 5, 100)], 0, (0, "none")),
    ("wide_beside_narrow_51um", [(0, 0, 10, 100), (14, 20, 3, 51)], 1, (1, "4.000")),
    ("wide_beside_narrow_50um", [(0, 0, 10, 100), (14, 20, 3, 50)], 0, (0, "none")),
    ("horizontal_4um_100um", [(0, 0, 100, 10), (0, 14, 100, 10)], 1, (1, "4.000")),
    ("notch_4um_61um", [(0, 0, 10, 100), (10, 0, 4, 3), (14, 0, 3, 64)], 1, (1, "4.000")),
    ("wide_4p5um_narrow_3um", [(0, 0, 10, 100), (14.5, 0, 3, 100)], 1, (1, "4.500")),
    ("offset_run_40um", [(0, 0, 10, 100), (13, 60, 10, 100)], 0, (0, "none")),
    ("all_three", [(0, 0, 10, 100), (14, 0, 10, 100), (100, 0, 10, 100), (116, 0, 10, 100),
                   (200, 0, 4, 60), (208, 0, 4, 60)], 1, (1, "4.000")),
]

failures = 0
for name, lines, expected_code, expected_summary in cases:
    code, output = run_check(write_gds(name, lines, topmetal2))
    seen = summary(output)
    good = code == expected_code and seen == expected_summary
    failures += not good
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {code}, count and smallest {seen}")
    if not good:
        print(output)

# A pass must still have measured the 6 um gap.
code, output = run_check(WORK / "wide_6um_100um.gds")
good = code == 0 and closest(output) == "6.000"
failures += not good
print(f"{'ok  ' if good else 'BAD '} wide_6um_100um margin: closest {closest(output)}")

# Unreadable input must fail as well.
unreadable = [
    ("only_topmetal1", write_gds("only_topmetal1", [(0, 0, 10, 100), (14, 0, 10, 100)], topmetal1), []),
    ("missing_file", WORK / "missing.gds", []),
    ("missing_cell", WORK / "wide_4um_100um.gds", ["--cell", "pdc_none"]),
]
for name, path, options in unreadable:
    code, output = run_check(path, *options)
    good = code == 1 and "FAIL" in output
    failures += not good
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {code}, {output.strip().splitlines()[-1]}")

print(f"{failures} of {len(cases) + len(unreadable) + 1} cases wrong")
sys.exit(1 if failures else 0)
