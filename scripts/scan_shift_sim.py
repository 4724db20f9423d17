#!/usr/bin/env python3
"""Scan shift simulation of every chain of one level, on the gate netlist of its stitched or final DEF."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
PARTITION = "pdc_chan"
SPARE = "spare_"


class CheckError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    """Structural Verilog as OpenROAD writes it, into modules of instances with per-bit connections."""
    words = tokens(Path(path).read_text())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        word = words[position]
        if expected is not None and word != expected:
            raise CheckError(f"{path}: expected '{expected}' near token {position}, found '{word}'")
        position += 1
        return word

    def name_of(word):
        return word[1:] if word.startswith("\\") else word

    def expression(module):
        """Bits of one connection, most significant first."""
        if words[position] == "{":
            take("{")
            bits = []
            while words[position] != "}":
                bits += expression(module)
                if words[position] == ",":
                    take(",")
            take("}")
            return bits
        word = take()
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)", word)
        if constant:
            digits = constant.group(2).replace("_", "")
            width = int(constant.group(1))
            return ["const" + digit.lower() for digit in digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")]
        net = name_of(word)
        if words[position] == "[":
            take("[")
            high = int(take())
            low = high
            if words[position] == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        if net in module.ranges:
            high, low = module.ranges[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        take("module")
        module = Module(name_of(take()))
        modules[module.name] = module
        take("(")
        while words[position] != ")":
            word = take()
            if word != ",":
                module.ports.append(name_of(word))
        take(")")
        take(";")
        while words[position] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                bounds = None
                if words[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bounds = (high, low)
                while True:
                    net = name_of(take())
                    if bounds:
                        module.ranges[net] = bounds
                    if word != "wire":
                        module.direction[net] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns += list(zip(left, right))
            else:
                master = name_of(word)
                instance = name_of(take())
                take("(")
                pins = {}
                while words[position] != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    pins[pin] = expression(module) if words[position] != ")" else []
                    take(")")
                    if words[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((master, instance, pins))
        take("endmodule")
    return modules


def cell_outputs():
    """Output pins of every kit cell, read from its Verilog model."""
    outputs = {}
    models = [Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    models += [Path(os.environ["PDK_ROOT"]) / f"ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{sram}.v" for sram in SRAMS]
    for model in models:
        current = None
        for line in model.read_text(errors="replace").splitlines():
            start = re.match(r"\s*module\s+(\w+)", line)
            if start:
                current = start.group(1)
                outputs.setdefault(current, set())
            declared = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if current and declared:
                outputs[current].update(name.strip() for name in declared.group(1).split(",") if name.strip())
    return outputs


# Chain tracing

class Graph:
    """Loads of every net of one module, with assigns folded into single nets."""

    def __init__(self, module, outputs, partition=None):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.loads = {}
        self.output_of = {}
        self.instances = {}
        for master, instance, pins in module.instances:
            self.instances[instance] = (master, pins)
            if master == PARTITION and partition is not None:
                outs = {port for port, kind in partition.direction.items() if kind == "output"}
            elif master in outputs:
                outs = outputs[master]
            else:
                raise CheckError(f"cell {master} of {instance} has no model")
            for pin, bits in pins.items():
                width = len(bits)
                for index, net in enumerate(bits):
                    bit = f"{pin}[{width - 1 - index}]" if master == PARTITION else pin
                    net = self.find(net)
                    if pin in outs:
                        self.output_of[(instance, bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((instance, master, bit))
        self.ports = {}
        for port, kind in module.direction.items():
            bounds = module.ranges.get(port)
            bits = [port] if bounds is None else [f"{port}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
            for bit in bits:
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def successors(self, net, invert=0, depth=0):
        """Chain elements fed by a net, through buffers and inverters."""
        found = []
        for port in self.ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, invert))
        for instance, master, pin in self.loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", instance, invert))
            elif master == PARTITION and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), invert))
            elif depth < 16 and pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                out_pin = "X" if BUFFER.match(master) else "Y"
                out = self.output_of.get((instance, out_pin))
                if out is not None:
                    found += self.successors(out, invert ^ bool(INVERTER.match(master)), depth + 1)
        return found


def trace(graph, start_port, partition_trace=None):
    """Follow one chain from a scan_in port bit. Returns length, inversion, end port and flops."""
    net = graph.find(start_port)
    length = 0
    invert = 0
    flops = []
    seen = set()
    while True:
        found = graph.successors(net, invert)
        if len(found) != 1:
            where = flops[-1] if flops else start_port
            kinds = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            raise CheckError(f"after {where} ({length} flops) the chain reaches {kinds}")
        kind, name, invert = found[0]
        if kind == "port":
            return length, invert, name, flops
        if kind == "flop":
            if name in seen:
                raise CheckError(f"chain loops at {name}")
            seen.add(name)
            flops.append(name)
            length += 1
            q = graph.output_of.get((name, "Q"))
            if q is None:
                raise CheckError(f"{name} has no Q net")
            net = q
        else:
            instance, pin = name
            if partition_trace.get(pin) is None:
                raise CheckError(f"{instance} chain {pin} is broken")
            inner_length, inner_invert, inner_end, _ = partition_trace[pin]
            length += inner_length
            invert ^= inner_invert
            flops.append(f"{instance}/{pin}..{inner_end}")
            out = graph.output_of.get((instance, inner_end))
            if out is None:
                raise CheckError(f"{instance}.{inner_end} is unconnected")
            net = out


def scan_bits(module, port):
    bounds = module.ranges.get(port)
    if bounds is None:
        raise CheckError(f"{module.name} has no {port} bus")
    return list(range(min(bounds), max(bounds) + 1))


def spares_off(flops, on_chains):
    """Scan flops off every chain that are spares by name. A spare put to use joins a chain and counts there."""
    return {flop for flop in flops - set(on_chains) if flop.startswith(SPARE)}


def trace_level(module, graph, partition_trace=None):
    """Trace every chain and check that each scan flop lies on exactly one."""
    results = {}
    for bit in scan_bits(module, "scan_in"):
        try:
            length, invert, end, flops = trace(graph, f"scan_in[{bit}]", partition_trace)
            if end != f"scan_out[{bit}]":
                raise CheckError(f"chain ends on {end}")
            results[bit] = (length, invert, None, flops)
        except CheckError as error:
            results[bit] = (None, 0, str(error), [])
    scan_flops = {name for master, name, _ in module.instances if SCAN_FLOP.match(master)}
    on_chains = [flop for _, _, _, flops in results.values() for flop in flops if flop in scan_flops]
    return results, scan_flops, on_chains


# Netlists from the DEFs

def write_netlist(level, def_path, out_path, scratch):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef"]
    lefs += [kit / f"sg13g2_sram/lef/{sram}.lef" for sram in SRAMS]
    if level == "pdc_top":
        lefs.append(ROOT / "build/pdc_chan/pdc_chan.lef")
    for path in lefs + [def_path]:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
    script = scratch / f"write_{level}.tcl"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs) + f"read_def {def_path}\nwrite_verilog {out_path}\n")
    log = scratch / f"write_{level}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-threads", "3", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0 or not Path(out_path).is_file():
        raise CheckError(f"openroad could not write {out_path} from {def_path} (see {log})")


def describe(path):
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
    return f"{path} (sha256 {digest})"


def stage_def(level, stage):
    path = ROOT / f"build/{level}/{stage}.def"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    return path


# Bench

def pattern_segment(longest):
    return (longest // 4 + 3) * 4


def write_bench(module, chains, path):
    """Bench that shifts 0011..., then ones, then zeros through all chains at once."""
    count = len(chains)
    longest = max(length for length, _ in chains)
    # A chain of length 0 could not be traced and is left unchecked
    segment = pattern_segment(longest)
    connections = []
    for port in module.ports:
        kind = module.direction[port]
        if port in ("clk", "axi_clk"):
            value = "clk"
        elif port in ("rst_n", "axi_rst_n", "scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"        .{port}({value})")
    port_list = ",\n".join(connections)
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(str(invert) for _, invert in chains)
    path.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
    localparam int CHAINS = {count};
    localparam int SEGMENT = {segment};
    localparam int PATTERN = 3 * SEGMENT;
    localparam int LONGEST = {longest};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERT [CHAINS] = '{{{inverts}}};

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    int checked [CHAINS];
    int mismatches [CHAINS];
    int failed = 0;

    {module.name} dut (
{port_list}
    );

    // Both clocks at the 40 ns shift period, rising together
    always #20 clk = ~clk;

    function automatic bit pattern(int index);
        if (index < SEGMENT)
            return index % 4 >= 2;
        if (index < 2 * SEGMENT)
            return 1'b1;
        return 1'b0;
    endfunction

    // Bit j enters on edge j + 1 and must leave a chain of L flops after edge j + L
    initial begin
        int index;
        scan_in = {{CHAINS{{pattern(0)}}}};
        for (int chain = 0; chain < CHAINS; chain++) begin
            checked[chain] = 0;
            mismatches[chain] = 0;
        end
        for (int edge_count = 1; edge_count <= PATTERN + LONGEST; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                index = edge_count - LENGTH[chain];
                if (LENGTH[chain] > 0 && index >= 0 && index < PATTERN) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (pattern(index) ^ INVERT[chain])) begin
                        if (mismatches[chain] == 0)
                            $display("chain %0d: bit %0d gave %b after edge %0d, expected %b", chain, index,
                                     scan_out[chain], edge_count, pattern(index) ^ INVERT[chain]);
                        mismatches[chain]++;
                    end
                end
            end
            scan_in = {{CHAINS{{pattern(edge_count)}}}};
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] == 0)
                $display("RESULT chain %0d SKIP", chain);
            else if (checked[chain] == PATTERN && mismatches[chain] == 0)
                $display("RESULT chain %0d PASS %0d bits", chain, checked[chain]);
            else begin
                $display("RESULT chain %0d FAIL %0d of %0d bits wrong", chain, mismatches[chain], checked[chain]);
                failed++;
            end
        end
        if (failed != 0)
            $error("%0d chains failed", failed);
        $finish;
    end
endmodule
""")


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["pdc_chan", "pdc_top"])
    parser.add_argument("--stage", choices=["stitched", "final"],
                        help="layout stage of both levels (default: final where the level has one, else stitched)")
    parser.add_argument("--def", dest="def_path", help="DEF of the level in place of the stage's")
    parser.add_argument("--chan-def", help="partition DEF for the top in place of the stage's")
    parser.add_argument("--netlist", help="gate netlist of the level in place of its DEF")
    parser.add_argument("--chan-netlist", help="partition gate netlist in place of its DEF")
    parser.add_argument("--work", help="scratch folder (default build/scan_sim/LEVEL)")
    args = parser.parse_args()

    start = time.time()
    for name in ("def_path", "chan_def", "netlist", "chan_netlist", "work"):
        if getattr(args, name):
            setattr(args, name, Path(getattr(args, name)).absolute())
    stage = args.stage
    if stage is None:
        stage = "final" if (ROOT / f"build/{args.level}/final.def").is_file() else "stitched"
    scratch = args.work or ROOT / "build/scan_sim" / args.level
    scratch.mkdir(parents=True, exist_ok=True)
    outputs = cell_outputs()
    lines = []
    failed = 0

    try:
        # Partition netlist, needed at both levels
        if args.level == "pdc_chan":
            chan_netlist = args.netlist
            chan_source = args.def_path
        else:
            chan_netlist = args.chan_netlist
            chan_source = args.chan_def
        if chan_netlist is None:
            chan_source = chan_source or stage_def("pdc_chan", stage)
            chan_netlist = scratch / "pdc_chan.v"
            write_netlist("pdc_chan", chan_source, chan_netlist, scratch)
            print(f"partition netlist from {describe(chan_source)}")
        else:
            print(f"partition netlist {chan_netlist}")
        chan_modules = parse_netlist(chan_netlist)
        if PARTITION not in chan_modules:
            raise CheckError(f"{chan_netlist} holds no module {PARTITION}")
        chan = chan_modules[PARTITION]
        chan_graph = Graph(chan, outputs)
        chan_results, chan_flops, chan_on = trace_level(chan, chan_graph)

        netlists = [chan_netlist]
        if args.level == "pdc_chan":
            module, results, flops, on_chains = chan, chan_results, chan_flops, chan_on
        else:
            top_netlist = args.netlist
            if top_netlist is None:
                top_source = args.def_path or stage_def("pdc_top", stage)
                top_netlist = scratch / "pdc_top.v"
                write_netlist("pdc_top", top_source, top_netlist, scratch)
                print(f"top netlist from {describe(top_source)}")
            else:
                print(f"top netlist {top_netlist}")
            modules = parse_netlist(top_netlist)
            if "pdc_top" not in modules:
                raise CheckError(f"{top_netlist} holds no module pdc_top")
            module = modules["pdc_top"]
            inner = {}
            for bit, (length, invert, error, _) in chan_results.items():
                if error is None:
                    inner[f"scan_in[{bit}]"] = (length, invert, f"scan_out[{bit}]", [])
            graph = Graph(module, outputs, chan)
            results, flops, on_chains = trace_level(module, graph, inner)
            netlists.append(top_netlist)
            partitions = [name for master, name, _ in module.instances if master == PARTITION]
            print(f"partitions: {', '.join(partitions)}")

        # Structure
        # Spare flops are tied and stay off the chains. They are skipped by name only, so any other flop
        # off every chain fails.
        plain = sum(1 for master, _, _ in module.instances if PLAIN_FLOP.match(master))
        spares = spares_off(flops, on_chains)
        off_chain = len(flops - set(on_chains) - spares)
        repeated = len(on_chains) - len(set(on_chains))
        print(f"{module.name}: {len(flops)} scan flops, {len(set(on_chains))} on chains, "
              f"{plain} plain flops left off")
        print(f"{module.name}: spare flops off the chains: {len(spares)} (spare_*, skipped by name)")
        structure = []
        if off_chain or repeated:
            structure.append(f"FAIL scan flops of {module.name}: {off_chain} off every chain, {repeated} on two chains")
        if args.level == "pdc_top":
            chan_spares = spares_off(chan_flops, chan_on)
            chan_off = len(chan_flops - set(chan_on) - chan_spares)
            print(f"pdc_chan: {len(chan_flops)} scan flops, {len(set(chan_on))} on its chains")
            print(f"pdc_chan: spare flops off the chains: {len(chan_spares)} (spare_*, skipped by name)")
            if chan_off or len(chan_on) != len(set(chan_on)):
                structure.append(f"FAIL scan flops of pdc_chan: {chan_off} off every chain, "
                                 f"{len(chan_on) - len(set(chan_on))} on two chains")
        for line in structure:
            print(line)

        # Simulation of the traced chains
        traced = {bit: value for bit, value in results.items() if value[2] is None}
        simulated = {}
        sim_status = None
        if traced:
            bits = sorted(results)
            chains = [(traced[bit][0], traced[bit][1]) if bit in traced else (0, 0) for bit in bits]
            bench = scratch / "scan_shift_tb.sv"
            write_bench(module, chains, bench)
            log = scratch / "sim.log"
            command = [str(ROOT / "tools/simulate.sh"), "--kit", "scan_shift_tb", str(bench)]
            command += [str(netlist) for netlist in netlists]
            sim_start = time.time()
            with open(log, "w") as handle:
                sim_status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=scratch).returncode
            print(f"simulation: {time.time() - sim_start:.0f} s, exit {sim_status}, log {log}")
            for line in log.read_text(errors="replace").splitlines():
                found = re.match(r"RESULT chain (\d+) (PASS|FAIL) (.*)", line)
                if found:
                    simulated[int(found.group(1))] = (found.group(2), found.group(3))
                elif re.match(r"chain \d+: bit", line):
                    print(f"  {line}")

        # Verdicts
        for bit in sorted(results):
            length, invert, error, _ = results[bit]
            if error is not None:
                lines.append(f"FAIL chain {bit}: {error}")
            elif bit not in simulated:
                lines.append(f"FAIL chain {bit}: {length} flops, no simulation result")
            elif simulated[bit][0] != "PASS":
                lines.append(f"FAIL chain {bit}: {length} flops, {simulated[bit][1]}")
            else:
                lines.append(f"PASS chain {bit}: {length} flops{', inverting' if invert else ''}, "
                             f"{simulated[bit][1]} shifted")
        for line in lines:
            print(line)
        if sim_status not in (0, None) and all(line.startswith("PASS") for line in lines):
            lines.append(f"FAIL simulation: exit {sim_status} with every chain passing")
        lines += structure
        passed = sum(1 for line in lines if line.startswith("PASS"))
        failed = len(lines) - passed
        print(f"{passed} passed, {failed} failed ({time.time() - start:.0f} s)")
        return 0 if failed == 0 and sim_status == 0 else 1

    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL {args.level}: {error}")
        print(f"0 passed, {len(lines) or 1} failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
