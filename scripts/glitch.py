"""Crosstalk glitch bound on the nets that no timing check sees, at both levels, on the extraction with fill."""

import argparse
import csv
import heapq
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

LEVELS = ("pdc_chan", "pdc_top")
SLOW_CORNER = "slow_1p08V_125C"
FAST_CORNER = "fast_1p32V_m40C"
SRAMS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist")
SLOW_SUPPLY = 1.08
FAST_SUPPLY = 1.32
# The kit's Liberty carries no noise tables, so a quarter of the supply is taken as the cells' noise tolerance.
THRESHOLD = 0.25
CLASSES = ("clock", "reset", "synchronizer", "clock gate enable", "memory control", "scan_en", "test_mode")
SESSION = ["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", "scripts/glitch.tcl"]

# Wrapper instances of the two-flop synchronizers (pdc_reset_sync, pdc_sync_2ff)
SYNCHRONIZER = re.compile(r"(^|[/.])u_\w*sync[/.]")
# Cells that pass their one input straight on, through which the scan_en and test_mode trees are followed
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")


class Stop(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Stop(f"missing input {path}")
    return path


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


# Liberty
LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^)]*)\)\s*\{
    | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?:(?P<quoted>"[^"]*")\s*;?|(?P<value>[^;\n]*?)\s*[;\n])
    | (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>(?:[^()"]|"[^"]*")*)\)\s*;?
    | (?P<end>\})\s*;?
    )""", re.VERBOSE)


def read_liberty(path):
    """Parses a Liberty file into nested groups of (kind, name, attributes, children)."""
    with open(need(path)) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.DOTALL).replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        found = LIBERTY_TOKEN.match(source, position)
        if not found:
            if source[position:].strip():
                line = source.count("\n", 0, position) + 1
                raise Stop(f"unparsed Liberty at {path}:{line}: {source[position:position + 60].strip()!r}")
            break
        position = found.end()
        if found["group"]:
            group = (found["group"], found["group_args"].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif found["simple"]:
            stack[-1][2][found["simple"]] = (found["quoted"] or found["value"]).strip('"')
        elif found["complex"]:
            stack[-1][2][found["complex"]] = found["complex_args"]
        elif len(stack) > 1:
            stack.pop()
        else:
            raise Stop(f"unbalanced braces in {path}")
    if len(stack) != 1:
        raise Stop(f"{path} ends inside a group")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Stop(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.bus_pins = set()
        self.clears = set()
        self.sequential = False
        self.register = None
        self.gating = False
        self.enable_pins = set()
        self.resistance = {}
        self.tables = {}


def library_cells(path):
    """Cells of one Liberty file with what the check needs of them."""
    library = read_liberty(path)
    attributes = library[2]
    if attributes.get("capacitive_load_unit", "").replace(" ", "").lower() != "1,pf" or attributes.get("time_unit") != "1ns":
        raise Stop(f"{path}: units {attributes.get('capacitive_load_unit')} and {attributes.get('time_unit')}, "
                   "not 1 pf and 1 ns")
    templates = {group[1]: group for group in library[3] if group[0] == "lu_table_template"}
    cells = {}
    for group in library[3]:
        if group[0] != "cell":
            continue
        cell = Cell(group[1])
        cells[cell.name] = cell
        cell.gating = "clock_gating_integrated_cell" in group[2]
        pins = []
        for child in group[3]:
            if child[0] == "pin":
                pins.append(child)
            elif child[0] == "bus":
                for member in child[3]:
                    if member[0] == "pin":
                        pins.append(member)
                        cell.bus_pins.add(member[1])
            elif child[0] in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell.sequential = True
                if child[0] == "ff":
                    cell.register = {"states": [state.strip() for state in child[1].split(",")],
                                     "clocked_on": child[2].get("clocked_on", ""),
                                     "next_state": child[2].get("next_state", ""),
                                     "clear": child[2].get("clear"), "preset": child[2].get("preset")}
                for key in ("clear", "preset"):
                    cell.clears.update(re.findall(r"[A-Za-z_]\w*", child[2].get(key, "")))
        for pin in pins:
            names = [pin[1]]
            found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin[1])
            if found:
                low, high = sorted((int(found[2]), int(found[3])))
                names = [f"{found[1]}[{index}]" for index in range(low, high + 1)]
                cell.bus_pins.update(names)
            for name in names:
                cell.pins.setdefault(name, {}).update(pin[2])
                if pin[2].get("clock_gate_enable_pin") == "true" or pin[2].get("clock_gate_test_pin") == "true":
                    cell.enable_pins.add(name)
                cell.tables.setdefault(name, []).extend((timing, templates) for timing in pin[3] if timing[0] == "timing")
    return cells


def holding_resistance(cell, pin, path):
    """Largest slope against load of the pin's delays at the fastest input, divided by ln 2, in ohms.

    A held output sees its input settled, as after the fastest edge of the table, and a slower input
    only adds the time the input takes to turn the output stage on."""
    slopes = []
    for timing, templates in cell.tables.get(pin, []):
        kind = timing[2].get("timing_type", "combinational")
        if re.match(r"(setup|hold|recovery|removal|skew|nochange|min_pulse|minimum)", kind):
            continue
        for table_group in timing[3]:
            if table_group[0] not in ("cell_rise", "cell_fall"):
                continue
            values = table_group[2]
            template = templates.get(table_group[1])
            template_values = template[2] if template else {}
            first = numbers(values.get("index_1", template_values.get("index_1", "")))
            second = numbers(values.get("index_2", template_values.get("index_2", "")))
            variable = template_values.get("variable_1", "")
            table_values = numbers(values.get("values", ""))
            if variable == "total_output_net_capacitance":
                first, second = second, first
                rows = [[table_values[j * len(second) + i] for j in range(len(first))] for i in range(len(second))]
            else:
                rows = [table_values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
            if not second or len(table_values) != len(first) * len(second):
                raise Stop(f"{path}: {cell.name}/{pin} {table_group[0]} table does not match its indices")
            row = rows[first.index(min(first))]
            slopes += [(row[k + 1] - row[k]) / (second[k + 1] - second[k]) for k in range(len(second) - 1)]
    if not slopes:
        return None
    return max(slopes) / math.log(2) * 1000.0


# Extraction
class Extraction:
    """Connections and totals of every net of a SPEF, with the place of each net's block for a second read."""

    def __init__(self, path):
        self.path = need(path)
        self.names = {}
        self.nets = {}
        self.owner = {}
        self.scale = None
        section = None
        current = None
        with open(path, "rb") as text:
            offset = 0
            for raw in text:
                line = raw.decode()
                start = offset
                offset += len(raw)
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    if len(fields) != 3 or fields[2] != "PF":
                        raise Stop(f"{path}: unparsed capacitance unit {line.strip()}")
                    self.scale = float(fields[1])
                elif line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                    raise Stop(f"{path}: resistance unit {line.strip()}, not 1 OHM")
                elif line.startswith("*D_NET"):
                    fields = line.split()
                    name = self.name(fields[1])
                    current = {"key": fields[1], "total": float(fields[2]), "start": start, "pins": []}
                    self.nets[name] = current
                    section = "*D_NET"
                elif line.startswith("*END"):
                    current["end"] = offset
                    current = None
                    section = None
                elif line.startswith("*CONN"):
                    section = "*CONN"
                elif section == "*CONN" and line.startswith(("*P ", "*I ")):
                    fields = line.split()
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    node = fields[1]
                    pin = {"node": node, "port": fields[0] == "*P", "direction": fields[2], "cell": cell}
                    if pin["port"]:
                        pin["instance"], pin["pin"] = None, self.name(node)
                    else:
                        instance, _, pin_name = node.rpartition(":")
                        pin["instance"], pin["pin"] = self.name(instance), pin_name
                    current["pins"].append(pin)
                    self.owner[node] = current["key"]
                elif re.match(r"\*[A-Z_]+\s*$", line):
                    section = line.strip()
                elif section == "*NAME_MAP" and line.startswith("*"):
                    key, name = line.split(None, 1)
                    self.names[key] = name.strip().replace("\\", "")
        if self.scale is None:
            raise Stop(f"{path} gives no capacitance unit")
        if not self.nets:
            raise Stop(f"{path} holds no net")
        self.by_key = {net["key"]: name for name, net in self.nets.items()}

    def name(self, key):
        return self.names.get(key, key).replace("\\", "")

    def net_of(self, node):
        """Net of a node: a port or instance pin of some net's connections, or an inner node of a net."""
        if node in self.owner:
            return self.by_key[self.owner[node]]
        key = node.rpartition(":")[0] if ":" in node else node
        if key in self.by_key:
            return self.by_key[key]
        raise Stop(f"{self.path}: node {node} belongs to no net")

    def network(self, name):
        """Ground and coupling capacitances (pF, scaled by the unit) and resistances of one net."""
        net = self.nets[name]
        ground, coupling, resistors = {}, [], []
        with open(self.path, "rb") as text:
            text.seek(net["start"])
            block = text.read(net["end"] - net["start"]).decode().splitlines()
        section = None
        for line in block[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END", "*INDUC"):
                section = fields[0]
            elif section == "*CONN" and fields[0] in ("*P", "*I"):
                continue
            elif section == "*CAP" and len(fields) == 3:
                ground[fields[1]] = ground.get(fields[1], 0.0) + float(fields[2]) * self.scale
            elif section == "*CAP" and len(fields) == 4:
                coupling.append((fields[1], fields[2], float(fields[3]) * self.scale))
            elif section == "*RES" and len(fields) == 4:
                resistors.append((fields[1], fields[2], float(fields[3])))
            else:
                raise Stop(f"unparsed line in {self.path}, net {name}: {line.strip()}")
        return ground, coupling, resistors


def path_resistance(resistors, sources):
    """Least resistance from the driver to every node of a net, which bounds the driving-point resistance."""
    graph = {}
    for first, second, ohms in resistors:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    distance = {source: 0.0 for source in sources}
    queue = [(0.0, source) for source in sources]
    while queue:
        value, node = heapq.heappop(queue)
        if value > distance.get(node, math.inf):
            continue
        for other, ohms in graph.get(node, []):
            if value + ohms < distance.get(other, math.inf):
                distance[other] = value + ohms
                heapq.heappush(queue, (value + ohms, other))
    return distance, set(graph)


def read_session(path, problems):
    """Clock nets, constant nets, load counts and the fastest slew of every driven net, from scripts/glitch.tcl."""
    session = {"clocks": set(), "constants": {}, "slews": {}, "loads": {}}
    count = None
    seen = 0
    number = r"-?\d+(\.\d+)?(e-?\d+)?"
    with open(need(path)) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                continue
            if fields[0] == "clock" and len(fields) == 2:
                session["clocks"].add(fields[1].replace("\\", ""))
            elif fields[0] == "driver" and len(fields) == 8 and fields[7] in ("0", "1", "X") and \
                    fields[4].isdigit() and all(re.fullmatch(number, value) for value in fields[5:7]):
                net = fields[1].replace("\\", "")
                slew = min(float(fields[5]), float(fields[6]))
                session["slews"][net] = min(slew, session["slews"].get(net, math.inf))
                session["loads"][net] = int(fields[4])
                if fields[7] != "X":
                    session["constants"][net] = fields[7]
                seen += 1
            elif fields[0] == "drivers" and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
            else:
                problems.append(f"unparsed line in {path}: {line.strip()}")
    if count is None or count != seen:
        raise Stop(f"{path} is incomplete ({count} drivers announced, {seen} read)")
    return session


def tie_resistance(work, cell, pulls_up):
    """Chord resistance of a tie cell's output up to the threshold, from a DC sweep at the slow corner."""
    os.makedirs(work, exist_ok=True)
    step = 2e-6
    deck = [f"* generated by scripts/glitch.py: holding resistance of {cell}",
            ".lib cornerMOSlv.lib mos_ss",
            ".include sg13g2_stdcell.spice",
            ".temp 125",
            f"vdd vdd 0 {SLOW_SUPPLY}",
            f"x1 out vdd 0 {cell}",
            "i1 out 0 dc 0" if pulls_up else "i1 vdd out dc 0",
            ".control",
            f"dc i1 0 {400 * step} {step}",
            "wrdata tie.out v(out)",
            ".endc",
            ".end"]
    output = ngspice(work, "tie.sp", deck, "tie.out")
    level = SLOW_SUPPLY if pulls_up else 0.0
    for current, volts in output:
        if abs(volts - level) >= THRESHOLD * SLOW_SUPPLY:
            return THRESHOLD * SLOW_SUPPLY / current
    raise Stop(f"{cell} holds its output within the threshold up to {400 * step * 1e3:.1f} mA")


def ngspice(work, name, deck, result):
    """Runs one deck beside a copy of the kit's .spiceinit and returns the rows of its wrdata file."""
    with open(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/ngspice/.spiceinit")) as source, \
            open(os.path.join(work, ".spiceinit"), "w") as copy:
        copy.write(source.read())
    with open(os.path.join(work, name), "w") as text:
        text.write("\n".join(deck) + "\n")
    output = os.path.join(work, result)
    if os.path.exists(output):
        os.remove(output)
    run = subprocess.run(["ngspice", "-b", name], cwd=work, capture_output=True, text=True,
                         env={**os.environ, "PDK": "ihp-sg13g2", "OMP_NUM_THREADS": "1"})
    with open(os.path.join(work, name.replace(".sp", ".log")), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode or not os.path.isfile(output):
        raise Stop(f"ngspice failed on {work}/{name} (exit {run.returncode})")
    rows = []
    with open(output) as text:
        for line in text:
            try:
                rows.append([float(value) for value in line.split()])
            except ValueError:
                raise Stop(f"unparsed line in {output}: {line.strip()}")
    if not rows:
        raise Stop(f"{output} is empty")
    return rows


def driving_cell(level):
    """The cell that the level's constraints put behind every input port."""
    path = need(f"constraints/{level}.sdc")
    with open(path) as text:
        found = re.search(r"^\s*set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]", text.read(), re.M)
    if not found:
        raise Stop(f"{path} sets no driving cell on all inputs")
    return found.groups()


# Boolean functions of the Liberty
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def product():
        value = unary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!", "0", "1") or peek()[0].isalpha()
                                                                or peek()[0] == "_")):
            if peek() in ("*", "&"):
                take()
            value = unary() and value
        return value

    def unary():
        if peek() == "!":
            take()
            return not unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise Stop(f"unbalanced Liberty function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise Stop(f"Liberty function {expression} names {token}, which is no input")
        while peek() == "'":
            take()
            value = not value
        return value

    result = either()
    if position[0] != len(tokens):
        raise Stop(f"unparsed Liberty function {expression}")
    return result


def settings(cell, pin, level):
    """Input waveforms that leave the cell's pin at a level: a list of {input: 0, 1 or "rise"}, one per case.

    A register loads its state on a clock edge and a clock gate opens on one. A tie cell holds its own level only."""
    inputs = [name for name, attributes in cell.pins.items() if attributes.get("direction") == "input"]
    function = cell.pins[pin].get("function", "").strip()
    if cell.gating:
        clock = [name for name in inputs if cell.pins[name].get("clock_gate_clock_pin") == "true"]
        if len(clock) != 1:
            return []
        if level:
            return [{**{name: 1 for name in inputs if name in cell.enable_pins and
                        cell.pins[name].get("clock_gate_enable_pin") == "true"},
                     **{name: 0 for name in inputs if cell.pins[name].get("clock_gate_test_pin") == "true"},
                     clock[0]: "rise"}]
        return [{**{name: 0 for name in inputs if name != clock[0]}, clock[0]: 0}]
    if cell.sequential:
        if not cell.register or function not in cell.register["states"]:
            return []
        register = cell.register
        wanted = level if function == register["states"][0] else not level
        clock = re.findall(r"[A-Za-z_]\w*", register["clocked_on"])
        others = [name for name in inputs if name not in clock]
        for bits in range(2 ** len(others)):
            values = {name: bool(bits >> index & 1) for index, name in enumerate(others)}
            if any(register[key] and evaluate(register[key], values) for key in ("clear", "preset")):
                continue
            if evaluate(register["next_state"], values) == wanted:
                return [{**{name: int(value) for name, value in values.items()}, clock[0]: "pulse"}]
        return []
    if function in ("0", "1"):
        return [{}] if int(function) == level else []
    cases = []
    for bits in range(2 ** len(inputs)):
        values = {name: bool(bits >> index & 1) for index, name in enumerate(inputs)}
        if evaluate(function, values) == bool(level):
            cases.append({name: int(value) for name, value in values.items()})
    return cases


def subcircuit_pins():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    pins = {}
    with open(need(path)) as text:
        for line in text:
            if line.lower().startswith(".subckt"):
                fields = line.split()
                pins[fields[1]] = fields[2:]
    return pins


class Level:
    """One level's extraction, timing session, victim classes and the bound of every victim."""

    def __init__(self, name, extraction, session):
        self.name = name
        self.extraction = extraction
        self.session = session
        self.constants = session["constants"]
        self.loads = {}
        self.instance_pins = {}
        for net_name, net in extraction.nets.items():
            for pin in net["pins"]:
                if not pin["port"]:
                    self.instance_pins.setdefault(pin["instance"], []).append((pin, net_name))
                    if pin["direction"] == "I":
                        self.loads.setdefault(net_name, []).append(pin)
        self.classes = {}
        self.found_by = {name: [] for name in CLASSES}
        self.notes = []
        self.rows = {}

    def pins_of(self, net_name):
        return self.extraction.nets[net_name]["pins"] if net_name in self.extraction.nets else []

    def drivers(self, net_name):
        return [pin for pin in self.pins_of(net_name)
                if (pin["port"] and pin["direction"] == "I") or (not pin["port"] and pin["direction"] == "O")]

    def mark(self, net_name, class_name):
        self.classes.setdefault(net_name, set()).add(class_name)


def classify(level, cells, partition_classes, problems):
    nets = level.extraction.nets
    session = level.session

    # Clock network
    clocks = session["clocks"]
    for name in sorted(clocks):
        if name in nets:
            level.mark(name, "clock")
        elif session["loads"].get(name, 0):
            problems.append(f"{level.name}: clock net {name} has loads but no parasitics")
    unloaded = sum(1 for name in clocks if name not in nets and not session["loads"].get(name, 0))
    level.found_by["clock"].append(f"the timer's clock network from the clock ports through buffers and clock gates "
                                   f"({len(clocks)} nets, {unloaded} of them without loads)")
    for name, pins in level.loads.items():
        for pin in pins:
            if cells[pin["cell"]].pins[pin["pin"]].get("clock") == "true" and name not in clocks and \
                    name not in level.constants:
                problems.append(f"{level.name}: net {name} reaches clock pin {pin['instance']}/{pin['pin']} "
                                "outside the timer's clock network")

    # Asynchronous clears and presets, and at the top the partition pins that are reset nets inside
    reset_nets = set()
    direct = inherited = 0
    for name, pins in level.loads.items():
        for pin in pins:
            if pin["pin"] in cells[pin["cell"]].clears:
                reset_nets.add(name)
                direct += 1
            elif pin["cell"] == "pdc_chan" and "reset" in partition_classes.get(pin["pin"], ()):
                reset_nets.add(name)
                inherited += 1
    pending = list(reset_nets)
    registers = set()
    while pending:
        name = pending.pop()
        for pin in level.drivers(name):
            if pin["port"]:
                continue
            cell = cells[pin["cell"]]
            if cell.sequential or pin["cell"].startswith("RM_") or pin["cell"] == "pdc_chan":
                registers.add(pin["instance"])
                continue
            for other, other_net in level.instance_pins[pin["instance"]]:
                if other["direction"] == "I" and other_net not in level.constants and other_net not in reset_nets:
                    reset_nets.add(other_net)
                    pending.append(other_net)
    for register in registers:
        for pin, name in level.instance_pins[register]:
            if name not in level.constants:
                reset_nets.add(name)
    for name in reset_nets:
        level.mark(name, "reset")
    level.found_by["reset"].append(f"nets into the clear and preset pins that the Liberty ff groups name "
                                   f"({direct} pins)")
    if level.name == "pdc_top":
        level.found_by["reset"].append(f"nets into partition pins that are reset nets inside ({inherited} pins)")
    level.found_by["reset"].append(f"their fan-in through logic back to a register or port, and every net of "
                                   f"those {len(registers)} registers (the synchronizers and reset copies)")

    # Synchronizer wrappers
    synchronizers = sorted(instance for instance, pins in level.instance_pins.items()
                           if SYNCHRONIZER.search(instance) and cells[pins[0][0]["cell"]].sequential)
    for instance in synchronizers:
        for pin, name in level.instance_pins[instance]:
            level.mark(name, "synchronizer")
    level.found_by["synchronizer"].append(f"every net of the {len(synchronizers)} registers inside the two-flop "
                                          "synchronizer wrappers (instances u_*sync)")

    # Clock gate enables, memory controls
    gates = memories = 0
    for name, pins in level.loads.items():
        for pin in pins:
            cell = cells[pin["cell"]]
            if pin["pin"] in cell.enable_pins:
                level.mark(name, "clock gate enable")
                gates += 1
            if pin["cell"].startswith("RM_IHPSG13") and pin["pin"] not in cell.bus_pins:
                level.mark(name, "memory control")
                memories += 1
    level.found_by["clock gate enable"].append(f"the enable and test pins of the integrated clock gates "
                                               f"(Liberty clock_gate_enable_pin and clock_gate_test_pin, {gates} pins)")
    level.found_by["memory control"].append(f"every one-bit input pin of the memories, which are their clocks, "
                                            f"enables, selects, delay and BIST pins ({memories} pins)")

    # Test trees held in functional mode
    for port in ("scan_en", "test_mode"):
        if port not in nets:
            loads = session["loads"].get(port)
            if loads == 0:
                level.found_by[port].append(f"the port {port}, which has no load at this level")
                continue
            raise Stop(f"{level.name}: port {port} has {loads} loads but no parasitics")
        tree = set()
        pending = [port]
        while pending:
            name = pending.pop()
            tree.add(name)
            level.mark(name, port)
            for pin in level.loads.get(name, []):
                if TREE_CELL.match(pin["cell"]):
                    for other, other_net in level.instance_pins[pin["instance"]]:
                        if other["direction"] == "O" and other_net not in tree:
                            pending.append(other_net)
        level.found_by[port].append(f"the port {port} and every net behind it through buffers and inverters "
                                    f"({len(tree)} nets)")
        loose = sorted(name for name in tree if name not in level.constants)
        if loose:
            problems.append(f"{level.name}: {port} tree nets not constant in functional mode: {', '.join(loose[:5])}")


def victim_network(level, name, cells, problems):
    """The victim's extracted network, its load nodes and its couplings to switching neighbours."""
    extraction = level.extraction
    ground, coupling, resistors = extraction.network(name)
    wire_total = sum(ground.values()) + sum(value for _, _, value in coupling)
    listed = extraction.nets[name]["total"] * extraction.scale
    if abs(wire_total - listed) > 1e-3 * max(listed, 1e-6):
        problems.append(f"{level.name}: {name} capacitances sum to {wire_total:.6f} pF against its total "
                        f"{listed:.6f} pF")
    loads = []
    for pin in level.loads.get(name, []):
        capacitance = cells[pin["cell"]].pins[pin["pin"]].get("capacitance")
        if capacitance is None:
            raise Stop(f"no capacitance for {pin['cell']}/{pin['pin']}")
        loads.append((pin["node"], float(capacitance)))
    couplings = []
    quiet = 0.0
    for node, other, value in coupling:
        if extraction.net_of(node) != name:
            node, other = other, node
            if extraction.net_of(node) != name:
                raise Stop(f"{extraction.path}: coupling {node} {other} in net {name} touches neither end")
        aggressor = extraction.net_of(other)
        if aggressor == name or value <= 0.0:
            continue
        if aggressor in level.constants:
            quiet += value
            continue
        if aggressor not in level.session["slews"]:
            problems.append(f"{level.name}: aggressor {aggressor} of {name} has no slew from the timer")
            continue
        couplings.append((node, aggressor, value, level.session["slews"][aggressor]))
    return {"ground": ground, "resistors": resistors, "loads": loads, "couplings": couplings, "quiet": quiet,
            "total": wire_total + sum(value for _, value in loads)}


def bound(network, holding, driver_node, problems, label):
    """Devgan's bound for each aggressor, capped by charge sharing, summed over aggressors that switch together."""
    distance, nodes = path_resistance(network["resistors"], [driver_node])
    terms = {}
    for node, aggressor, value, slew in network["couplings"]:
        if node in distance:
            wire = distance[node]
        else:
            if nodes:
                problems.append(f"{label}: node {node} is not connected to the driver")
            wire = max(distance.values(), default=0.0)
        share = value / network["total"]
        devgan = math.inf if slew <= 0.0 else (holding + wire) * value * 1e-12 / (slew * 1e-9)
        entry = terms.setdefault(aggressor, [0.0, 0.0, 0.0, slew])
        entry[0] += min(devgan, share)
        entry[1] += value
        entry[2] += share
    return terms, max(distance.values(), default=0.0)


def simulate(work, label, network, driver, cell, stimulus, outside, level_value, spice_pins, corner):
    """Transient of the victim's network with its driver cell holding a level and every aggressor switching
    against it at once, all at one corner. Returns the largest excursion at a load pin, as a share of the supply."""
    os.makedirs(work, exist_ok=True)
    models, temperature, supply, scale, slews = corner
    nodes = {}

    def node(name):
        if name not in nodes:
            nodes[name] = f"n{len(nodes)}"
        return nodes[name]

    start = 2.5
    edge = 0.0 if level_value else supply
    deck = [f"* generated by scripts/glitch.py: {label}, held at {level_value}",
            f".lib cornerMOSlv.lib {models}",
            ".include sg13g2_stdcell.spice",
            f".temp {temperature}",
            ".option method=gear",
            f"vdd vdd 0 {supply}",
            "vss vss 0 0"]
    connections = []
    for pin in spice_pins[cell.name]:
        if pin == "VDD":
            connections.append("vdd")
        elif pin == "VSS":
            connections.append("vss")
        elif pin == driver["pin"]:
            connections.append("held")
        elif pin in stimulus:
            connections.append(f"in_{pin}")
        else:
            connections.append(f"open_{pin}")
    deck.append(f"xdriver {' '.join(connections)} {cell.name}")
    for pin, wave in stimulus.items():
        if wave == "rise":
            deck.append(f"v_{pin} in_{pin} 0 pwl(0 0 0.5n 0 0.55n {supply})")
        elif wave == "pulse":
            deck.append(f"v_{pin} in_{pin} 0 pwl(0 0 0.5n 0 0.55n {supply} 1.5n {supply} 1.55n 0)")
        else:
            deck.append(f"v_{pin} in_{pin} 0 {supply * wave}")
    deck.append(f"r_outside held {node(driver['node'])} {max(outside, 1e-3)}")
    for index, (first, second, ohms) in enumerate(network["resistors"]):
        deck.append(f"r{index} {node(first)} {node(second)} {max(ohms, 1e-3)}")
    for index, (name, farads) in enumerate(network["ground"].items()):
        if farads > 0:
            deck.append(f"cg{index} {node(name)} 0 {farads * scale}p")
    for index, (name, farads) in enumerate(network["loads"]):
        deck.append(f"cl{index} {node(name)} 0 {farads}p")
    sources = {}
    longest = 0.0
    for index, (name, aggressor, farads, _) in enumerate(network["couplings"]):
        slew = slews.get(aggressor)
        if slew is None:
            raise Stop(f"{label}: aggressor {aggressor} has no slew at this corner")
        if aggressor not in sources:
            sources[aggressor] = f"a{len(sources)}"
            # A linear edge with the timer's 20-80 % slew spans 0 to 100 % in slew / 0.6.
            ramp = max(slew, 1e-3) / 0.6
            longest = max(longest, ramp)
            deck.append(f"v{sources[aggressor]} {sources[aggressor]} 0 "
                        f"pwl(0 {supply - edge} {start}n {supply - edge} {start + ramp}n {edge})")
        deck.append(f"cc{index} {node(name)} {sources[aggressor]} {farads * scale}p")
    probes = sorted({node(name) for name, _ in network["loads"]})
    if not probes:
        raise Stop(f"{label} has no load to observe")
    # The internal step is held to 20 ps. With ngspice's default of a fiftieth of the run, some decks ended
    # in "timestep too small" at the stop time after every row was written.
    end = start + longest + 4.0
    deck += [".control",
             "set num_threads=1",
             f"tran 2p {end}n 0 20p",
             f"wrdata glitch.out {' '.join(f'v({probe})' for probe in probes)}",
             ".endc",
             ".end"]
    rows = ngspice(work, "glitch.sp", deck, "glitch.out")
    settled = None
    peak = 0.0
    for row in rows:
        values = row[1::2]
        if len(values) != len(probes):
            raise Stop(f"{work}/glitch.out has {len(values)} columns for {len(probes)} probes")
        if row[0] < start * 1e-9:
            settled = values
            continue
        if settled is None:
            raise Stop(f"{work}/glitch.out has no sample before the aggressors switch")
        for value, before in zip(values, settled):
            peak = max(peak, (value - before) if level_value == 0 else (before - value))
    if settled is None or abs(min(settled) - level_value * supply) > 0.1 * supply or \
            abs(max(settled) - level_value * supply) > 0.1 * supply:
        raise Stop(f"{label}: the driver did not settle at {level_value} before the aggressors switched "
                   f"(loads at {settled and min(settled):.3f} to {settled and max(settled):.3f} V, see {work})")
    return peak / supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="output folder (default build/glitch)")
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--extraction", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="extraction with fill of a level, holding parasitics/ and layout/final.v "
                             "(default build/fill_timing/LEVEL/fill)")
    parser.add_argument("--jobs", type=int, default=4, help="threads at a time")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = os.path.abspath(args.out or os.path.join(root, "build/glitch"))
    extractions = {level: os.path.join(root, f"build/fill_timing/{level}/fill") for level in LEVELS}
    for item in args.extraction:
        level, _, folder = item.partition("=")
        if level not in LEVELS or not folder:
            raise Stop(f"--extraction {item} is not LEVEL=FOLDER")
        extractions[level] = os.path.abspath(folder)
    os.chdir(root)
    names = [level for level in LEVELS if level in (args.level or LEVELS)]
    if names == ["pdc_top"]:
        raise Stop("the top's check takes the partition's reset pins and output drivers from the partition's own, "
                   "so it runs with both levels")
    os.makedirs(out, exist_ok=True)
    started = time.time()
    steps = []
    problems = []

    # Timing sessions of each level at the fast and slow corners, side by side
    sessions = {}
    threads = max(1, args.jobs // (2 * len(names)))
    for name in names:
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        for corner, corner_name in (("fast", FAST_CORNER), ("slow", SLOW_CORNER)):
            result = os.path.join(folder, f"session_{corner}.txt")
            if os.path.exists(result):
                os.remove(result)
            environment = {**os.environ, "LEVEL": name, "CORNER": corner, "GLITCH_RESULT": result,
                           "GLITCH_NETLIST": need(os.path.join(extractions[name], "layout/final.v")),
                           "GLITCH_PARASITICS": need(os.path.join(extractions[name], f"parasitics/{corner_name}.spef"))}
            log = open(os.path.join(folder, f"session_{corner}.log"), "w")
            command = SESSION[:2] + [str(threads)] + SESSION[3:]
            sessions[(name, corner)] = (subprocess.Popen(command, env=environment, stdout=log,
                                                         stderr=subprocess.STDOUT), log, result)

    # Libraries at the slow corner, for the holding resistance and the pins' capacitance
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    library_paths = [os.path.join(platform, f"lib/sg13g2_stdcell_{SLOW_CORNER}.lib")]
    library_paths += [os.path.join(os.environ["PDK_ROOT"], f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_{SLOW_CORNER}.lib")
                      for sram in SRAMS]
    library_paths.append("build/pdc_chan/pdc_chan_slow.lib")
    cells = {}
    sources = {}
    for path in library_paths:
        for name, cell in library_cells(path).items():
            cells[name] = cell
            sources[name] = path
    spice_pins = subcircuit_pins()
    resistances = {}

    def resistance(cell_name, pin):
        if (cell_name, pin) not in resistances:
            cell = cells[cell_name]
            function = cell.pins[pin].get("function", "").strip()
            if function in ("0", "1") and not cell.tables.get(pin):
                value = tie_resistance(os.path.join(out, "tie", cell_name), cell_name, function == "1")
                method = "DC sweep of the kit's cell at the slow corner, chord at the threshold"
            else:
                value = holding_resistance(cell, pin, sources[cell_name])
                method = "largest slope of delay against load at the fastest input / ln 2"
            if value is None:
                raise Stop(f"{cell_name}/{pin} has no delay table to take a holding resistance from")
            resistances[(cell_name, pin)] = (value, method)
        return resistances[(cell_name, pin)][0]

    # Classes, the partition first so that the top knows which partition pins are reset nets inside
    levels = {}
    partition_classes = {}
    partition_drivers = {}
    for name in names:
        level_started = time.time()
        extraction = Extraction(os.path.join(extractions[name], f"parasitics/{SLOW_CORNER}.spef"))
        corner_sessions = {}
        for corner in ("fast", "slow"):
            process, log, result = sessions[(name, corner)]
            status = process.wait()
            log.close()
            if status:
                raise Stop(f"timing session of {name} at {corner} failed (exit {status}, see {log.name})")
            corner_sessions[corner] = read_session(result, problems)
        level = Level(name, extraction, corner_sessions["fast"])
        level.slow_slews = corner_sessions["slow"]["slews"]
        if set(corner_sessions["slow"]["constants"]) != set(level.constants):
            problems.append(f"{name}: the two corners' sessions disagree on the constant nets")
        missing = {pin["cell"] for net in extraction.nets.values() for pin in net["pins"]
                   if not pin["port"] and pin["cell"] not in cells}
        if missing:
            raise Stop(f"{name}: no Liberty for {', '.join(sorted(missing))}")
        classify(level, cells, partition_classes, problems)
        if name == "pdc_chan":
            for net_name, net in extraction.nets.items():
                for pin in net["pins"]:
                    if pin["port"] and pin["direction"] == "I" and net_name in level.classes:
                        partition_classes[pin["pin"]] = level.classes[net_name]
                    # The partition's outputs are held at the top by their drivers inside, through the inner wire.
                    if pin["port"] and pin["direction"] == "O":
                        drivers = level.drivers(net_name)
                        if len(drivers) == 1 and not drivers[0]["port"]:
                            _, _, resistors = extraction.network(net_name)
                            distance, _ = path_resistance(resistors, [drivers[0]["node"]])
                            partition_drivers[pin["pin"]] = (drivers[0]["cell"], drivers[0]["pin"],
                                                             distance.get(pin["node"], max(distance.values(),
                                                                                           default=0.0)))
        levels[name] = level
        steps.append((f"{name}: read and classify", time.time() - level_started))

    # Bound of every victim, the top first: its drivers of the partition pins hold the partition's port nets
    outside = {}
    for name in reversed(names):
        level_started = time.time()
        level = levels[name]
        port_cell, port_pin = driving_cell(name)
        for net_name in sorted(level.classes):
            drivers = level.drivers(net_name)
            if len(drivers) != 1:
                problems.append(f"{name}: victim {net_name} has {len(drivers)} drivers")
                continue
            driver = drivers[0]
            extra = 0.0
            if driver["port"]:
                holder = f"{port_cell} by the constraints"
                cell_name, pin_name = port_cell, port_pin
                if name == "pdc_chan" and driver["pin"] in outside:
                    top_ohms, top_cell, top_pin, top_wire, placement = outside[driver["pin"]]
                    if top_ohms > resistance(port_cell, port_pin):
                        holder = f"{placement} at the top"
                        cell_name, pin_name, extra = top_cell, top_pin, top_wire
            elif driver["cell"] == "pdc_chan":
                if driver["pin"] not in partition_drivers:
                    raise Stop(f"{name}: {net_name} is driven by partition pin {driver['pin']}, whose driver inside "
                               "is unknown (run both levels)")
                cell_name, pin_name, extra = partition_drivers[driver["pin"]]
                holder = f"{driver['instance']}/{driver['pin']} through the partition's wire"
            else:
                cell_name, pin_name = driver["cell"], driver["pin"]
                holder = f"{driver['instance']}/{driver['pin']}"
            holding = resistance(cell_name, pin_name) + extra
            label = f"{name} {net_name}"
            network = victim_network(level, net_name, cells, problems)
            terms, wire = bound(network, holding, driver["node"], problems, label)

            if name == "pdc_top":
                distance, _ = path_resistance(network["resistors"], [driver["node"]])
                for pin in level.loads.get(net_name, []):
                    if pin["cell"] == "pdc_chan" and not driver["port"]:
                        ohms = holding + distance.get(pin["node"], wire)
                        if ohms > outside.get(pin["pin"], (0,))[0]:
                            outside[pin["pin"]] = (ohms, cell_name, pin_name, ohms - holding,
                                                   f"{holder} {cell_name} into {pin['instance']}/{pin['pin']}")

            total = sum(entry[0] for entry in terms.values())
            largest = max(terms.items(), key=lambda item: item[1][0]) if terms else None
            level.rows[net_name] = {
                "level": name, "net": net_name,
                "classes": "+".join(class_name for class_name in CLASSES if class_name in level.classes[net_name]),
                "driver": holder, "driver_cell": cell_name, "holding_ohm": round(holding, 1),
                "wire_ohm_max": round(wire, 1), "total_ff": round(network["total"] * 1e3, 3),
                "switching_coupling_ff": round(sum(entry[1] for entry in terms.values()) * 1e3, 3),
                "quiet_coupling_ff": round(network["quiet"] * 1e3, 3), "aggressors": len(terms),
                "largest_aggressor": largest[0] if largest else "-",
                "largest_aggressor_ff": round(largest[1][1] * 1e3, 3) if largest else 0.0,
                "largest_aggressor_slew_ns": round(largest[1][3], 4) if largest else "-",
                "charge_share": round(sum(entry[2] for entry in terms.values()), 4),
                "bound": round(total, 4), "bound_ratio": round(total / THRESHOLD, 3),
                "simulated_slow": "", "simulated_fast": "", "simulated": "", "simulated_ratio": "",
            }
            if total > THRESHOLD:
                level.rows[net_name]["_simulate"] = (network, driver, cell_name, pin_name, extra)
        steps.append((f"{name}: bound", time.time() - level_started))

    # Simulation of every net over the threshold, at the slow and the fast corner, each whole
    simulation_started = time.time()
    corners = {}
    for name in names:
        with open(os.path.join(extractions[name], f"parasitics/{FAST_CORNER}.spef")) as text:
            fast_scale = next((float(line.split()[1]) for line in text if line.startswith("*C_UNIT")), None)
        if fast_scale is None:
            raise Stop(f"{extractions[name]}/parasitics/{FAST_CORNER}.spef gives no capacitance unit")
        level = levels[name]
        corners[name] = {"slow": ("mos_ss", 125, SLOW_SUPPLY, 1.0, level.slow_slews),
                         "fast": ("mos_ff", -40, FAST_SUPPLY, fast_scale / level.extraction.scale,
                                  level.session["slews"])}
    jobs = []
    for name in names:
        for net_name, row in levels[name].rows.items():
            if "_simulate" not in row:
                continue
            network, driver, cell_name, pin_name, extra = row.pop("_simulate")
            cell = cells[cell_name]
            if cell_name not in spice_pins:
                problems.append(f"{name}: {net_name} is over the bound and its driver {cell_name} has no SPICE "
                                "netlist, so it was not simulated")
                continue
            safe = re.sub(r"[^\w.]+", "_", net_name)
            # A net that functional mode holds constant is simulated at that level only.
            held = [int(levels[name].constants[net_name])] if net_name in levels[name].constants else [0, 1]
            for level_value in held:
                cases = settings(cell, pin_name, level_value)
                if not cases and not (cell.pins[pin_name].get("function", "").strip() in ("0", "1")):
                    problems.append(f"{name}: no input setting holds {cell_name}/{pin_name} at {level_value}, "
                                    f"so {net_name} was not simulated there")
                for index, stimulus in enumerate(cases):
                    for corner, setting in corners[name].items():
                        work = os.path.join(out, "simulation", name, f"{safe}_{level_value}_{index}_{corner}")
                        jobs.append((name, net_name, corner, level_value, stimulus,
                                     (work, f"{name} {net_name} driven by {cell_name}/{pin_name} with {stimulus} "
                                      f"at {corner}", network, {**driver, "pin": pin_name}, cell, stimulus, extra,
                                      level_value, spice_pins, setting)))
    if jobs:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            peaks = list(pool.map(lambda job: simulate(*job[5]), jobs))
        for (name, net_name, corner, level_value, stimulus, _), peak in zip(jobs, peaks):
            row = levels[name].rows[net_name]
            if row[f"simulated_{corner}"] == "" or peak > row[f"simulated_{corner}"]:
                row[f"simulated_{corner}"] = round(peak, 4)
            if row["simulated"] == "" or peak > row["simulated"]:
                row["simulated"] = round(peak, 4)
                row["simulated_ratio"] = round(peak / THRESHOLD, 3)
                row["simulated_case"] = f"{corner}, held at {level_value}, inputs {stimulus}"
    steps.append((f"simulation of {len(jobs)} cases", time.time() - simulation_started))

    # Results
    rows = [row for name in names for _, row in sorted(levels[name].rows.items())]
    for row in rows:
        row.setdefault("simulated_case", "")
        checked = row["simulated"] if row["simulated"] != "" else row["bound"]
        row["result"] = "pass" if checked <= THRESHOLD else "FAIL"
        if row["result"] == "FAIL":
            basis = "simulated" if row["simulated"] != "" else "bound, not simulated"
            problems.append(f"{row['level']}: {row['net']} ({row['classes']}) reaches {100 * checked:.2f} % of the "
                            f"supply ({basis}), over {100 * THRESHOLD:.0f} %; largest aggressor "
                            f"{row['largest_aggressor']} ({row['largest_aggressor_ff']} fF, "
                            f"{row['largest_aggressor_slew_ns']} ns)")
    report = []
    for name in names:
        level = levels[name]
        report.append(f"{name}: victims by class and how each class is found")
        for class_name in CLASSES:
            count = sum(class_name in found for found in level.classes.values())
            report.append(f"  {class_name} ({count} nets): " + "; ".join(level.found_by[class_name]))
        report.append(f"  {len(level.classes)} nets checked; {len(level.constants)} nets held constant in "
                      "functional mode count as quiet neighbours")
        report.append("")

    header = ["level", "class", "nets", "worst bound %", "net", "bound / 25 %", "nets simulated",
              "worst after simulation %", "net", "ratio"]
    summary = []
    for name in names:
        for class_name in CLASSES:
            members = [row for row in rows if row["level"] == name and class_name in row["classes"].split("+")]
            if not members:
                summary.append([name, class_name, 0, "-", "-", "-", "-", "-", "-", "-"])
                continue
            worst_bound = max(members, key=lambda row: row["bound"])
            final = max(members, key=lambda row: row["simulated"] if row["simulated"] != "" else row["bound"])
            final_value = final["simulated"] if final["simulated"] != "" else final["bound"]
            summary.append([name, class_name, len(members), f"{100 * worst_bound['bound']:.2f}", worst_bound["net"],
                            f"{worst_bound['bound_ratio']:.3f}", sum(row["simulated"] != "" for row in members),
                            f"{100 * final_value:.2f}", final["net"], f"{final_value / THRESHOLD:.3f}"])
    report += table(summary, header)
    report.append("")

    def final_value(row):
        return row["simulated"] if row["simulated"] != "" else row["bound"]

    report.append("Nets nearest the threshold after simulation")
    nearest = sorted(rows, key=lambda row: -final_value(row))[:12]
    report += table([[row["level"], row["net"], row["classes"], f"{100 * row['bound']:.2f}",
                      "-" if row["simulated"] == "" else f"{100 * row['simulated']:.2f}",
                      f"{final_value(row) / THRESHOLD:.3f}", row["largest_aggressor"], row["driver_cell"]]
                     for row in nearest],
                    ["level", "net", "classes", "bound %", "simulated %", "ratio", "largest aggressor", "driver"])
    report.append("")

    report.append("Holding resistance by driver")
    report += table([[f"{cell}/{pin}", f"{value:.0f}", method] for (cell, pin), (value, method) in
                     sorted(resistances.items())], ["driver", "ohm", "method"])
    report.append("")

    steps.append(("whole run", time.time() - started))
    report.append("Run time")
    report += table([[name, f"{seconds:.0f}"] for name, seconds in steps], ["step", "seconds"])
    report.append("")

    fields = ["level", "net", "classes", "driver", "driver_cell", "holding_ohm", "wire_ohm_max", "total_ff",
              "switching_coupling_ff", "quiet_coupling_ff", "aggressors", "largest_aggressor", "largest_aggressor_ff",
              "largest_aggressor_slew_ns", "charge_share", "bound", "bound_ratio", "simulated_slow",
              "simulated_fast", "simulated", "simulated_ratio",
              "simulated_case", "result"]
    with open(os.path.join(out, "nets.csv"), "w", newline="") as text:
        text.write("# generated by scripts/glitch.py\n")
        writer = csv.DictWriter(text, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)

    if not rows:
        problems.append("no net checked")
    for problem in problems:
        report.append(f"problem: {problem}")
    report.append(f"glitch: {'FAIL' if problems else 'PASS'}")
    with open(os.path.join(out, "summary.txt"), "w") as text:
        text.write("# generated by scripts/glitch.py\n" + "\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as stop:
        print(f"glitch: FAIL, {stop}", file=sys.stderr)
        sys.exit(1)
