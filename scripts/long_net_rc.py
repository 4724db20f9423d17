#!/usr/bin/env python3
"""Fit of the global-route estimate's wire RC to extraction on long nets, for scripts/long_net_rc.tcl."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FITTED = ["Metal2", "Metal3", "Metal4", "Metal5"]
# The router's antenna repair adds diodes to nets that it leaves otherwise as they were.
DIODE = "sg13g2_antennanp"
# Extraction gives every cut of Via1 to Via4 this resistance (flow/common.tcl, extract_for_timing).
EXTRACTED_VIA_OHMS = 20.0


class FitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Per net: total capacitance (pF, by C_UNIT), sum of resistors (ohm, by R_UNIT), pins but diodes."""
    nets = {}
    names = {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = None
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = plain(names.get(fields[1], fields[1]))
                nets[net] = {"cap": float(fields[2]) * c_unit, "res": 0.0, "pins": []}
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "conn" and line.startswith(("*I", "*P")):
                fields = line.split()
                pin = fields[1]
                if "*D" in fields and fields[fields.index("*D") + 1] == DIODE:
                    continue
                if ":" in pin:
                    inst, port = pin.rsplit(":", 1)
                    pin = plain(names.get(inst, inst)) + ":" + port
                else:
                    pin = plain(names.get(pin, pin))
                nets[net]["pins"].append(pin)
            elif section == "res" and net is not None and line.strip():
                nets[net]["res"] += float(line.split()[-1]) * r_unit
    if c_unit is None or r_unit is None:
        raise FitError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise FitError(f"{path}: no *D_NET")
    return nets


def read_lengths(path):
    """report_wire_length -verbose -file: per net the total, the via count and the length by layer."""
    lengths = {}
    with open(path) as table:
        header = table.readline().split()
        if "net" not in header or "#vias" not in header:
            raise FitError(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.split()
            if len(fields) != len(header):
                continue
            row = dict(zip(header, fields))
            lengths[plain(row["net"])] = {
                "total": float(row["total_wl"]),
                "vias": int(row["#vias"]),
                "layers": {layer: float(row.get(f"{layer}_wl", 0.0)) for layer in LAYERS},
            }
    if not lengths:
        raise FitError(f"{path}: no nets")
    return lengths


def read_pins(path):
    pins = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise FitError(f"{path}: unexpected line {line.strip()}")
            pins[plain(fields[0])] = sorted(plain(pin.rsplit("@", 1)[0]) for pin in fields[2].split()
                                            if not pin.endswith("@" + DIODE))
    return pins


def long_nets(folder, extracted, minimum):
    """The long nets of grt.odb that extraction has with the same pins, and the counts of those skipped."""
    grt = read_lengths(folder / "grt_lengths.txt")
    grt_pins = read_pins(folder / "grt_pins.txt")
    candidates = sorted(name for name, row in grt.items() if row["total"] >= minimum)
    matched, missing, changed = [], [], []
    for name in candidates:
        if name not in extracted:
            missing.append(name)
        elif sorted(extracted[name]["pins"]) != grt_pins.get(name):
            changed.append(name)
        else:
            matched.append(name)
    return grt, matched, missing, changed


def unit_lengths(folder, names):
    """Estimated length (um) by layer and via count of each net, from the unit passes."""
    table = {name: {} for name in names}
    for unit in LAYERS:
        spef = read_spef(folder / f"unit_{unit}.spef")
        for name in names:
            if name not in spef:
                raise FitError(f"unit_{unit}.spef has no net {name}")
            table[name][unit] = spef[name]["cap"]
            table[name][unit + "_res"] = spef[name]["res"] / 1e3
    vias = read_spef(folder / "unit_vias.spef")
    for name in names:
        table[name]["vias"] = vias[name]["res"] / 1e3
    return table


def platform_values(platform_rc):
    values = {}
    for line in Path(platform_rc).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"\s*set_layer_rc -via (\S+) -resistance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), 0.0)
    if not all(layer in values for layer in LAYERS):
        raise FitError(f"{platform_rc}: not every layer has values")
    return values


def least_squares(rows, targets):
    """Least squares with every coefficient kept at 0 or above (columns dropped while one is negative)."""
    rows = numpy.array(rows, dtype=float)
    targets = numpy.array(targets, dtype=float)
    active = list(range(rows.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(rows[:, active], targets, rcond=None)
        if (solution >= 0).all():
            break
        active.pop(int(numpy.argmin(solution)))
        if not active:
            raise FitError("no coefficient stays positive")
    full = numpy.zeros(rows.shape[1])
    full[active] = solution
    return full


def fit(args):
    folder = Path(args.folder)
    extracted = read_spef(args.extracted)
    routed = read_lengths(folder / "routed_lengths.txt")
    _, matched, missing, changed = long_nets(folder, extracted, args.minimum)
    if len(matched) < 20:
        raise FitError(f"only {len(matched)} long nets matched")
    platform = platform_values(args.platform_rc)
    units = unit_lengths(folder, matched)

    # Capacitance: Metal1 keeps its platform value, the signal layers are fitted.
    cap_rows, cap_targets, res_rows, res_targets = [], [], [], []
    for name in matched:
        unit = units[name]
        metal1 = unit["Metal1"] * platform["Metal1"][1]
        cap_rows.append([unit[layer] for layer in FITTED])
        cap_targets.append(extracted[name]["cap"] - metal1)
        if name in routed:
            wire_ohms = extracted[name]["res"] - EXTRACTED_VIA_OHMS * routed[name]["vias"]
            res_rows.append([unit[layer + "_res"] for layer in FITTED])
            res_targets.append(wire_ohms / 1e3 - unit["Metal1_res"] * platform["Metal1"][0])
    capacitance = least_squares(cap_rows, cap_targets)
    resistance = least_squares(res_rows, res_targets)

    # Via resistance as the estimate counts vias: extraction's vias of the routed net over the estimate's
    estimated_vias = sum(units[name]["vias"] for name in matched if name in routed)
    routed_vias = sum(routed[name]["vias"] for name in matched if name in routed)
    via_kohm = EXTRACTED_VIA_OHMS / 1e3 * routed_vias / estimated_vias if estimated_vias else None

    source = f"{args.label}, " if args.label else ""
    lines = [f"# Generated by scripts/long_net_rc.py from {source}{args.extracted}, {len(matched)} signal nets of "
             f"{args.minimum:g} um and more"]
    for layer, cap, res in zip(FITTED, capacitance, resistance):
        if cap <= 0 or res <= 0:
            raise FitError(f"{layer}: fitted capacitance {cap} or resistance {res} is not positive")
        lines.append(f"set_layer_rc -layer {layer} -capacitance {cap:.5E} -resistance {res:.5E}")
    if via_kohm:
        for via in ["Via1", "Via2", "Via3", "Via4"]:
            lines.append(f"set_layer_rc -via {via} -resistance {via_kohm:.3E}")

    # The placement's estimate has no layers: it takes the fitted values weighted by the global routes'
    # length on each layer.
    weights = [sum(units[name][layer] for name in matched) for layer in FITTED]
    if sum(weights) <= 0:
        raise FitError("the long nets have no global route length")
    wire_cap = sum(w * c for w, c in zip(weights, capacitance)) / sum(weights)
    wire_res = sum(w * r for w, r in zip(weights, resistance)) / sum(weights)
    lines.append(f"set_wire_rc -signal -resistance {wire_res:.5E} -capacitance {wire_cap:.5E}")
    (folder / "fitted_rc.tcl").write_text("\n".join(lines) + "\n")

    print(f"long nets: {len(matched) + len(missing) + len(changed)} of {args.minimum:g} um and more in grt.odb; "
          f"{len(matched)} matched, {len(missing)} not in the extraction, {len(changed)} with other pins there")
    print(f"{'layer':8} {'C platform':>11} {'C fitted':>11} {'ratio':>6} {'R platform':>11} {'R fitted':>11} {'ratio':>6}"
          f" {'length um':>10}")
    for index, layer in enumerate(FITTED):
        total = sum(units[name][layer] for name in matched)
        res_p, cap_p = platform[layer]
        print(f"{layer:8} {cap_p:11.4E} {capacitance[index]:11.4E} {capacitance[index] / cap_p:6.2f}"
              f" {res_p:11.4E} {resistance[index]:11.4E} {resistance[index] / res_p:6.2f} {total:10.0f}")
    print(f"vias: {estimated_vias:.0f} in the estimate, {routed_vias} routed; Via1-4 at "
          f"{via_kohm:.3E} kohm per estimated via (platform {platform['Via1'][0]:.1E})")

    # The same fit on the drawn lengths, which tells the layers' own values from the shift between layers
    drawn = [name for name in matched if name in routed]
    drawn_cap = least_squares([[routed[n]["layers"][layer] for layer in FITTED] for n in drawn],
                              [extracted[n]["cap"] for n in drawn])
    drawn_res = least_squares([[routed[n]["layers"][layer] for layer in FITTED] for n in drawn],
                              [(extracted[n]["res"] - EXTRACTED_VIA_OHMS * routed[n]["vias"]) / 1e3 for n in drawn])
    print("on the drawn lengths: " + ", ".join(f"{layer} C {cap:.4E} R {res:.4E}"
                                               for layer, cap, res in zip(FITTED, drawn_cap, drawn_res)))
    for line in lines:
        print(line)
    print("at the corners, as sign-off scales extraction:")
    for corner, scale in (("slow", 1.12), ("fast", 0.88)):
        for layer, cap, res in zip(FITTED, capacitance, resistance):
            print(f"set_layer_rc -corner {corner} -layer {layer} -capacitance {cap * scale:.5E} -resistance {res:.5E}")


def describe(estimates, extractions):
    ratios = numpy.array(estimates) / numpy.array(extractions)
    return (f"sum {sum(estimates) / sum(extractions):.3f}, mean {ratios.mean():.3f}, median {numpy.median(ratios):.3f}, "
            f"rms error {math.sqrt(((ratios - 1) ** 2).mean()) * 100:.1f} %")


def report(args):
    folder = Path(args.folder)
    extracted = read_spef(args.extracted)
    routed = read_lengths(folder / "routed_lengths.txt")
    grt, matched, missing, changed = long_nets(folder, extracted, args.minimum)
    platform = read_spef(folder / "estimate_platform.spef")
    fitted = read_spef(folder / "estimate_fitted.spef")

    print(f"estimate over extraction on {len(matched)} nets of {args.minimum:g} um and more (capacitance; "
          f"resistance with vias)")
    print("  platform C: " + describe([platform[n]["cap"] for n in matched], [extracted[n]["cap"] for n in matched]))
    print("  fitted C:   " + describe([fitted[n]["cap"] for n in matched], [extracted[n]["cap"] for n in matched]))
    print("  platform R: " + describe([platform[n]["res"] for n in matched], [extracted[n]["res"] for n in matched]))
    print("  fitted R:   " + describe([fitted[n]["res"] for n in matched], [extracted[n]["res"] for n in matched]))

    def layers(row):
        return " ".join(f"M{layer[-1]}:{row['layers'][layer]:.0f}" for layer in LAYERS if row["layers"][layer] > 0)

    print()
    print("longest nets; lengths in um by layer, capacitance in pF, resistance in ohm")
    print(f"{'net':34} {'length':>7} {'global route':30} {'routed':30} {'C plat':>7} {'C fit':>7} {'C extr':>7}"
          f" {'R plat':>7} {'R fit':>7} {'R extr':>7}")
    for name in sorted(matched, key=lambda n: -grt[n]["total"])[:args.count]:
        row = grt[name]
        drawn = layers(routed[name]) if name in routed else "-"
        print(f"{name[:34]:34} {row['total']:7.0f} {layers(row):30} {drawn:30} {platform[name]['cap']:7.4f}"
              f" {fitted[name]['cap']:7.4f} {extracted[name]['cap']:7.4f} {platform[name]['res']:7.0f}"
              f" {fitted[name]['res']:7.0f} {extracted[name]['res']:7.0f}")
    print()
    print(f"skipped: {len(missing)} not in the extraction (first: {', '.join(missing[:5]) or '-'}); "
          f"{len(changed)} with other pins there (first: {', '.join(changed[:5]) or '-'})")
    grt_pins = read_pins(folder / "grt_pins.txt")
    print(f"the extraction has {sum(1 for name in extracted if name not in grt_pins)} nets that grt.odb lacks")

    # Layers of the global route against the drawn wire, over the matched nets
    print()
    print(f"{'layer':8} {'global route um':>16} {'routed um':>10}")
    for layer in LAYERS:
        print(f"{layer:8} {sum(grt[n]['layers'][layer] for n in matched):16.0f}"
              f" {sum(routed[n]['layers'][layer] for n in matched if n in routed):10.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["fit", "report"])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--extracted", required=True, help="nominal SPEF of the routed level")
    parser.add_argument("--minimum", type=float, default=300.0, help="shortest global route, um")
    parser.add_argument("--platform-rc", default=None, help="setRC.tcl (default: the platform's)")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--label", default=None, help="where the layout came from, for the header")
    args = parser.parse_args()
    if args.platform_rc is None:
        args.platform_rc = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/setRC.tcl"
    try:
        fit(args) if args.step == "fit" else report(args)
    except (FitError, OSError, KeyError) as error:
        print(f"long_net_rc: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
