"""Crosstalk delay bound of both levels, on the extraction with fill that scripts/fill_timing.py writes."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time

LEVELS = ("pdc_chan", "pdc_top")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
# Setup is bounded at the slow corner and hold at the fast one.
CHECK_OF = {"slow": "setup", "fast": "hold"}
MODES = ("func", "shift")
SIGNOFF_CONFIG = {"pdc_chan": "pdc_chan_g140", "pdc_top": "pdc_top_g140"}
SIGNOFF_TOLERANCE = 0.003
# Factors of a coupling capacitance: late arrivals, late with a victim over twice the neighbour's slew,
# early arrivals, and a quiet neighbour on either side
LATE = 2.0
LATE_SLOW_VICTIM = 3.0
EARLY = 0.0
QUIET = 1.0
SLOW_VICTIM_RATIO = 2.0
LONG_NETS = 20
SESSION = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", "scripts/xtalk.tcl"]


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


def plain(value):
    return "-" if value is None else f"{value:.3f}"


def signed(value):
    return "-" if value is None else f"{value:+.3f}"


def unescape(name):
    return name.replace("\\", "")


def stamp(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


# Extraction
class Spef:
    """One SPEF, kept as lines, with each net's block and the net of every node that a coupling names."""

    def __init__(self, path):
        self.path = path
        with open(need(path)) as text:
            self.lines = text.read().split("\n")
        self.names = {}
        self.nets = []
        self.net_of_pin = {}
        unit = None
        section = None
        current = None
        for number, line in enumerate(self.lines):
            if line.startswith("*C_UNIT"):
                unit = line.split()
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise Stop(f"{path}:{number + 1}: unparsed net header {line}")
                current = {"key": fields[1], "name": unescape(self.names.get(fields[1], fields[1])),
                           "header": number, "caps": [], "pins": []}
                self.nets.append(current)
                section = "*D_NET"
            elif line.startswith("*END"):
                if current is not None:
                    current["end"] = number
                current = None
                section = None
            elif re.match(r"\*[A-Z_]+\s*$", line):
                section = line.strip()
            elif section == "*NAME_MAP" and line.startswith("*"):
                key, name = line.split(None, 1)
                self.names[key] = name.strip()
            elif current is not None and section == "*CONN" and line.startswith(("*P ", "*I ")):
                pin = line.split()[1]
                current["pins"].append(pin)
                self.net_of_pin[pin] = current["key"]
            elif current is not None and section == "*CAP" and line.strip():
                current["caps"].append(number)
        if unit is None or len(unit) != 3 or unit[2] != "PF":
            raise Stop(f"{path}: capacitance unit {unit}, not in PF")
        self.unit = float(unit[1])
        self.by_key = {net["key"]: net for net in self.nets}
        if not self.nets:
            raise Stop(f"{path} holds no net")

    def net_of(self, node):
        if node in self.net_of_pin:
            return self.net_of_pin[node]
        prefix = node.rsplit(":", 1)[0]
        if prefix in self.by_key:
            return prefix
        return None

    def couplings(self, net):
        """(line number, own node, other net key or None, value) of each coupling of a net."""
        found = []
        own_key = net["key"]
        for number in net["caps"]:
            fields = self.lines[number].split()
            if len(fields) == 3:
                continue
            if len(fields) != 4:
                raise Stop(f"{self.path}:{number + 1}: unparsed capacitance {self.lines[number]}")
            first, second = fields[1], fields[2]
            first_net, second_net = self.net_of(first), self.net_of(second)
            if first_net == own_key:
                found.append((number, first, second_net, float(fields[3])))
            elif second_net == own_key:
                found.append((number, second, first_net, float(fields[3])))
            else:
                raise Stop(f"{self.path}:{number + 1}: coupling of net {net['name']} names none of its nodes")
        return found

    def write(self, path, factor_of, note, drop=(), extra=None):
        """A copy with every coupling grounded on its own net's node at factor_of(victim, other) times its value.

        Nets in drop are left out, and extra maps a net to grounded capacitances (node, value) added to it.
        """
        lines = list(self.lines)
        removed = set()
        for net in self.nets:
            if net["key"] in drop:
                removed.update(range(net["header"], net["end"] + 1))
                continue
            total = 0.0
            for number in net["caps"]:
                fields = lines[number].split()
                if len(fields) == 3:
                    total += float(fields[2])
            for number, node, other, value in self.couplings(net):
                scaled = value * factor_of(net["key"], other)
                index = lines[number].split()[0]
                lines[number] = f"{index} {node} {scaled:.6g}"
                total += scaled
            added = (extra or {}).get(net["key"], [])
            if added:
                if not net["caps"]:
                    raise Stop(f"{self.path}: net {net['name']} has no capacitance section to add to")
                last = net["caps"][-1]
                index = int(lines[last].split()[0])
                more = []
                for node, value in added:
                    index += 1
                    more.append(f"{index} {node} {value:.6g}")
                    total += value
                lines[last] = lines[last] + "\n" + "\n".join(more)
            lines[net["header"]] = f"*D_NET {net['key']} {total:.6g}"
        for number, line in enumerate(lines):
            if line.startswith("*DESIGN_FLOW"):
                lines[number] = f"// {note}\n{line}"
                break
        with open(path, "w") as out:
            out.write("\n".join(line for number, line in enumerate(lines) if number not in removed))


# Sessions, at most as many threads at a time as slots
class Jobs:
    def __init__(self, slots, logs):
        self.slots = slots
        self.logs = logs
        self.failed = []

    def run(self, jobs):
        pending = list(jobs)
        running = []
        while pending or running:
            for job in list(pending):
                if len(running) >= self.slots:
                    break
                log = open(os.path.join(self.logs, job["name"] + ".log"), "w")
                job["process"] = subprocess.Popen(job["command"], env={**os.environ, **job["env"]}, stdout=log,
                                                  stderr=subprocess.STDOUT)
                job["log"] = log
                job["start"] = time.time()
                running.append(job)
                pending.remove(job)
            time.sleep(0.5)
            for job in list(running):
                status = job["process"].poll()
                if status is None:
                    continue
                job["log"].close()
                running.remove(job)
                state = "done" if status == 0 else f"FAILED (exit {status}, see {self.logs}/{job['name']}.log)"
                print(f"  {job['name']}: {state} in {time.time() - job['start']:.0f} s", flush=True)
                if status:
                    self.failed.append(job["name"])


def read_windows(path):
    nets = {}
    count = None
    period = None
    with open(need(path)) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "unannotated":
                continue
            if fields[0] == "net" and len(fields) == 8:
                window = None if fields[4] == "-" else (float(fields[4]), float(fields[5]))
                nets[unescape(fields[1])] = {"slew": float(fields[2]), "driven": float(fields[3]), "window": window,
                                             "constant": fields[6] == "1", "apart": fields[7] == "1"}
            elif fields[0] == "nets" and len(fields) == 2:
                count = int(fields[1])
            elif fields[0] == "period" and len(fields) == 2:
                period = float(fields[1])
            else:
                raise Stop(f"unparsed line in {path}: {line.strip()}")
    if count is None or count != len(nets) or not period:
        raise Stop(f"{path} is incomplete: {len(nets)} nets read, {count} announced, period {period}")
    return {"nets": nets, "period": period}


def read_timing(path, problems):
    result = {"groups": {}, "failing": []}
    if not os.path.isfile(path):
        problems.append(f"no timing result {path}")
        return None
    number = r"-?\d+\.\d+"
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                continue
            if fields[0] in ("setup", "hold") and len(fields) == 2 and re.fullmatch(number, fields[1]):
                result[fields[0]] = float(fields[1])
            elif fields[0] == "unannotated" and len(fields) == 2 and fields[1].isdigit():
                result["unannotated"] = int(fields[1])
            elif fields[0] == "group" and len(fields) == 4 and \
                    all(re.fullmatch(number, value) or value == "-" for value in fields[2:]):
                result["groups"][fields[1]] = [None if value == "-" else float(value) for value in fields[2:]]
            elif fields[0] == "failing" and len(fields) == 4:
                result["failing"].append((fields[1], float(fields[2]), fields[3].split()))
            else:
                problems.append(f"unparsed line in {path}: {line.strip()}")
    for key in ("setup", "hold", "unannotated"):
        if key not in result:
            problems.append(f"{path} gives no {key}")
            return None
    if result["unannotated"]:
        problems.append(f"{path}: {result['unannotated']} drivers with loads have no parasitics")
    return result


def write_csv(path, header, rows):
    with open(path, "w", newline="") as text:
        text.write("# generated by scripts/xtalk.py\n")
        writer = csv.writer(text)
        writer.writerow(header)
        writer.writerows(rows)


class Bound:
    """Factors of one level, corner and mode, with counts of each class.

    Slews come from the grounded extraction. Windows, where narrowing uses them, come from a session
    under the plain bound, whose late arrivals are later and early ones earlier than any narrowed bound's.
    """

    def __init__(self, spef, slews, narrow, windows=None):
        self.spef = spef
        self.slews = slews["nets"]
        self.windows = windows["nets"] if windows else None
        self.period = slews["period"]
        self.narrow = narrow
        if "window" in narrow and windows is None:
            raise Stop("narrowing by window needs the windows of a session under the plain bound")
        self.counts = {}
        self.name = {net["key"]: net["name"] for net in spef.nets}
        self.unknown = set()
        self.kinds = {}

    def info(self, key):
        name = self.name.get(key)
        found = self.slews.get(name)
        if found is None:
            self.unknown.add(name)
        return found

    def apart(self, victim, other):
        """Whether the two nets' windows, each widened by its slew, never meet in any cycle."""
        own = self.windows.get(self.name.get(victim))
        neighbour = self.windows.get(self.name.get(other))
        if own is None or neighbour is None or own["window"] is None or neighbour["window"] is None:
            return False
        if own["apart"] or neighbour["apart"]:
            return False
        first, last = own["window"][0] - own["slew"], own["window"][1] + own["slew"]
        other_first, other_last = neighbour["window"][0] - neighbour["slew"], neighbour["window"][1] + neighbour["slew"]
        for shift in range(-3, 4):
            if other_first + shift * self.period <= last and other_last + shift * self.period >= first:
                return False
        return True

    def classify(self, victim, other):
        key = (victim, other)
        if key in self.kinds:
            return self.kinds[key]
        if other is None:
            kind = "ground"
        else:
            own = self.info(victim)
            neighbour = self.info(other)
            if own is None or neighbour is None:
                kind = "no slew (taken as slow victim)"
            elif "constant" in self.narrow and neighbour["constant"]:
                kind = "constant in the mode"
            elif "window" in self.narrow and self.apart(victim, other):
                kind = "switches outside the window"
            elif own["slew"] > SLOW_VICTIM_RATIO * neighbour["driven"]:
                kind = "slow victim"
            else:
                kind = "switching"
        self.kinds[key] = kind
        return kind

    def late(self, victim, other):
        kind = self.classify(victim, other)
        self.counts[kind] = self.counts.get(kind, 0) + 1
        if kind in ("slow victim", "no slew (taken as slow victim)"):
            return LATE_SLOW_VICTIM
        if kind == "switching":
            return LATE
        return QUIET

    def early(self, victim, other):
        kind = self.classify(victim, other)
        return EARLY if kind in ("switching", "slow victim", "no slew (taken as slow victim)") else QUIET


def coupling_share(spef, names):
    """Coupling and total capacitance of each named net, in the SPEF's unit scaled to pF."""
    shares = {}
    for net in spef.nets:
        if net["name"] not in names:
            continue
        ground = 0.0
        for number in net["caps"]:
            fields = spef.lines[number].split()
            if len(fields) == 3:
                ground += float(fields[2])
        coupled = sum(value for _, _, other, value in spef.couplings(net) if other is not None)
        to_ground = sum(value for _, _, other, value in spef.couplings(net) if other is None)
        shares[net["name"]] = ((ground + to_ground) * spef.unit, coupled * spef.unit)
    return shares


def net_lengths(def_path):
    lengths = {}
    with open(need(def_path)) as text:
        for line in text:
            if line.startswith("NETS "):
                break
        statement = []
        for line in text:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                tokens = " ".join(statement).split()
                statement = []
                lengths[unescape(tokens[1])] = route_length(tokens) / 1000.0
    return lengths


def route_length(tokens):
    total = 0
    routed = False
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            routed = True
            previous = None
        elif token == "RECT":
            index = tokens.index(")", index)
        elif token == "(" and routed:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if previous is None:
                point = (int(values[0]), int(values[1]))
            else:
                point = (previous[0] if values[0] == "*" else int(values[0]),
                         previous[1] if values[1] == "*" else int(values[1]))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = end
        elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            routed = False
        index += 1
    return total


# Couplings across a partition's outline
# The top's extraction sees the partition as a blockage and the partition's sees no top wire, so the
# wires of each placement within BAND_UM of its outline are added to a copy of the top's DEF as nets of
# their own, and one extraction of that copy gives their couplings to the top's wires.
BAND_UM = 2.0
ORIENTATIONS = ("N", "FN", "FS", "S")


def die_size(def_path):
    with open(need(def_path)) as text:
        for line in text:
            found = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
            if found:
                return int(found.group(1)), int(found.group(2))
            if line.startswith("COMPONENTS"):
                break
    raise Stop(f"{def_path} gives no DIEAREA from the origin")


def units(def_path):
    with open(need(def_path)) as text:
        for line in text:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                return int(found.group(1))
    raise Stop(f"{def_path} gives no distance unit")


def band_segments(def_path, band):
    """Wire segments of each net that come within band (DEF units) of the outline, as (layer, x1, y1, x2, y2)."""
    width, height = die_size(def_path)
    segments = {}
    with open(need(def_path)) as text:
        for line in text:
            if line.startswith("NETS "):
                break
        statement = []
        for line in text:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            if len(tokens) < 2 or tokens[0] != "-":
                raise Stop(f"unparsed net in {def_path}: {' '.join(tokens)[:80]}")
            name = unescape(tokens[1])
            layer = None
            previous = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    previous = None
                    index += 2
                    continue
                if token == "RECT":
                    index = tokens.index(")", index) + 1
                    continue
                if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                    layer = None
                if token == "(" and layer is not None:
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    if previous is None:
                        point = (int(values[0]), int(values[1]))
                    else:
                        point = (previous[0] if values[0] == "*" else int(values[0]),
                                 previous[1] if values[1] == "*" else int(values[1]))
                        low_x, high_x = sorted((point[0], previous[0]))
                        low_y, high_y = sorted((point[1], previous[1]))
                        if low_x < band or low_y < band or high_x > width - band or high_y > height - band:
                            if point != previous:
                                segments.setdefault(name, []).append((layer, previous[0], previous[1], *point))
                    previous = point
                    index = end + 1
                    continue
                index += 1
    return segments, (width, height)


def placements(top_def):
    found = {}
    with open(need(top_def)) as text:
        for line in text:
            match = re.match(r"\s+- (u_chan\d) pdc_chan \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if sorted(found) != ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]:
        raise Stop(f"{top_def} places {sorted(found)}, not u_chan0 to u_chan3")
    for instance, (_, _, orientation) in found.items():
        if orientation not in ORIENTATIONS:
            raise Stop(f"{top_def}: {instance} has orientation {orientation}")
    return found


def placed_point(x, y, place, size):
    origin_x, origin_y, orientation = place
    width, height = size
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return origin_x + x, origin_y + y


def write_merged_def(top_def, chan_def, path, band_um):
    """Copy of the top's DEF with each placement's band wires as nets of their own; returns their owners."""
    scale = units(chan_def)
    if units(top_def) != scale:
        raise Stop(f"{top_def} and {chan_def} differ in distance unit")
    segments, size = band_segments(chan_def, int(band_um * scale))
    places = placements(top_def)
    owners = {}
    added = []
    for instance in sorted(places):
        for net in sorted(segments):
            name = f"xtalk_band_{instance}_{len(owners)}"
            owners[name] = (instance, net)
            routes = []
            for layer, x1, y1, x2, y2 in segments[net]:
                first = placed_point(x1, y1, places[instance], size)
                second = placed_point(x2, y2, places[instance], size)
                routes.append(f"{layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )")
            added.append(f"    - {name}\n      + ROUTED " + "\n      NEW ".join(routes) + " ;")
    with open(need(top_def)) as text:
        lines = text.read().split("\n")
    count = None
    for number, line in enumerate(lines):
        found = re.match(r"NETS (\d+) ;", line)
        if found:
            count = int(found.group(1))
            lines[number] = f"NETS {count + len(added)} ;"
        elif line == "END NETS":
            lines[number:number] = added
            break
    if count is None:
        raise Stop(f"{top_def} has no NETS section")
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return owners, len(segments), sum(len(value) for value in segments.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/xtalk")
    parser.add_argument("--fill-timing", default="build/fill_timing",
                        help="output folder of scripts/fill_timing.py, whose extractions are read")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--mode", action="append", choices=MODES)
    parser.add_argument("--narrow", action="append", default=[], choices=("constant", "window"),
                        help="classes of neighbour taken as quiet")
    parser.add_argument("--no-flat", action="store_true", help="leave out flat timing of the four placements")
    parser.add_argument("--no-one", action="store_true",
                        help="leave out the run with every factor at one against sign-off's slack")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--rewrite", metavar="SPEF", help="only write the bounded copies of one extraction")
    parser.add_argument("--windows", metavar="FILE", help="slews and windows of the nets, with --rewrite")
    parser.add_argument("--late", metavar="SPEF", help="copy for late arrivals, with --rewrite")
    parser.add_argument("--early", metavar="SPEF", help="copy for early arrivals, with --rewrite")
    args = parser.parse_args()

    if args.rewrite:
        if not (args.windows and args.late and args.early):
            raise Stop("--rewrite needs --windows, --late and --early")
        spef = Spef(args.rewrite)
        bound = Bound(spef, read_windows(args.windows), [])
        spef.write(args.late, bound.late, f"generated by scripts/xtalk.py from {args.rewrite}: couplings grounded "
                   f"at {LATE:g} times ({LATE_SLOW_VICTIM:g} for a victim over {SLOW_VICTIM_RATIO:g} times its "
                   f"neighbour's slew)")
        spef.write(args.early, bound.early, f"generated by scripts/xtalk.py from {args.rewrite}: couplings grounded "
                   f"at {EARLY:g} times")
        if bound.unknown:
            raise Stop(f"{len(bound.unknown)} nets of {args.rewrite} have no slew, e.g. {sorted(bound.unknown)[:3]}")
        print(f"crosstalk bound of {args.rewrite}: " + ", ".join(f"{kind} {count}" for kind, count in
                                                                  sorted(bound.counts.items())))
        return 0

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    args.out, args.fill_timing, args.signoff = (os.path.relpath(os.path.abspath(path), root)
                                                for path in (args.out, args.fill_timing, args.signoff))
    os.chdir(root)
    levels = args.level or list(LEVELS)
    modes = args.mode or list(MODES)
    out = args.out
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    problems = []
    started = time.time()
    jobs = Jobs(args.jobs, logs)

    # Inputs, which must be the extractions of the layouts in the build folder
    summary = need(os.path.join(args.fill_timing, "summary.txt"))
    with open(summary) as text:
        fill_summary = text.read()
    for level in levels:
        layout = need(f"build/{level}/final.def")
        if f"build/{level}/final.def, sha256 {stamp(layout)}" not in fill_summary:
            raise Stop(f"{summary} was not made from the current build/{level}/final.def")
        for state in ("fill", "no_fill"):
            for corner in CORNERS.values():
                need(os.path.join(args.fill_timing, level, state, "parasitics", corner + ".spef"))
            need(os.path.join(args.fill_timing, level, state, "layout", "final.v"))
    signoff = {level: {} for level in levels}
    if not args.no_one:
        for level in levels:
            with open(need(os.path.join(args.signoff, SIGNOFF_CONFIG[level], "report.json"))) as text:
                signoff[level] = json.load(text).get("figures", {})

    def folder(level, state):
        return os.path.join(args.fill_timing, level, state)

    # Slews and windows on the grounded extraction with fill
    print("windows", flush=True)
    step = time.time()
    sessions = []
    for level in levels:
        for corner in CORNERS:
            for mode in modes:
                sessions.append({"name": f"{level}_windows_{mode}_{corner}", "command": SESSION, "env": {
                    "LEVEL": level, "CORNER": corner, "XTALK_STEP": "windows", "XTALK_MODE": mode,
                    "XTALK_NETLIST": os.path.join(folder(level, "fill"), "layout", "final.v"),
                    "XTALK_SPEF": os.path.join(folder(level, "fill"), "parasitics", CORNERS[corner] + ".spef"),
                    "XTALK_RESULT": os.path.join(out, level, f"windows_{mode}_{corner}.txt")}})
        os.makedirs(os.path.join(out, level, "parasitics"), exist_ok=True)
    jobs.run(sessions)
    if jobs.failed:
        raise Stop(f"sessions failed: {', '.join(jobs.failed)}")
    print(f"windows: {time.time() - step:.0f} s", flush=True)

    # Bounded extractions
    # With narrowing, a session under the plain bound gives the windows first.
    print("extractions", flush=True)
    step = time.time()
    classes = {}
    first_record = {}
    note_late = (f"couplings grounded at {LATE:g} times ({LATE_SLOW_VICTIM:g} for a victim over "
                 f"{SLOW_VICTIM_RATIO:g} times its neighbour's slew)")
    note_early = f"couplings grounded at {EARLY:g} times"
    spefs = {}
    for level in levels:
        for corner in CORNERS:
            spef = Spef(os.path.join(folder(level, "fill"), "parasitics", CORNERS[corner] + ".spef"))
            spefs[(level, corner)] = spef
            for mode in modes:
                slews = read_windows(os.path.join(out, level, f"windows_{mode}_{corner}.txt"))
                bound = Bound(spef, slews, [])
                suffix = "plain_" if args.narrow else ""
                base = os.path.join(out, level, "parasitics", f"{mode}_{corner}_{suffix}")
                spef.write(base + "late.spef", bound.late, f"generated by scripts/xtalk.py from {spef.path}: {note_late}")
                spef.write(base + "early.spef", bound.early, f"generated by scripts/xtalk.py from {spef.path}: {note_early}")
                classes[(level, mode, corner)] = dict(bound.counts)
                if bound.unknown:
                    problems.append(f"{level} {mode} {corner}: {len(bound.unknown)} nets of the extraction have no "
                                    f"slew in the timer, e.g. {sorted(bound.unknown)[:3]}")
            if corner == "slow":
                first_record[level] = spef
        if not args.no_one:
            for corner in CORNERS:
                spef = Spef(os.path.join(folder(level, "no_fill"), "parasitics", CORNERS[corner] + ".spef"))
                spef.write(os.path.join(out, level, "parasitics", f"one_{corner}.spef"), lambda victim, other: 1.0,
                           f"generated by scripts/xtalk.py from {spef.path}: couplings grounded at one")

    if args.narrow:
        sessions = []
        for level in levels:
            for corner in CORNERS:
                for mode in modes:
                    base = os.path.join(out, level, "parasitics", f"{mode}_{corner}_plain_")
                    sessions.append({"name": f"{level}_bound_windows_{mode}_{corner}", "command": SESSION, "env": {
                        "LEVEL": level, "CORNER": corner, "XTALK_STEP": "windows", "XTALK_MODE": mode,
                        "XTALK_NETLIST": os.path.join(folder(level, "fill"), "layout", "final.v"),
                        "XTALK_SPEF_MAX": base + "late.spef", "XTALK_SPEF_MIN": base + "early.spef",
                        "XTALK_RESULT": os.path.join(out, level, f"bound_windows_{mode}_{corner}.txt")}})
        jobs.run(sessions)
        if jobs.failed:
            raise Stop(f"sessions failed: {', '.join(jobs.failed)}")
        for level in levels:
            for corner in CORNERS:
                spef = spefs[(level, corner)]
                for mode in modes:
                    slews = read_windows(os.path.join(out, level, f"windows_{mode}_{corner}.txt"))
                    windows = read_windows(os.path.join(out, level, f"bound_windows_{mode}_{corner}.txt"))
                    bound = Bound(spef, slews, args.narrow, windows)
                    base = os.path.join(out, level, "parasitics", f"{mode}_{corner}_")
                    narrowed = f"; neighbours taken as quiet: {', '.join(args.narrow)}"
                    spef.write(base + "late.spef", bound.late,
                               f"generated by scripts/xtalk.py from {spef.path}: {note_late}{narrowed}")
                    spef.write(base + "early.spef", bound.early,
                               f"generated by scripts/xtalk.py from {spef.path}: {note_early}{narrowed}")
                    classes[(level, mode, corner)] = dict(bound.counts)
    spefs.clear()
    print(f"extractions: {time.time() - step:.0f} s", flush=True)

    # Timing under the bound, and with every factor at one
    print("timing", flush=True)
    step = time.time()
    sessions = []
    for level in sorted(levels, reverse=True):
        for mode in modes:
            for corner in CORNERS:
                parasitics = os.path.join(out, level, "parasitics")
                env = {"LEVEL": level, "CORNER": corner, "XTALK_STEP": "time", "XTALK_MODE": mode,
                       "XTALK_NETLIST": os.path.join(folder(level, "fill"), "layout", "final.v"),
                       "XTALK_SPEF_MAX": os.path.join(parasitics, f"{mode}_{corner}_late.spef"),
                       "XTALK_SPEF_MIN": os.path.join(parasitics, f"{mode}_{corner}_early.spef"),
                       "XTALK_RESULT": os.path.join(out, level, f"bound_{mode}_{corner}.txt")}
                sessions.append({"name": f"{level}_bound_{mode}_{corner}", "command": SESSION, "env": env})
                if not args.no_one:
                    one = os.path.join(parasitics, f"one_{corner}.spef")
                    sessions.append({"name": f"{level}_one_{mode}_{corner}", "command": SESSION, "env": {
                        **env, "XTALK_NETLIST": os.path.join(folder(level, "no_fill"), "layout", "final.v"),
                        "XTALK_SPEF_MAX": one, "XTALK_SPEF_MIN": one,
                        "XTALK_RESULT": os.path.join(out, level, f"one_{mode}_{corner}.txt")}})
    jobs.run(sessions)
    for name in jobs.failed:
        problems.append(f"session {name} failed")
    print(f"timing: {time.time() - step:.0f} s", flush=True)

    # Flat timing of the four placements under the bound, with the couplings across each outline
    flat_rows = []
    flat_notes = []
    if not args.no_flat and set(levels) == set(LEVELS) and "func" in modes:
        print("flat", flush=True)
        step = time.time()
        flat = os.path.join(out, "flat")
        os.makedirs(os.path.join(flat, "parasitics"), exist_ok=True)
        owners, net_count, segment_count = write_merged_def("build/pdc_top/final.def", "build/pdc_chan/final.def",
                                                            os.path.join(flat, "merged.def"), BAND_UM)
        flat_notes.append(f"{net_count} partition nets have {segment_count} wire segments within {BAND_UM:g} um of "
                          f"the outline, added to the top's extraction in each placement ({len(owners)} nets)")
        merged = os.path.join(flat, "merged")
        jobs.run([{"name": "flat_merged_extract", "command": ["openroad", "-threads", "4", "-no_init", "-no_splash",
                                                              "-exit", "scripts/fill_timing.tcl"],
                   "env": {"LEVEL": "pdc_top", "FILL_TIMING_STEP": "extract",
                           "FILL_TIMING_DEF": os.path.join(flat, "merged.def"),
                           "FILL_TIMING_SHAPES": need(os.path.join(args.fill_timing, "pdc_top", "fill_shapes.txt")),
                           "FILL_TIMING_OUT": merged}}])
        if "flat_merged_extract" in jobs.failed:
            raise Stop("the merged extraction failed")
        sessions = []
        for corner in CORNERS:
            top_slews = read_windows(os.path.join(out, "pdc_top", f"windows_func_{corner}.txt"))
            chan_slews = read_windows(os.path.join(out, "pdc_chan", f"windows_func_{corner}.txt"))
            slews = {"period": top_slews["period"], "nets": dict(top_slews["nets"])}
            for name, (instance, net) in owners.items():
                if net not in chan_slews["nets"]:
                    raise Stop(f"partition net {net} has no slew in the partition's timing")
                slews["nets"][name] = chan_slews["nets"][net]
            spef = Spef(os.path.join(merged, "parasitics", CORNERS[corner] + ".spef"))
            keys = {net["name"]: net["key"] for net in spef.nets}
            band_keys = {keys[name] for name in owners if name in keys}
            bound = Bound(spef, slews, [])
            base = os.path.join(flat, "parasitics", f"top_{corner}_")
            spef.write(base + "late.spef", bound.late,
                       f"generated by scripts/xtalk.py from {spef.path}: {note_late}, band nets left out", drop=band_keys)
            spef.write(base + "early.spef", bound.early,
                       f"generated by scripts/xtalk.py from {spef.path}: {note_early}, band nets left out", drop=band_keys)

            # Each partition net's share, grounded on it at the factor its own slews give
            crossing = {}
            for net in spef.nets:
                if net["key"] not in band_keys:
                    continue
                instance, chan_net = owners[net["name"]]
                victim = chan_slews["nets"][chan_net]
                for _, _, other, value in spef.couplings(net):
                    if other is None or other in band_keys:
                        continue
                    neighbour = slews["nets"].get(spef.by_key[other]["name"])
                    if neighbour is None:
                        raise Stop(f"top net {spef.by_key[other]['name']} has no slew")
                    factor = LATE_SLOW_VICTIM if victim["slew"] > SLOW_VICTIM_RATIO * neighbour["driven"] else LATE
                    crossing.setdefault(instance, {}).setdefault(chan_net, 0.0)
                    crossing[instance][chan_net] += value * factor
            chan = Spef(os.path.join(folder("pdc_chan", "fill"), "parasitics", CORNERS[corner] + ".spef"))
            if abs(chan.unit - spef.unit) > 1e-9:
                raise Stop("the partition's and the merged extraction's capacitance units differ")
            chan_bound = Bound(chan, chan_slews, [])
            chan_keys = {net["name"]: net for net in chan.nets}
            total = 0.0
            for instance in ("u_chan0", "u_chan1", "u_chan2", "u_chan3"):
                extra = {}
                for chan_net, value in crossing.get(instance, {}).items():
                    net = chan_keys.get(chan_net)
                    if net is None:
                        raise Stop(f"partition net {chan_net} is not in {chan.path}")
                    node = chan_net if chan_net in chan.net_of_pin else chan.lines[net["caps"][0]].split()[1]
                    extra[net["key"]] = [(node, value)]
                    total += value
                chan.write(os.path.join(flat, "parasitics", f"chan_{instance}_{corner}_late.spef"), chan_bound.late,
                           f"generated by scripts/xtalk.py from {chan.path}: {note_late}, with the couplings to the "
                           f"top's wires across the outline of {instance}", extra=extra)
            chan.write(os.path.join(flat, "parasitics", f"chan_{corner}_early.spef"), chan_bound.early,
                       f"generated by scripts/xtalk.py from {chan.path}: {note_early}")
            flat_notes.append(f"{corner}: {sum(len(value) for value in crossing.values())} partition nets couple to "
                              f"top wires across an outline, {total * chan.unit * 1000:.1f} fF in all as bounded")
            sessions.append({"name": f"flat_{corner}", "command": ["sta", "-no_splash", "-threads", "2", "-exit",
                                                                   "scripts/flat_timing.tcl"], "env": {
                "FLAT_CORNER": corner, "FLAT_OUT": flat, "FLAT_THREADS": "2",
                "FLAT_CHAN_NETLIST": os.path.join(folder("pdc_chan", "fill"), "layout", "final.v"),
                "FLAT_TOP_NETLIST": os.path.join(folder("pdc_top", "fill"), "layout", "final.v"),
                "FLAT_TOP_SPEF": base + "late.spef", "FLAT_TOP_SPEF_EARLY": base + "early.spef",
                "FLAT_CHAN_SPEF": os.path.join(flat, "parasitics", f"chan_{{instance}}_{corner}_late.spef"),
                "FLAT_CHAN_SPEF_EARLY": os.path.join(flat, "parasitics", f"chan_{corner}_early.spef")}})
        jobs.run(sessions)
        for name in jobs.failed:
            if name.startswith("flat_"):
                problems.append(f"session {name} failed")
        grounded = {}
        fill_flat = os.path.join(args.fill_timing, "flat.csv")
        if os.path.isfile(fill_flat):
            with open(fill_flat) as text:
                for row in csv.DictReader(line for line in text if not line.startswith("#")):
                    grounded[(row["placement"], row["group"], row["check"])] = float(row["fill_ns"])
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            path = os.path.join(flat, f"{corner}_{check}.csv")
            if not os.path.isfile(path):
                problems.append(f"flat timing wrote no {path}")
                continue
            with open(path) as text:
                rows = list(csv.DictReader(text))
            seen = set()
            for row in rows:
                try:
                    value = float(row["worst_slack_ns"])
                except (KeyError, TypeError, ValueError):
                    problems.append(f"unparsed row in {path}: {row}")
                    continue
                key = (row["placement"], row["group"], check)
                seen.add(key[:2])
                before = grounded.get(key)
                verdict = "pass" if value >= 0 else "FAIL"
                if verdict == "FAIL":
                    problems.append(f"flat {check} of {row['placement']} {row['group']} under the bound is {value:.3f} ns")
                flat_rows.append([row["placement"], row["group"], f"{check} at {corner}", plain(before), plain(value),
                                  "-" if before is None else signed(value - before), verdict])
            expected = {(placement, group) for placement in ("u_chan0", "u_chan1", "u_chan2", "u_chan3")
                        for group in ("in", "cfg", "out", "rst_n")} | {("flat", "all")}
            if expected - seen:
                problems.append(f"{path} lacks rows for {sorted(expected - seen)}")
        print(f"flat: {time.time() - step:.0f} s", flush=True)

    # Results
    report = [f"Crosstalk delay bound, generated by scripts/xtalk.py ({time.strftime('%Y-%m-%d %H:%M:%S')})", ""]
    for level in levels:
        report.append(f"{level}: build/{level}/final.def, sha256 {stamp(f'build/{level}/final.def')}")
    report.append(f"narrowed classes: {', '.join(args.narrow) or 'none'}")
    report.append("")

    rows = []
    slack_rows = []
    for level in levels:
        for mode in modes:
            for corner in CORNERS:
                check = CHECK_OF[corner]
                bounded = read_timing(os.path.join(out, level, f"bound_{mode}_{corner}.txt"), problems)
                one = None if args.no_one else read_timing(os.path.join(out, level, f"one_{mode}_{corner}.txt"),
                                                           problems)
                key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                signed_off = signoff[level].get(key)
                if signed_off is None:
                    if not args.no_one:
                        problems.append(f"sign-off report of {level} has no {key}")
                else:
                    signed_off = float(signed_off)
                if one is not None and signed_off is not None and abs(one[check] - signed_off) > SIGNOFF_TOLERANCE:
                    problems.append(f"{level} {mode} {check} at {corner} with every factor at one is "
                                    f"{one[check]:.3f} ns, sign-off has {signed_off:.3f} ns")
                if bounded is None:
                    continue
                value = bounded[check]
                verdict = "pass" if value >= 0 else "FAIL"
                if verdict == "FAIL":
                    problems.append(f"{level} {mode} {check} at {corner} under the bound is {value:.3f} ns")
                taken = None if signed_off is None else signed_off - value
                rows.append([level, mode, f"{check} at {corner}", plain(signed_off),
                             plain(None if one is None else one[check]), plain(value), signed(
                                 None if taken is None else -taken), verdict])
                slack_rows.append([level, mode, corner, check, "" if signed_off is None else f"{signed_off:.6f}",
                                   "" if one is None else f"{one[check]:.6f}", f"{value:.6f}",
                                   "" if taken is None else f"{taken:.6f}", verdict])
                for group, (setup, hold) in bounded["groups"].items():
                    slack = setup if check == "setup" else hold
                    base = None
                    if one is not None:
                        base = one["groups"].get(group, (None, None))[0 if check == "setup" else 1]
                    classes.setdefault(("groups", level, mode, corner), []).append((group, base, slack))
    report.append("Worst slack: sign-off, this script with every factor at one, and under the crosstalk bound (ns)")
    report += table(rows, ["level", "mode", "check", "signoff", "factor_one", "bound", "change", "result"])
    report.append("")
    write_csv(os.path.join(out, "slack.csv"), ["level", "mode", "corner", "check", "signoff_ns", "factor_one_ns",
                                               "bound_ns", "taken_ns", "result"], slack_rows)

    group_rows = []
    for level in levels:
        for mode in ("func",):
            for corner in CORNERS:
                for group, base, slack in classes.get(("groups", level, mode, corner), []):
                    group_rows.append([level, group, f"{CHECK_OF[corner]} at {corner}", plain(base), plain(slack),
                                       "-" if base is None or slack is None else signed(slack - base)])
    report.append("Worst slack by group in mode func, with every factor at one and under the bound (ns)")
    report += table(group_rows, ["level", "group", "check", "factor_one", "bound", "change"])
    report.append("")

    rows = []
    for (level, mode, corner), counts in sorted((key, value) for key, value in classes.items() if key[0] != "groups"):
        rows.append([level, mode, corner] + [counts.get(kind, 0) for kind in
                                             ("switching", "slow victim", "no slew (taken as slow victim)", "ground",
                                              "constant in the mode", "switches outside the window")])
    report.append("Couplings by class (each counted on both of its nets)")
    report += table(rows, ["level", "mode", "corner", "switching", "slow_victim", "no_slew", "ground", "constant",
                           "outside_window"])
    report.append("")

    # Coupling in the extraction: the 20 longest nets and the clock trunks
    for level in levels:
        spef = first_record.get(level)
        if spef is None:
            continue
        lengths = net_lengths(f"build/{level}/final.def")
        longest = sorted(lengths, key=lambda name: -lengths[name])[:LONG_NETS]
        trunks = [name for name in lengths if re.match(r"clknet_[01]_", name) or name in ("clk", "axi_clk")]
        shares = coupling_share(spef, set(longest) | set(trunks))
        count = sum(1 for net in spef.nets for entry in spef.couplings(net) if entry[2] is not None) // 2
        report.append(f"{level}: {count} coupling capacitances between signal nets in {spef.path}")
        rows = []
        for kind, names in (("long", longest), ("trunk", sorted(trunks))):
            for name in names:
                if name not in shares:
                    problems.append(f"{level}: net {name} is missing from {spef.path}")
                    continue
                grounded, coupled = shares[name]
                rows.append([kind, name, f"{lengths[name]:.0f}", f"{grounded + coupled:.4f}", f"{coupled:.4f}",
                             f"{100 * coupled / (grounded + coupled):.1f}" if grounded + coupled else "-"])
        report += table(rows, ["kind", "net", "length_um", "total_pf", "coupling_pf", "coupling_%"])
        report.append("")

    if flat_rows:
        report.append("Flat timing in the four placements, mode func: with fill as grounded (fill timing) and under "
                      "the bound with the couplings across each outline (ns)")
        report += table(flat_rows, ["placement", "group", "check", "grounded", "bound", "change", "result"])
        report += flat_notes
        report.append("")
        write_csv(os.path.join(out, "flat.csv"), ["placement", "group", "check", "grounded_ns", "bound_ns", "change_ns",
                                                  "result"], flat_rows)
    report.append(f"Run time: {time.time() - started:.0f} s")
    report.append("")
    for problem in problems:
        report.append(f"problem: {problem}")
    partial = []
    if args.level:
        partial.append("levels " + ", ".join(levels))
    if args.mode:
        partial.append("modes " + ", ".join(modes))
    if args.no_one:
        partial.append("no factor-one run")
    if args.no_flat or set(levels) != set(LEVELS) or "func" not in modes:
        partial.append("no flat timing")
    scope = f" (partial run: {'; '.join(partial)})" if partial else ""
    verdict = f"FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}" if problems else "PASS"
    report.append(f"crosstalk: {verdict}{scope}")
    with open(os.path.join(out, "summary.txt"), "w") as text:
        text.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as stop:
        print(f"crosstalk: FAIL, {stop}", file=sys.stderr)
        sys.exit(1)
