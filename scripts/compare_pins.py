#!/usr/bin/env python3
"""Pins and outline of two layouts of a level: DEF pins and die area, and the pins of two LEF abstracts.

compare_pins.py --def OLD NEW [--lef OLD NEW]
Every pin must have the same direction, layers, shapes and placement in both, and the die areas and
LEF sizes must be equal. Antenna figures of a LEF pin are not compared, since they follow the wiring
inside. Exits 1 on any difference or on a file that lacks the sections compared.
"""

import argparse
import re
import sys
from pathlib import Path


class PinError(Exception):
    pass


def read(path):
    if not Path(path).is_file():
        raise PinError(f"{path}: not found")
    return Path(path).read_text()


def def_pins(path):
    text = read(path)
    die = re.search(r"^DIEAREA[^;]*;", text, re.M)
    start = re.search(r"^PINS (\d+) ;", text, re.M)
    end = text.find("\nEND PINS")
    if not die or not start or end < 0:
        raise PinError(f"{path}: no DIEAREA or no complete PINS section")
    pins = {}
    for block in text[start.end():end].split("\n    - ")[1:]:
        words = " ".join(block.split())
        name = words.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", words)
        shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", words)
        places = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", words)
        if not direction or not shapes or not places:
            raise PinError(f"{path}: pin {name} has no direction, shape or placement that this script reads")
        pins[name] = (direction.group(1), tuple(shapes), tuple(places))
    if len(pins) != int(start.group(1)):
        raise PinError(f"{path}: PINS says {start.group(1)}, {len(pins)} read")
    return " ".join(die.group(0).split()), pins


def lef_pins(path):
    text = read(path)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise PinError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        port = body.find("PORT")
        if not direction or port < 0:
            raise PinError(f"{path}: pin {match.group(1)} has no direction or port")
        pins[match.group(1)] = (direction.group(1), " ".join(body[port:].split()))
    if not pins:
        raise PinError(f"{path}: no pins")
    return size.groups(), pins


def compare(kind, old, new):
    missing = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    for label, names in (("missing", missing), ("added", added), ("changed", changed)):
        if names:
            print(f"FAIL {kind}: {len(names)} pins {label}: {', '.join(names[:8])}")
    if not (missing or added or changed):
        print(f"PASS {kind}: {len(old)} pins the same")
    return not (missing or added or changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--lef", nargs=2, metavar=("OLD", "NEW"))
    args = parser.parse_args()
    try:
        same = True
        old_die, old_pins = def_pins(args.defs[0])
        new_die, new_pins = def_pins(args.defs[1])
        if old_die != new_die:
            print(f"FAIL die area: {old_die} against {new_die}")
            same = False
        else:
            print(f"PASS die area: {new_die}")
        same &= compare("DEF pins", old_pins, new_pins)
        if args.lef:
            old_size, old_lef = lef_pins(args.lef[0])
            new_size, new_lef = lef_pins(args.lef[1])
            if old_size != new_size:
                print(f"FAIL LEF size: {' x '.join(old_size)} against {' x '.join(new_size)}")
                same = False
            else:
                print(f"PASS LEF size: {' x '.join(new_size)} um")
            same &= compare("LEF pins", old_lef, new_lef)
    except PinError as error:
        print(f"compare_pins: {error}", file=sys.stderr)
        sys.exit(1)
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
