#!/usr/bin/env python3
"""Phasor input bus of the top in one routed layout: nets, repeaters, spacing, wire by layer and power."""

import argparse
import csv
import io
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PARTITION = "pdc_chan"
BUS_PORT = re.compile(r"phasor_(valid|first|data\[\d+\])$")
SEGMENTS = [("pin_to_west", "pins to west flops"), ("west_to_partitions", "west flops to partitions")]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOW_ROLE = re.compile(r"([A-Za-z]+(?:_[a-z]+)?)\d+$")


class BusError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def need(path):
    path = Path(path)
    if not path.is_file():
        raise BusError(f"missing file {path}")
    return path


def default_liberty():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(home) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


# Liberty pin directions and cell roles

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flop = False
        self.clock_gate = False

    def repeater_output(self):
        """Output pin of a buffer or inverter, else None."""
        if self.flop or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        (pin, function), = self.outputs.items()
        source = self.inputs[0]
        if re.sub(r"[\s()]", "", function) in (source, f"!{source}", f"{source}'"):
            return pin
        return None


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    with open(need(path)) as lib:
        for line in lib:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', text)
                if match and depth == 2:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch)\s*\(", text) and depth == 2:
                    cell.flop = cell.flop or text.startswith("ff")
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        if match.group(1) == "input":
                            cell.inputs.append(pin)
                        elif match.group(1) == "output":
                            cell.outputs.setdefault(pin, "")
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and pin in cell.outputs:
                        cell.outputs[pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    if not cells:
        raise BusError(f"{path}: no cells")
    return cells


# Partition pin centres

def read_partition_lef(path):
    size = None
    pins = {}
    macro = None
    pin = None
    with open(need(path)) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif macro != PARTITION:
                continue
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "RECT" and pin is not None and pin not in pins:
                corners = fields[3:7] if fields[1] == "MASK" else fields[1:5]
                x1, y1, x2, y2 = (float(value) for value in corners)
                pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if size is None or not pins:
        raise BusError(f"{path}: no abstract of {PARTITION}")
    return size, pins


def place(origin, orient, size, point):
    (x0, y0), (width, height), (x, y) = origin, size, point
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise BusError(f"orientation {orient} not known")
    dx, dy = table[orient]
    return (x0 + dx, y0 + dy)


# Verilog netlist, flattened

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#=]")


def read_verilog(path, top="pdc_top"):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = []
    current = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise BusError(f"{path}: cannot read '{gap.strip()[:40]}'")
        position = match.end()
        token = match.group()
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            if current:
                raise BusError(f"{path}: statement not ended before endmodule")
            statements.append([token])
        else:
            current.append(token)
    if text[position:].strip() or current:
        raise BusError(f"{path}: text after the last statement")

    modules = {}
    module = None
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = {"ports": {}, "ranges": {}, "instances": {}}
            modules[plain(statement[1])] = module
            continue
        if module is None:
            raise BusError(f"{path}: statement outside a module ({' '.join(statement[:6])})")
        if head == "endmodule":
            module = None
            continue
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            bits = None
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    raise BusError(f"{path}: cannot read declaration {' '.join(statement[:8])}")
                bits = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (plain(token) for token in rest if token != ","):
                if bits:
                    module["ranges"][name] = bits
                if head != "wire":
                    module["ports"][name] = head
            continue
        if head == "assign":
            raise BusError(f"{path}: assign statements are not handled ({' '.join(statement[:6])})")
        cell, name = plain(statement[0]), plain(statement[1])
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise BusError(f"{path}: cannot read instance {' '.join(statement[:6])}")
        module["instances"][name] = (cell, read_connections(statement[3:-1], module["ranges"], path, name))
    if top not in modules:
        raise BusError(f"{path}: no module {top}")

    # Kept hierarchy is flattened with '/' between the levels, as the layout names it.
    instances = {}

    def flatten(name, prefix, outside, depth):
        if depth > 20:
            raise BusError(f"{path}: module {name} instantiates itself")
        module = modules[name]
        port_bits = {bit for port in module["ports"] for bit in expand(port, module["ranges"])}

        def outer(net):
            if net is None or not prefix:
                return net
            if net in port_bits:
                return outside.get(net)
            return prefix + net

        for instance, (cell, pins) in module["instances"].items():
            joined = {pin: outer(net) for pin, net in pins.items()}
            if cell in modules:
                flatten(cell, prefix + instance + "/", joined, depth + 1)
            else:
                instances[prefix + instance] = (cell, joined)

    flatten(top, "", {}, 0)
    top_module = modules[top]
    port_bits = {}
    for port, direction in top_module["ports"].items():
        for bit in expand(port, top_module["ranges"]):
            port_bits[bit] = direction
    return port_bits, instances


def expand(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_connections(tokens, ranges, path, instance):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise BusError(f"{path}: instance {instance}: positional connections are not handled")
        pin = plain(tokens[index + 1])
        depth = 0
        end = index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth == 0:
                break
            end += 1
        bits = net_bits(tokens[index + 3:end], ranges, path, instance)
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for offset, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        index = end + 1
    return pins


def net_bits(tokens, ranges, path, instance):
    """Bits of a connection, most significant first; None for a constant or an open pin."""
    if not tokens:
        return [None]
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise BusError(f"{path}: instance {instance}: cannot read {' '.join(tokens[:6])}")
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += net_bits(part, ranges, path, instance)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return bits + net_bits(part, ranges, path, instance)
    if "'" in tokens[0]:
        width = int(tokens[0].split("'")[0])
        return [None] * width
    name = plain(tokens[0])
    if len(tokens) == 1:
        return expand(name, ranges)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    raise BusError(f"{path}: instance {instance}: cannot read {' '.join(tokens[:6])}")


# DEF placement, pins and wiring

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)")
VIRTUAL = re.compile(r"VIRTUAL\s*\(\s*-?\d+\s+-?\d+\s*\)")
MASK = re.compile(r"MASK\s+\d+")
VIA = re.compile(r"[A-Za-z_][\w$\[\]]*(?:\s+(?:N|S|E|W|FN|FS|FE|FW)(?=\s|;|$))?")
WIRE_HEAD = re.compile(r"\s*(?:\+\s*ROUTED|NEW)\s+(\w+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+STYLE\s+\d+)?\s+")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
NET_OPTION = re.compile(r"\+\s*(USE|NONDEFAULTRULE|SOURCE|WEIGHT|PATTERN|ORIGINAL|FIXEDBUMP)\s+\S+")


class DefNet:
    __slots__ = ("connections", "wire", "routed")

    def __init__(self):
        self.connections = set()
        self.wire = defaultdict(int)
        self.routed = False


def read_def(path):
    components = {}
    pins = {}
    nets = {}
    units = None
    section = None
    statement = []
    net = None
    with open(need(path)) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                fields = text.split()
                if fields[0] == "UNITS":
                    units = int(fields[3])
                elif fields[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = fields[0]
                continue
            if text.startswith("END ") and text.split()[1] == section:
                if statement or net is not None:
                    raise BusError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "NETS":
                net = read_net_line(text, net, nets, path, number)
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", whole)
                if not match:
                    raise BusError(f"{path}:{number}: cannot read component '{whole[:80]}'")
                name, cell, x, y, orient = match.groups()
                components[plain(name)] = (cell, (int(x), int(y)), orient)
            else:
                name = re.match(r"-\s+(\S+)", whole)
                placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", whole)
                shape = re.search(r"\+\s*LAYER\s+\w+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", whole)
                if not name:
                    raise BusError(f"{path}:{number}: cannot read pin '{whole[:80]}'")
                if placed and shape:
                    x1, y1, x2, y2 = (int(value) for value in shape.groups())
                    pins[plain(name.group(1))] = (int(placed.group(1)) + (x1 + x2) / 2,
                                                  int(placed.group(2)) + (y1 + y2) / 2)
    if section is not None:
        raise BusError(f"{path}: file ends inside {section}")
    if units is None or not components or not nets:
        raise BusError(f"{path}: no units, components or nets")
    return units, components, pins, nets


def read_net_line(text, net, nets, path, number):
    if text.startswith("- "):
        if net is not None:
            raise BusError(f"{path}:{number}: net starts before the last one ended")
        name, _, rest = text[2:].strip().partition(" ")
        net = nets.setdefault(plain(name), DefNet())
        return read_net_options(rest, net, nets, path, number)
    if net is None:
        raise BusError(f"{path}:{number}: unparsed net line '{text[:80]}'")
    head = WIRE_HEAD.match(text)
    if head:
        net.routed = True
        return read_wire(text[head.end():], head.group(1), net, path, number)
    return read_net_options(text, net, nets, path, number)


def read_net_options(text, net, nets, path, number):
    position = 0
    while True:
        while position < len(text) and text[position] == " ":
            position += 1
        if position == len(text):
            return net
        if text[position:] == ";":
            return None
        match = CONNECTION.match(text, position) or NET_OPTION.match(text, position)
        if not match:
            raise BusError(f"{path}:{number}: unparsed net line '{text[:80]}'")
        if match.re is CONNECTION:
            net.connections.add((plain(match.group(1)), plain(match.group(2))))
        position = match.end()


def read_wire(text, layer, net, path, number):
    position = 0
    last = None
    while True:
        while position < len(text) and text[position] == " ":
            position += 1
        if position == len(text):
            return net
        if text[position:] == ";":
            return None
        match = POINT.match(text, position)
        if match:
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            if last is not None:
                net.wire[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            position = match.end()
            continue
        for pattern in (RECT, VIRTUAL, MASK, VIA):
            match = pattern.match(text, position)
            if match:
                break
        if not match or last is None:
            raise BusError(f"{path}:{number}: unparsed net line '{text[:80]}'")
        if pattern is VIRTUAL:
            last = None
        position = match.end()


# Power table

def read_power(path):
    rows = {}
    with open(need(path), newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            raise BusError(f"{path}: header {header}, expected {POWER_COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(POWER_COLUMNS):
                raise BusError(f"{path}:{number}: {len(row)} columns")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise BusError(f"{path}:{number}: not a number in {row[2:]}")
            if not all(math.isfinite(value) for value in values):
                raise BusError(f"{path}:{number}: value not finite")
            if row[0] in rows:
                raise BusError(f"{path}:{number}: {row[0]} listed twice")
            rows[row[0]] = (row[1], *values)
    if not rows:
        raise BusError(f"{path}: no instances")
    return rows


# Bus tracing

def build_loads(instances, liberty):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        library = liberty.get(cell)
        for pin, net in pins.items():
            if net is not None and not (library is not None and pin in library.outputs):
                loads[net].append((name, pin))
    return loads


def trace(start_net, loads, instances, liberty, is_end):
    """Buffer and inverter tree from one net, pruned to branches that reach an end.

    Returns the nets, the repeaters, the tree edges (from, to) and the ends reached."""
    nets, repeaters, edges, ends = [], [], [], []

    def walk(net, source, visited):
        reached = False
        for instance, pin in loads.get(net, []):
            cell, pins = instances[instance]
            if is_end(instance, cell, pin):
                ends.append((instance, pin))
                edges.append((source, (instance, pin)))
                reached = True
                continue
            library = liberty.get(cell)
            output = library.repeater_output() if library else None
            if output is None or instance in visited or pins.get(output) is None:
                continue
            if walk(pins[output], (instance, None), visited | {instance}):
                repeaters.append(instance)
                edges.append((source, (instance, None)))
                reached = True
        if reached:
            nets.append(net)
        return reached

    walk(start_net, None, frozenset())
    return nets, repeaters, edges, ends


def find_bus(ports, instances, liberty):
    loads = build_loads(instances, liberty)
    bus_ports = sorted(port for port, direction in ports.items()
                       if direction == "input" and BUS_PORT.match(port))
    if not bus_ports:
        raise BusError("no phasor_* input ports in the netlist")

    def flop_data(instance, cell, pin):
        library = liberty.get(cell)
        return library is not None and library.flop and pin in library.inputs

    def partition_pin(instance, cell, pin):
        return cell == PARTITION

    first = {"bits": [], "nets": [], "repeaters": [], "edges": [], "drivers": [], "ends": [],
             "open": []}
    flops = []
    for port in bus_ports:
        nets, repeaters, edges, ends = trace(port, loads, instances, liberty, flop_data)
        if not ends:
            first["open"].append(port)
            continue
        first["bits"].append(port)
        first["nets"] += nets
        first["repeaters"] += repeaters
        first["edges"] += [(("PIN", port) if source is None else source, target) for source, target in edges]
        first["ends"] += ends
        flops += [instance for instance, _ in ends]

    second = {"bits": [], "nets": [], "repeaters": [], "edges": [], "drivers": [], "ends": [],
              "open": []}
    for flop in dict.fromkeys(flops):
        cell, pins = instances[flop]
        reached = False
        for output in liberty[cell].outputs:
            net = pins.get(output)
            if net is None:
                continue
            nets, repeaters, edges, ends = trace(net, loads, instances, liberty, partition_pin)
            if not ends:
                continue
            reached = True
            second["nets"] += nets
            second["repeaters"] += repeaters
            second["edges"] += [((flop, None) if source is None else source, target) for source, target in edges]
            second["ends"] += ends
        if reached:
            second["bits"].append(flop)
            second["drivers"].append(flop)
        else:
            second["open"].append(flop)

    for (key, title), segment in zip(SEGMENTS, (first, second)):
        if not segment["bits"] or not segment["nets"]:
            raise BusError(f"empty bus: no net from {title}")
        repeated = [net for net, count in Counter(segment["nets"]).items() if count > 1]
        if repeated:
            raise BusError(f"bus net {repeated[0]} reached twice")
    return first, second


# Figures

def locate(point, components, pins, partition, units):
    kind, name = point
    if kind == "PIN":
        if name not in pins:
            raise BusError(f"pin {name} not placed in the DEF")
        x, y = pins[name]
    else:
        instance, pin = kind, name
        if instance not in components:
            raise BusError(f"instance {instance} not in the DEF components")
        cell, origin, orient = components[instance]
        if cell == PARTITION:
            size, centres = partition
            if pin not in centres:
                raise BusError(f"pin {pin} not in the {PARTITION} abstract")
            local = (centres[pin][0] * units, centres[pin][1] * units)
            x, y = place(origin, orient, (size[0] * units, size[1] * units), local)
        else:
            x, y = origin
    return x / units, y / units


def spacing(segment, components, pins, partition, units):
    """Length of every hop of the bus trees, and of the whole path to every end pin."""
    hops = []
    parent = {}
    for source, target in segment["edges"]:
        start = locate(source, components, pins, partition, units)
        end = locate(target, components, pins, partition, units)
        hops.append(abs(start[0] - end[0]) + abs(start[1] - end[1]))
        parent[target] = (source, hops[-1])
    paths = []
    for end in segment["ends"]:
        length = 0.0
        point = end
        while point in parent:
            point, hop = parent[point]
            length += hop
        paths.append(length)
    return hops, paths


def connections_by_net(instances, ports):
    table = defaultdict(set)
    for instance, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if net is not None:
                table[net].add((instance, pin))
    for port in ports:
        table[port].add(("PIN", port))
    return table


def measure(args):
    liberty = read_liberty(args.liberty)
    partition = read_partition_lef(args.lef)
    ports, instances = read_verilog(args.verilog)
    units, components, pins, nets = read_def(args.def_file)
    power = read_power(args.power)

    for instance, row in power.items():
        if instance not in instances:
            raise BusError(f"{args.power}: instance {instance} not in the netlist")
        if instances[instance][0] != row[0]:
            raise BusError(f"{args.power}: {instance} is {row[0]}, the netlist has {instances[instance][0]}")
    missing = [name for name in instances if name not in components]
    if missing:
        raise BusError(f"{args.def_file}: {len(missing)} netlist instances not placed, first {missing[0]}")

    first, second = find_bus(ports, instances, liberty)
    connections = connections_by_net(instances, ports)
    results = {}
    cells_on_bus = set()
    for (key, title), segment in zip(SEGMENTS, (first, second)):
        for name in segment["nets"]:
            if name not in nets:
                raise BusError(f"bus net {name} not in the DEF")
            if not nets[name].routed or not any(nets[name].wire.values()):
                raise BusError(f"bus net {name} has no routed wiring in the DEF")
            if nets[name].connections != connections[name]:
                differ = sorted(nets[name].connections ^ connections[name])[:3]
                raise BusError(f"bus net {name}: DEF and netlist connect it differently, e.g. {differ}")
        for instance in segment["repeaters"] + segment["drivers"]:
            if instance not in power:
                raise BusError(f"bus cell {instance} not in the power table {args.power}")
        cells_on_bus.update(segment["repeaters"] + segment["drivers"])

        hops, paths = spacing(segment, components, pins, partition, units)
        wire = {layer: sum(nets[name].wire.get(layer, 0) for name in segment["nets"]) / units for layer in LAYERS}
        other_layers = {layer for name in segment["nets"] for layer in nets[name].wire if layer not in LAYERS}
        if other_layers:
            raise BusError(f"bus wiring on layers outside Metal1..TopMetal2: {sorted(other_layers)}")

        def total(names, column):
            return 1e3 * sum(power[name][column] for name in names)

        results[key] = {
            "title": title,
            "nets": len(segment["nets"]),
            "bits": len(segment["bits"]),
            "open": segment["open"],
            "ends": len(segment["ends"]),
            "repeaters": Counter(instances[name][0] for name in segment["repeaters"]),
            "roles": Counter(role(name) for name in segment["repeaters"]),
            "per_bit": len(segment["repeaters"]) / len(segment["bits"]),
            "hops": len(hops),
            "mean_hop": sum(hops) / len(hops),
            "longest_hop": max(hops),
            "mean_path": sum(paths) / len(paths),
            "longest_path": max(paths),
            "wire": wire,
            "power": {
                "repeater_internal": total(segment["repeaters"], 1),
                "repeater_switching": total(segment["repeaters"], 2),
                "driver_internal": total(segment["drivers"], 1),
                "driver_switching": total(segment["drivers"], 2),
                "leakage": total(segment["repeaters"] + segment["drivers"], 3),
            },
        }

    macros = {name for name, row in power.items() if not row[0].startswith("sg13g2_")}
    rest = [name for name in power if name not in macros and name not in cells_on_bus]
    results["rest"] = {
        "cells": len(rest),
        "internal": 1e3 * sum(power[name][1] for name in rest),
        "switching": 1e3 * sum(power[name][2] for name in rest),
        "leakage": 1e3 * sum(power[name][3] for name in rest),
    }
    return results


def role(instance):
    match = FLOW_ROLE.match(instance)
    return match.group(1) if match else "named"


# Output

def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def flat_rows(results, label):
    rows = []
    for key, _ in SEGMENTS:
        result = results[key]
        rows += [(label, key, "nets", "", result["nets"], ""),
                 (label, key, "bits", "", result["bits"], ""),
                 (label, key, "end pins", "", result["ends"], ""),
                 (label, key, "repeaters", "all", sum(result["repeaters"].values()), "")]
        rows += [(label, key, "repeaters", cell, count, "") for cell, count in sorted(result["repeaters"].items())]
        rows += [(label, key, "repeaters by name", name, count, "") for name, count in sorted(result["roles"].items())]
        rows += [(label, key, "repeaters per bit", "", f"{result['per_bit']:.2f}", ""),
                 (label, key, "hops", "", result["hops"], ""),
                 (label, key, "mean spacing", "", f"{result['mean_hop']:.1f}", "um"),
                 (label, key, "longest spacing", "", f"{result['longest_hop']:.1f}", "um"),
                 (label, key, "mean bit path", "", f"{result['mean_path']:.1f}", "um"),
                 (label, key, "longest bit path", "", f"{result['longest_path']:.1f}", "um")]
        rows += [(label, key, "wire", layer, f"{length:.1f}", "um") for layer, length in result["wire"].items()]
        rows += [(label, key, "wire", "total", f"{sum(result['wire'].values()):.1f}", "um")]
        rows += [(label, key, "power", item, f"{value:.4f}", "mW") for item, value in result["power"].items()]
    rest = results["rest"]
    rows += [(label, "other_top_cells", "cells", "", rest["cells"], "")]
    rows += [(label, "other_top_cells", "power", item, f"{rest[item]:.4f}", "mW")
             for item in ("internal", "switching", "leakage")]
    return rows


def write_rst(results, label, sources):
    first, second = results[SEGMENTS[0][0]], results[SEGMENTS[1][0]]
    out = io.StringIO()
    title = f"Phasor bus of pdc_top, {label}"
    print(f"..\n   Generated by scripts/phasor_bus.py from {', '.join(sources)}\n", file=out)
    print(f"{title}\n{'=' * len(title)}\n", file=out)

    def both(function):
        return [function(first), function(second)]

    def size_list(result):
        return ", ".join(f"{count} {cell.removeprefix('sg13g2_')}" for cell, count in sorted(result["repeaters"].items())) or "none"

    def role_list(result):
        return ", ".join(f"{count} {name}" for name, count in sorted(result["roles"].items())) or "none"

    header = ["", first["title"], second["title"]]
    rows = [
        ["nets"] + both(lambda r: r["nets"]),
        ["bits"] + both(lambda r: r["bits"]),
        ["end pins"] + both(lambda r: r["ends"]),
        ["repeaters"] + both(lambda r: sum(r["repeaters"].values())),
        ["repeaters per bit"] + both(lambda r: f"{r['per_bit']:.2f}"),
        ["repeater cells"] + both(size_list),
        ["repeater names"] + both(role_list),
        ["mean spacing (um)"] + both(lambda r: f"{r['mean_hop']:.1f}"),
        ["longest spacing (um)"] + both(lambda r: f"{r['longest_hop']:.1f}"),
        ["mean bit path (um)"] + both(lambda r: f"{r['mean_path']:.1f}"),
        ["longest bit path (um)"] + both(lambda r: f"{r['longest_path']:.1f}"),
    ]
    rows += [[f"{layer} (um)"] + both(lambda r, layer=layer: f"{r['wire'][layer]:.1f}") for layer in LAYERS]
    rows += [["wire total (um)"] + both(lambda r: f"{sum(r['wire'].values()):.1f}")]
    names = {"repeater_internal": "repeater internal (mW)", "repeater_switching": "repeater switching (mW)",
             "driver_internal": "driver internal (mW)", "driver_switching": "driver switching (mW)",
             "leakage": "leakage (mW)"}
    rows += [[text] + both(lambda r, item=item: f"{r['power'][item]:.{4 if item == 'leakage' else 3}f}")
             for item, text in names.items()]
    rows += [["internal and switching (mW)"] + both(
        lambda r: f"{sum(r['power'][item] for item in names if item != 'leakage'):.3f}")]
    print(rst_table(header, rows), file=out)

    rest = results["rest"]
    print(f"\nThe other {rest['cells']} standard cells of the top take {rest['internal']:.3f} mW internal and "
          f"{rest['switching']:.3f} mW switching power ({rest['internal'] + rest['switching']:.3f} mW), "
          f"leakage {rest['leakage']:.3f} mW. Macros are left out.\n", file=out)
    print("Spacing is the Manhattan distance between consecutive stages of a bit: the top pin, cell origins "
          "and the partition pin centre. The drivers of the first segment are the top pins, outside the "
          "power table. The drivers of the second segment are the west flops, whose internal power "
          "includes their clock pin.", file=out)
    left = first["open"] + second["open"]
    if left:
        print(f"\nBits without a buffer path to the next stage: {', '.join(left)}.", file=out)
    return out.getvalue()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--verilog", required=True, help="routed top netlist")
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--lef", required=True, help="abstract of the partition")
    parser.add_argument("--liberty", default=str(default_liberty()), help="standard cell Liberty")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--rst", help="write the table here instead of stdout")
    parser.add_argument("--csv", help="write the figures as CSV here")
    args = parser.parse_args()

    try:
        results = measure(args)
    except BusError as error:
        print(f"phasor_bus: {error}", file=sys.stderr)
        return 1

    sources = [args.def_file, args.verilog, args.power]
    text = write_rst(results, args.label, sources)
    if args.rst:
        Path(args.rst).write_text(text)
    else:
        sys.stdout.write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow([f"# Generated by scripts/phasor_bus.py from {', '.join(sources)}"])
            writer.writerow(["layout", "segment", "item", "detail", "value", "unit"])
            writer.writerows(flat_rows(results, args.label))
    return 0


if __name__ == "__main__":
    sys.exit(main())
