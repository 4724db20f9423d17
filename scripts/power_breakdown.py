#!/usr/bin/env python3
"""Power of sign-off runs by cell class, by module and for each memory."""

# Every leaf instance of power/instances.tsv goes to the first class below that matches its cell
# or its leaf name (the part after the last '.' or '/'):
#   macro             any cell outside sg13g2_: the SRAMs (RM_IHPSG13_*) and hardened partitions.
#                     A partition has no power in the table and counts with power_mw of its own
#                     sign-off report, as sign-off counts it.
#   clock gate        sg13g2_slgcp_*, sg13g2_lgcp_*
#   clock buffer      clkbuf_*, clkload*, cts*, *clk_balance* and the SRAM clock pin buffers *_clock<N>
#   fill and antenna  sg13g2_fill_*, sg13g2_decap_*, sg13g2_antennanp
#   spare             spare_*
#   tie               sg13g2_tiehi, sg13g2_tielo
#   sequential        flops and latches: sg13g2_*df*, sg13g2_dlh*, sg13g2_dll* (not sg13g2_dlygate*)
#   hold buffer       hold<N>
#   port buffer       input<N>, output<N>, scan_in_<N>_buffer
#   repair buffer     rebuffer<N>, split<N>, fanout<N>, load_slew<N>, max_cap<N>, max_length<N>,
#                     wire<N>, repeater<N>, and *_branch<N> on the partition pins
#   logic             the rest: synthesized gates (_<N>_ or named) and the flow's remap<N> cells
# The report's groups follow from the cell and the class: macro, clock (both clock classes),
# sequential (every other flop or latch, spare flops included) and combinational (all else).
#
# By module, a cell takes the scopes of its name, a generate scope (g_*[N], gen_*[N]) joined to
# the scope below it. A cell whose name has no scope goes to a bucket of its own: (flow: CLASS)
# for what the flow added, (flow: remap logic), (synthesis: unnamed) for the _<N>_ gates, and
# (TOP own) for the top module's named registers. With --trace an unnamed gate takes the module
# of the nearest named cell that it drives.

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

TOLERANCE_PCT = 0.5
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "workload_ns"]
GROUPS = ["clock", "sequential", "combinational", "macro"]

CLASSES = ["clock gate", "clock buffer", "sequential", "repair buffer", "hold buffer", "port buffer",
           "logic", "tie", "fill and antenna", "spare", "macro"]
FLOW_CLASSES = {"clock buffer", "repair buffer", "hold buffer", "port buffer", "fill and antenna", "spare"}

CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK_NAME = re.compile(r"(clkbuf_|clkload|cts).*|.*clk_balance\d*|.*_clock\d+")
FILL_CELL = re.compile(r"sg13g2_(fill|decap)_\d+|sg13g2_antennanp")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)")
HOLD_NAME = re.compile(r"hold\d+")
PORT_NAME = re.compile(r"(input|output)\d+|scan_in_\d+_buffer")
REPAIR_NAME = re.compile(r"(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|repeater)\d+|.*_branch\d+")
REMAP_NAME = re.compile(r"remap\d+")
UNNAMED = re.compile(r"_\d+_")
GENERATE_SCOPE = re.compile(r"(g|gen)_\w+\[\d+\]")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class PowerError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise PowerError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise PowerError(f"{where}: '{text}' is not finite")
    return value


def need(path):
    if not path.is_file():
        raise PowerError(f"missing {path}")
    return path


# Sign-off report

def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: {error}")
    figures = report.get("figures", {})
    values = {}
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise PowerError(f"{path}: no figure {name}")
        values[name] = float(figures[name])
    period = figures.get("period_clk_ns", figures.get("period_ns"))
    if not isinstance(period, (int, float)):
        raise PowerError(f"{path}: no figure period_clk_ns or period_ns")
    values["period_ns"] = float(period)
    slew = figures.get("clock_slew_ps")
    if not report.get("top"):
        raise PowerError(f"{path}: no top")
    return {"top": report["top"], "name": report.get("name", folder.name), "figures": values,
            "inputs": list(report.get("inputs", {})), "path": path,
            "clock_slew_ns": float(slew) / 1e3 if isinstance(slew, (int, float)) else 0.0}


def find_partition_reports(folder, report, extra):
    """Reports of the partitions that the run names among its inputs, by their top."""
    found = dict(extra)
    for name in report["inputs"]:
        if not name.endswith("/report.json"):
            continue
        relative = Path(name)
        candidates = [Path.cwd() / relative]
        if relative.parts[0] == "build":
            candidates.append(folder.parent.parent.joinpath(*relative.parts[1:]))
        for candidate in candidates:
            if candidate.is_file():
                partition = read_report(candidate.parent)
                found.setdefault(partition["top"], partition)
                break
        else:
            raise PowerError(f"{report['path']}: its input {name} is missing")
    return found


# Power table

def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
    rows = []
    with open(path, newline="") as handle:
        first = handle.readline()
        if first != header:
            raise PowerError(f"{path}:1: unexpected header {first.strip()!r}")
        for index, line in enumerate(handle, start=2):
            where = f"{path}:{index}"
            if not line.endswith("\n"):
                raise PowerError(f"{where}: line is cut off (no end of line)")
            fields = line[:-1].split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise PowerError(f"{where}: cannot parse {line.strip()!r}")
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            # The timer sums in single precision, so a total may differ from its parts by 1e-7.
            scale = abs(internal) + abs(switching) + abs(leakage)
            if abs(internal + switching + leakage - total) > 1e-6 * scale + 1e-18:
                raise PowerError(f"{where}: total {total} is not the sum of its parts")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        raise PowerError(f"{path}: no instances")

    # A table cut at a line boundary still parses, so its length is held to the layout.
    def_path = need(folder / "layout" / "final.def")
    components = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                components = int(match.group(1))
                break
    if components is None:
        raise PowerError(f"{def_path}: no COMPONENTS line")
    if components != len(rows):
        raise PowerError(f"{path}: {len(rows)} instances, but {def_path} has {components} components")
    return rows


def split_name(instance):
    """Hierarchy of an instance name: its scopes and its leaf, with generate scopes joined to the next."""
    parts = re.split(r"[./]", instance)
    scopes = []
    for part in parts[:-1]:
        if scopes and GENERATE_SCOPE.fullmatch(scopes[-1].split(".")[-1]):
            scopes[-1] += "." + part
        else:
            scopes.append(part)
    return scopes, parts[-1]


def classify(cell, leaf):
    if not cell.startswith("sg13g2_"):
        return "macro"
    if CLOCK_GATE.fullmatch(cell):
        return "clock gate"
    if CLOCK_NAME.fullmatch(leaf):
        return "clock buffer"
    if FILL_CELL.fullmatch(cell):
        return "fill and antenna"
    if leaf.startswith("spare_"):
        return "spare"
    if TIE_CELL.fullmatch(cell):
        return "tie"
    if SEQUENTIAL_CELL.fullmatch(cell):
        return "sequential"
    if HOLD_NAME.fullmatch(leaf):
        return "hold buffer"
    if PORT_NAME.fullmatch(leaf):
        return "port buffer"
    if REPAIR_NAME.fullmatch(leaf):
        return "repair buffer"
    return "logic"


def group_of(cell, kind):
    if kind == "macro":
        return "macro"
    if kind.startswith("clock"):
        return "clock"
    if SEQUENTIAL_CELL.fullmatch(cell):
        return "sequential"
    return "combinational"


def bucket_of(top, kind, leaf):
    """Module of a cell whose name has no hierarchy."""
    if kind in FLOW_CLASSES:
        return f"(flow: {kind})"
    if REMAP_NAME.fullmatch(leaf):
        return "(flow: remap logic)"
    if UNNAMED.fullmatch(leaf):
        return "(synthesis: unnamed)"
    return f"({top} own)"


# Liberty

LIBERTY_NAME = re.compile(r"[A-Za-z_][\w.]*")
LIBERTY_VALUE = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[^;\n}]*)')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = need(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    position = 0
    root = Group("file", [])
    stack = [root]

    def fail(message):
        line = text.count("\n", 0, position) + 1
        raise PowerError(f"{path}:{line}: {message}")

    while True:
        while position < len(text) and (text[position].isspace() or text[position] == ";"):
            position += 1
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                fail("unmatched '}'")
            stack.pop()
            position += 1
            continue
        match = LIBERTY_NAME.match(text, position)
        if not match:
            fail(f"cannot parse {text[position:position + 40]!r}")
        name = match.group(0)
        position = match.end()
        while position < len(text) and text[position] in " \t":
            position += 1
        if text.startswith(":", position):
            value = LIBERTY_VALUE.match(text, position + 1)
            position = value.end()
            stack[-1].attributes[name] = value.group(1).strip().strip('"')
        elif text.startswith("(", position):
            end = position + 1
            quoted = False
            while end < len(text) and (quoted or text[end] != ")"):
                if text[end] == '"':
                    quoted = not quoted
                end += 1
            if end >= len(text):
                fail(f"unclosed '(' after {name}")
            args = [arg.strip().strip('"') for arg in re.findall(r'"[^"]*"|[^,]+', text[position + 1:end])]
            position = end + 1
            after = re.compile(r"\s*").match(text, position).end()
            if text.startswith("{", after):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = after + 1
            else:
                stack[-1].attributes.setdefault(name, args)
        else:
            fail(f"expected ':' or '(' after {name}")
    if len(stack) != 1:
        fail("unclosed group at the end")
    return root


def liberty_cells(paths, wanted):
    """Liberty cell groups by name, for the wanted cells, from the files that hold them."""
    cells = {}
    for path in paths:
        text = need(path).read_text(errors="replace")
        if not any(re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)', text) for name in wanted):
            continue
        for library in parse_liberty(path).children("library"):
            for cell in library.children("cell"):
                if cell.args and cell.args[0] in wanted:
                    cells[cell.args[0]] = (cell, path)
    return cells


def power_libraries(folder):
    """The Liberty files that the power run read, from its script."""
    path = need(folder / "power" / "power.tcl")
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]", path.read_text())
    if not match:
        raise PowerError(f"{path}: no 'set ::so::libs [list ...]' line")
    return [Path(name) for name in re.findall(r'"([^"]*)"', match.group(1))]


def evaluate_when(expression, values, where):
    """Value of a Liberty 'when' condition with every pin in it given."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|^()'*+]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise PowerError(f"{where}: cannot parse when '{expression}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            if token not in values:
                raise PowerError(f"{where}: when '{expression}' depends on {token}")
            value = values[token]
        else:
            raise PowerError(f"{where}: cannot parse when '{expression}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() in ("&", "*") or (peek() and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = both()
            value = (value != other) if operator == "^" else (value or other)
        return value

    result = either()
    if position != len(tokens):
        raise PowerError(f"{where}: cannot parse when '{expression}'")
    return result


def table_energy(group, slew_ns, where, notes):
    """Energy of a rise_power or fall_power table, at the point nearest the run's slew."""
    values = group.attributes.get("values")
    if values is None:
        raise PowerError(f"{where}: {group.kind} has no values")
    points = [number(text, where) for text in ",".join(values).split(",")]
    index = group.attributes.get("index_1")
    if len(points) == 1:
        return points[0]
    if index is None:
        raise PowerError(f"{where}: {group.kind} has {len(points)} values and no index_1")
    slews = [number(text, where) for text in ",".join(index).split(",")]
    nearest = min(range(len(slews)), key=lambda position: abs(slews[position] - slew_ns))
    if len(points) != len(slews):
        nearest *= len(points) // len(slews)
    notes.append(f"{where}: {group.kind} is a table; the point at {slews[nearest]} ns is taken")
    return points[nearest]


def access_energies(cell, path, slew_ns, notes):
    """Energy per read and per write of each port from the clock pin's internal power, in pJ."""
    pins = {pin.args[0]: pin for pin in cell.children("pin") if pin.args}
    for bus in cell.children("bus"):
        pins.update({pin.args[0]: pin for pin in bus.children("pin") if pin.args})
    ports = sorted(name[:-3] for name in pins if name.endswith("MEN") and name[:-3] + "CLK" in pins)
    if not ports:
        raise PowerError(f"{path}: cell {cell.args[0]} has no <port>MEN and <port>CLK pins "
                         f"(a partition needs its own sign-off report, see --partition)")
    states = {"read": (1, 1, 0), "write": (1, 0, 1), "read and write": (1, 1, 1)}
    energies = {}
    for port in ports:
        clock = pins[port + "CLK"]
        where = f"{path}: {cell.args[0]}/{port}CLK"
        for state, (enable, read, write) in states.items():
            values = {port + "MEN": bool(enable), port + "REN": bool(read), port + "WEN": bool(write)}
            matched = [group for group in clock.children("internal_power")
                       if "when" in group.attributes and evaluate_when(group.attributes["when"], values, where)]
            if len(matched) != 1:
                raise PowerError(f"{where}: {len(matched)} internal_power groups hold for a {state}")
            energy = 0.0
            for kind in ("rise_power", "fall_power"):
                for table in matched[0].children(kind):
                    energy += table_energy(table, slew_ns, where, notes)
            energies[(port, state)] = energy
    return ports, energies


# Activity

def read_activity(folder, names):
    """Toggle rate (per s) and duty of the wanted pins, from the activity the power run read."""
    path = need(folder / "activity" / "activity.tcl")
    found = {}
    with open(path) as handle:
        for index, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise PowerError(f"{path}:{index}: cannot parse {line.strip()[:80]!r}")
            name = match.group(1).replace("\\", "")
            if name in names:
                where = f"{path}:{index}"
                found[name] = (number(match.group(2), where), number(match.group(3), where))
    missing = sorted(names - found.keys())
    if missing:
        raise PowerError(f"{path}: no activity for {', '.join(missing[:4])}")
    return found


def read_netlist(folder, cells=None):
    """Instances of the flat netlist as {name: (cell, {pin: [nets]})}, for the given cells or all."""
    path = need(folder / "layout" / "final.v")
    text = path.read_text()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "wire", "input", "output", "inout", "assign") or (cells and cell not in cells):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            nets = nets.strip().strip("{}")
            pins[pin] = [net.strip().lstrip("\\").strip() for net in nets.split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise PowerError(f"{path}: no instances found")
    return instances


def joint_duty(literals, nets, activity, where):
    """Share of time that every (pin, level) holds. Pins on one net are one signal; constant
    nets are read as their level. Where two varying signals remain, the smallest share is an
    upper bound, and the result is marked so."""
    signals = {}
    for pin, level in literals:
        net = nets[pin]
        if net in signals and signals[net][1] != level:
            return 0.0, False
        signals[net] = (pin, level)
    shares = []
    for pin, level in signals.values():
        toggles, duty = activity[pin]
        if toggles == 0:
            if (duty >= 0.5) != bool(level):
                return 0.0, False
            continue
        shares.append(duty if level else 1.0 - duty)
    if not shares:
        return 1.0, False
    if len(shares) == 1:
        return shares[0], False
    return min(shares), True


def measured_accesses(folder, memories, ports_of, cycles):
    """Reads, writes and both-at-once cycles of each memory, from the enable pins' duty."""
    netlist = read_netlist(folder, {memory["cell"] for memory in memories})
    wanted = set()
    for memory in memories:
        for port in ports_of[memory["cell"]]:
            wanted |= {f"{memory['instance'].replace('/', '.')}.{port}{pin}" for pin in ("MEN", "REN", "WEN")}
    activity = read_activity(folder, wanted)
    counts = {}
    for memory in memories:
        instance = memory["instance"]
        if instance not in netlist:
            raise PowerError(f"{folder}/layout/final.v: no instance {instance}")
        connections = netlist[instance][1]
        key = instance.replace("/", ".")
        pin_activity, nets = {}, {}
        for port in ports_of[memory["cell"]]:
            for pin in ("MEN", "REN", "WEN"):
                name = port + pin
                if name not in connections or len(connections[name]) != 1:
                    raise PowerError(f"{folder}/layout/final.v: {instance}/{name} is not on one net")
                nets[name] = connections[name][0]
                pin_activity[name] = activity[f"{key}.{name}"]
        result = {"bound": False}
        for port in ports_of[memory["cell"]]:
            for state, (read, write) in {"read": (1, 0), "write": (0, 1), "read and write": (1, 1)}.items():
                literals = [(port + "MEN", 1), (port + "REN", read), (port + "WEN", write)]
                share, bound = joint_duty(literals, nets, pin_activity, instance)
                result[(port, state)] = share * cycles
                result["bound"] |= bound
        counts[instance] = result
    return counts


def read_access_file(path):
    counts = {}
    with open(need(path), newline="") as handle:
        lines = list(enumerate(csv.reader(handle), start=1))
    lines = [(index, fields) for index, fields in lines if fields and not fields[0].startswith("#")]
    if not lines or [field.strip() for field in lines[0][1]] != ["instance", "reads", "writes"]:
        raise PowerError(f"{path}: the first line must be instance,reads,writes")
    for index, fields in lines[1:]:
        if len(fields) != 3:
            raise PowerError(f"{path}:{index}: cannot parse {','.join(fields)!r}")
        where = f"{path}:{index}"
        counts[fields[0].strip()] = {"reads": number(fields[1], where), "writes": number(fields[2], where)}
    return counts


# Netlist trace

def output_pins(libraries, cells):
    """Output pins of every cell used, from the Liberty files of the power run."""
    outputs = {}
    for name, (cell, _) in liberty_cells(libraries, cells).items():
        pins = list(cell.children("pin"))
        for bus in cell.children("bus"):
            pins += bus.children("pin")
            if bus.attributes.get("direction") == "output" and bus.args:
                outputs.setdefault(name, set()).add(bus.args[0])
        outputs.setdefault(name, set()).update(
            pin.args[0] for pin in pins if pin.args and pin.attributes.get("direction") == "output")
    missing = cells - outputs.keys()
    if missing:
        raise PowerError(f"no Liberty cell for {', '.join(sorted(missing)[:4])}")
    return outputs


def trace_unnamed(folder, rows, libraries):
    """Give each unnamed synthesized gate the module of the nearest named cell that it drives."""
    netlist = read_netlist(folder)
    outputs = output_pins(libraries, {cell for cell, _ in netlist.values()})
    driver = {}
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    driver[net] = name
    by_name = {row["instance"]: row for row in rows}
    missing = [name for name in netlist if name not in by_name]
    if missing:
        raise PowerError(f"{folder}/layout/final.v: {missing[0]} is not in instances.tsv")

    # Breadth first from every named cell back through its drivers, so the nearest sink wins.
    # Flow-added buffers pass the module on and keep their own bucket. A partition's pins are
    # no sink, because the gates that drive them belong to this level.
    queue = deque()
    labels = {}
    for row in rows:
        named = row["scopes"] is not None or row["bucket"].endswith(" own)")
        if named and not row["kind"].startswith("clock") and "partition" not in row:
            queue.append((row["instance"], (row["scopes"], row["bucket"])))
            labels[row["instance"]] = (row["scopes"], row["bucket"])
    passing = {"repair buffer", "hold buffer", "port buffer"}
    while queue:
        name, label = queue.popleft()
        if name not in netlist:
            continue
        cell, pins = netlist[name]
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                continue
            for net in nets:
                source = driver.get(net)
                if source is None or source in labels:
                    continue
                row = by_name[source]
                if row["bucket"] == "(synthesis: unnamed)" or row["bucket"] == "(flow: remap logic)" \
                        or row["kind"] in passing:
                    labels[source] = label
                    queue.append((source, label))
    traced = 0
    for row in rows:
        if row["bucket"] == "(synthesis: unnamed)" and row["instance"] in labels:
            row["scopes"], row["bucket"] = labels[row["instance"]]
            traced += 1
    return traced


# One level

def load_level(folder, partitions, options):
    report = read_report(folder)
    figures = report["figures"]
    rows = read_instances(folder)
    partition_reports = find_partition_reports(folder, report, partitions)
    notes = []

    for row in rows:
        scopes, leaf = split_name(row["instance"])
        row["kind"] = classify(row["cell"], leaf)
        row["group"] = group_of(row["cell"], row["kind"])
        row["scopes"] = scopes if scopes else None
        row["bucket"] = None if scopes else bucket_of(report["top"], row["kind"], leaf)
        if row["kind"] == "macro" and row["cell"] in partition_reports:
            partition = partition_reports[row["cell"]]["figures"]
            if row["total"] != 0.0:
                raise PowerError(f"{folder}: partition {row['instance']} has power of its own in the table")
            row["partition"] = partition_reports[row["cell"]]["name"]
            row["internal"] = partition["internal_power_mw"] * 1e-3
            row["switching"] = partition["switching_power_mw"] * 1e-3
            row["leakage"] = partition["leakage_power_mw"] * 1e-3
            row["total"] = partition["power_mw"] * 1e-3
            if row["scopes"] is None:
                row["scopes"], row["bucket"] = [row["instance"]], None

    libraries = power_libraries(folder)
    if options.trace:
        traced = trace_unnamed(folder, rows, libraries)
        notes.append(f"{traced} unnamed synthesized gates take the module of the nearest named cell they drive")

    memories = [row for row in rows if row["kind"] == "macro" and "partition" not in row]
    slew_ns = options.slew if options.slew is not None else report.get("clock_slew_ns", 0.0)
    cells = liberty_cells(libraries, {memory["cell"] for memory in memories})
    ports_of, energies = {}, {}
    for name in sorted({memory["cell"] for memory in memories}):
        if name not in cells:
            raise PowerError(f"{folder}: no Liberty among the power run's files holds {name}")
        cell, path = cells[name]
        ports_of[name], energies[name] = access_energies(cell, path, slew_ns, notes)
        per_port = {(energies[name][(port, "read")], energies[name][(port, "write")],
                     energies[name][(port, "read and write")]) for port in ports_of[name]}
        if len(per_port) == 1:
            read, write, both = per_port.pop()
            notes.append(f"{name} ({path.name}): {read:.4f} pJ per read, {write:.4f} pJ per write, "
                         f"{both:.4f} pJ per read and write, on each port "
                         f"({', '.join(port + 'CLK' for port in ports_of[name])})")
        else:
            notes.append(f"{name} ({path.name}): " + ", ".join(
                f"{port}CLK {energies[name][(port, 'read')]:.4f} pJ per read, "
                f"{energies[name][(port, 'write')]:.4f} pJ per write" for port in ports_of[name]))

    cycles = figures["workload_ns"] / figures["period_ns"]
    counted = {}
    if options.activity:
        counted = measured_accesses(folder, memories, ports_of, cycles)
    return {"folder": folder, "report": report, "rows": rows, "memories": memories,
            "ports": ports_of, "energies": energies, "cycles": cycles, "counted": counted,
            "notes": [f"{folder.name}: {note}" for note in notes]}


def milliwatts(rows):
    return {
        "cells": len(rows),
        "internal": sum(row["internal"] for row in rows) * 1e3,
        "switching": sum(row["switching"] for row in rows) * 1e3,
        "leakage": sum(row["leakage"] for row in rows) * 1e3,
        "total": sum(row["total"] for row in rows) * 1e3,
    }


def short_cell(cell):
    match = re.fullmatch(r"RM_IHPSG13_\w+?_(\d+x\d+)_\w+", cell)
    return match.group(1) if match else cell


def module_key(row, depth, fold):
    if "partition" in row:
        return row["instance"]
    if row["bucket"]:
        return row["bucket"]
    scopes = row["scopes"]
    key = ".".join(scopes[:depth]) + (" (own)" if len(scopes) < depth else "")
    return re.sub(r"\[\d+\]", "[*]", key) if fold else key


# Tables

def render(headers, rows, title):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            text.append(str(cell).ljust(width) if index == 0 else str(cell).rjust(width))
        return "  ".join(text).rstrip()

    return [title, "-" * len(title), "", rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def power_columns(sums, whole):
    share = 100.0 * sums["total"] / whole if whole else 0.0
    return [sums["cells"], f"{sums['internal']:.3f}", f"{sums['switching']:.3f}",
            f"{sums['leakage']:.4f}", f"{sums['total']:.3f}", f"{share:.1f}"]


def build_tables(level, options, accesses):
    report = level["report"]
    figures = report["figures"]
    rows = level["rows"]
    name = level["folder"].name
    whole = figures["power_mw"]
    tables, records, failures = [], [], []
    power_headers = ["cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]

    def record(table, key, sums=None, **extra):
        entry = {"level": name, "table": table, "name": key}
        if sums:
            entry.update({"cells": sums["cells"], "internal_mw": sums["internal"],
                          "switching_mw": sums["switching"], "leakage_mw": sums["leakage"],
                          "total_mw": sums["total"]})
        entry.update(extra)
        records.append(entry)

    # By class
    by_class = defaultdict(list)
    for row in rows:
        by_class[row["kind"]].append(row)
    lines = []
    for kind in CLASSES:
        if kind == "macro":
            for memory in sorted(by_class[kind], key=lambda row: row["instance"]):
                sums = milliwatts([memory])
                label = f"macro {memory['instance']} ({memory.get('partition', short_cell(memory['cell']))})"
                lines.append([label, "macro"] + power_columns(sums, whole))
                record("class", label, sums, group="macro")
            continue
        sums = milliwatts(by_class[kind])
        group = "/".join(sorted({row["group"] for row in by_class[kind]}, key=GROUPS.index)) or "-"
        lines.append([kind, group] + power_columns(sums, whole))
        record("class", kind, sums, group=group)
    total = milliwatts(rows)
    lines.append(["all", ""] + power_columns(total, whole))
    tables.append(render(["class", "group"] + power_headers, lines, f"{name}: power by class"))

    # Against the report
    lines = []
    by_group = defaultdict(list)
    for row in rows:
        by_group[row["group"]].append(row)
    own = [row for row in rows if "partition" not in row]
    # A run of the power check alone (--only) leaves the partitions out of power_mw and
    # macro_power_mw; they are then shown but not counted against the report.
    own_total = milliwatts(own)["total"]
    partitions_out = (len(own) < len(rows) and abs(own_total - whole) <= TOLERANCE_PCT / 100.0 * abs(whole)
                      and abs(total["total"] - whole) > TOLERANCE_PCT / 100.0 * abs(whole))
    counted = own if partitions_out else rows
    if partitions_out:
        level["notes"].append(f"{name}: power_mw and macro_power_mw of report.json leave the partitions out, as in a "
                     f"run of the power check alone; the partitions are shown but not counted against them")
    counted_ids = {id(row) for row in counted}
    checks = [(f"{group}_power_mw", milliwatts([row for row in by_group[group] if id(row) in counted_ids])["total"])
              for group in GROUPS]
    checks += [(f"{part}_power_mw", milliwatts(own)[part]) for part in ("internal", "switching", "leakage")]
    checks.append(("power_mw", milliwatts(counted)["total"]))
    for figure, summed in checks:
        reported = figures[figure]
        difference = summed - reported
        lines.append([figure, f"{reported:.4f}", f"{summed:.4f}", f"{difference:+.6f}"])
        record("report", figure, reference_mw=reported, total_mw=summed, difference_mw=difference)
    tables.append(render(["figure", "report mW", "summed mW", "difference mW"], lines,
                         f"{name}: classes against report.json (internal, switching, leakage without partitions)"))
    if abs(milliwatts(counted)["total"] - whole) > TOLERANCE_PCT / 100.0 * abs(whole):
        failures.append(f"{name}: the classes add up to {total['total']:.4f} mW, "
                        f"report.json has power_mw {whole:.4f} mW (over {TOLERANCE_PCT} %)")

    # Logic
    logic = figures["power_mw"] - figures["macro_power_mw"]
    tables.append(render(["figure", "mW"], [["power_mw", f"{figures['power_mw']:.3f}"],
                                             ["macro_power_mw", f"{figures['macro_power_mw']:.3f}"],
                                             ["logic (power less macros)", f"{logic:.3f}"]],
                         f"{name}: logic power"))
    record("logic", "power_mw - macro_power_mw", total_mw=logic, reference_mw=figures["power_mw"])

    # By module
    for depth in (1, 2):
        modules = defaultdict(list)
        for row in rows:
            modules[module_key(row, depth, options.fold)].append(row)
        ranked = sorted(modules.items(), key=lambda item: -milliwatts(item[1])["total"])
        lines = []
        for key, members in ranked:
            sums = milliwatts(members)
            macro = milliwatts([row for row in members if row["kind"] == "macro"])["total"]
            record(f"module{depth}", key, sums, macro_mw=macro)
            if len(lines) < options.top:
                lines.append([key] + power_columns(sums, whole) + [f"{macro:.3f}"])
        shown = min(options.top, len(ranked))
        tables.append(render(["module"] + power_headers + ["macro mW"], lines,
                             f"{name}: top {shown} of {len(ranked)} modules, {depth} level{'s' if depth > 1 else ''}"))

    # Memories
    if level["memories"]:
        lines = []
        workload = figures["workload_ns"]
        for memory in sorted(level["memories"], key=lambda row: row["instance"]):
            cell = memory["cell"]
            ports = level["ports"][cell]
            energy = level["energies"][cell]
            read = sum(energy[(port, "read")] for port in ports) / len(ports)
            write = sum(energy[(port, "write")] for port in ports) / len(ports)
            signoff = memory["total"] * 1e3
            reads = writes = both = None
            access = None
            counted = level["counted"].get(memory["instance"])
            if counted:
                reads = sum(counted[(port, "read")] for port in ports)
                writes = sum(counted[(port, "write")] for port in ports)
                both = sum(counted[(port, "read and write")] for port in ports)
                picojoules = sum(counted[(port, state)] * energy[(port, state)]
                                 for port in ports for state in ("read", "write", "read and write"))
                access = picojoules / workload
            elif memory["instance"] in accesses:
                reads = accesses[memory["instance"]]["reads"]
                writes = accesses[memory["instance"]]["writes"]
                access = (reads * read + writes * write) / workload
                accesses[memory["instance"]]["used"] = True
            cells = [memory["instance"], short_cell(cell),
                     f"{signoff:.3f}", f"{read:.2f}", f"{write:.2f}"]
            if reads is None:
                cells += ["", "", ""]
            else:
                cells += [f"{reads:.0f}", f"{writes:.0f}", f"{access:.3f}"]
                if counted and counted["bound"]:
                    cells[-1] += " (bound)"
                if both:
                    cells[-3] += f" (+{both:.0f} both)"
            lines.append(cells)
            record("memory", memory["instance"], milliwatts([memory]), cell=cell, read_pj=read,
                   write_pj=write, reads=reads, writes=writes, access_mw=access)
        source = "activity" if options.activity else "accesses file" if accesses else "no accesses given"
        tables.append(render(["instance", "size", "sign-off mW", "read pJ", "write pJ", "reads", "writes",
                              "accesses mW"], lines,
                             f"{name}: memories over {workload:.1f} ns, {level['cycles']:.1f} cycles ({source})"))
    return tables, records, failures


def write_csv(path, records, sources):
    columns = ["level", "table", "name", "group", "cell", "cells", "internal_mw", "switching_mw",
               "leakage_mw", "total_mw", "macro_mw", "reference_mw", "difference_mw", "read_pj",
               "write_pj", "reads", "writes", "access_mw"]
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/power_breakdown.py from {', '.join(sources)}\n")
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="raise")
        writer.writeheader()
        for entry in records:
            writer.writerow({key: (f"{value:.6g}" if isinstance(value, float) else value)
                             for key, value in entry.items() if value is not None})


def write_rst(path, tables, sources):
    with open(path, "w") as handle:
        handle.write(f".. generated by scripts/power_breakdown.py from {', '.join(sources)}\n\n")
        for lines in tables:
            handle.write("\n".join(lines) + "\n")


def write_accesses(path, levels):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/power_breakdown.py --activity from "
                     f"{', '.join(str(level['folder']) for level in levels)}\n")
        handle.write("instance,reads,writes\n")
        for level in levels:
            for instance, counted in sorted(level["counted"].items()):
                ports = level["ports"][next(row["cell"] for row in level["memories"] if row["instance"] == instance)]
                reads = sum(counted[(port, "read")] for port in ports)
                writes = sum(counted[(port, "write")] for port in ports)
                handle.write(f"{instance},{reads:.1f},{writes:.1f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folder (build/signoff/NAME)")
    parser.add_argument("--out", type=Path, help="CSV of every table")
    parser.add_argument("--rst", type=Path, help="reStructuredText tables")
    parser.add_argument("--top", type=int, default=25, help="modules shown per table")
    parser.add_argument("--fold", action="store_true", help="sum the indices of arrays and generate loops")
    parser.add_argument("--trace", action="store_true",
                        help="give unnamed synthesized gates the module they drive (layout/final.v)")
    parser.add_argument("--partition", action="append", default=[], metavar="FOLDER",
                        help="sign-off folder of a partition, if the top's report does not lead to it")
    parser.add_argument("--slew", type=float, help="clock slew in ns at which a Liberty energy table is read (default the report's clock_slew_ps)")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--accesses", type=Path, help="CSV instance,reads,writes over the workload")
    source.add_argument("--activity", action="store_true",
                        help="count the accesses from the enable pins' duty in the power run's activity")
    parser.add_argument("--write-accesses", type=Path, help="write the counted accesses as an --accesses file")
    options = parser.parse_args()

    try:
        if options.write_accesses and not options.activity:
            raise PowerError("--write-accesses needs --activity")
        partitions = {}
        for folder in options.partition:
            report = read_report(Path(folder))
            partitions[report["top"]] = report
        accesses = read_access_file(options.accesses) if options.accesses else {}

        levels = [load_level(folder, partitions, options) for folder in options.folders]
        tables, records, failures = [], [], []
        for level in levels:
            level_tables, level_records, level_failures = build_tables(level, options, accesses)
            tables += level_tables
            records += level_records
            failures += level_failures
        unused = [name for name, entry in accesses.items() if not entry.get("used")]
        if unused:
            raise PowerError(f"{options.accesses}: no memory {unused[0]} in the runs given")

        lines = [[level["folder"].name, level["report"]["top"],
                  f"{level['report']['figures']['power_mw']:.3f}",
                  f"{level['report']['figures']['macro_power_mw']:.3f}",
                  f"{level['report']['figures']['power_mw'] - level['report']['figures']['macro_power_mw']:.3f}"]
                 for level in levels]
        tables.append(render(["run", "top", "power mW", "macro mW", "logic mW"], lines, "Logic power by level"))

        for lines in tables:
            print("\n".join(lines))
        for level in levels:
            for note in level["notes"]:
                print(f"note: {note}")
        sources = [str(folder) for folder in options.folders]
        if options.out:
            write_csv(options.out, records, sources)
        if options.rst:
            write_rst(options.rst, tables, sources)
        if options.write_accesses:
            write_accesses(options.write_accesses, levels)
        if failures:
            for failure in failures:
                print(f"power_breakdown.py: {failure}", file=sys.stderr)
            return 1
    except PowerError as error:
        print(f"power_breakdown.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
