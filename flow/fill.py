"""Fill of a routed level, added on the kit's fill datatypes to the level's own top cell of its GDS.

python3 flow/fill.py LEVEL [--nets FILE] [--input GDS] [--output GDS] [--def DEF]
"""

import argparse
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

FILL = 22
PIN = 2
UNIT = 1000

# Metal fill: layer number, keep-out from the layer's own shapes in um, and passes of squares (or
# rectangles) with their pitch and grid origin in um, each pass in what the earlier ones left. The
# kit's rules set the smallest fill at 1 um on Metal1 to Metal5 and 5 um on the top metals, and
# its keep-out at 0.42 um and 3 um. The grids with shifted origins take the gaps that the first grid
# misses by its alignment alone.
SMALL_METAL = [((2.0, 2.0), (2.6, 2.6), (0, 0)), ((1.0, 1.0), (1.5, 1.5), (0, 0))]
# Metal2 carries the most wires, so its fill also takes bars between them at four offsets.
METAL2 = ([((2.0, 2.0), (2.42, 2.42), origin) for origin in ((0, 0), (1.21, 1.21))]
          + [((1.0, 2.0), (1.42, 2.42), (offset, 0)) for offset in (0, 0.36, 0.72, 1.06)]
          + [((1.0, 1.0), (1.42, 1.42), origin) for origin in ((0, 0), (0.71, 0.71))])
# At the top Metal2 fell short of its global minimum once the layouts were sized for crosstalk
# (34.32 %), so the top's open ground takes squares of the kit's largest fill, 5 um, and 3 um first.
METAL2_TOP = [((5.0, 5.0), (5.42, 5.42), (0, 0)), ((3.0, 3.0), (3.42, 3.42), (0, 0))] + METAL2
METAL3 = [((2.0, 2.0), (2.45, 2.45), (0, 0))] + [((1.0, 1.0), (1.45, 1.45), origin)
                                                 for origin in ((0, 0), (0.72, 0), (0, 0.72), (0.72, 0.72))]
TOP_METAL = [((5.0, 10.0), (8.1, 13.1), (0, 0)), ((5.0, 5.0), (8.1, 8.1), (0, 0))]
METALS = [
    ("Metal1", 8, 0.5, SMALL_METAL),
    ("Metal2", 10, 0.42, METAL2),
    ("Metal3", 30, 0.45, METAL3),
    ("Metal4", 50, 0.5, SMALL_METAL),
    ("Metal5", 67, 0.5, SMALL_METAL),
    ("TopMetal1", 126, 3.1, TOP_METAL),
    ("TopMetal2", 134, 3.1, TOP_METAL),
]
NAMES = [name for name, *_ in METALS]
# Memories draw Metal1 to Metal4 and nothing above.
MEMORY_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}
WIRE_WIDTH = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2, "TopMetal1": 1.64, "TopMetal2": 2.0}

EDGE = 1.0
CRITICAL_KEEPOUT = 2.0

# Front-end fill goes only outside the rows and the memories, with the kit's fill spacings to the
# device layers (AFil.c, c1, d, e and GFil.d, e, f). Fill is kept out of the wells altogether.
ACTIV, GATPOLY, CONT, NWELL, PSD, NSD_BLOCK, SALBLOCK, TRANS, PWELL_BLOCK = \
    (1, 0), (5, 0), (6, 0), (31, 0), (14, 0), (7, 21), (28, 0), (26, 0), (46, 21)
ACTIV_KEEPOUT = {GATPOLY: 1.1, CONT: 1.1, ACTIV: 0.42, TRANS: 1.0, NWELL: 1.0, PWELL_BLOCK: 1.5}
GATPOLY_KEEPOUT = {ACTIV: 1.1, GATPOLY: 1.1, CONT: 1.1, PSD: 1.1, NSD_BLOCK: 1.1, SALBLOCK: 1.1, TRANS: 1.1, NWELL: 1.1}
ACTIV_FILL = [((3.4, 3.4), (5.0, 5.0), (0, 0))]
GATPOLY_FILL = [((5.0, 1.4), (10.0, 2.5), (0, 0))]
FRONT_TO_FRONT = 1.1


def um(value):
    return round(value * UNIT)


def box_of(values):
    return db.Box(*values)


def values_of(box):
    return (box.left, box.bottom, box.right, box.top)


def raw(region):
    region.merged_semantics = False
    return region


def read_def(path, wanted):
    """Outline, rows and the routed segments of the wanted nets, from a DEF."""
    outline, rows, segments = None, [], {}
    sites = {"CoreSite": (480, 3780)}
    net, in_nets = None, False
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = db.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("ROW "):
                fields = line.split()
                width, height = sites[fields[2]]
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append(db.Box(x, y, x + (count - 1) * step + width, y + height))
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets and wanted:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1).replace("\\", "")
                if net not in wanted:
                    continue
                for layer, x1, y1, x2, y2 in re.findall(
                        r"(?:ROUTED|NEW) (\w+) (?:\S+ )*?\( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", line):
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    half = um(WIRE_WIDTH.get(layer, 0.2) / 2)
                    segments.setdefault(layer, []).append(
                        db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if outline is None:
        sys.exit(f"no DIEAREA in {path}")
    return outline, rows, segments


def flat(layout, top, layer, search):
    """Shapes of one layer under the top cell, flattened, within the search area, unmerged."""
    index = layout.find_layer(*layer)
    if index is None:
        return raw(db.Region())
    return raw(db.Region(db.RecursiveShapeIterator(layout, top, index, search, True)))


def grid(bounds, blocked, size, pitch, origin):
    """Boxes of a fixed grid, inside the bounds and clear of every blocked shape.

    Boxes touching a blocked shape are dropped too, so each keeps at least the blocked shape's sizing."""
    width, height = um(size[0]), um(size[1])
    step_x, step_y = um(pitch[0]), um(pitch[1])
    start_x, start_y = um(origin[0]), um(origin[1])
    candidates = raw(db.Region())
    for row in range(-(-(bounds.bottom - start_y) // step_y), (bounds.top - height - start_y) // step_y + 1):
        for column in range(-(-(bounds.left - start_x) // step_x), (bounds.right - width - start_x) // step_x + 1):
            x, y = start_x + column * step_x, start_y + row * step_y
            candidates.insert(db.Box(x, y, x + width, y + height))
    kept = candidates.not_interacting(blocked)
    return sorted((shape.bbox() for shape in kept.each()), key=lambda box: (box.bottom, box.left))


def fill_passes(bounds, blocked, passes):
    boxes = []
    for size, pitch, origin in passes:
        placed = grid(bounds, blocked, size, pitch, origin)
        boxes += placed
        spacing = um(min(pitch[0] - size[0], pitch[1] - size[1]))
        blocked = raw(blocked + raw(db.Region(placed)).sized(spacing))
    return boxes


def metal_fill(task):
    """Fill boxes of one metal layer."""
    position, source, level, outline, rows, memories, partitions, segments = task
    outline = box_of(outline)
    rows = [box_of(box) for box in rows]
    memories = [box_of(box) for box in memories]
    partitions = [box_of(box) for box in partitions]
    segments = {layer: [box_of(box) for box in boxes] for layer, boxes in segments.items()}
    name, number, keepout, passes = METALS[position]
    if name == "Metal2" and level == "pdc_top":
        passes = METAL2_TOP
    started = time.monotonic()
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(level)
    search = db.Region(outline) - raw(db.Region(partitions)).sized(-um(5.0))
    if name in MEMORY_METALS:
        search -= db.Region(memories).sized(-um(keepout + 1.0))
    if name == "Metal1":
        search -= db.Region(rows).sized(-um(keepout + 1.0))
    shapes = flat(layout, top, (number, 0), search) + flat(layout, top, (number, PIN), search)
    blocked = raw(raw(shapes).sized(um(keepout)))
    if name != "TopMetal2":
        blocked += raw(db.Region(partitions)).sized(um(EDGE))
    if name in MEMORY_METALS:
        blocked += raw(db.Region(memories)).sized(um(keepout))
    # The rows' rails and cells leave Metal1 no room worth filling.
    if name == "Metal1":
        blocked += raw(db.Region(rows))
    for neighbour in NAMES[max(position - 1, 0):position + 2]:
        if neighbour in segments:
            blocked += raw(db.Region(segments[neighbour])).sized(um(CRITICAL_KEEPOUT))
    boxes = fill_passes(outline.enlarged(-um(EDGE), -um(EDGE)), raw(blocked), passes)
    return name, number, shapes.count(), [values_of(box) for box in boxes], time.monotonic() - started


def front_fill(source, level, outline, rows, memories, partitions):
    """Activ squares and GatPoly bars outside the rows, memories and partitions."""
    started = time.monotonic()
    outline = box_of(outline)
    rows, memories, partitions = ([box_of(box) for box in boxes] for boxes in (rows, memories, partitions))
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(level)
    bounds = outline.enlarged(-um(EDGE), -um(EDGE))
    closed = raw(db.Region(rows)) + raw(db.Region(memories)).sized(um(2.0)) + raw(db.Region(partitions)).sized(um(EDGE))
    search = db.Region(bounds) - closed
    search = search.sized(um(2.0))
    device = {layer: flat(layout, top, layer, search) for layer in set(ACTIV_KEEPOUT) | set(GATPOLY_KEEPOUT)}

    def blocked_by(keepouts):
        region = raw(db.Region()) + closed
        for layer, distance in keepouts.items():
            region += raw(device[layer].sized(um(distance)))
        return raw(region)

    activ = fill_passes(bounds, blocked_by(ACTIV_KEEPOUT), ACTIV_FILL)
    gatpoly_blocked = raw(blocked_by(GATPOLY_KEEPOUT) + raw(db.Region(activ)).sized(um(FRONT_TO_FRONT)))
    gatpoly = fill_passes(bounds, gatpoly_blocked, GATPOLY_FILL)
    seconds = time.monotonic() - started
    return [("Activ", ACTIV[0], device[ACTIV].count(), [values_of(box) for box in activ], seconds),
            ("GatPoly", GATPOLY[0], device[GATPOLY].count(), [values_of(box) for box in gatpoly], seconds)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--input")
    parser.add_argument("--output")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--nets", help="nets of near-critical paths, one a line")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    build = os.path.join("build", arguments.level)
    source = arguments.input or os.path.join(build, "unfilled.gds")
    target = arguments.output or os.path.join(build, "final.gds")

    wanted = set()
    if arguments.nets:
        with open(arguments.nets) as text:
            lines = text.read().split("\n")
        wanted = {line.strip().replace("\\", "") for line in lines if line.strip() and not line.startswith("#")}
        # An empty list is taken only from a file that says no endpoint is near the floor.
        if not wanted and not re.match(r"# 0 endpoints ", lines[0]):
            sys.exit(f"{arguments.nets} lists no net")
    outline, rows, segments = read_def(arguments.def_file or os.path.join(build, "final.def"), wanted)
    if wanted and not segments:
        sys.exit("none of the listed nets has a routed segment in the DEF")

    layout = db.Layout()
    layout.read(source)
    if layout.dbu * UNIT != 1:
        sys.exit(f"{source} has a database unit of {layout.dbu} um")
    top = layout.cell(arguments.level)
    if top is None:
        sys.exit(f"no cell {arguments.level} in {source}")
    for number in [number for _, number, *_ in METALS] + [ACTIV[0], GATPOLY[0]]:
        index = layout.find_layer(number, FILL)
        if index is not None and not top.shapes(index).is_empty():
            sys.exit(f"{source} already holds fill on {number}/{FILL}")

    memories = [instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_2P_")]
    partitions = [instance.bbox() for instance in top.each_inst() if instance.cell.name == "pdc_chan"]
    print(f"{arguments.level}: outline {outline.to_dtype(1 / UNIT)}, {len(rows)} rows, {len(memories)} memories, "
          f"{len(partitions)} partitions, {sum(len(boxes) for boxes in segments.values())} segments of "
          f"{len(wanted)} near-critical nets")

    positions = [position for position, (name, *_) in enumerate(METALS) if name != "TopMetal2" or arguments.level == "pdc_top"]
    memories, partitions, rows = ([values_of(box) for box in boxes] for boxes in (memories, partitions, rows))
    segments = {layer: [values_of(box) for box in boxes] for layer, boxes in segments.items()}
    tasks = [(position, source, arguments.level, values_of(outline), rows, memories, partitions, segments) for position in positions]
    started = time.monotonic()
    with multiprocessing.Pool(arguments.jobs) as pool:
        front = pool.apply_async(front_fill, (source, arguments.level, values_of(outline), rows, memories, partitions))
        results = pool.map(metal_fill, tasks, chunksize=1) + front.get()

    area = outline.area() / UNIT**2
    print(f"{'layer':<10} {'shapes':>9} {'fill':>9} {'fill um2':>12} {'fill %':>7} {'s':>5}")
    for name, number, shapes, boxes, seconds in results:
        fill = top.shapes(layout.layer(number, FILL))
        for box in boxes:
            fill.insert(box_of(box))
        covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / UNIT**2
        print(f"{name:<10} {shapes:>9} {len(boxes):>9} {covered:>12.0f} {100 * covered / area:>7.2f} {seconds:>5.0f}")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(target, save)
    print(f"wrote {target} in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
