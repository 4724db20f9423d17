"""Draws doc/img/pdc_chan_fill.png and doc/img/pdc_top_fill.png, maps of drawing and fill density by layer."""

import argparse
import math
import multiprocessing
import os
import struct
import sys
import zlib

import numpy
import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
FILL, SLIT, ACTIV_MASK = 22, 24, 20

# Viridis, sampled at quarters
PALETTE = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
BACKGROUND = (255, 255, 255)
INK = numpy.array((20, 20, 20), dtype=float)
PANEL_WIDTH = 440
MARGIN = 16

# The workers are forked, and so share the layout that the main process has read.
LOADED = {}


class Collect(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, column, row, tile, value, dbu, clip):
        self.values[(column, row)] = value


def tile_areas(task):
    """Area in dbu2 of one layer in every tile, drawing and fill as the density deck joins them.

    The layer is merged within the hierarchy once and then read unmerged by tile, which is much faster than merging
    every tile flat and gives the density deck's own figures."""
    name, columns, rows = task
    layout, top = LOADED["layout"], LOADED["top"]
    number = LAYERS[name]
    store = db.DeepShapeStore()

    def deep(datatype):
        return db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(number, datatype)), store)

    region = deep(0) + deep(FILL)
    if number == 1:
        region += deep(ACTIV_MASK)
    elif number != 5:
        region -= deep(SLIT)
    merged = region.merged()
    merged.merged_semantics = False

    bounds = top.bbox()
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.scale_to_dbu = False
    processor.tile_size(bounds.width() * layout.dbu / columns, bounds.height() * layout.dbu / rows)
    processor.tile_origin(bounds.left * layout.dbu, bounds.bottom * layout.dbu)
    processor.tiles(columns, rows)
    processor.input("layer", merged)
    processor.var("outline", bounds)
    collect = Collect()
    processor.output("tiles", collect)
    processor.queue("_output(tiles, [layer.area(_tile.bbox & outline), (_tile.bbox & outline).area], false)")
    processor.execute(f"{name} tiles")
    if len(collect.values) != columns * rows:
        raise RuntimeError(f"{name}: {len(collect.values)} of {columns * rows} tiles")
    density = numpy.zeros((rows, columns))
    for (column, row), (area, tile_area) in collect.values.items():
        density[row, column] = area / tile_area
    return name, density, merged.area() / bounds.area()


def colour(values):
    position = numpy.clip(values, 0, 1) * (len(PALETTE) - 1)
    low = numpy.minimum(numpy.floor(position).astype(int), len(PALETTE) - 2)
    weight = (position - low)[..., None]
    return PALETTE[low] * (1 - weight) + PALETTE[low + 1] * weight


def draw_text(image, text, left, top, pixel=50):
    """Writes text with its upper left corner at (left, top) in the layout library's own font, one image pixel to
    pixel x pixel of its database units."""
    glyphs = db.TextGenerator.default_generator().text(text, 0.001, 1.0)
    box = glyphs.bbox()
    columns = math.ceil(box.width() / pixel) + 1
    rows = math.ceil(box.height() / pixel) + 1
    coverage = glyphs.rasterize(db.Point(box.left, box.bottom), db.Vector(pixel, pixel), db.Vector(pixel, pixel),
                                columns, rows)
    alpha = numpy.array(coverage, dtype=float)[::-1] / pixel**2
    height, width = image.shape[:2]
    rows, columns = min(rows, height - top), min(columns, width - left)
    alpha = alpha[:rows, :columns, None]
    patch = image[top:top + rows, left:left + columns]
    image[top:top + rows, left:left + columns] = patch * (1 - alpha) + INK * alpha
    return columns


def write_png(path, image):
    height, width = image.shape[:2]
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    # Filter "up" on every row, which makes the repeated rows of a tile nearly free.
    previous = numpy.vstack([numpy.zeros((1, width, 3), numpy.uint8), pixels[:-1]])
    filtered = (pixels.astype(numpy.int16) - previous.astype(numpy.int16)) % 256
    raw = numpy.hstack([numpy.full((height, 1), 2, numpy.uint8), filtered.astype(numpy.uint8).reshape(height, -1)])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"tEXt", b"Software\0scripts/fill_picture.py"))
        output.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("png")
    parser.add_argument("--layers", default="Metal2,Metal3,Metal5,TopMetal1")
    parser.add_argument("--columns", type=int, default=2)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--processes", type=int, default=3)
    arguments = parser.parse_args()
    names = arguments.layers.split(",")
    unknown = [name for name in names if name not in LAYERS]
    if unknown:
        sys.exit("unknown layer " + ", ".join(unknown))
    if not os.path.isfile(arguments.gds):
        sys.exit(f"no file {arguments.gds}")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell)
    if top is None:
        sys.exit(f"no cell {arguments.cell} in {arguments.gds}")
    fills = [layout.find_layer(LAYERS[name], FILL) for name in names]
    if all(index is None or db.RecursiveShapeIterator(layout, top, index).at_end() for index in fills):
        sys.exit(f"{arguments.cell} in {arguments.gds} holds no fill on " + ", ".join(names))
    # Tiles of about the size asked for, so that the last row and column are not slivers
    bounds = top.dbbox()
    columns = max(1, round(bounds.width() / arguments.tile))
    rows = max(1, round(bounds.height() / arguments.tile))
    LOADED["layout"], LOADED["top"] = layout, top
    tasks = [(name, columns, rows) for name in names]
    with multiprocessing.get_context("fork").Pool(arguments.processes) as pool:
        try:
            results = {name: (density, share) for name, density, share in pool.map(tile_areas, tasks, chunksize=1)}
        except RuntimeError as error:
            sys.exit(str(error))

    # Panels in a grid, each with its layer's name and global density above its map
    scale = max(1, round(PANEL_WIDTH / columns))
    panel_width, panel_height = columns * scale, rows * scale
    label = 24
    grid_columns = min(arguments.columns, len(names))
    grid_rows = math.ceil(len(names) / grid_columns)
    title = 34
    bar = 56
    width = MARGIN + grid_columns * (panel_width + MARGIN)
    height = MARGIN + title + grid_rows * (label + panel_height + MARGIN) + bar
    image = numpy.empty((height, width, 3))
    image[:] = BACKGROUND

    tile = f"{bounds.width() / columns:.1f} x {bounds.height() / rows:.1f} um"
    draw_text(image, f"{arguments.cell}: drawing and fill density, tiles of {tile}", MARGIN, MARGIN + 4, 45)
    for position, name in enumerate(names):
        density, share = results[name]
        left = MARGIN + (position % grid_columns) * (panel_width + MARGIN)
        top_edge = MARGIN + title + (position // grid_columns) * (label + panel_height + MARGIN)
        draw_text(image, f"{name}  {100 * share:.1f} %", left, top_edge + 4)
        heat = numpy.repeat(numpy.repeat(colour(density[::-1]), scale, axis=0), scale, axis=1)
        image[top_edge + label:top_edge + label + panel_height, left:left + panel_width] = heat
        image[top_edge + label - 1, left - 1:left + panel_width + 1] = INK
        image[top_edge + label + panel_height, left - 1:left + panel_width + 1] = INK
        image[top_edge + label - 1:top_edge + label + panel_height + 1, left - 1] = INK
        image[top_edge + label - 1:top_edge + label + panel_height + 1, left + panel_width] = INK

    # Colour bar, 0 to 100 %
    bar_top = height - bar + 4
    bar_width = min(400, width - 2 * MARGIN - 60)
    ramp = colour(numpy.linspace(0, 1, bar_width))
    image[bar_top:bar_top + 14, MARGIN:MARGIN + bar_width] = ramp[None, :, :]
    for percent in (0, 25, 50, 75, 100):
        x = MARGIN + round(percent / 100 * (bar_width - 1))
        image[bar_top + 14:bar_top + 19, x] = INK
        text = f"{percent}"
        draw_text(image, text, max(MARGIN, x - 6 * len(text)), bar_top + 22)
    draw_text(image, "% of tile area", MARGIN + bar_width + 16, bar_top)

    write_png(arguments.png, image)
    print(f"wrote {arguments.png}, {width} x {height} px, {os.path.getsize(arguments.png) // 1024} kB, "
          + ", ".join(f"{name} {100 * share:.2f} %" for name, (_, share) in results.items()))


if __name__ == "__main__":
    main()
