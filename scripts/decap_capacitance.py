#!/usr/bin/env python3
"""Capacitance of the kit's decap cells, the decap of each level and the charge each level switches per cycle."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
PARTITION = "pdc_chan"
TOP = "pdc_top"


class CheckError(Exception):
    pass


# Cell capacitance

def measure(args):
    """Small-signal capacitance between VDD and VSS of each cell, in fF."""
    ngspice_dir = Path(args.ngspice)
    setup = ngspice_dir / ".spiceinit"
    models = Path(args.models) if args.models else ngspice_dir / "models"
    for path in (setup, Path(args.cells)):
        if not path.is_file():
            raise CheckError(f"missing {path}")

    # Each cell on its own supply, biased at the supply voltage with a 1 V AC part, so that
    # C = -Im(I) / (2 pi f)
    lines = [
        "* small-signal capacitance of the decap cells",
        f".lib {models}/cornerMOSlv.lib {args.corner}",
        f".include {args.cells}",
        f".temp {args.temperature}",
    ]
    for index, cell in enumerate(CELLS):
        lines += [f"vsupply{index} supply{index} 0 dc {args.voltage} ac 1",
                  f"xcell{index} supply{index} 0 {cell}"]
    lines += [".control", f"ac lin 1 {args.frequency} {args.frequency}"]
    for index, cell in enumerate(CELLS):
        lines += [f"let cap{index} = -imag(i(vsupply{index})) / (2 * pi * real(frequency)) * 1e15",
                  f"echo \"capacitance {cell} $&cap{index}\""]
    lines += [".endc", ".end", ""]

    # The kit's set-up loads the transistor models (OSDI) and must stand beside the deck
    with tempfile.TemporaryDirectory(prefix="decap_") as work:
        shutil.copy(setup, Path(work) / ".spiceinit")
        (Path(work) / "decap.sp").write_text("\n".join(lines))
        environment = dict(os.environ, PDK="ihp-sg13g2")
        result = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=work, env=environment,
                                capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0:
        raise CheckError(f"ngspice exit {result.returncode}:\n" + "\n".join(output.strip().splitlines()[-8:]))
    capacitance = {}
    for cell in CELLS:
        found = re.search(rf"^capacitance {cell} (\S+)$", output, flags=re.M)
        if not found:
            raise CheckError(f"no measurement of {cell} in the ngspice output:\n{output.strip()}")
        value = float(found.group(1))
        if not math.isfinite(value) or value <= 0:
            raise CheckError(f"{cell}: capacitance {found.group(1)} fF")
        capacitance[cell] = value
    return capacitance


# Decap of a placed level

def count_decap(path):
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not design or not section:
        raise CheckError(f"{path}: no DESIGN or COMPONENTS")
    components = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    if len(components) != int(section.group(1)) or any(len(words) < 3 or words[0] != "-" for words in components):
        raise CheckError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    counts = {cell: sum(1 for words in components if words[2] == cell) for cell in CELLS}
    return design.group(1), counts


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="*", help="DEF of a level, whose decap cells are counted")
    pdk = os.environ.get("PDK_ROOT", "")
    parser.add_argument("--ngspice", default=f"{pdk}/ihp-sg13g2/libs.tech/ngspice",
                        help="the kit's ngspice set-up (default under PDK_ROOT)")
    parser.add_argument("--models", help="device models (default models/ under --ngspice)")
    parser.add_argument("--cells", default=f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
                        help="SPICE netlist of the standard cells")
    parser.add_argument("--corner", default="mos_tt", help="section of cornerMOSlv.lib")
    parser.add_argument("--voltage", type=float, default=1.2, help="supply in V, for the bias and the charge")
    parser.add_argument("--temperature", type=float, default=25.0, help="in C")
    parser.add_argument("--frequency", type=float, default=1e6, help="of the AC analysis, in Hz")
    parser.add_argument("--period", type=float, help="clock period in ns")
    parser.add_argument("--chan-power", type=float, help="power of one partition in mW")
    parser.add_argument("--top-power", type=float, help="power of the top in mW, partitions included")
    parser.add_argument("--partitions", type=int, default=4, help="partitions in the top")
    args = parser.parse_args()

    try:
        capacitance = measure(args)
        for cell in CELLS:
            print(f"{cell}: {capacitance[cell]:.2f} fF between VDD and VSS at {args.voltage:g} V, "
                  f"{args.temperature:g} C, {args.corner} (AC at {args.frequency / 1e6:g} MHz, C = Im(I) / (2 pi f V))")

        totals = {}
        for path in args.defs:
            level, counts = count_decap(path)
            total = sum(counts[cell] * capacitance[cell] for cell in CELLS) / 1000.0
            totals[level] = total
            placed = ", ".join(f"{counts[cell]} {cell}" for cell in CELLS)
            print(f"{level} ({path}): {placed}, {total:.1f} pF")

        # Charge per cycle, Q = P T / V
        power = {}
        if args.chan_power is not None:
            power[PARTITION] = args.chan_power
        if args.top_power is not None:
            if args.chan_power is None:
                raise CheckError("the top's own power needs --chan-power")
            power[TOP] = args.top_power - args.partitions * args.chan_power
            print(f"{TOP} own power: {args.top_power:g} - {args.partitions} x {args.chan_power:g} = "
                  f"{power[TOP]:.1f} mW")
        if power and args.period is None:
            raise CheckError("the charge per cycle needs --period")
        for level, milliwatts in power.items():
            charge = milliwatts * args.period / args.voltage / 1000.0
            print(f"{level}: {milliwatts:.1f} mW x {args.period:g} ns / {args.voltage:g} V = {charge:.3f} nC per cycle")
            if level in totals:
                held = totals[level] * args.voltage / 1000.0
                print(f"{level}: decap C V = {held:.3f} nC at {args.voltage:g} V, "
                      f"{held / charge:.2f} times the charge per cycle")
        return 0

    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL decap capacitance: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
