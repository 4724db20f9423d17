#!/usr/bin/env python3
"""Worst sign-off slack of each path group, from the timing tables of sign-off output folders."""

import argparse
import csv
import json
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

MODE = "func"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
COLUMNS = [("Setup slow", "slow_1p08V_125C", "setup"),
           ("Hold fast", "fast_1p32V_m40C", "hold"),
           ("Setup fast", "fast_1p32V_m40C", "setup"),
           ("Hold slow", "slow_1p08V_125C", "hold")]
COMPARED_COLUMNS = {"Setup slow", "Hold fast"}
CHECK_SIDES = {"setup": "max", "hold": "min"}

PARTITION = "pdc_chan"
MEMORY_CELL = re.compile(r"RM_IHPSG13_\w+$")
CLOCK_GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
MEMORY_READ_ARC = "Reg Clk to Q"
TOP_MODULE = re.compile(r"--top-module\s+(\S+)")


class SlackError(Exception):
    pass


@dataclass(frozen=True)
class TimingPath:
    check: str
    slack: float
    end: str
    start: str


def instance_of(pin):
    return pin.rpartition("/")[0]


def pin_of(pin):
    return pin.rpartition("/")[2]


class Table:
    """Setup and hold paths of one sta.tsv, with what its ports and cells are."""

    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.read_pins = {}
        self.paths = []
        self.read()

    def read(self):
        ended = False
        end_is_port = {}
        with open(self.path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, start=1):
                where = f"{self.path}:{number}"
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if ended:
                    raise SlackError(f"{where}: line after the end line")
                if kind == "end":
                    ended = True
                elif kind == "port":
                    self.read_port(fields, where)
                elif kind == "cell":
                    if len(fields) < 3:
                        raise SlackError(f"{where}: cell line has {len(fields)} fields")
                    self.instances.setdefault(fields[1], []).extend(fields[3:])
                elif kind == "cell_arc":
                    if len(fields) < 5:
                        raise SlackError(f"{where}: cell_arc line has {len(fields)} fields")
                    if fields[2] == MEMORY_READ_ARC:
                        self.read_pins.setdefault(fields[1], set()).add(fields[4])
                elif kind == "slack":
                    path, is_port = parse_slack(fields, where)
                    if path is not None:
                        self.paths.append(path)
                        end_is_port[path.end] = is_port

        # A file cut short still parses line by line, so the closing line is required.
        if not ended:
            raise SlackError(f"{self.path}: no end line, the table is incomplete")
        if not self.paths:
            raise SlackError(f"{self.path}: no setup or hold slack lines")

        # The fourth field of a slack line marks an endpoint that is a top-level port.
        ports = self.inputs | self.outputs
        for end, is_port in end_is_port.items():
            if is_port != (end in ports):
                raise SlackError(f"{self.path}: endpoint {end} is marked {int(is_port)} as a port, "
                                 f"but the port lines {'do not ' if is_port else ''}list it")

        self.memories = set()
        self.memory_outputs = set()
        for master, names in self.instances.items():
            if not MEMORY_CELL.match(master):
                continue
            if master not in self.read_pins:
                raise SlackError(f"{self.path}: memory {master} has no clock-to-output arc")
            self.memories.update(names)
            self.memory_outputs.update(f"{name}/{pin}" for name in names for pin in self.read_pins[master])
        self.clock_gates = {name for master, names in self.instances.items()
                            if CLOCK_GATE_CELL.match(master) for name in names}
        self.partitions = set(self.instances.get(PARTITION, []))

    def read_port(self, fields, where):
        if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
            raise SlackError(f"{where}: port line without a direction")
        if fields[2] in ("input", "inout"):
            self.inputs.add(fields[1])
        if fields[2] in ("output", "inout"):
            self.outputs.add(fields[1])


def parse_slack(fields, where):
    if len(fields) != 7:
        raise SlackError(f"{where}: slack line has {len(fields)} fields, 7 expected")
    _, side, role, port_flag, value, end, start = fields
    if side not in ("max", "min") or port_flag not in ("0", "1") or not role or not end or not start:
        raise SlackError(f"{where}: slack line not understood: {' | '.join(fields)}")
    try:
        slack = float(value)
    except ValueError:
        raise SlackError(f"{where}: slack {value!r} is not a number") from None
    if not math.isfinite(slack):
        raise SlackError(f"{where}: slack {value!r} is not finite")

    # Output checks come as "output setup" and "output hold" and count with the rest.
    check = role.split()[-1]
    if check not in CHECK_SIDES:
        return None, port_flag == "1"
    if CHECK_SIDES[check] != side:
        raise SlackError(f"{where}: {role} check on the {side} side")
    return TimingPath(check, slack, end, start), port_flag == "1"


# Groups
@dataclass(frozen=True)
class Group:
    name: str
    literal: bool
    required: bool
    match: object

    def label(self, level):
        name = f"``{self.name}``" if self.literal else self.name
        return f"``{level}`` {name}"


def from_port(prefix):
    return lambda table, path: path.start in table.inputs and path.start.startswith(prefix)


def to_port(prefix):
    return lambda table, path: path.end in table.outputs and path.end.startswith(prefix)


def through_ports(prefix):
    start, end = from_port(prefix), to_port(prefix)
    return lambda table, path: start(table, path) and end(table, path)


def memory_read(table, path):
    return path.start in table.memory_outputs


def memory_input(table, path):
    return instance_of(path.end) in table.memories


def clock_gate_enable(table, path):
    return pin_of(path.end) == "GATE" and instance_of(path.end) in table.clock_gates


def partition_input(table, path):
    return instance_of(path.end) in table.partitions


def partition_output(table, path):
    return instance_of(path.start) in table.partitions


def any_path(table, path):
    return True


# Sign-off lists only the worst path of each endpoint, so a group chosen by its startpoint
# (ports, memory reads, partition outputs) sees only the endpoints where that path is the worst.
GROUPS = {
    "pdc_top": [
        Group("phasor_*", True, True, from_port("phasor_")),
        Group("phase_*", True, False, to_port("phase_")),
        Group("AXI handshakes through the slave", False, False, through_ports("s_axi_")),
        Group("memory reads", False, False, memory_read),
        Group("memory inputs", False, False, memory_input),
        Group("clock gate enables", False, False, clock_gate_enable),
        Group("partition pins in", False, False, partition_input),
        Group("partition pins out", False, False, partition_output),
        Group("all paths", False, False, any_path),
    ],
    "pdc_chan": [
        Group("in_*", True, True, from_port("in_")),
        Group("out_*", True, False, to_port("out_")),
        Group("memory reads", False, False, memory_read),
        Group("memory inputs", False, False, memory_input),
        Group("clock gate enables", False, False, clock_gate_enable),
        Group("all paths", False, False, any_path),
    ],
}


@dataclass(frozen=True)
class Worst:
    slack: float
    paths: int
    end: str
    start: str


def level_of(folder):
    report = folder / "report.json"
    if report.is_file():
        try:
            top = json.loads(report.read_text(encoding="utf-8")).get("top")
        except json.JSONDecodeError as error:
            raise SlackError(f"{report}: {error}") from None
        if top:
            return top
    command = folder / "design" / "build.log.cmd"
    if command.is_file():
        match = TOP_MODULE.search(command.read_text(encoding="utf-8"))
        if match:
            return match.group(1)
    raise SlackError(f"{folder}: neither report.json nor design/build.log.cmd names the design")


def worst_of(table, group, check):
    matched = [path for path in table.paths if path.check == check and group.match(table, path)]
    if not matched:
        return None
    worst = min(matched, key=lambda path: path.slack)
    return Worst(worst.slack, len(matched), worst.end, worst.start)


class Run:
    """One sign-off folder: its level and the worst slack of each group by corner and check."""

    def __init__(self, folder):
        self.folder = Path(folder)
        if not self.folder.is_dir():
            raise SlackError(f"{self.folder}: no such folder")
        self.level = level_of(self.folder)
        if self.level not in GROUPS:
            raise SlackError(f"{self.folder}: design {self.level} has no groups here "
                             f"(known: {', '.join(GROUPS)})")
        self.groups = GROUPS[self.level]
        self.worst = {}
        for corner in CORNERS:
            corner_folder = self.folder / "timing" / MODE / corner
            if not corner_folder.is_dir():
                raise SlackError(f"{corner_folder}: corner folder missing")
            tsv = corner_folder / "sta.tsv"
            if not tsv.is_file():
                raise SlackError(f"{tsv}: missing")
            table = Table(tsv)
            for group in self.groups:
                for check in CHECK_SIDES:
                    worst = worst_of(table, group, check)
                    if worst is None and group.required:
                        raise SlackError(f"{tsv}: no {check} path matches {group.name}, "
                                         f"which {self.level} must have")
                    self.worst[group.name, corner, check] = worst


# Output
def figure(worst, signed=True):
    if worst is None:
        return "-"
    return f"{worst.slack:+.3f}" if signed else f"{worst.slack:.3f}"


def write_table(runs, references, label, sources, out):
    header = ["Group"] + [title for title, _, _ in COLUMNS]
    rows = [header]
    if references:
        rows.append([""] + [f"({label})" if title in COMPARED_COLUMNS else "" for title, _, _ in COLUMNS])
    header_rows = len(rows)

    for run in runs:
        reference = references.get(run.level)
        for group in run.groups:
            row = [group.label(run.level)]
            for title, corner, check in COLUMNS:
                cell = figure(run.worst[group.name, corner, check])
                if reference is not None and title in COMPARED_COLUMNS:
                    cell += f" ({figure(reference.worst[group.name, corner, check], signed=False)})"
                row.append(cell)
            rows.append(row)

    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    print(f".. generated by scripts/slack_groups.py from {', '.join(sources)}\n", file=out)
    print(border, file=out)
    for number, row in enumerate(rows):
        if number == header_rows:
            print(border, file=out)
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip(), file=out)
    print(border, file=out)


def write_csv(path, runs, sources):
    with open(path, "w", newline="", encoding="utf-8") as handle:
        handle.write(f"# generated by scripts/slack_groups.py from {', '.join(sources)}\n")
        writer = csv.writer(handle)
        writer.writerow(["folder", "level", "group", "corner", "check", "slack_ns", "paths",
                         "endpoint", "startpoint"])
        for run in runs:
            for group in run.groups:
                for corner in CORNERS:
                    for check in CHECK_SIDES:
                        worst = run.worst[group.name, corner, check]
                        if worst is None:
                            writer.writerow([run.folder, run.level, group.name, corner, check, "", 0, "", ""])
                        else:
                            writer.writerow([run.folder, run.level, group.name, corner, check,
                                             f"{worst.slack:.6f}", worst.paths, worst.end, worst.start])


def by_level(runs, what):
    levels = {}
    for run in runs:
        if run.level in levels:
            raise SlackError(f"{what} {levels[run.level].folder} and {run.folder} are both {run.level}")
        levels[run.level] = run
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders, one per level")
    parser.add_argument("--compare", action="append", default=[], metavar="FOLDER",
                        help="folder of another run of a level, shown in parentheses (repeatable)")
    parser.add_argument("--compare-label", default="compared", help="header of the compared figures")
    parser.add_argument("--csv", metavar="FILE", help="write every group, corner and check here")
    args = parser.parse_args()

    try:
        runs = [Run(folder) for folder in args.folders]
        by_level(runs, "folders")
        references = by_level([Run(folder) for folder in args.compare], "compared folders")
        for level, reference in references.items():
            if not any(run.level == level for run in runs):
                raise SlackError(f"compared folder {reference.folder} is {level}, which no folder given is")

        sources = [str(run.folder) for run in runs]
        if references:
            sources.append("compared with " + ", ".join(str(run.folder) for run in references.values()))
        write_table(runs, references, args.compare_label, sources, sys.stdout)
        if args.csv:
            write_csv(args.csv, runs + list(references.values()), sources)
    except (SlackError, OSError, UnicodeDecodeError) as error:
        print(f"slack_groups: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
