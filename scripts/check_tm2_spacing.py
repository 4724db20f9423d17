"""Wide-line spacing on TopMetal2 (the kit's rule TM2.bR) in a GDS."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MIN_SPACE = 5.0
WIDE_WIDTH = 5.0
MIN_RUN = 50.0


def drawing_layer(properties, name, purpose="drawing"):
    """Layer and datatype that the kit's layer properties give a layer's purpose."""
    root = ElementTree.parse(properties).getroot()
    for entry in root.iter("properties"):
        if (entry.findtext("name") or "").strip() == f"{name}.{purpose}":
            layer, datatype = (entry.findtext("source") or "").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise LookupError(f"{name}.{purpose} not in {properties}")


def local_width(region, edge, outward, dbu):
    """Extent of the region behind an edge, measured inward from the middle of the edge."""
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    reach = 1_000_000
    inward = db.Vector(-outward.x * reach, -outward.y * reach)
    side = db.Vector(outward.y, -outward.x)
    probe = db.Region(db.Polygon([middle - side, middle + side, middle + side + inward, middle - side + inward]))
    for piece in (probe & region).each():
        if piece.bbox().enlarged(1, 1).contains(middle):
            box = piece.bbox()
            return (box.width() if outward.x else box.height()) * dbu
    return 0.0


def outward_normal(edge, region):
    """Unit vector (in dbu) pointing away from the region across an axis-parallel edge."""
    dx, dy = edge.dx(), edge.dy()
    length = max(abs(dx), abs(dy))
    candidate = db.Vector(dy // length, -dx // length)
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    outside = middle + candidate * 2
    test = db.Region(db.Box(outside.x - 1, outside.y - 1, outside.x + 1, outside.y + 1))
    return candidate if (test & region).is_empty() else db.Vector(-candidate.x, -candidate.y)


def main():
    kit_tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default="build/pdc_top/final.gds")
    parser.add_argument("--cell", help="top cell (default: the only top cell of the file)")
    parser.add_argument("--layer-properties", default=os.path.join(kit_tech, "sg13g2.lyp"))
    parser.add_argument("--allow-empty", action="store_true",
                        help="pass a layout without TopMetal2, as a partition that stops at TopMetal1")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    try:
        layer, datatype = drawing_layer(arguments.layer_properties, "TopMetal2")
        filler = drawing_layer(arguments.layer_properties, "TopMetal2", "filler")
    except (OSError, ElementTree.ParseError, LookupError, ValueError) as error:
        print(f"FAIL: no TopMetal2 drawing layer: {error}")
        return 1
    if not os.path.isfile(arguments.gds):
        print(f"FAIL: {arguments.gds} not found")
        return 1

    # TopMetal2 and its fill only, to keep the read of a full chip small
    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(layer, datatype), 0)
    options.layer_map.map(db.LayerInfo(*filler), 0)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(arguments.gds, options)
    except RuntimeError as error:
        print(f"FAIL: cannot read {arguments.gds}: {error}")
        return 1
    if arguments.cell:
        top = layout.cell(arguments.cell)
        if top is None:
            print(f"FAIL: no cell {arguments.cell} in {arguments.gds}")
            return 1
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            print(f"FAIL: {len(tops)} top cells in {arguments.gds}, name one with --cell")
            return 1
        top = tops[0]
    index = layout.find_layer(layer, datatype)
    dbu = layout.dbu

    metal = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    metal.merged_semantics = True
    metal.threads = arguments.threads
    metal = metal.merged()
    print(f"{arguments.gds} {top.name}: TopMetal2 {layer}/{datatype} with fill {filler[0]}/{filler[1]}, {metal.count()} merged shapes")
    if metal.is_empty():
        if arguments.allow_empty:
            print("PASS: no TopMetal2 in this layout")
            return 0
        print("FAIL: no TopMetal2 in this layout")
        return 1
    if not metal.is_box() and any(not polygon.is_rectilinear() for polygon in metal.each()):
        print("FAIL: TopMetal2 has non-rectilinear shapes, which this check does not measure")
        return 1

    # The parts wider than 5 um survive an opening by half that width, so a 5.000 um line drops out.
    # Every edge of the metal is then measured against them with projection metrics: only the
    # stretch of an edge that faces a wide part counts, and it must be longer than 50 um.
    # Shielding stays off because a wide line's own edges, present in both inputs, would hide it from
    # its neighbour. Nothing can stand between two lines under 5 um apart at TopMetal2's 2 um width and space.
    half = round(WIDE_WIDTH / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide.threads = arguments.threads
    pairs = metal.separation_check(
        wide,
        round(MIN_SPACE / dbu),
        False,
        db.Metrics.Projection,
        None,
        round(MIN_RUN / dbu) + 1,
        None,
        False,
    )

    # A gap between two wide lines is found from both sides.
    seen = set()
    violations = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        key = frozenset(
            (min(edge.p1.x, edge.p2.x), min(edge.p1.y, edge.p2.y), max(edge.p1.x, edge.p2.x), max(edge.p1.y, edge.p2.y))
            for edge in (first, second)
        )
        if key in seen:
            continue
        seen.add(key)
        widths = [local_width(metal, edge, outward_normal(edge, metal), dbu) for edge in (first, second)]
        run = min(first.length(), second.length()) * dbu
        violations.append((pair.distance() * dbu, pair.bbox(), widths, run))

    violations.sort(key=lambda violation: (violation[0], violation[1].left, violation[1].bottom))
    for space, box, widths, run in violations:
        print(
            f"TM2.bR ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
            f"  width {max(widths):.3f}/{min(widths):.3f} um  space {space:.3f} um  run {run:.3f} um"
        )
    # Margin of the layout, for a pass
    reach = 4 * MIN_SPACE
    nearby = metal.separation_check(
        wide, round(reach / dbu), False, db.Metrics.Projection, None, round(MIN_RUN / dbu) + 1, None, False
    )
    closest = min((pair.distance() * dbu for pair in nearby.each()), default=None)
    closest_text = f"{closest:.3f} um" if closest is not None else f"none within {reach} um"
    print(f"closest TopMetal2 spacing beside a line wider than {WIDE_WIDTH} um over more than {MIN_RUN} um: {closest_text}")

    smallest = f"{violations[0][0]:.3f} um" if violations else "none"
    verdict = "FAIL" if violations else "PASS"
    print(f"{verdict}: {len(violations)} TopMetal2 spacings under {MIN_SPACE} um beside a line wider than "
          f"{WIDE_WIDTH} um over more than {MIN_RUN} um, smallest {smallest}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
