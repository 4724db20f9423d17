"""Front-end and metal shares of the kit's standard cells and memories, and of rows and memories in a partition."""

import argparse
import os
import sys

import klayout.db as db

LIBRARY = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(LIBRARY, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
MEMORIES = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]
SITE = (0.48, 3.78)

ACTIV, GATPOLY = 1, 5
MEMORY_LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                 ("Metal5", 67), ("TopMetal1", 126)]
# The density deck adds the fill datatype, and on Activ its mask datatype, to the drawing.
DENSITY_DATATYPES = {1: (0, 20, 22)}
BOUNDARY = (189, 4)

# Earlier estimates, in percent of each cell's own area or of the memory's bounding box
ESTIMATES = {"logic": ("33..48", "7..16"), "fill": ("20", "16"), "decap": ("39..44", "28..35")}
MEMORY_ESTIMATES = {"Activ": "40", "GatPoly": "19", "Metal1": "37..47", "Metal2": "37..47", "Metal3": "37..47",
                    "Metal4": "37..47", "Metal5": "0", "TopMetal1": "0"}


def merged_area(layout, cell, number, clip=None):
    """Area in um2 of one layer under a cell, drawing and the datatypes the deck adds, merged."""
    region = db.Region()
    for datatype in DENSITY_DATATYPES.get(number, (0, 22)):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layout, cell, index))
    if clip is not None:
        region &= db.Region(clip)
    return region.area() * layout.dbu**2


def group_of(name):
    if name.startswith("sg13g2_fill_"):
        return "fill"
    if name.startswith("sg13g2_decap_"):
        return "decap"
    # The antenna diode is placed by the router's repair, not by synthesis.
    if name == "sg13g2_antennanp":
        return None
    return "logic"


def standard_cells():
    """Area, Activ and GatPoly in um2 of each cell, its area from its boundary (189/4).

    The substrate tap strips reach 0.15 um past the boundary and lie over the next row's, so only what lies inside
    the boundary is counted."""
    layout = db.Layout()
    layout.read(CELLS)
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        sys.exit(f"{CELLS} has no boundary layer {BOUNDARY}")
    cells, outside = {}, []
    for cell in layout.each_cell():
        outline = db.Region(cell.shapes(boundary)).bbox()
        if outline.empty():
            sys.exit(f"{cell.name} has no boundary shape")
        area = outline.area() * layout.dbu**2
        activ = merged_area(layout, cell, ACTIV, outline)
        gatpoly = merged_area(layout, cell, GATPOLY, outline)
        beyond = merged_area(layout, cell, ACTIV) - activ + merged_area(layout, cell, GATPOLY) - gatpoly
        outside.append(100 * beyond / area)
        cells[cell.name] = (area, activ, gatpoly)
    print(f"Activ and GatPoly beyond the boundary, left out: {min(outside):.1f} to {max(outside):.1f} % of a cell's area")
    return cells


def placed_masters(path, cell_name):
    """Instances per standard cell master directly under the partition, and the memories' boxes."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell_name)
    if top is None:
        sys.exit(f"no cell {cell_name} in {path}")
    counts, memories = {}, []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_"):
            counts[name] = counts.get(name, 0) + instance.size()
        elif name.startswith("RM_IHPSG13_"):
            memories.append((name, instance.bbox()))
    return counts, memories, top.bbox(), layout.dbu


def def_rows(path):
    rows = []
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                if fields[2] != "CoreSite":
                    sys.exit(f"{path}: row on site {fields[2]}")
                x, y, count, step = (int(fields[index]) for index in (3, 4, 7, 11))
                rows.append((x, y, count, step))
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        sys.exit(f"{path}: no ROW line")
    width, height = (round(value * scale) for value in SITE)
    return [db.Box(x, y, x + (count - 1) * step + width, y + height) for x, y, count, step in rows], scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="a partition's GDS, for the placed mix and the memories")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the same partition's DEF, for its rows")
    arguments = parser.parse_args()
    for path in (arguments.gds, arguments.def_file):
        if not os.path.isfile(path):
            sys.exit(f"no file {path}")

    # Standard cells, each on its own area
    cells = standard_cells()
    print("Standard cells, percent of each cell's own area (its boundary 189/4); antennanp left out")
    print(f"{'group':<6} {'cells':>5} {'Activ':>6} {'range':>12} {'estimate':>9} {'GatPoly':>8} {'range':>12}"
          f" {'estimate':>9}  lowest and highest (Activ, GatPoly)")
    for group in ("logic", "fill", "decap"):
        members = {name: values for name, values in cells.items() if group_of(name) == group}
        area = sum(values[0] for values in members.values())
        shares = {name: (100 * activ / cell_area, 100 * gatpoly / cell_area)
                  for name, (cell_area, activ, gatpoly) in members.items()}
        activ = 100 * sum(values[1] for values in members.values()) / area
        gatpoly = 100 * sum(values[2] for values in members.values()) / area
        extremes = []
        for position in (0, 1):
            for pick in (min, max):
                name = pick(shares, key=lambda name: shares[name][position])
                extremes.append(f"{name[len('sg13g2_'):]} {shares[name][position]:.1f}")
        activ_range = f"{min(value[0] for value in shares.values()):.1f}..{max(value[0] for value in shares.values()):.1f}"
        gatpoly_range = f"{min(value[1] for value in shares.values()):.1f}..{max(value[1] for value in shares.values()):.1f}"
        print(f"{group:<6} {len(members):>5} {activ:>6.1f} {activ_range:>12} {ESTIMATES[group][0]:>9} {gatpoly:>8.1f}"
              f" {gatpoly_range:>12} {ESTIMATES[group][1]:>9}  " + ", ".join(extremes))
    for name in sorted(cells):
        if group_of(name) in ("fill", "decap"):
            area, activ, gatpoly = cells[name]
            print(f"  {name:<16} {area:>7.3f} um2  Activ {100 * activ / area:5.1f} %  GatPoly {100 * gatpoly / area:5.1f} %")

    # Memories, on their bounding box
    print()
    print("Memories, percent of the bounding box")
    print(f"{'layer':<10} " + " ".join(f"{name.split('_')[3]:>9}" for name in MEMORIES) + f" {'estimate':>9}")
    shares = {}
    for name in MEMORIES:
        layout = db.Layout()
        layout.read(os.path.join(LIBRARY, "sg13g2_sram", "gds", name + ".gds"))
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"no cell {name} in its GDS")
        box = cell.dbbox()
        print(f"  {name}: bbox {box}, {box.area():.1f} um2")
        shares[name] = {layer: 100 * merged_area(layout, cell, number) / box.area() for layer, number in MEMORY_LAYERS}
    for layer, _ in MEMORY_LAYERS:
        print(f"{layer:<10} " + " ".join(f"{shares[name][layer]:>9.1f}" for name in MEMORIES)
              + f" {MEMORY_ESTIMATES[layer]:>9}")

    # The partition: rows, memories and the placed mix
    print()
    counts, memories, outline, unit = placed_masters(arguments.gds, arguments.cell)
    rows, scale = def_rows(arguments.def_file)
    if abs(scale * unit - 1) > 1e-9:
        sys.exit(f"DEF units {scale} per um against a GDS unit of {unit} um")
    row_region = db.Region(rows)
    memory_region = db.Region([box for _, box in memories])
    square = unit**2 * 1e-6
    total = outline.area() * square
    row_area = row_region.area() * square
    memory_area = memory_region.area() * square
    shared = (row_region & memory_region).area() * square
    rest = (db.Region(outline) - row_region - memory_region).area() * square
    print(f"{arguments.cell}: outline {total:.3f} mm2, {len(rows)} rows {row_area:.3f} mm2 ({100 * row_area / total:.1f} %),"
          f" {len(memories)} memories {memory_area:.3f} mm2 ({100 * memory_area / total:.1f} %), rows over memories"
          f" {shared:.3f} mm2, neither {rest:.3f} mm2 ({100 * rest / total:.1f} %)")
    unknown = sorted(name for name in counts if name not in cells)
    if unknown:
        sys.exit("placed masters without a kit layout: " + ", ".join(unknown))
    placed_area = sum(counts[name] * cells[name][0] for name in counts) * 1e-6
    print(f"  cells placed {sum(counts.values())}, on {placed_area:.3f} mm2 ({100 * placed_area / row_area:.1f} % of the rows)")
    for group in ("logic", "fill", "decap", None):
        names = [name for name in counts if group_of(name) == group]
        if not names:
            continue
        area = sum(counts[name] * cells[name][0] for name in names)
        activ = sum(counts[name] * cells[name][1] for name in names)
        gatpoly = sum(counts[name] * cells[name][2] for name in names)
        print(f"  {group or 'antenna':<6} {sum(counts[name] for name in names):>7} cells {area * 1e-6:.3f} mm2,"
              f" Activ {100 * activ / area:.1f} %, GatPoly {100 * gatpoly / area:.1f} % of their area")
    cell_activ = sum(counts[name] * cells[name][1] for name in counts) * 1e-6
    cell_gatpoly = sum(counts[name] * cells[name][2] for name in counts) * 1e-6
    memory_activ = sum(shares[name]["Activ"] / 100 * box.area() * square for name, box in memories)
    memory_gatpoly = sum(shares[name]["GatPoly"] / 100 * box.area() * square for name, box in memories)
    print(f"  Activ from cells {100 * cell_activ / total:.2f} % and memories {100 * memory_activ / total:.2f} % of the"
          f" outline, GatPoly {100 * cell_gatpoly / total:.2f} % and {100 * memory_gatpoly / total:.2f} %")
    print(f"  Activ in the rows {100 * cell_activ / row_area:.1f} %, GatPoly {100 * cell_gatpoly / row_area:.1f} %")


if __name__ == "__main__":
    main()
