"""Density of one level's GDS by layer, globally and over the kit's 800 um windows, against the kit's limits."""

import argparse
import csv
import json
import math
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

FILL = 22
SLIT = 24
ACTIV_MASK = 20

# Name, GDS layer, global limit keys, window limit keys and window size key in the kit's rule values
LAYERS = [
    ("Activ", 1, ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3"), "AFil_g_w"),
    ("GatPoly", 5, ("GFil_g", None), None, "MFil_h_w"),
    ("Metal1", 8, ("M1_j", "M1_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal2", 10, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal3", 30, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal4", 50, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal5", 67, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("TopMetal1", 126, ("TM1_c", "TM1_d"), None, "MFil_h_w"),
    ("TopMetal2", 134, ("TM2_c", "TM2_d"), None, "MFil_h_w"),
]

COLUMNS = ["layer", "global_pct", "drawing_pct", "filler_pct", "global_min_pct", "global_max_pct", "global_within",
           "window_min_pct", "window_min_x", "window_min_y", "window_max_pct", "window_max_x", "window_max_y",
           "window_limit_min_pct", "window_limit_max_pct", "window_min_within", "window_max_within", "windows"]


def kit_rules():
    """The density deck's rule values: its default file, overridden by the PDK's technology file."""
    klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    default = os.path.join(klayout, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    technology = os.path.join(klayout, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    rules = {}
    for path in (default, technology):
        with open(path) as text:
            rules.update(json.load(text).get("drc_rules", {}))
    return rules


def chip_outline(layout, top):
    """Area and bounding box that the deck divides by: prBoundary, else the seal ring's boundary, else the extent."""
    for layer, datatype, source in ((189, 0, "prBoundary 189/0"), (39, 4, "EdgeSeal 39/4")):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(db.RecursiveShapeIterator(layout, top, index))
        if not region.is_empty():
            return region.area() * layout.dbu**2, region.bbox().to_dtype(layout.dbu), source
    box = top.dbbox()
    return box.area(), box, "cell bbox"


def deck_windows(chip, size, step):
    """Lower-left corners of the deck's windows, in its order: the stepped grid, the top row, the right column and
    the corner pair, each added only where the deck adds it."""
    border = (size - step) / 2
    width, height = chip.width(), chip.height()
    origin_x = chip.left + (border if width >= size else 0)
    origin_y = chip.bottom + (border if height >= size else 0)
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)

    def grid(x0, y0, columns, rows):
        return [(x0 + column * step - border, y0 + row * step - border) for column in range(columns) for row in range(rows)]

    corners = grid(origin_x, origin_y, count_x, count_y)
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    if need_top:
        corners += grid(origin_x, top_y, max(2, count_x), 1)
    if need_right:
        corners += grid(right_x, origin_y, 1, max(2, count_y))
    # The deck asks for two windows in the corner, so the second reaches above the outline.
    if (need_top and width > size) or (need_right and height > size):
        corners += grid(right_x, top_y, 1, 2)
    return list(dict.fromkeys(corners))


# The workers are forked, and so share the layout that the main process has read.
LOADED = {}


class Collect(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, column, row, tile, value, dbu, clip):
        self.values[(tile.left, tile.bottom, tile.right, tile.top)] = value


def layer_figures(task):
    """Areas of one layer as the deck takes them, globally (total, drawing and filler in um2) and in every cell
    between the window cuts (total, dbu2).

    The layer is merged within the hierarchy as in the deck, which leaves a little of what overlaps between cells
    counted twice (0.04 points of Activ in the partition). The cells take the same merged shapes unmerged, so that
    every window agrees with the global figure and with the deck's own window report."""
    name, number, cuts_x, cuts_y = task
    layout, top = LOADED["layout"], LOADED["top"]
    store = db.DeepShapeStore()

    def deep(datatype):
        return db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(number, datatype)), store)

    drawing = deep(0)
    if number == 1:
        drawing += deep(ACTIV_MASK)
    filler = deep(FILL)
    total = drawing + filler
    if number not in (1, 5):
        slit = deep(SLIT)
        if not slit.is_empty():
            total -= slit
            drawing -= slit
            filler -= slit
    merged = total.merged()
    merged.merged_semantics = False
    scale = layout.dbu**2
    total_area = merged.area() * scale
    drawing_area = drawing.area() * scale if not filler.is_empty() else total_area
    filler_area = filler.area() * scale if not filler.is_empty() else 0.0

    # The tiling processor gives no tile region to a single tile, so each cell is split in two halves, and the
    # second half is clipped where the cell's width is odd.
    cells = {}
    for low_x, high_x in zip(cuts_x, cuts_x[1:]):
        half = -(-(high_x - low_x) // 2)
        for low_y, high_y in zip(cuts_y, cuts_y[1:]):
            processor = db.TilingProcessor()
            processor.dbu = layout.dbu
            processor.scale_to_dbu = False
            processor.tile_size(half * layout.dbu, (high_y - low_y) * layout.dbu)
            processor.tile_origin(low_x * layout.dbu, low_y * layout.dbu)
            processor.tiles(2, 1)
            processor.input("layer", merged)
            processor.var("cell", db.Box(low_x, low_y, high_x, high_y))
            collect = Collect()
            processor.output("area", collect)
            processor.queue("_output(area, layer.area(_tile.bbox & cell), false)")
            processor.execute(f"{name} density")
            tiles = sorted(collect.values)
            if (len(tiles) != 2 or tiles[0][:2] != (low_x, low_y) or tiles[0][2] != tiles[1][0]
                    or tiles[1][2] < high_x or tiles[0][3] != high_y):
                raise RuntimeError(f"{name}: tiles {tiles} do not cover ({low_x},{low_y};{high_x},{high_y})")
            cells[(low_x, low_y)] = sum(collect.values.values())
    return name, (total_area, drawing_area, filler_area), cells


def figures(chip, sizes, processes):
    """Global areas and window densities of every layer, the layers shared among worker processes."""
    unit = 1e-3
    windows = {}
    for name, size in sizes.items():
        windows[name] = [(round(x / unit), round(y / unit), round((x + size) / unit), round((y + size) / unit))
                         for x, y in deck_windows(chip, size, size / 2)]
    boxes = [box for name in windows for box in windows[name]]
    cuts_x = sorted({value for box in boxes for value in (box[0], box[2])})
    cuts_y = sorted({value for box in boxes for value in (box[1], box[3])})

    # The heaviest layers go first, so that the pool ends together.
    order = ["Metal1", "Metal2", "Metal3", "Activ", "Metal4", "Metal5", "GatPoly", "TopMetal1", "TopMetal2"]
    tasks = sorted(((name, number, cuts_x, cuts_y) for name, number, *_ in LAYERS), key=lambda task: order.index(task[0]))
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        try:
            results = pool.map(layer_figures, tasks, chunksize=1)
        except RuntimeError as error:
            sys.exit(str(error))

    outline = (round(chip.left / unit), round(chip.bottom / unit), round(chip.right / unit), round(chip.top / unit))
    areas, densities = {}, {}
    for name, layer_areas, cells in results:
        areas[name] = layer_areas
        rows = []
        for box in windows[name]:
            area = sum(value for (x, y), value in cells.items() if box[0] <= x < box[2] and box[1] <= y < box[3])
            inside = outline[0] <= box[0] and outline[1] <= box[1] and box[2] <= outline[2] and box[3] <= outline[3]
            rows.append((area / ((box[2] - box[0]) * (box[3] - box[1])), box[0] * unit, box[1] * unit, inside))
        densities[name] = rows
    return areas, densities


def deck_log_densities(path):
    """Global percentages from the deck's log ("Metal2     Density % = 22.82%")."""
    found = {}
    with open(path, encoding="utf-8", errors="replace") as text:
        for line in text:
            match = re.search(r"(\w+)\s+Density % =\s*([\d.]+)%", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    missing = [name for name, *_ in LAYERS if name not in found]
    if missing:
        sys.exit(f"{path}: no Density % line for " + ", ".join(missing))
    return found


def within(value, low, high):
    if low is None and high is None:
        return "-"
    return "yes" if (low is None or value >= low) and (high is None or value <= high) else "no"


def percent(value):
    return "" if value is None else f"{100 * value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--deck-log", help="the density deck's log of the same GDS, to compare the global figures")
    parser.add_argument("--processes", type=int, default=3)
    arguments = parser.parse_args()
    started = time.monotonic()

    if not os.path.isfile(arguments.gds):
        sys.exit(f"no file {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell)
    if top is None:
        sys.exit(f"no cell {arguments.cell} in {arguments.gds}")
    drawn = [index for index in (layout.find_layer(number, datatype) for _, number, *_ in LAYERS
                                 for datatype in (0, ACTIV_MASK, FILL)) if index is not None]
    if all(db.RecursiveShapeIterator(layout, top, index).at_end() for index in drawn):
        sys.exit(f"{arguments.cell} in {arguments.gds} has no shape on any density layer")
    deck = deck_log_densities(arguments.deck_log) if arguments.deck_log else {}
    rules = kit_rules()

    chip_area, chip, source = chip_outline(layout, top)
    if chip_area <= 0:
        sys.exit(f"{arguments.cell}: outline of zero area")
    if layout.dbu != 0.001:
        sys.exit(f"{arguments.gds} has a database unit of {layout.dbu} um")
    sizes = {name: rules[size_key] for name, _, _, _, size_key in LAYERS}
    LOADED["layout"], LOADED["top"] = layout, top
    areas, windows = figures(chip, sizes, arguments.processes)

    rows, totals, overlaps = [], {}, []
    for name, _, global_keys, window_keys, _ in LAYERS:
        total, drawing, filler = (area / chip_area for area in areas[name])
        totals[name] = total
        if drawing + filler - total > 1e-4:
            overlaps.append(f"{name} {100 * (drawing + filler - total):.3f}")
        low, high = (rules[key] if key else None for key in global_keys)
        window_low, window_high = (rules[key] for key in window_keys) if window_keys else (None, None)
        inside = [row for row in windows[name] if row[3]]
        scope = inside or windows[name]
        lowest = min(scope, key=lambda row: row[0])
        highest = max(scope, key=lambda row: row[0])
        count = f"{len(inside)} of {len(windows[name])} inside" + ("" if inside else ", padded")
        rows.append({
            "layer": name, "global_pct": percent(total), "drawing_pct": percent(drawing), "filler_pct": percent(filler),
            "global_min_pct": percent(low), "global_max_pct": percent(high), "global_within": within(total, low, high),
            "window_min_pct": percent(lowest[0]), "window_min_x": f"{lowest[1]:.2f}", "window_min_y": f"{lowest[2]:.2f}",
            "window_max_pct": percent(highest[0]), "window_max_x": f"{highest[1]:.2f}",
            "window_max_y": f"{highest[2]:.2f}", "window_limit_min_pct": percent(window_low),
            "window_limit_max_pct": percent(window_high), "window_min_within": within(lowest[0], window_low, window_high),
            "window_max_within": within(highest[0], window_low, window_high), "windows": count,
        })

    with open(arguments.csv, "w", newline="") as table:
        table.write(f"# scripts/density_table.py {arguments.gds} {arguments.cell}\n")
        writer = csv.DictWriter(table, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    print(f"{arguments.cell} in {arguments.gds}: {source} {chip}, {chip_area:.2f} um2")
    print(f"{'layer':<10} {'global':>7} {'draw':>6} {'fill':>6} {'limits':>11} {'ok':>3}   {'window min at':>24}"
          f" {'window max at':>24} {'limits':>11} {'ok':>6}  windows")
    for row in rows:
        short = {key: f"{float(value):.2f}" if key.endswith("pct") and value else value for key, value in row.items()}
        limits = f"{short['global_min_pct'] or '-'}..{short['global_max_pct'] or '-'}"
        window_limits = f"{short['window_limit_min_pct'] or '-'}..{short['window_limit_max_pct'] or '-'}"
        print(f"{short['layer']:<10} {short['global_pct']:>7} {short['drawing_pct']:>6} {short['filler_pct']:>6} {limits:>11}"
              f" {short['global_within']:>3}   {short['window_min_pct']:>6} ({short['window_min_x']:>8},{short['window_min_y']:>8})"
              f" {short['window_max_pct']:>6} ({short['window_max_x']:>8},{short['window_max_y']:>8}) {window_limits:>11}"
              f" {short['window_min_within'] + '/' + short['window_max_within']:>6}  {short['windows']}")
    if not any(row[3] for row in windows["Metal1"]):
        print("No window lies inside the outline, so the deck reports none. The window figures above count what lies"
              " outside the outline as empty.")
    if overlaps:
        print("filler over drawing (points): " + ", ".join(overlaps))

    mismatched = []
    if deck:
        print("against the deck's log:")
        for name, total in totals.items():
            difference = 100 * total - deck[name]
            print(f"  {name:<10} {100 * total:>7.3f} deck {deck[name]:>6.2f} difference {difference:+.3f}")
            if abs(difference) > 0.01:
                mismatched.append(name)
    print(f"wrote {arguments.csv} in {time.monotonic() - started:.0f} s")
    if mismatched:
        sys.exit("global density differs from the deck's log by over 0.01 % on " + ", ".join(mismatched))


if __name__ == "__main__":
    main()
