#!/usr/bin/env python3
"""Writes a level's pin positions from a LEF abstract as place_pin commands for the floorplan stage.

pin_file.py LEF CELL OUT.tcl "SOURCE"
"""

import re
import sys


def main():
    lef_path, cell, out_path, source = sys.argv[1:5]
    with open(lef_path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (re.escape(cell), re.escape(cell)), text, re.S | re.M)
    if not macro:
        sys.exit(f"{lef_path} has no macro {cell}")
    lines = [
        f"# Pin positions of {cell}, written by scripts/pin_file.py from {source}; do not edit",
        "",
    ]
    count = 0
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        name, body = pin.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            sys.exit(f"pin {name} has {len(shapes)} shapes, not one")
        layer, *corners = shapes[0]
        x1, y1, x2, y2 = (float(value) for value in corners)
        location = f"{(x1 + x2) / 2:.3f} {(y1 + y2) / 2:.3f}"
        size = f"{x2 - x1:.3f} {y2 - y1:.3f}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location}}} -pin_size {{{size}}}")
        count += 1
    if count == 0:
        sys.exit(f"no signal pin found in {cell}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrote {out_path}: {count} pins")


if __name__ == "__main__":
    main()
