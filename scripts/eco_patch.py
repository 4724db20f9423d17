#!/usr/bin/env python3
"""Functional patch of an ECO from the resynthesized netlist of the patched RTL, as Tcl data for flow/eco.tcl."""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

# Samples per signature, in four groups with a one in 1/2, 1/8, 7/8 and 1/64 of the leaf bits, so
# that decoded conditions (an address, a mode) are reached as well as random data.
GROUP = 4096
WORDS = 4 * GROUP
MASK = (1 << WORDS) - 1


# Liberty: pin directions and the functions of combinational outputs

def group_body(text, start):
    depth = 1
    position = start
    brace = re.compile(r'[{}]')
    while depth:
        found = brace.search(text, position)
        depth += 1 if found.group() == "{" else -1
        position = found.end()
    return text[start:position - 1]


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end())
            cell = {"dir": {}, "func": {}, "seq": False}
            cell["seq"] = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                outer = re.sub(r'\{[^{}]*\}', "", pin_body)
                while re.search(r'\{[^{}]*\}', outer):
                    outer = re.sub(r'\{[^{}]*\}', "", outer)
                direction = re.search(r'direction\s*:\s*"?(\w+)', outer)
                if not direction:
                    continue
                cell["dir"][pin.group(2)] = direction.group(1)
                function = re.search(r'function\s*:\s*"([^"]*)"', outer)
                if direction.group(1) == "output" and function:
                    cell["func"][pin.group(2)] = function.group(1)
            cells[name] = cell
    return cells


def compile_function(expression):
    # Liberty operators: ! not, * and, + or, ^ xor
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r'\b1\b', "MASK", text)
    text = re.sub(r'\b0\b', "0", text)
    code = compile(text, expression, "eval")
    return lambda values: eval(code, {"MASK": MASK}, values) & MASK


# Netlist of one flat module with kept submodules

NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*)'


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A synthesized or routed netlist, flattened: instances of its own modules are expanded, and
    their cells and nets take the instance path with '/', as in the layout database."""

    def __init__(self, path, top, cells):
        self.text = open(path).read()
        self.top = top
        self.cells = cells
        self.modules = {}
        for match in re.finditer(r'\bmodule\s+(' + NAME + r')\s*\((.*?)\);(.*?)\bendmodule', self.text, re.S):
            self.modules[strip_name(match.group(1))] = self.parse_module(match.group(3), path)
        module = self.modules[top]
        self.widths = module["widths"]
        self.ports = module["ports"]
        self.instances = {}
        self.expand(top, "", {})

    def parse_module(self, body, path):
        if re.search(r'^\s*assign\b', body, re.M):
            raise SystemExit(f"{path}: assign statements are not handled")
        widths = {}
        ports = {}
        for match in re.finditer(r'^\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(' + NAME + r')\s*;', body, re.M):
            kind, _, msb, lsb, name = match.groups()
            name = strip_name(name)
            widths[name] = (int(msb), int(lsb)) if msb is not None else None
            if kind != "wire":
                ports[name] = kind
        self.widths = widths
        instances = []
        instance = re.compile(r'^\s*(' + NAME + r')\s+(' + NAME + r')\s*\((.*?)\);', re.M | re.S)
        for match in instance.finditer(body):
            master = strip_name(match.group(1))
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            name = strip_name(match.group(2))
            pins = {}
            for pin in re.finditer(r'\.(\\\S+\s|\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?:,|$)', match.group(3)):
                pins[strip_name(pin.group(1))] = self.bits(pin.group(2))
            instances.append((name, master, pins))
        return {"widths": widths, "ports": ports, "instances": instances}

    def port_bits(self, module, port):
        width = self.modules[module]["widths"][port]
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]

    def expand(self, name, prefix, outside):
        module = self.modules[name]

        def inside(net):
            if net.startswith("1'b"):
                return net
            return outside.get(net, prefix + net)

        for instance, master, pins in module["instances"]:
            if master in self.modules:
                mapping = {}
                for port in self.modules[master]["ports"]:
                    bits = self.port_bits(master, port)
                    nets = pins.get(port, [])
                    for bit, net in zip(bits, nets):
                        mapping[bit] = inside(net)
                self.expand(master, prefix + instance + "/", mapping)
            else:
                self.instances[prefix + instance] = (master, {pin: [inside(net) for net in nets]
                                                              for pin, nets in pins.items()})

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in self.split_concat(expression[1:-1]):
                result += self.bits(part)
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, 2 if base == "b" else 16)
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
        selection = re.fullmatch(r'(\\\S+\s|[A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]', expression)
        if selection:
            name = strip_name(selection.group(1))
            msb = int(selection.group(2))
            lsb = int(selection.group(3)) if selection.group(3) is not None else None
            if lsb is None:
                return [f"{name}[{msb}]"]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        name = strip_name(expression)
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    @staticmethod
    def split_concat(text):
        parts = []
        depth = 0
        current = ""
        for character in text:
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += character == "{"
            depth -= character == "}"
            current += character
        parts.append(current)
        return [part for part in parts if part.strip()]

    def pin_direction(self, master, pin):
        if master in self.cells:
            return self.cells[master]["dir"].get(pin)
        return None

    def analyse(self):
        """Drivers of every net, and the sources (leaves) and endpoints of the logic."""
        self.driver = {}
        self.endpoints = {}
        self.leaf_of = {}
        self.state_of = {}
        for name, (master, pins) in self.instances.items():
            combinational = master in self.cells and not self.cells[master]["seq"] and self.cells[master]["func"]
            for pin, nets in pins.items():
                direction = self.pin_direction(master, pin)
                if direction is None:
                    raise SystemExit(f"no direction for {master}/{pin}")
                bits = [(pin, nets[0])] if len(nets) == 1 else \
                    [(f"{pin}[{index}]", net) for index, net in enumerate(reversed(nets))]
                for bit, net in bits:
                    if direction == "output":
                        if net.startswith("1'b"):
                            continue
                        self.driver[net] = (name, bit) if combinational else None
                        if not combinational:
                            self.leaf_of[net] = f"{register_key(name)}/{bit}"
                            state = self.cells.get(master, {}).get("func", {}).get(pin)
                            if state in ("IQ", "IQN"):
                                self.state_of[net] = (f"{register_key(name)}/IQ", state == "IQN")
                    elif not combinational:
                        self.endpoints[f"{register_key(name)}/{bit}"] = net
        for port, kind in self.ports.items():
            for net in self.bits(port):
                if kind == "input":
                    self.driver[net] = None
                    self.leaf_of[net] = net
                else:
                    self.endpoints[net] = net

    def signature(self, net, cache, salt=""):
        if net in cache:
            return cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current.startswith("1'b"):
                cache[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"net {current} has no driver")
            driver = self.driver[current]
            if driver is None:
                # A register's two outputs are the same state bit
                key, inverted = self.state_of.get(current, (self.leaf_of[current], False))
                cache[current] = random_word(key, salt) ^ (MASK if inverted else 0)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.instances[name]
            inputs = {p: n[0] for p, n in pins.items() if self.pin_direction(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTIONS.setdefault((master, pin), compile_function(self.cells[master]["func"][pin]))
            cache[current] = function({p: cache[n] for p, n in inputs.items()})
            stack.pop()
        return cache[net]

    def cone(self, nets, reused=()):
        """Combinational instances behind the given nets, up to the leaves and the reused nets."""
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b") or net in reused:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            name = driver[0]
            if name in found:
                continue
            found.add(name)
            master, pins = self.instances[name]
            stack.extend(n[0] for p, n in pins.items() if self.pin_direction(master, p) == "input")
        return found


FUNCTIONS = {}


def register_key(name):
    # Synthesis appends the mapped register kind, which may differ after a change
    return re.sub(r'\$_\w+_$', "", name)


def random_word(key, salt=""):
    generator = random.Random(hashlib.sha256((salt + key).encode()).digest())

    def word():
        return generator.getrandbits(GROUP)

    groups = [word(), word() & word() & word(), word() | word() | word(),
              word() & word() & word() & word() & word() & word()]
    return sum(group << (index * GROUP) for index, group in enumerate(groups))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--reuse-min", type=int, default=16,
                        help="smallest cone whose routed twin is reused; shallower logic is copied, "
                             "since its routed twin may lie behind long buffer trees")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = parse_liberty(args.lib)
    old = Netlist(args.old, args.top, cells)
    new = Netlist(args.new, args.top, cells)
    old.analyse()
    new.analyse()

    # Endpoints whose function changed
    old_cache = {}
    new_cache = {}
    changed = []
    for key in sorted(set(old.endpoints) | set(new.endpoints)):
        if key not in old.endpoints or key not in new.endpoints:
            raise SystemExit(f"endpoint {key} is in one netlist only")
        if old.signature(old.endpoints[key], old_cache) != new.signature(new.endpoints[key], new_cache):
            changed.append(key)
    if not changed:
        raise SystemExit("no endpoint changed")


    # Nets of the routed database that already carry a function of the new cones
    # A net is reused only where its values are neither all zero nor all one, so that a rarely
    # true condition is never taken for another, and only where it saves a deep cone. Equivalence
    # checking of the result decides.
    routed = Netlist(args.routed, args.top, cells)
    routed.analyse()

    # Names of the registers and macros in the routed database
    instance_of = {register_key(name): name for name in routed.instances}
    routed_cache = {}
    by_value = {}
    for net, driver in routed.driver.items():
        if driver is None:
            continue
        value = routed.signature(net, routed_cache)
        if value not in (0, MASK):
            by_value.setdefault(value, net)
    whole = new.cone(new.endpoints[key] for key in changed)
    reused = {}
    for name in whole:
        master, pins = new.instances[name]
        for pin, nets in pins.items():
            net = nets[0]
            if new.pin_direction(master, pin) != "output" or net in set(new.endpoints[key] for key in changed):
                continue
            value = new.signature(net, new_cache)
            if value in by_value and len(new.cone([net])) >= args.reuse_min:
                reused[net] = by_value[value]

    def net_name(net):
        if net.startswith("1'b"):
            raise SystemExit(f"constant {net} on a copied cell")
        return args.prefix + re.sub(r'[^\w]', "_", net).strip("_")

    # Endpoints that keep their routed logic behind one multiplexer
    # Where the new value differs from the routed one only while some net S is one (or zero), and
    # another net A gives the new value there, the endpoint takes S ? A : old, so that the routed
    # logic stays in place and only S and A are added.
    def size(net):
        return len(new.cone([net], reused))

    def candidates(key):
        found = {}
        for name in new.cone([new.endpoints[key]]):
            master, pins = new.instances[name]
            for pin, nets in pins.items():
                if new.pin_direction(master, pin) == "output":
                    found[nets[0]] = new.signature(nets[0], new_cache)
                else:
                    found.setdefault(nets[0], new.signature(nets[0], new_cache))
        return found

    def popcount(value):
        return value.bit_count()

    # A choice that fits the samples is taken only if it also fits a second, independent set
    second_new = {}
    second_routed = {}

    def confirmed(key, select, polarity, alternative):
        target = new.signature(new.endpoints[key], second_new, "second")
        old = routed.signature(routed.endpoints[key], second_routed, "second")
        region = new.signature(select, second_new, "second")
        region = region if polarity else region ^ MASK
        if alternative.startswith("1'b"):
            value = MASK if alternative.endswith("1") else 0
        else:
            value = new.signature(alternative, second_new, "second")
        return not ((target ^ old) & ~region & MASK) and not ((value ^ target) & region)

    muxes = {}
    sizes = {}
    for index, key in enumerate(changed):
        if key not in routed.endpoints:
            continue
        target = new.signature(new.endpoints[key], new_cache)
        old_net = routed.endpoints[key]
        difference = target ^ routed.signature(old_net, routed_cache)
        pool = candidates(key)
        choices = []
        for net, value in pool.items():
            for polarity, region in ((1, value), (0, value ^ MASK)):
                if difference & ~region & MASK or region in (0, MASK):
                    continue
                choices.append((popcount(region), net, polarity, region))
        for _, select, polarity, region in sorted(choices)[:20]:
            options = [(0, constant) for constant, value in (("1'b0", 0), ("1'b1", MASK))
                       if not ((value ^ target) & region)]
            options += [(sizes.setdefault(net, size(net)), net) for net, value in pool.items()
                        if net != new.endpoints[key] and not ((value ^ target) & region)]
            for _, alternative in sorted(options):
                if confirmed(key, select, polarity, alternative):
                    muxes[key] = {"select": select, "polarity": polarity, "old": old_net, "cells": [],
                                  "alternative": alternative if alternative.startswith("1'b") else
                                  net_name(alternative),
                                  "roots": [select] + ([] if alternative.startswith("1'b") else [alternative])}
                    break
            if key in muxes:
                break

    roots = []
    for key in changed:
        if key in muxes:
            roots += muxes[key]["roots"]
        else:
            roots.append(new.endpoints[key])
    cone = sorted(new.cone(roots, reused))
    nets = set(net for net in roots if net in reused or net in new.leaf_of)
    for name in cone:
        master, pins = new.instances[name]
        nets.update(n[0] for n in pins.values())
    leaves = sorted(net for net in nets if net in new.leaf_of and new.driver.get(net) is None)
    kept = sorted(net for net in nets if net in reused)

    def cell_name(name):
        return args.prefix + re.sub(r'[^\w]', "_", name).strip("_")

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {args.new} against {args.old}\n")
        out.write(f"set eco_prefix {args.prefix}\n")
        out.write("set eco_cells {\n")
        for name in cone:
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {net_name(n[0])}" for pin, n in sorted(pins.items()))
            out.write(f"    {{{cell_name(name)} {master} {{{connections}}}}}\n")
        for index, key in enumerate(changed):
            if key in muxes:
                entry = muxes[key]
                select = net_name(entry["select"])
                alternative = entry["alternative"]
                old_name = f"{args.prefix}old_{index}"
                next_name = f"{args.prefix}next_{index}"
                for name, cell in entry["cells"]:
                    out.write(f"    {{{name} {cell}}}\n")
                # A constant alternative needs a gate, not a multiplexer
                gates = {
                    (1, "1'b0"): f"sg13g2_nor2b_1 {{A {select} B_N {old_name} Y {next_name}}}",
                    (0, "1'b0"): f"sg13g2_and2_1 {{A {select} B {old_name} X {next_name}}}",
                    (1, "1'b1"): f"sg13g2_or2_1 {{A {select} B {old_name} X {next_name}}}",
                    (0, "1'b1"): f"sg13g2_nand2b_1 {{A_N {old_name} B {select} Y {next_name}}}",
                }
                if alternative in ("1'b0", "1'b1"):
                    out.write(f"    {{{args.prefix}select_{index} {gates[(entry['polarity'], alternative)]}}}\n")
                    continue
                inputs = (f"A0 {old_name} A1 {alternative}" if entry["polarity"] else
                          f"A0 {alternative} A1 {old_name}")
                out.write(f"    {{{args.prefix}select_{index} sg13g2_mux2_1 {{{inputs} S {select} "
                          f"X {next_name}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in leaves:
            source = new.leaf_of[net]
            if "/" in source:
                register, pin = source.rsplit("/", 1)
                out.write(f"    {{{net_name(net)} pin {tcl_word(instance_of[register])} {pin}}}\n")
            else:
                out.write(f"    {{{net_name(net)} port {tcl_word(source)} {{}}}}\n")
        for net in kept:
            out.write(f"    {{{net_name(net)} net {tcl_word(reused[net])} {{}}}}\n")
        for index, key in enumerate(changed):
            if key in muxes:
                out.write(f"    {{{args.prefix}old_{index} net {tcl_word(muxes[key]['old'])} {{}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for key in changed:
            net = new.endpoints[key]
            if "/" not in key:
                raise SystemExit(f"output port {key} changed, which the layout script does not reconnect")
            register, pin = key.rsplit("/", 1)
            target = f"{args.prefix}next_{changed.index(key)}" if key in muxes else net_name(net)
            out.write(f"    {{{tcl_word(instance_of[register])} {pin} {target}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for name in cone:
        masters[new.instances[name][0]] += 1
    with open(args.report, "w") as out:
        out.write(f"changed endpoints: {len(changed)}\n")
        for key in changed:
            out.write(f"  {key}\n")
        out.write(f"cells in their cones: {len(cone)}\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            out.write(f"  {master} {count}\n")
        out.write(f"leaves: {len(leaves)}\n")
        out.write(f"nets of the routed database reused: {len(kept)} (cones without reuse: {len(whole)} cells)\n")
        out.write(f"endpoints behind a multiplexer: {len(muxes)}\n")
    print(f"{len(changed)} changed endpoints, {len(cone)} cells to copy ({len(whole)} in the whole cones), "
          f"{len(leaves)} leaves, {len(kept)} reused nets, {len(muxes)} multiplexers")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
