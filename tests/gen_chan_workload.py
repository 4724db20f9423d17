#!/usr/bin/env python3
"""Writes the pdc_chan case chan_workload: frequency 0 of the top's workload case as u_chan0 sees it.

The pins of u_chan0 are rebuilt cycle by cycle from the top case (top_workload_in.hex and
top_workload_ops.hex) with the top's reset release, west register, framing and settings snapshot,
so the phasors, the held data of idle cycles, the settings timing and the priming shots are those of
the top. Stimulus line n holds the pins that the partition captures on the edge after top edge n.
The top case fits the bench's 4096 lines whole, every shot included. A top case that does not fit
stops the script with a message.

The bench wants at least one idle line with a non-zero address. Every shot of the workload is a
full 512 pairs, so the top's pair index wraps to 0 and u_chan0 sees address 0 on every idle cycle.
We therefore give the last line, long after the pipeline has drained, address 1.
"""

import argparse
import filecmp
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import pdc_model as pm  # noqa: E402

COMMAND = "python3 tests/gen_chan_workload.py"
TOP_CASE = "workload"
NAME = "workload"
DEPTH = 4096
TOP_LATENCY = 28
STIM_END = 0xF << 116
EXPECT_END = 0xF << 80

# top case operations
OP_WRITE = 0x01
OP_READ = 0x02
OP_CORE_RESET = 0x03
OP_AXI_RESET = 0x04
OP_END = 0xFF

# The reset pin rises in the slot after its edge R. The synchronizer and the partition's reset copy
# release u_chan0 after edge R + 3, and the west register takes its first pair on edge R + 4.
CHAN_RELEASE = 3
WEST_TAKES = 4

# amplitude settings load at stage 13 of a shot's first pair
CONFIG_STAGE = 13


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def read_top_case(folder):
    cycles = []
    for text in read_hex(os.path.join(folder, f"top_{TOP_CASE}_in.hex")):
        flags = int(text[0], 16)
        cycles.append((flags >> 1 & 1, flags & 1, int(text[1:], 16)))
    outputs = [int(text, 16) for text in read_hex(os.path.join(folder, f"top_{TOP_CASE}_out.hex"))]
    ops = []
    for text in read_hex(os.path.join(folder, f"top_{TOP_CASE}_ops.hex")):
        word = int(text, 16)
        ops.append((word >> 120 & 0xFF, word >> 96 & 0xFFFFFF, word >> 80 & 0xFFF, word >> 48 & 0xFFFFFFFF,
                    word >> 16 & 0xFFFFFFFF, word >> 8 & 0x3, word & 0xF))
    return cycles, outputs, ops


def fail(message):
    sys.exit(f"gen_chan_workload: {message}")


def play_top(cycles, outputs, ops):
    """Runs the top model over the case as the top bench plays it.

    Returns the live settings of every slot, the pairs that reached frequency 0 with their outputs,
    and the release edge of the starting core reset.
    """
    total = [op for op in ops if op[0] == OP_END]
    if len(total) != 1 or total[0][1] != len(cycles):
        fail(f"top case of {len(cycles)} cycles without a matching end operation")
    resets = [op for op in ops if op[0] == OP_CORE_RESET]
    if len(resets) != 1 or resets[0][1] != 0:
        fail("only a core reset from edge 0 is played; the top case has other core resets")
    for op in ops:
        if op[0] not in (OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET, OP_END):
            fail(f"operation {op[0]:#x} on edge {op[1]} is not played")
    release = resets[0][3]

    model = pm.TopModel()
    chan_pairs = []
    step = model.chan[0].step

    def recorded_step(valid, first, prime, data, config, address):
        out = step(valid, first, prime, data, config, address)
        chan_pairs.append((first, prime, address, data, out))
        return out

    model.chan[0].step = recorded_step

    live = []
    by_edge = {}
    for op in ops:
        by_edge.setdefault(op[1], []).append(op)
    for n, (valid, first, data) in enumerate(cycles):
        for kind, edge, offset, value, expect, resp, strobe in by_edge.get(n, []):
            if kind == OP_READ:
                got = model.read(offset)
                if got != (expect, resp):
                    fail(f"top model reads {got} from {offset:#x} on edge {n}, the case expects {(expect, resp)}")
            elif kind == OP_WRITE:
                got = model.write(offset, value, strobe, cycle=edge + 2)
                if got != resp:
                    fail(f"top model answers {got} to the write of {offset:#x} on edge {n}, the case expects {resp}")
        result = model.step(valid, first, data)
        live.append(dict(model.live))
        if n + TOP_LATENCY < len(outputs):
            expected = outputs[n + TOP_LATENCY]
            got = 0 if result is None else (8 | result.first << 2 | result.phase_nochan) << 64 | result.phase_data
            if got != expected:
                fail(f"top model output of edge {n} differs from top_{TOP_CASE}_out.hex")
    return live, chan_pairs, release


def chan_pins(cycles, live, release):
    """Pins of u_chan0 in every slot: (rst_n, valid, first, prime, address, data, config)."""
    room = shot_open = shot_prime = False
    prime_pending = True
    pair_index = 0
    snap_bins = None
    bins_changed = None
    # the snapshot registers have no reset and load first at the second shot; two-state simulators give 0
    config = (0, 0, 0)
    data = 0
    pins = []
    for n, (line_valid, line_first, line_data) in enumerate(cycles):
        # the bench drives nothing for edge 0
        if n and line_valid:
            data = line_data & ((1 << 64) - 1)
        rst_n = int(n >= release + CHAN_RELEASE)
        west_valid = bool(line_valid) and n >= release + WEST_TAKES
        west_first = bool(line_first) and n >= release + WEST_TAKES

        if prime_pending or room:
            first_prime = True
        elif bins_changed is None:
            fail(f"first on line {n} before the bins compare is known")
        else:
            first_prime = bins_changed
        take_first = west_valid and west_first
        take_next = west_valid and not west_first and room
        late = west_valid and not west_first and shot_open and not room

        valid = west_valid and (west_first or room)
        prime = first_prime if west_first else shot_prime
        address = 0 if west_first else pair_index
        pins.append((rst_n, int(valid), int(take_first), int(prime), address, data, config))

        # next edge
        bins_next = live[n + 1][pm.REG_BINS] if n + 1 < len(live) else live[n][pm.REG_BINS]
        snap_next = live[n][pm.REG_BINS] if take_first else snap_bins
        if snap_next is not None:
            bins_changed = bins_next != snap_next
        if take_first and not first_prime:
            fade = live[n][pm.REG_FADE]
            config = (live[n][pm.REG_SMOOTH], fade & 0x7FFF, fade >> 16 & 0x7FFF)
        if take_first:
            snap_bins = live[n][pm.REG_BINS]
            shot_open = room = True
            pair_index = 1
            prime_pending = False
            shot_prime = first_prime
        elif take_next:
            pair_index = (pair_index + 1) % pm.MEMORY_WORDS
            room = pair_index != (snap_bins >> 1) % pm.MEMORY_WORDS
        elif late:
            shot_open = False
            prime_pending = True
    return pins


def build(folder):
    cycles, outputs, ops = read_top_case(folder)
    live, top_pairs, release = play_top(cycles, outputs, ops)
    pins = chan_pins(cycles, live, release)
    if len(pins) >= DEPTH:
        fail(f"the top case needs {len(pins)} lines, more than the bench's {DEPTH - 1}: cut it after whole shots")

    if not any(not valid and address for _, valid, _, _, address, _, _ in pins):
        rst_n, valid, first, prime, _, data, config = pins[-1]
        pins[-1] = (rst_n, valid, first, prime, 1, data, config)

    lines = []
    for rst_n, valid, first, prime, address, data, (shift, enter, exit) in pins:
        lines.append(address << 104 | rst_n << 103 | valid << 102 | first << 101 | prime << 100
                     | shift << 96 | enter << 80 | exit << 64 | data)

    # expected outputs from the partition model, with the settings that the partition loads
    model = pm.ChanModel()
    expected = []
    pairs = []
    for n, (rst_n, valid, first, prime, address, data, config) in enumerate(pins):
        if not valid:
            continue
        if first:
            window = {pins[k][6] for k in range(n + 1, min(n + CONFIG_STAGE + 1, len(pins)))}
            if len(window) != 1:
                fail(f"settings change within {CONFIG_STAGE} lines of the first on line {n}")
            config = window.pop()
        out = model.step(1, first, prime, data, config, address)
        expected.append(out.first << 79 | out.prime << 78 | out.out_fade << 76 | out.out_exp << 64
                        | out.out_incr << 32 | out.out_mant)
        pairs.append((first, prime, address, data, out))
    if pairs != top_pairs:
        fail("the partition model's pairs differ from those of frequency 0 in the top model")
    return lines, expected, pins, pairs


def write(folder, lines, expected):
    header = f"// generated by {COMMAND}, run {NAME}\n"
    with open(os.path.join(folder, f"chan_{NAME}_stim.hex"), "w") as handle:
        handle.write(header)
        for word in lines + [STIM_END]:
            handle.write(f"{word:030x}\n")
    with open(os.path.join(folder, f"chan_{NAME}_expect.hex"), "w") as handle:
        handle.write(header)
        for word in expected + [EXPECT_END]:
            handle.write(f"{word:021x}\n")


def summary(pins, pairs):
    shots = [n for n, pin in enumerate(pins) if pin[1] and pin[2]]
    valid_lines = [n for n, pin in enumerate(pins) if pin[1]]
    sizes = []
    for first, _, _, _, _ in pairs:
        if first:
            sizes.append(0)
        sizes[-1] += 1
    priming = sum(1 for first, prime, _, _, _ in pairs if first and prime)
    primed_pairs = sum(1 for _, prime, _, _, _ in pairs if prime)
    faded = sum(sum(out.fade) for _, _, _, _, out in pairs)
    judged = 2 * (len(pairs) - primed_pairs)
    reset = sum(1 for pin in pins if not pin[0])
    idle = [sum(1 for n in span if pins[n][0] and not pins[n][1])
            for span in (range(valid_lines[0]), range(valid_lines[0], valid_lines[-1]),
                         range(valid_lines[-1], len(pins)))]
    print(f"chan_{NAME}: {len(pins)} lines, {len(pairs)} pairs in {len(shots)} shots of {sorted(set(sizes))} pairs, "
          f"{priming} priming, first pair on line {shots[0]}")
    print(f"  reset lines {reset}, idle lines {idle[0]} before the first pair, {idle[1]} among the shots, "
          f"{idle[2]} after the last pair")
    print(f"  faded bins {faded} of {judged} outside priming shots ({faded / judged:.4f})")
    print(f"  per lane: previous phasor memory {len(pairs) - primed_pairs} reads, {len(pairs)} writes; "
          f"amplitude memory {len(pairs) - primed_pairs} reads, {len(pairs)} writes")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if the case files differ")
    parser.add_argument("--cases", default=os.path.join(HERE, "cases"),
                        help="folder with the top case and the partition case (default tests/cases)")
    args = parser.parse_args()

    lines, expected, pins, pairs = build(args.cases)
    if not args.check:
        write(args.cases, lines, expected)
        summary(pins, pairs)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        write(scratch, lines, expected)
        stale = []
        for kind in ("stim", "expect"):
            name = f"chan_{NAME}_{kind}.hex"
            present = os.path.join(args.cases, name)
            if not os.path.exists(present) or not filecmp.cmp(present, os.path.join(scratch, name), shallow=False):
                stale.append(name)
    if stale:
        print(f"gen_chan_workload: {', '.join(stale)} in {args.cases} differ from what {COMMAND} writes",
              file=sys.stderr)
        return 1
    print(f"chan_{NAME} case files match the top case")
    return 0


if __name__ == "__main__":
    sys.exit(main())
