# deliberate test bug: a 40,000 um2 Metal1 plate on one inverter's input, and the strict antenna run must fail on it
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build/antenna_fault"
SCRIPT = ROOT / "scripts/strict_antenna.sh"
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"


def write_gds(path, plate):
    """One sg13g2_inv_1 in a top cell pdc_top, with a Metal1 plate of (width, height) um joined to pin A, or none.

    A thin strip leads west from the pin between the cell's rails, so that the plate touches no diffusion."""
    layout = db.Layout()
    layout.read(str(KIT))
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("pdc_top")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    metal1 = layout.layer(8, 0)
    pin = None
    for shape in inverter.shapes(layout.layer(8, 25)).each():
        if shape.is_text() and shape.text_string == "A":
            pin = shape.text_pos
    if pin is None:
        raise LookupError("no pin label A in sg13g2_inv_1")
    if plate:
        width, height = (round(value / layout.dbu) for value in plate)
        gap = round(5.0 / layout.dbu)
        top.shapes(metal1).insert(db.Box(-gap - 100, pin.y - 120, pin.x, pin.y + 120))
        top.shapes(metal1).insert(db.Box(-gap - width, pin.y - height // 2, -gap, pin.y + height // 2))
    layout.write(str(path), db.SaveLayoutOptions())


def run(gds, name):
    environment = dict(os.environ, ANTENNA_OUT=str(WORK / name))
    result = subprocess.run(["sh", str(SCRIPT), str(gds)], capture_output=True, text=True, env=environment)
    print(f"{name}: exit {result.returncode}: {(result.stdout + result.stderr).strip()}")
    return result.returncode


WORK.mkdir(parents=True, exist_ok=True)
clean = WORK / "clean.gds"
broken = WORK / "plate.gds"
write_gds(clean, None)
write_gds(broken, (200.0, 200.0))
clean_code = run(clean, "clean")
broken_code = run(broken, "plate")
if clean_code == 0 and broken_code != 0:
    print("PASS strict antenna run: the lone inverter passes and the plate on its input fails")
    sys.exit(0)
print("FAIL strict antenna run: expected exit 0 on the lone inverter and non-zero with the plate")
sys.exit(1)
