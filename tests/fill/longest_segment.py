#!/usr/bin/env python3
"""Longest straight routed segment on a layer in a DEF: net name and its ends in DEF units."""

import re
import sys

path, layer = sys.argv[1], sys.argv[2]
best = (0, None)
net = None
in_nets = False
with open(path) as text:
    for line in text:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            net = start.group(1)
        found = re.search(rf"(?:ROUTED|NEW) {layer} \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if found and net:
            x1, y1 = int(found.group(1)), int(found.group(2))
            x2 = x1 if found.group(3) == "*" else int(found.group(3))
            y2 = y1 if found.group(4) == "*" else int(found.group(4))
            length = abs(x2 - x1) + abs(y2 - y1)
            if length > best[0]:
                best = (length, (net, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
if best[1] is None:
    sys.exit(f"no {layer} segment in {path}")
print(*best[1])
