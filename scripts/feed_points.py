"""Feed points of the top's supplies for sign-off's drop check, from the top's DEF.

The chip joins every horizontal TopMetal2 wire of VDD and VSS (straps and ring sides) at its west and
east ends. The lines printed go under [power] in signoff/pdc_top_g140.toml.
"""

import argparse
import re
import sys

SHAPE = re.compile(r"(?:\+\s*ROUTED|NEW)\s+TopMetal2\s+(\d+)\s+\+\s+SHAPE\s+(STRIPE|RING)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    blocks = {}
    for block in re.split(r"\n\s*-\s+", special)[1:]:
        blocks[block.split()[0]] = block

    # Wires that run across the die, at least nine tenths of its width
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    width = int(die.group(3)) - int(die.group(1))

    for net in args.nets.split(","):
        if net not in blocks:
            sys.exit(f"no special net {net} in the DEF")
        wires = sorted({(int(found[3]), min(int(found[2]), int(found[4])), max(int(found[2]), int(found[4])))
                        for found in SHAPE.findall(blocks[net])
                        if found[3] == found[5] and abs(int(found[4]) - int(found[2])) >= 0.9 * width})
        if not wires:
            sys.exit(f"no TopMetal2 wire of {net} runs across the die")
        points = [f'["TopMetal2", {x / units:.2f}, {y / units:.2f}]' for y, west, east in wires for x in (west, east)]

        print(f"sources.{net} = [")
        for index, point in enumerate(points):
            print(f"    {point}{',' if index < len(points) - 1 else ''}")
        print("]")
        print(f"# {net}: {len(wires)} TopMetal2 wires, {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
