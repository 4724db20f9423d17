#!/usr/bin/env python3
"""Writes the stimulus and expected outputs of the pdc_top testbench (tests/cases/top_*.hex)."""

import math
import os
import random
import sys
from collections import namedtuple

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import pdc_model as pm  # noqa: E402
from pdc_model import (REG_ID, REG_BINS, REG_FADE, REG_SMOOTH, REG_HPF, REG_CHAN_EN,  # noqa: E402
                       REG_SHOTS, REG_FADED, REG_NOCHAN, REG_FRAME_ERR, OKAY, SLVERR)

COMMAND = "python3 tests/gen_top_cases.py"
LATENCY = 28
DRAIN = 48
TURN = 65536

OP_WRITE = 0x01
OP_READ = 0x02
OP_CORE_RESET = 0x03
OP_AXI_RESET = 0x04
OP_WRITE_WAIT = 0x05
OP_READ_WAIT = 0x06
OP_WRITE_HELD = 0x07
OP_READ_HELD = 0x08
OP_END = 0xFF

WAIT_LIMIT = 48
HELD_REACH = 24

# release edges, counting the first edge after the rise as edge 1
WEST_TAKES = 4
CORE_ACCEPTS = 18
AXI_ACCEPTS = 6

# The slave raises a ready for one cycle on the edge that sees the request, so a channel takes at most
# one transfer in two axi_clk cycles.
CHANNEL_SPACING = 4

ALL_REGISTERS = [REG_ID, REG_BINS, REG_FADE, REG_SMOOTH, REG_HPF, REG_CHAN_EN,
                 REG_SHOTS] + list(REG_FADED) + [REG_NOCHAN, REG_FRAME_ERR]
COUNTERS = [REG_SHOTS] + list(REG_FADED) + [REG_NOCHAN, REG_FRAME_ERR]


def logamp_of(amplitude):
    """Log amplitude of a bin whose phasor keeps the given magnitude."""
    i = int(round(amplitude))
    return pm.chan_bin(i, 0, i, 0, 0)[3]


def phasor(amplitude, angle):
    """Phasor with the angle in LSB of pi/2^15, clipped to 16 bits."""
    radians = angle * math.pi / 32768
    i = int(round(amplitude * math.cos(radians)))
    q = int(round(amplitude * math.sin(radians)))
    return max(-32768, min(32767, i)), max(-32768, min(32767, q))


def word256(values):
    """values[f][lane] = (I, Q)."""
    word = 0
    for f in range(4):
        for lane in range(2):
            i, q = values[f][lane]
            word |= pm.phasor_word(i, q) << (64 * f + 32 * lane)
    return word


class Case:
    """Stimulus per clk edge, scheduled AXI operations and resets, run through the model."""

    width = 256

    def __init__(self, name, seed=1, start=0, core_length=20, axi_length=20):
        self.name = name
        self.random = random.Random(seed)
        self.cycles = []
        self.ops = []
        self.start = start
        self.release = start + max(core_length, axi_length)
        self.pinned_release = False
        self.idle(self.release)
        self.ops.append((OP_CORE_RESET, start, 0, core_length, 0, 0, 0))
        self.ops.append((OP_AXI_RESET, start, 0, axi_length, 0, 0, 0))
        self.shot_edges = []

    @property
    def edge(self):
        return len(self.cycles)

    def idle(self, count, garbage=True):
        for _ in range(count):
            data = self.random.getrandbits(self.width) if garbage else 0
            first = self.random.getrandbits(1) if garbage else 0
            self.cycles.append((0, first, data))

    def pair(self, first, data):
        self.cycles.append((1, int(first), data))

    def align(self, parity):
        """Idle until the next pair is captured on an edge of the given parity."""
        if self.edge % 2 != parity:
            self.idle(1)

    def shot(self, bins, values, gap=0.0, pairs=None):
        """values(pair) -> 4x2 phasors. gap: probability of an idle cycle before each pair."""
        self.shot_edges.append(self.edge)
        count = bins // 2 if pairs is None else pairs
        for index in range(count):
            if index and gap and self.random.random() < gap:
                self.idle(self.random.randint(1, 3))
            self.pair(index == 0, word256(values(index)))

    def rest(self, values, start, count):
        """Pairs without a first that carry on a shot."""
        for index in range(start, start + count):
            self.pair(0, word256(values(index)))

    def next_axi_edge(self, at=None):
        edge = self.edge if at is None else at
        return edge + (edge % 2)

    def spaced(self, count, edge=None):
        """Edges for count transfers of one channel, as close together as the slave takes them."""
        start = self.next_axi_edge(edge)
        return [start + CHANNEL_SPACING * number for number in range(count)]

    def write(self, offset, data, edge=None, strb=0xF, resp=None, wait=False):
        edge = self.next_axi_edge(edge)
        self.ops.append((OP_WRITE_WAIT if wait else OP_WRITE, edge, offset, data, 0, resp, strb))
        return edge

    def read(self, offset, edge=None, wait=False):
        edge = self.next_axi_edge(edge)
        self.ops.append((OP_READ_WAIT if wait else OP_READ, edge, offset, 0, None, None, 0xF))
        return edge

    def core_reset(self, length, edge=None):
        edge = self.edge - 1 if edge is None else edge
        self.ops.append((OP_CORE_RESET, edge, 0, length, 0, 0, 0))
        return edge

    def axi_reset(self, length, edge=None):
        edge = self.edge - 1 if edge is None else edge
        self.ops.append((OP_AXI_RESET, edge, 0, length, 0, 0, 0))
        return edge

    def release_edges(self):
        """Edge 1 after the rise of the last reset of each kind."""
        core = [op[1] + op[3] + 1 for op in self.ops if op[0] == OP_CORE_RESET]
        axi = [op[1] + op[3] + 1 for op in self.ops if op[0] == OP_AXI_RESET]
        return max(core), max(axi)

    def accept_edge(self):
        """The first axi_clk edge on which the slave accepts after the last resets."""
        core, axi = self.release_edges()
        core_edge = self.next_axi_edge(core + CORE_ACCEPTS - 1)
        axi_edge = self.next_axi_edge(axi) + 2 * (AXI_ACCEPTS - 1)
        return max(core_edge, axi_edge)

    def write_held(self, offset, data, strb=0xF, resp=None):
        """A write held from the cycle after the last release, accepted on the first accepting edge."""
        edge = self.accept_edge()
        self.ops.append((OP_WRITE_HELD, edge, offset, data, 0, resp, strb))
        return edge

    def read_held(self, offset):
        edge = self.accept_edge()
        self.ops.append((OP_READ_HELD, edge, offset, 0, None, None, 0xF))
        return edge

    def peek(self, offset):
        """A counter as the model has it after the cycles so far, settings writes included."""
        model = pm.TopModel()
        writes = sorted((op for op in self.ops if op[0] in (OP_WRITE, OP_WRITE_WAIT)), key=lambda op: op[1])
        for op in writes:
            model.write(op[2], op[3], op[6], cycle=op[1] + 2)
        for valid, first, data in self.cycles:
            model.step(valid, first, data)
        return model.counters[offset]

    def burst(self, values, count):
        """Consecutive firsts, each one an early first of the shot before."""
        for _ in range(count):
            self.pair(1, word256(values(0)))

    def read_all(self):
        """Reads every register, the settings while the pipeline drains and the counters once it has."""
        self.idle(DRAIN)
        settings = [offset for offset in ALL_REGISTERS if offset not in COUNTERS]
        counters = [offset for offset in ALL_REGISTERS if offset in COUNTERS]
        start = self.next_axi_edge() - CHANNEL_SPACING * len(settings)
        edges = self.spaced(len(ALL_REGISTERS), start)
        for offset, edge in zip(settings + counters, edges):
            self.read(offset, edge)
        self.idle(edges[-1] - self.edge + 10)

    # model run

    def run(self):
        model = pm.TopModel()
        total = self.edge + LATENCY + 8
        self.idle(total - self.edge, garbage=False)
        outputs = [None] * (total + LATENCY + 1)
        ops = sorted(self.ops, key=lambda op: op[1])
        resolved = []
        by_edge = {}
        for op in ops:
            by_edge.setdefault(op[1], []).append(op)

        first_edges = [n for n, (valid, first, _) in enumerate(self.cycles) if valid and first]
        west_closed = -1
        quiet = []
        drained = []
        reads = []
        for n in range(total):
            # reads return the value as on their accepting edge
            for op in by_edge.get(n, []):
                kind = op[0]
                if kind in (OP_READ, OP_READ_WAIT, OP_READ_HELD):
                    reads.append((op, model.read(op[2])))
            for op in by_edge.get(n, []):
                kind, edge, offset, data = op[0], op[1], op[2], op[3]
                if kind in (OP_WRITE, OP_WRITE_WAIT, OP_WRITE_HELD):
                    delay = WAIT_LIMIT + 2 if kind == OP_WRITE_WAIT else 2
                    resp = model.write(offset, data, op[6], cycle=edge + delay)
                    if op[5] is not None:
                        assert resp == op[5], (self.name, op, resp)
                    resolved.append(op[:5] + (resp, op[6]))
                    if kind == OP_WRITE_WAIT:
                        quiet.append((edge, edge + WAIT_LIMIT + 4))
                    elif offset in COUNTERS:
                        quiet.append((edge - DRAIN, edge + 2))
                        drained.append((edge - DRAIN, edge))

            # the west register is held in reset until its first taking edge
            valid, first, data = self.cycles[n]
            if n <= west_closed:
                valid = 0
            self.step_model(model, n, valid, first, data, outputs)

            for op in by_edge.get(n, []):
                if op[0] in (OP_CORE_RESET, OP_AXI_RESET):
                    resolved.append(op)
                if op[0] == OP_CORE_RESET and n > self.start:
                    length = op[3]
                    model.reset()
                    model.forget()
                    for j in range(n, len(outputs)):
                        outputs[j] = None
                    # in test mode the pin releases the west register directly
                    west_closed = n + length + (0 if self.pinned_release else WEST_TAKES - 1)
            if n == 0:
                quiet.append((0, self.release + 8))

        # a held request must start after its reset fell and reach back to the release
        resets = [op for op in ops if op[0] in (OP_CORE_RESET, OP_AXI_RESET)]
        for op in ops:
            if op[0] in (OP_WRITE_HELD, OP_READ_HELD):
                last = max((reset for reset in resets if reset[1] < op[1]), key=lambda reset: reset[1] + reset[3])
                assert last[1] < op[1] - HELD_REACH <= last[1] + last[3], (self.name, op, last)

        for op, (value, resp) in reads:
            resolved.append((op[0], op[1], op[2], 0, value, resp, op[6]))
            if op[2] in COUNTERS:
                quiet.append((op[1] - DRAIN, op[1] + (WAIT_LIMIT if op[0] == OP_READ_WAIT else 0)))
                drained.append((op[1] - DRAIN, op[1] + (WAIT_LIMIT if op[0] == OP_READ_WAIT else 0)))

        # one transfer per channel in two axi_clk cycles
        for kinds in ((OP_WRITE, OP_WRITE_WAIT, OP_WRITE_HELD), (OP_READ, OP_READ_WAIT, OP_READ_HELD)):
            edges = sorted(op[1] for op in ops if op[0] in kinds)
            for before, after in zip(edges, edges[1:]):
                assert after - before >= CHANNEL_SPACING, (self.name, "transfers on edges", before, after)

        # a first may not fall where the bench cannot pin down the timing
        for low, high in quiet:
            for edge in first_edges:
                assert not low <= edge <= high, (self.name, "first at", edge, "near", low, high)

        # counters are read and cleared only with no pair in flight
        pair_edges = [n for n, (valid, _, _) in enumerate(self.cycles) if valid]
        for low, high in drained:
            for edge in pair_edges:
                assert not low <= edge <= high, (self.name, "pair at", edge, "near", low, high)

        resolved.append((OP_END, total, 0, 0, 0, 0, 0))
        self.outputs = outputs[:total]
        self.resolved = sorted(resolved, key=lambda op: (op[1], op[0]))
        self.model = model
        return self

    def step_model(self, model, n, valid, first, data, outputs):
        result = model.step(valid, first, data)
        if result is not None:
            outputs[n + LATENCY] = result

    # files

    def save(self, folder):
        header = f"// {self.name}: generated by {COMMAND}\n"
        with open(os.path.join(folder, f"top_{self.name}_in.hex"), "w") as handle:
            handle.write(header)
            for valid, first, data in self.cycles:
                handle.write(f"{valid * 2 + first:x}{data:064x}\n")
        with open(os.path.join(folder, f"top_{self.name}_out.hex"), "w") as handle:
            handle.write(header)
            for result in self.outputs:
                if result is None:
                    handle.write("0" * 17 + "\n")
                else:
                    flags = 8 | result.first << 2 | result.phase_nochan
                    handle.write(f"{flags:x}{result.phase_data:016x}\n")
        with open(os.path.join(folder, f"top_{self.name}_ops.hex"), "w") as handle:
            handle.write(header)
            for kind, edge, offset, data, expect, resp, strb in self.resolved:
                word = (kind << 120 | edge << 96 | offset << 80 | pm.unsigned(data, 32) << 48
                        | pm.unsigned(expect or 0, 32) << 16 | (resp or 0) << 8 | strb)
                handle.write(f"{word:032x}\n")

    def summary(self):
        valid_out = sum(1 for result in self.outputs if result is not None)
        return f"{self.name}: {self.edge} edges, {len(self.resolved)} operations, {valid_out} output pairs"


BeatOut = namedtuple("BeatOut", "first prime phase_data phase_nochan")


class BeatCase(Case):
    """A case for one lane per frequency, where a beat carries one bin with frequency f in bits 32f+31:32f.

    Every bin gives the same result as with two lanes, so the model runs in two lanes: bins 2k and 2k+1
    go in as one pair on the edge of bin 2k, and each lane's result comes out 28 edges after its own beat.
    """

    width = 128

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.bin_of = {}

    def beats(self, bins, values):
        """values(pair) -> 4x2 phasors, as for two lanes, bin b being lane b % 2 of pair b // 2."""
        self.shot_edges.append(self.edge)
        for number in range(bins):
            lookup = values(number // 2)
            word = 0
            for f in range(4):
                i, q = lookup[f][number % 2]
                word |= pm.phasor_word(i, q) << (32 * f)
            self.bin_of[self.edge] = number
            self.cycles.append((1, int(number == 0), word))

    def step_model(self, model, n, valid, first, data, outputs):
        if not valid or self.bin_of[n] % 2:
            if valid:
                assert self.bin_of.get(n - 1) == self.bin_of[n] - 1, (self.name, "lone odd bin at", n)
            model.step(0, 0, 0)
            return
        assert self.bin_of.get(n + 1) == self.bin_of[n] + 1 and self.cycles[n + 1][0], (self.name, "lone bin at", n)
        partner = self.cycles[n + 1][2]
        word = 0
        for f in range(4):
            word |= (data >> (32 * f) & 0xFFFFFFFF) << (64 * f)
            word |= (partner >> (32 * f) & 0xFFFFFFFF) << (64 * f + 32)
        result = model.step(1, first, word)
        if result is None:
            return
        for lane in range(2):
            outputs[n + lane + LATENCY] = BeatOut(result.first if lane == 0 else 0, result.prime,
                                                  pm.unsigned(result.phase[lane], 32), result.nochan[lane])


# phasor scenes

class Scene:
    """Per bin and channel: amplitude and angle that evolve shot by shot."""

    def __init__(self, pairs, rng):
        self.pairs = pairs
        self.rng = rng
        self.angle = [[[rng.randrange(TURN) for _ in range(2)] for _ in range(4)] for _ in range(pairs)]
        self.amplitude = [[[8000.0, 8000.0] for _ in range(4)] for _ in range(pairs)]

    def values(self, noise=0.0):
        def lookup(index):
            index %= self.pairs
            result = []
            for f in range(4):
                lane_values = []
                for lane in range(2):
                    amplitude = self.amplitude[index][f][lane]
                    angle = self.angle[index][f][lane]
                    if noise:
                        angle += self.rng.gauss(0, noise)
                    lane_values.append(phasor(amplitude, angle))
                result.append(lane_values)
            return result
        return lookup

    def advance(self, increment):
        """increment(pair, f, lane) -> LSB added to the angle."""
        for index in range(self.pairs):
            for f in range(4):
                for lane in range(2):
                    self.angle[index][f][lane] += increment(index, f, lane)


# cases

def case_workload():
    case = Case("workload", seed=11)
    case.write(REG_FADE, logamp_of(700) | logamp_of(900) << 16, 60)
    case.write(REG_HPF, 10, 64)
    case.idle(70)
    rng = random.Random(3)
    pairs = 512
    scene = Scene(pairs, rng)
    signal = [[rng.uniform(0, 2 * math.pi) for _ in range(2)] for _ in range(pairs)]
    fading = [[[rng.uniform(0, 2 * math.pi) for _ in range(2)] for _ in range(4)] for _ in range(pairs)]
    for shot in range(7):
        for index in range(pairs):
            for f in range(4):
                for lane in range(2):
                    # slow Rayleigh-like fading per channel
                    level = abs(math.sin(fading[index][f][lane] + 0.35 * shot))
                    scene.amplitude[index][f][lane] = 200 + 14000 * level
        case.shot(1024, scene.values(noise=40))

        def increment(index, f, lane, shot=shot):
            strain = 2500 * math.sin(0.9 * shot + signal[index][lane]) + 300 * f
            return int(strain)
        scene.advance(increment)
    case.read_all()
    return case


def case_combiner():
    case = Case("combiner", seed=12)
    strong = 20000
    enter, exit = logamp_of(1000), logamp_of(1400)
    case.write(REG_BINS, 128, 60)
    case.write(REG_FADE, enter | exit << 16, 64)
    case.write(REG_SMOOTH, 1, 68)
    case.idle(70)
    rng = random.Random(4)
    pairs = 64
    scene = Scene(pairs, rng)

    # bin b = 2 * pair + lane; one scenario per pair, both lanes alike but lane 1 mirrored
    def scenario(index):
        return index % 8

    def increments(index, f, lane, shot):
        kind = scenario(index)
        sign = 1 if lane == 0 else -1
        if kind == 0:
            return sign * 1000
        if kind == 1:
            return 32700 if f < 2 else -32700
        if kind == 2:
            return (32700, -32700, 32650, -32650)[f] * sign
        if kind == 3:
            return (1200, -900, 0, 0)[f] * sign
        if kind == 4:
            return (400, 700, 1000, 1300)[f] * sign
        if kind == 6:
            return (32700, -32700, 0, 0)[f]
        return rng.randint(-32768, 32767)

    def amplitudes(index, f, lane, shot):
        kind = scenario(index)
        if kind == 3:
            # 42 dB apart, the rest silent
            return (32000, 250, 0, 0)[f]
        if kind == 4:
            # channel 2 fades away over a few shots and comes back
            if f == 2:
                return max(150, strong * 0.25 ** max(0, shot - 1)) if shot < 8 else strong
            return strong
        if kind == 5:
            # every channel below the enter level
            return 300 + 50 * f
        if kind == 6:
            # weight tie: channel 1 moves 2% around channel 0, switching the reference
            return (strong, strong * (1.01 if shot % 2 else 0.99), 0, 0)[f]
        if kind == 7:
            return rng.uniform(50, 30000)
        return strong

    shots = 12
    for shot in range(shots):
        if shot == 9:
            # every channel off is refused, so channel 3 alone stands in, which is silent in kinds 3 and 6
            case.write(REG_CHAN_EN, 0, case.edge - 10, resp=SLVERR)
            case.write(REG_CHAN_EN, 0x8, case.edge - 6)
        if shot == 10:
            case.write(REG_CHAN_EN, 0xF, case.edge - 6)
        for index in range(pairs):
            for f in range(4):
                for lane in range(2):
                    scene.amplitude[index][f][lane] = amplitudes(index, f, lane, shot)
        case.shot(128, scene.values())
        scene.advance(lambda index, f, lane, shot=shot: increments(index, f, lane, shot))
    case.write(REG_CHAN_EN, 0x5, case.edge - 6)
    case.shot(128, scene.values())
    case.read_all()
    return case


def case_highpass():
    case = Case("highpass", seed=13)
    case.write(REG_BINS, 128, 60)
    case.write(REG_HPF, 4, 64)
    case.idle(70)
    rng = random.Random(5)
    pairs = 64
    scene = Scene(pairs, rng)

    # from shot 64 on, full-scale ramps of both signs drive the drift state into its limits: pairs of
    # kinds 0 and 1 stop at shift 12, those of kinds 5 and 6 go on through shifts 5 and 2
    saturation = 63
    ramp = 32700

    def increments(index, f, lane, shot):
        kind = index % 8
        bin_number = 2 * index + lane
        if shot >= saturation and kind in (0, 1):
            return (ramp if kind == 0 else -ramp) if shot < 82 else 0
        if shot >= saturation and kind in (5, 6):
            return (ramp if kind == 5 else -ramp) if shot < 93 else 0
        if kind == 0:
            return 700 if shot == 3 else 0
        if kind == 1:
            return -700 if shot == 3 else 0
        if kind == 2:
            # 0.1 LSB per shot, offset per bin
            phase = bin_number * 0.013
            return int(math.floor(0.1 * (shot + 1) + phase)) - int(math.floor(0.1 * shot + phase))
        if kind == 3:
            return 127
        if kind == 4:
            return 1000
        if kind == 5:
            return 32000
        if kind == 6:
            return -127
        return rng.randint(-3000, 3000) if f == 0 else 0

    changes = {24: 12, 58: 0, 61: 1, 64: 12, 88: 5, 91: 2}
    for shot in range(100):
        if shot in changes:
            case.write(REG_HPF, changes[shot], case.edge - 4)
        case.shot(128, scene.values())
        scene.advance(lambda index, f, lane, shot=shot: increments(index, f, lane, shot))
    case.read_all()
    return case


def case_framing():
    case = Case("framing", seed=14)
    amplitude = 6000
    level = logamp_of(amplitude)
    # thresholds at half the product magnitude
    case.write(REG_BINS, 128, 60)
    case.write(REG_FADE, (level - 512) | (level - 400) << 16, 64)
    case.idle(70)
    rng = random.Random(6)
    pairs = 64
    scene = Scene(pairs, rng)
    for index in range(pairs):
        for f in range(4):
            for lane in range(2):
                scene.amplitude[index][f][lane] = amplitude

    def step():
        scene.advance(lambda index, f, lane: rng.randint(-2000, 2000))

    # pairs ahead of the first first are dropped without an error
    for _ in range(5):
        case.pair(0, rng.getrandbits(256))
    case.idle(3)
    case.shot(128, scene.values())
    step()
    case.shot(128, scene.values())
    step()
    case.shot(128, scene.values(), gap=0.3)
    step()
    # early first after 40 pairs
    case.shot(128, scene.values(), pairs=40)
    step()
    case.shot(128, scene.values())
    step()
    case.idle(DRAIN)
    for offset, edge in zip(REG_FADED, case.spaced(4)):
        case.write(offset, 0, edge)
    case.idle(18)
    case.shot(128, scene.values())
    step()
    case.idle(DRAIN)
    for offset, edge in zip(REG_FADED, case.spaced(4)):
        case.read(offset, edge)
    case.idle(18)
    # late first: four extra pairs, then a gap, then the next shot
    case.shot(128, scene.values(), pairs=68)
    step()
    case.idle(2)
    case.shot(128, scene.values())
    step()
    case.idle(DRAIN)
    for offset, edge in zip(REG_FADED, case.spaced(4)):
        case.write(offset, 0, edge)
    case.idle(18)
    case.shot(128, scene.values(), gap=0.2)
    step()
    case.idle(DRAIN)
    for offset, edge in zip(REG_FADED, case.spaced(4)):
        case.read(offset, edge)
    case.idle(18)
    # late pair after gaps, then the next shot
    case.shot(128, scene.values(), gap=0.3)
    step()
    case.idle(3)
    case.rest(scene.values(), 0, 2)
    case.idle(2)
    case.shot(128, scene.values())
    step()
    case.shot(128, scene.values())
    step()
    # bursts of firsts that leave SHOTS and then FRAME_ERR resting at 255, so that their upper bytes carry
    case.burst(scene.values(), 255 - case.peek(REG_SHOTS) % 256)
    case.idle(6)
    case.burst(scene.values(), 255 - case.peek(REG_FRAME_ERR) % 256)
    case.idle(6)
    case.burst(scene.values(), 20)
    case.idle(2)
    case.shot(128, scene.values())
    step()
    # a first that follows the previous first at once
    case.shot(128, scene.values(), pairs=1)
    case.shot(128, scene.values())
    step()
    case.shot(128, scene.values())
    case.read_all()

    # the second shot after each framing error holds no faded bin
    case.run()
    checked = [op for op in case.resolved if op[0] == OP_READ and op[2] in REG_FADED
               and op[1] < case.shot_edges[9]]
    assert len(checked) == 8 and all(op[4] == 0 for op in checked), checked
    return case


def case_amplitude():
    case = Case("amplitude", seed=19)
    typical = 3000
    enter = logamp_of(typical)
    case.write(REG_BINS, 256, 60)
    case.write(REG_FADE, enter | (enter + 4) << 16, 64)
    case.write(REG_SMOOTH, 7, 68)
    case.idle(71)
    rng = random.Random(11)
    pairs = 128
    scene = Scene(pairs, rng)

    # most bins hover around the fade levels, every eighth pair spans the whole range
    for index in range(pairs):
        for f in range(4):
            for lane in range(2):
                if index % 8 == 7:
                    scene.amplitude[index][f][lane] = math.exp(rng.uniform(0, math.log(46000)))
                else:
                    scene.amplitude[index][f][lane] = typical * math.exp(rng.uniform(-0.03, 0.03))
    # every sixth pair of eight primes one LSB below the enter level and then rises by exactly 64,
    # so that the step of ceil(64 / 2^7) = 1 decides the fade bit
    start = next(a for a in range(typical, 0, -1) if logamp_of(a) == enter - 1)
    rise = next(a for a in range(start, 2 * start) if pm.chan_bin(a, 0, start, 0, 0)[3] == enter + 63)
    pinned = [(start, 0), (rise, 0)]

    smooth = {6: 9, 11: 15, 15: 12, 18: 8}
    for shot in range(21):
        if shot in smooth:
            case.write(REG_SMOOTH, smooth[shot], case.edge - 4)
        if shot < 2:
            for index in range(6, pairs, 8):
                for f in range(4):
                    for lane in range(2):
                        scene.amplitude[index][f][lane], scene.angle[index][f][lane] = pinned[shot]
        case.shot(256, scene.values())
        for index in range(pairs):
            for f in range(4):
                for lane in range(2):
                    if index % 8 == 7:
                        scene.amplitude[index][f][lane] = math.exp(rng.uniform(0, math.log(46000)))
                    else:
                        scene.amplitude[index][f][lane] *= math.exp(rng.gauss(0, 0.005))
        scene.advance(lambda index, f, lane: rng.randint(-4000, 4000) + 3000 * f)
    case.read_all()
    return case


def case_settings():
    case = Case("settings", seed=15)
    case.write(REG_BINS, 128, 60)
    case.write(REG_FADE, logamp_of(3000) | logamp_of(4000) << 16, 64)
    case.write(REG_HPF, 6, 68)
    case.idle(71)
    rng = random.Random(7)
    pairs = 128
    scene = Scene(pairs, rng)

    def refresh(shot):
        for index in range(pairs):
            for f in range(4):
                for lane in range(2):
                    base = 2500 + 3000 * ((index + f + lane) % 4)
                    scene.amplitude[index][f][lane] = base * (1 + 0.6 * math.sin(shot + index + 2 * f))

    def run_shot(shot, bins=128):
        refresh(shot)
        case.shot(bins, scene.values())
        scene.advance(lambda index, f, lane: rng.randint(-6000, 6000) + 2000 * f)

    # each first of the shots below is captured on an odd edge, one after an axi_clk edge
    case.align(1)
    shot = 0
    for _ in range(3):
        run_shot(shot)
        shot += 1
    changes = [(REG_CHAN_EN, 0x6), (REG_SMOOTH, 0), (REG_FADE, logamp_of(6000) | logamp_of(8000) << 16),
               (REG_HPF, 0), (REG_CHAN_EN, 0xB), (REG_SMOOTH, 4), (REG_HPF, 12)]
    for number, (offset, value) in enumerate(changes):
        if number % 2 == 0:
            # handshake on the edge before the first: applies to this shot
            case.write(offset, value, case.edge - 1)
        else:
            # handshake on the edge after the first: applies to the next shot only
            case.write(offset, value, case.edge + 1)
        run_shot(shot)
        shot += 1
        run_shot(shot)
        shot += 1
    # a handshake on the very edge of the first does not apply to that shot
    case.align(0)
    case.write(REG_CHAN_EN, 0xD, case.edge)
    run_shot(shot)
    shot += 1
    case.idle(1)
    run_shot(shot)
    shot += 1

    # bins per shot: each change primes the shot that first uses it
    case.write(REG_BINS, 256, case.edge - 1)
    run_shot(shot, 256)
    shot += 1
    run_shot(shot, 256)
    shot += 1
    case.write(REG_BINS, 256, case.edge - 1)
    run_shot(shot, 256)
    shot += 1
    case.write(REG_BINS, 130, case.edge + 1)
    run_shot(shot, 256)
    shot += 1
    run_shot(shot, 130)
    shot += 1
    run_shot(shot, 130)
    shot += 1

    # a non-priming shot cut to three pairs by an early first, with writes landing from its first on, two
    # of them before the early first and two with and after it: the cut shot keeps its own settings, the
    # priming shot after it gives zeros with nochan, and the shot after that takes the new settings
    case.align(0)
    cut = case.edge
    refresh(shot)
    values = scene.values()
    case.shot(130, values, pairs=1)
    for index in (1, 2):
        case.idle(2)
        case.rest(values, index, 1)
    case.idle(2)
    scene.advance(lambda index, f, lane: rng.randint(-6000, 6000) + 2000 * f)
    shot += 1
    landing = [(REG_HPF, 2), (REG_CHAN_EN, 0x6), (REG_SMOOTH, 1), (REG_FADE, logamp_of(2000) | logamp_of(2500) << 16)]
    for (offset, value), edge in zip(landing, case.spaced(len(landing), cut)):
        case.write(offset, value, edge)
    assert cut + CHANNEL_SPACING + 1 < case.edge == cut + 2 * CHANNEL_SPACING + 1
    for _ in range(3):
        run_shot(shot, 130)
        shot += 1
    channel_enables(case)
    case.read_all()

    # no read of CHAN_EN sees a refused zero
    case.run()
    reads = [op for op in case.resolved if op[0] in (OP_READ, OP_READ_HELD) and op[2] == REG_CHAN_EN]
    assert all(op[4] for op in reads), reads
    return case


def channel_enables(case):
    """Every value of CHAN_EN bits 3:0 on a streaming core, refused zeros between and inside shots and
    next to legal writes, and zeros written around a core reset and after an AXI reset."""
    rng = random.Random(13)
    pairs = 64
    scene = Scene(pairs, rng)

    # every channel has a level and a step of its own, so that each set of enabled channels gives
    # a mean of its own
    levels = (1500, 4000, 9000, 20000)
    steps = (-9000, -3000, 4000, 11000)
    for index in range(pairs):
        for f in range(4):
            for lane in range(2):
                scene.amplitude[index][f][lane] = levels[f] * rng.uniform(0.8, 1.25)

    def frame():
        lookup = scene.values()
        return [lookup(index) for index in range(pairs)]

    def separates(old, new):
        for index in range(pairs):
            for lane in range(2):
                parts = [pm.chan_bin(*new[index][f][lane], *old[index][f][lane], 0) for f in range(4)]
                incr, mant, exp = ([part[k] for part in parts] for k in range(3))
                means = {pm.combine(incr, mant, exp, [0] * 4, [(mask >> f) & 1 for f in range(4)])[0]
                         for mask in range(1, 16)}
                if len(means) != 15:
                    return False
        return True

    def shot(count=None):
        before = frame()
        case.shot(128, scene.values(), pairs=count)
        scene.advance(lambda index, f, lane: steps[f] + rng.randint(-500, 500))
        return before

    def enables(data, edge):
        return case.write(REG_CHAN_EN, data, edge, resp=OKAY if data & 0xF else SLVERR)

    # no fading and no high-pass, so that the phase shows the mean
    case.idle(8)
    for number, (offset, value) in enumerate(((REG_BINS, 128), (REG_FADE, 0), (REG_HPF, 0))):
        case.write(offset, value, case.edge - 10 + CHANNEL_SPACING * number)

    # the sixteen values, each on the edge before a first, so that a legal one applies to that shot;
    # half the legal values and every zero carry upper bits
    case.align(1)
    shot()
    shot()
    legal = list(range(1, 16))
    rng.shuffle(legal)
    zeros = [0x0, 0xFFFF_FFF0, 0x10, 0x8000_0000]
    sequence = legal[:4] + zeros[:1] + legal[4:8] + zeros[1:2] + legal[8:12] + zeros[2:3] + legal[12:] + zeros[3:]
    for number, value in enumerate(sequence):
        data = value
        if value and number % 2:
            data |= rng.getrandbits(28) << 4
        edge = enables(data, case.edge - 1)
        case.read(REG_CHAN_EN, edge + 2)
        case.read(REG_CHAN_EN, edge + 40)
        before = shot()
        assert separates(before, frame()), number

    # zeros inside a shot, with reads on the same edge and the next one that can take them, and a legal
    # write between
    enables(0x6, case.edge - 1)
    start = case.edge
    for offset in (9, 33):
        edge = enables(0, start + offset)
        case.read(REG_CHAN_EN, edge)
        case.read(REG_CHAN_EN, edge + CHANNEL_SPACING)
    enables(0xB, start + 43)
    enables(0, start + 47)
    case.read(REG_CHAN_EN, start + 49)
    enables(0xFFFF_FFF0, start + 61)
    shot()
    shot()

    # zero and legal writes back to back just before a first: the zero after a legal write loads the held
    # data soon after the core took the legal one
    for first_value, second_value in ((0x9, 0), (0, 0xA), (0x5, 0x10)):
        enables(first_value, case.edge - 5)
        enables(second_value, case.edge - 1)
        case.read(REG_CHAN_EN, case.edge + 1)
        shot()
    # ... and around the first: the zero on the edge before it, the legal value on the next edge that can
    # take it
    enables(0, case.edge - 1)
    enables(0x3, case.edge + 3)
    shot()
    shot()

    # core reset in mid-shot with a zero accepted on the first axi_clk edge after rst_n falls, then a
    # zero held from the release: both refused, and CHAN_EN is back at 0xF
    enables(0x2, case.edge - 1)
    shot(30)
    reset_edge = case.core_reset(20)
    enables(0, reset_edge + 1)
    case.rest(scene.values(), 30, 34)
    for _ in range(30):
        case.pair(0, rng.getrandbits(256))
    case.write_held(REG_CHAN_EN, 0, resp=SLVERR)
    case.read_held(REG_CHAN_EN)
    case.idle(60)
    case.write(REG_BINS, 128, wait=True)
    case.idle(60)
    case.read(REG_CHAN_EN)
    case.idle(2)
    case.align(1)
    shot()
    shot()

    # AXI reset in mid-shot, then a zero held from its release: CHAN_EN keeps its setting
    enables(0xC, case.edge - 1)
    shot()
    shot(20)
    case.axi_reset(16)
    case.rest(scene.values(), 20, 44)
    scene.advance(lambda index, f, lane: steps[f])
    case.write_held(REG_CHAN_EN, 0xFFFF_FFF0, resp=SLVERR)
    case.read_held(REG_CHAN_EN)
    shot()
    shot()


def case_reset_traffic():
    case = Case("reset_traffic", seed=16)
    case.write(REG_BINS, 128, 60)
    case.write(REG_SMOOTH, 3, 64)
    case.write(REG_HPF, 8, 68)
    case.idle(70)
    rng = random.Random(8)
    scene = Scene(64, rng)

    def shots(count, gap=0.0):
        for _ in range(count):
            case.shot(128, scene.values(), gap=gap)
            scene.advance(lambda index, f, lane: rng.randint(-3000, 3000))

    shots(3)
    # core reset alone in mid-shot, 20 cycles
    case.shot(128, scene.values(), pairs=30)
    reset_edge = case.core_reset(20)
    case.rest(scene.values(), 30, 34)
    for _ in range(30):
        case.pair(0, rng.getrandbits(256))
    # settings are back at their reset values; the first access is held from the release
    case.read_held(REG_SMOOTH)
    case.idle(60)
    case.write(REG_BINS, 128, wait=True)
    case.idle(34)
    # BINS is read last, once the waiting write has landed for sure
    order = [offset for offset in ALL_REGISTERS if offset != REG_BINS] + [REG_BINS]
    for offset, edge in zip(order, case.spaced(len(order))):
        case.read(offset, edge)
    case.idle(52)
    shots(3)

    # AXI reset alone in mid-shot, 8 axi_clk cycles
    case.shot(128, scene.values(), pairs=20)
    case.axi_reset(16)
    case.rest(scene.values(), 20, 44)
    scene.advance(lambda index, f, lane: rng.randint(-3000, 3000))
    case.read_held(REG_HPF)
    case.shot(128, scene.values())
    scene.advance(lambda index, f, lane: rng.randint(-3000, 3000))
    case.write(REG_HPF, 3)
    shots(2)

    # core reset at its minimum length, alone, in traffic: the shot runs on into the reset, firsts
    # up to release edge 3 are dropped, and one on edge 4 starts a priming shot
    case.shot(128, scene.values(), pairs=50)
    reset_edge = case.core_reset(16)
    case.rest(scene.values(), 50, 14)
    case.burst(scene.values(), 16 + WEST_TAKES - 1 - 14)
    assert case.edge == reset_edge + 16 + WEST_TAKES
    case.shot(1024, scene.values(), pairs=24)
    case.read_held(REG_BINS)
    case.idle(20)
    case.write(REG_BINS, 128, wait=True)
    case.idle(60)
    shots(2)

    # both at their minimum lengths together
    case.shot(128, scene.values(), pairs=10)
    case.core_reset(16)
    case.axi_reset(16)
    case.idle(20)
    case.write_held(REG_BINS, 128)
    case.idle(60)
    case.write(REG_HPF, 5)
    case.idle(4)
    shots(2, gap=0.1)

    # three writes, then a core reset alone and an AXI reset alone: nothing replayed or invented
    settings = (REG_SMOOTH, REG_CHAN_EN, REG_FADE, REG_BINS, REG_HPF)
    case.idle(DRAIN)
    for (offset, value), edge in zip(((REG_SMOOTH, 9), (REG_CHAN_EN, 0x3), (REG_FADE, 0x12340567)), case.spaced(3)):
        case.write(offset, value, edge)
    case.idle(24)
    case.core_reset(16)
    case.idle(36)
    for offset, edge in zip(settings, case.spaced(len(settings))):
        case.read(offset, edge)
    case.idle(24)
    case.axi_reset(16)
    case.idle(20)
    case.read(REG_SMOOTH, wait=True)
    case.idle(52)
    for offset, edge in zip(settings, case.spaced(len(settings))):
        case.read(offset, edge)
    case.idle(18)
    case.write(REG_BINS, 128)
    case.idle(20)
    shots(2)
    case.read_all()
    return case


def case_random_start():
    # the bench starts with both resets high and pulses them at their minimum lengths
    case = Case("random_start", seed=17, start=6, core_length=16, axi_length=16)
    case.read_held(REG_CHAN_EN)
    case.write(REG_BINS, 128, 60)
    case.write(REG_CHAN_EN, 0xE, 64)
    case.idle(70)
    rng = random.Random(9)
    scene = Scene(64, rng)
    for _ in range(3):
        case.shot(128, scene.values(), gap=0.05)
        scene.advance(lambda index, f, lane: rng.randint(-3000, 3000))
    case.read_all()
    return case


def case_test_mode():
    case = Case("test_mode", seed=18)
    case.pinned_release = True
    case.write(REG_BINS, 128, 60)
    case.idle(70)
    rng = random.Random(10)
    scene = Scene(64, rng)
    for _ in range(2):
        case.shot(128, scene.values())
        scene.advance(lambda index, f, lane: rng.randint(-3000, 3000))
    case.idle(DRAIN)
    # with the synchronizers bypassed the core leaves reset with the pin
    case.core_reset(16)
    case.idle(16)
    for _ in range(3):
        case.shot(1024, scene.values(), pairs=512)
        scene.advance(lambda index, f, lane: rng.randint(-3000, 3000))
    case.read_all()
    return case


def case_counters():
    """Amplitude states that decide the fade bits of 65- and 67-pair shots, across a core reset in
    mid-shot with pairs running on without first, a change of bins per shot in mid-shot, an early
    and a late first. The bench then streams long shots for the counters."""
    case = Case("counters", seed=20)
    typical = 3000
    enter = logamp_of(typical)
    settings = ((REG_BINS, 130), (REG_FADE, enter | (enter + 48) << 16), (REG_SMOOTH, 4))
    for number, (offset, value) in enumerate(settings):
        case.write(offset, value, 60 + CHANNEL_SPACING * number)
    case.idle(71)
    rng = random.Random(12)
    pairs = 67
    scene = Scene(pairs, rng)
    for index in range(pairs):
        for f in range(4):
            for lane in range(2):
                scene.amplitude[index][f][lane] = typical * math.exp(rng.uniform(-0.25, 0.25))

    def shots(count, bins=130, **options):
        for _ in range(count):
            case.shot(bins, scene.values(), **options)
            for index in range(pairs):
                for f in range(4):
                    for lane in range(2):
                        scene.amplitude[index][f][lane] *= math.exp(rng.gauss(0, 0.08))
            scene.advance(lambda index, f, lane: rng.randint(-3000, 3000))

    shots(3)

    # core reset in mid-shot: the pairs that run on without first are dropped, and the settings are
    # written again before the priming shot
    case.shot(130, scene.values(), pairs=40)
    case.core_reset(20)
    case.rest(scene.values(), 40, 25)
    for _ in range(30):
        case.pair(0, rng.getrandbits(256))
    case.idle(20)
    for offset, value in settings:
        case.write(offset, value, wait=True)
        case.idle(WAIT_LIMIT + 6)
    shots(3, gap=0.1)

    # bins per shot changed in mid-shot: the next shot primes, and shots of 67 pairs follow
    case.shot(130, scene.values(), pairs=20)
    case.write(REG_BINS, 134)
    case.rest(scene.values(), 20, 45)
    shots(3, bins=134)

    # early first after 30 pairs, then a late one after three extra pairs
    case.shot(134, scene.values(), pairs=30)
    shots(2, bins=134)
    case.rest(scene.values(), 67, 3)
    case.idle(5)
    shots(3, bins=134)
    case.read_all()
    return case


def case_lanes1():
    """One lane per frequency: both resets at their minimum lengths, three shots of 128 beats back to back,
    then three of 1,024, with the high-pass off, so that each output is the integrated phase read back from
    the phase memories. The first shot of each size primes, and every later one gives real phases. Then the
    high-pass is turned on (shift 4) for three more shots of 1,024: each output is then the drift state read
    back from the drift memories, so a bin whose state lands in the wrong bank or row is seen.

    Each bin and frequency keeps one of two amplitudes throughout, well under the fade level (in about
    three of ten) or well over it, and never all four under, so that each bin's fade bits, and with them
    its mean, depend on the amplitude state that its partitions read back from their amplitude memories."""
    case = BeatCase("lanes1", seed=21, start=4, core_length=16, axi_length=16)
    case.write(REG_BINS, 128, 60, resp=OKAY)
    case.read(REG_BINS, 62)
    enter = logamp_of(3000)
    case.write(REG_FADE, enter | (enter + 4) << 16, 64, resp=OKAY)
    case.idle(70)
    rng = random.Random(14)
    scene = Scene(512, rng)
    fades = random.Random(15)
    for index in range(512):
        for lane in range(2):
            faded = [fades.random() < 0.3 for _ in range(4)]
            if all(faded):
                faded[fades.randrange(4)] = False
            for f in range(4):
                scene.amplitude[index][f][lane] = 1200.0 if faded[f] else 8000.0

    def shots(bins):
        for _ in range(3):
            case.beats(bins, scene.values(noise=30))
            scene.advance(lambda index, f, lane: rng.randint(-4000, 4000) + 1500 * f)

    shots(128)
    case.idle(DRAIN)
    for offset, edge in zip((REG_SHOTS, REG_FRAME_ERR, REG_NOCHAN), case.spaced(3)):
        case.read(offset, edge)
    case.idle(6)
    case.write(REG_BINS, 1024, resp=OKAY)
    case.idle(8)
    shots(1024)
    case.idle(6)
    case.write(REG_HPF, 4, resp=OKAY)
    case.idle(8)
    shots(1024)
    case.read_all()

    case.run()
    assert len(case.shot_edges) == 9, case.name
    for number, start in enumerate(case.shot_edges):
        bins = 128 if number < 3 else 1024
        shot = case.outputs[start + LATENCY:start + LATENCY + bins]
        assert all(result is not None for result in shot), (case.name, number)
        assert all(result.prime == (number in (0, 3)) for result in shot), (case.name, number)
        if number not in (0, 3):
            assert not any(result.phase_nochan for result in shot), (case.name, number)
            assert sum(result.phase_data != 0 for result in shot) > bins - 4, (case.name, number)
    # with the high-pass on, the second and third shots give each bin its own drift state: neighbouring
    # bins, and bins two apart, differ nearly everywhere
    for number in (7, 8):
        start = case.shot_edges[number] + LATENCY
        data = [case.outputs[start + index].phase_data for index in range(1024)]
        for distance in (1, 2):
            assert sum(data[index] != data[index + distance] for index in range(1024 - distance)) > 1000, \
                (case.name, number, distance)
    return case


CASES = [case_workload, case_combiner, case_highpass, case_framing, case_amplitude, case_settings,
         case_reset_traffic, case_random_start, case_test_mode, case_counters, case_lanes1]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "cases")
    os.makedirs(folder, exist_ok=True)
    for build in CASES:
        case = build()
        if not hasattr(case, "outputs"):
            case.run()
        case.save(folder)
        print(case.summary())


if __name__ == "__main__":
    main()
