#!/usr/bin/env python3
"""Picture of a placed level with its spare groups and decap cells marked.

Usage: mark_picture.py DEF PNG [--width 1200] LEF...

Memories and partitions are blue, logic cells grey, decap cells green, and each spare group is
outlined in red, three pixels wide, so that a group of 100 um shows at any size. Fill and the
wires are left out. The PNG is written with zlib alone.
"""
import argparse
import re
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "background": (24, 24, 24),
    "core": (44, 44, 44),
    "macro": (70, 110, 190),
    "logic": (150, 150, 150),
    "decap": (60, 190, 90),
    "spare": (235, 50, 50),
}


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as f:
            for line in f:
                m = re.match(r"\s*MACRO\s+(\S+)", line)
                if m:
                    macro = m.group(1)
                    continue
                m = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if m and macro:
                    sizes[macro] = (float(m.group(1)), float(m.group(2)))
                    macro = None
    return sizes


def read_def(path):
    units = die = None
    comps = []
    in_comps = False
    pending = ""
    with open(path) as f:
        for line in f:
            if units is None:
                m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if m:
                    units = int(m.group(1))
            if die is None:
                m = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if m:
                    die = [int(v) for v in m.groups()]
            if line.startswith("COMPONENTS"):
                in_comps = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_comps:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            m = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", pending)
            pending = ""
            if m:
                name, master, x, y, orient = m.groups()
                comps.append((name, master, int(x), int(y), orient))
    if units is None or die is None or not comps:
        sys.exit(f"mark_picture: no units, die area or placed components in {path}")
    return units, die, comps


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    units, die, comps = read_def(args.def_file)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["background"]

    def paint(box, colour, minimum=1):
        bx0, by0, bx1, by1 = box
        c0 = int((bx0 - x0) * scale)
        c1 = max(c0 + minimum, int((bx1 - x0) * scale))
        r0 = height - max(int((by0 - y0) * scale) + minimum, int((by1 - y0) * scale))
        r1 = height - int((by0 - y0) * scale)
        image[max(r0, 0):max(r1, 0), max(c0, 0):min(c1, args.width)] = colour

    groups = {}
    missing = set()
    layers = {"macro": [], "logic": [], "decap": []}
    for name, master, x, y, orient in comps:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        box = (x, y, x + int(round(w * units)), y + int(round(h * units)))
        if master.startswith("sg13g2_fill"):
            continue
        if master.startswith("sg13g2_decap"):
            layers["decap"].append(box)
        elif master.startswith("sg13g2_"):
            layers["logic"].append(box)
        else:
            layers["macro"].append(box)
        m = re.match(r"(spare_g\d+)_", name)
        if m:
            g = groups.setdefault(m.group(1), list(box))
            g[0], g[1] = min(g[0], box[0]), min(g[1], box[1])
            g[2], g[3] = max(g[2], box[2]), max(g[3], box[3])
    if missing:
        sys.exit(f"mark_picture: no LEF size for {', '.join(sorted(missing))}")
    for kind in ("macro", "logic", "decap"):
        for box in layers[kind]:
            paint(box, COLOURS[kind])
    pad = int(3 / scale)
    for g in groups.values():
        gx0, gy0, gx1, gy1 = g[0] - pad, g[1] - pad, g[2] + pad, g[3] + pad
        edge = int(3 / scale)
        for side in ((gx0, gy0, gx1, gy0 + edge), (gx0, gy1 - edge, gx1, gy1),
                     (gx0, gy0, gx0 + edge, gy1), (gx1 - edge, gy0, gx1, gy1)):
            paint(side, COLOURS["spare"], 3)
    write_png(args.png, image)
    print(f"{args.png}: {args.width} x {height} px, {len(groups)} spare groups, "
          f"{len(layers['decap'])} decap cells, {len(layers['logic'])} logic cells")


if __name__ == "__main__":
    main()
