#!/usr/bin/env python3
"""Picture of the ECO 2 region: cells grey, the slave's registers blue, used spares red, unused spares
dark red, and the new wiring by layer (Metal1 yellow, Metal2 cyan, Metal3 magenta, vias white).

Usage: eco2_picture.py DEF INFO_JSON SHAPES_TSV CONNECTIONS PNG LEF... [--width 1200]
"""
import argparse
import json
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from mark_picture import read_def, read_sizes, write_png  # noqa: E402

COLOURS = {
    'background': (20, 20, 20),
    'logic': (85, 85, 85),
    'slave': (70, 110, 200),
    'spare': (110, 30, 30),
    'used': (240, 60, 60),
    'Metal1': (235, 220, 60),
    'Metal2': (60, 220, 235),
    'Metal3': (225, 80, 225),
    'via': (255, 255, 255),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('info')
    parser.add_argument('shapes')
    parser.add_argument('connections')
    parser.add_argument('png')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--width', type=int, default=1200)
    args = parser.parse_args()

    region = json.load(open(args.info))['region']
    used = set(line.split()[2] for line in open(args.connections) if line.startswith('spare '))
    sizes = read_sizes(args.lefs)
    units, die, comps = read_def(args.def_file)
    x0, y0, x1, y1 = region
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:, :] = COLOURS['background']

    def paint(box, colour, minimum=1):
        bx0, by0, bx1, by1 = box
        c0 = int((bx0 - x0) * scale)
        c1 = max(c0 + minimum, int((bx1 - x0) * scale))
        r0 = height - max(int((by0 - y0) * scale) + minimum, int((by1 - y0) * scale))
        r1 = height - int((by0 - y0) * scale)
        image[max(r0, 0):max(r1, 0), max(c0, 0):max(min(c1, args.width), 0)] = colour

    counts = {'used': 0, 'spare': 0, 'slave': 0}
    for name, master, x, y, orient in comps:
        if master not in sizes or master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap'):
            continue
        w, h = sizes[master]
        box = (x, y, x + int(round(w * units)), y + int(round(h * units)))
        if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
            continue
        inner = (box[0] + 60, box[1] + 60, box[2] - 60, box[3] - 60)
        if name in used:
            kind = 'used'
        elif name.startswith('spare_'):
            kind = 'spare'
        elif name.replace('\\', '').startswith('u_slave.'):
            kind = 'slave'
        else:
            kind = 'logic'
        if kind in counts:
            counts[kind] += 1
        paint(inner, COLOURS[kind])
    drawn = 0
    rows = [line.rstrip('\n').split('\t') for line in open(args.shapes)][1:]
    for layer in ('Metal1', 'Metal2', 'Metal3', 'via'):
        for net, shape_layer, a, b, c, d in rows:
            box = (int(a), int(b), int(c), int(d))
            if layer == 'via' and shape_layer.startswith('Via'):
                paint(box, COLOURS['via'], 3)
                drawn += 1
            elif shape_layer == layer:
                paint(box, COLOURS[layer], 2)
                drawn += 1
    if not drawn:
        sys.exit('eco2_picture: no new shapes in %s' % args.shapes)
    write_png(args.png, image)
    print('%s: %d x %d px, region %.1f x %.1f um, %d new shapes, %d used spares, %d other spares, %d slave cells'
          % (args.png, args.width, height, (x1 - x0) / units, (y1 - y0) / units, drawn, counts['used'],
             counts['spare'], counts['slave']))


if __name__ == '__main__':
    main()
