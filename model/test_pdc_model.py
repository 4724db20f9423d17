"""Checks of the reference model against hand-worked cases of the implementation plan."""

import math
import random

import pytest

from pdc_model import (ChanModel, TopModel, amp_update, chan_bin, combine, phase_update,
                       phasor_word, signed, OKAY, SLVERR, REG_BINS, REG_FADE, REG_SMOOTH,
                       REG_HPF, REG_CHAN_EN, REG_SHOTS, REG_FADED, REG_NOCHAN, REG_FRAME_ERR,
                       REG_ID, ID_VALUE)

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))


# conjugate product and CORDIC

def test_pure_real_product():
    # 1000 * 1000 = 1e6, k = 19, s = 2, x0 = 250000, final x near 411700 (j = 18)
    incr, mant, exp, logamp = chan_bin(1000, 0, 1000, 0, 0)
    assert incr == 0
    assert exp == 19 + 18 - 17
    assert abs(mant - 1e6 * CORDIC_GAIN / 2 ** 5) < 2
    assert logamp == exp * 512 + ((mant >> 6) & 0x1FF)


@pytest.mark.parametrize("i1, q1, expected", [
    (0, 1000, 16384),
    (0, -1000, -16384),
    (-1000, 0, -32768),
    (1000, 0, 0),
])
def test_quarter_turns(i1, q1, expected):
    incr, mant, exp, _ = chan_bin(i1, q1, 1000, 0, 0)
    assert incr == expected
    assert (mant, exp) == chan_bin(1000, 0, 1000, 0, 0)[1:3]


def test_zero_product():
    assert chan_bin(0, 0, 1234, -77, 0) == (0, 0, 0, 0)
    assert chan_bin(-32768, 5, 0, 0, 0) == (0, 0, 0, 0)
    assert chan_bin(0, 0, 0, 0, 1) == (0, 0, 0, 0)


def test_priming_uses_new_phasor():
    incr, mant, exp, _ = chan_bin(1000, 500, -7, 9999, 1)
    assert incr == 0
    assert (mant, exp) == chan_bin(1000, 500, 1000, 500, 0)[1:3]


def test_extremes():
    # all -32768: re = 2^31 exactly, the largest product
    incr, mant, exp, logamp = chan_bin(-32768, -32768, -32768, -32768, 0)
    assert incr == 0 and exp == 31
    assert abs(mant * 2.0 ** (exp - 15) / (2 ** 31 * CORDIC_GAIN) - 1) < 1e-4
    assert logamp < 2 ** 15
    # unit product: s = -17, left shift
    incr, mant, exp, _ = chan_bin(1, 0, 1, 0, 0)
    assert (incr, exp) == (0, 0)
    assert abs(mant - CORDIC_GAIN * 2 ** 15) < 2


def test_log_amplitude_42_db():
    strong = chan_bin(-32768, 0, -32768, 0, 0)
    weak = chan_bin(256, 0, 256, 0, 0)
    assert strong[2] - weak[2] == 14
    assert strong[3] - weak[3] == 14 * 512


def test_random_products_against_float():
    generator = random.Random(5)
    for _ in range(3000):
        i1, q1, i0, q0 = (generator.randint(-32768, 32767) for _ in range(4))
        if generator.random() < 0.3:
            scale = generator.randint(0, 14)
            i1, q1 = i1 >> scale, q1 >> scale
        re = i1 * i0 + q1 * q0
        im = q1 * i0 - i1 * q0
        incr, mant, exp, logamp = chan_bin(i1, q1, i0, q0, 0)
        if re == 0 and im == 0:
            assert (incr, mant, exp, logamp) == (0, 0, 0, 0)
            continue
        # the sixteen rounded table entries alone can add up to 2 LSB
        angle = math.atan2(im, re) * 2 ** 15 / math.pi
        error = (incr - angle + 32768) % 65536 - 32768
        assert abs(error) <= 2.5
        assert 2 ** 15 <= mant < 2 ** 16
        assert 0 <= exp <= 33
        weight = mant * 2.0 ** (exp - 15)
        assert abs(weight / (math.hypot(re, im) * CORDIC_GAIN) - 1) < 2 ** -12
        assert logamp == exp * 512 + ((mant >> 6) & 0x1FF)


# smoothing and fade

@pytest.mark.parametrize("start, target, shift", [(0, 1000, 6), (1000, 0, 6), (17407, 3, 10), (5, 6, 15)])
def test_smoothing_reaches_constant_exactly(start, target, shift):
    s, fade = start, 0
    previous_distance = abs(target - s)
    for _ in range(40000):
        s, fade = amp_update(target, s, fade, shift, 0, 0, 0)
        distance = abs(target - s)
        assert distance < previous_distance or distance == 0
        previous_distance = distance
        if distance == 0:
            break
    assert s == target
    assert amp_update(target, s, 0, shift, 0, 0, 0) == (target, 0)


def test_smoothing_rounds_away_from_zero():
    # d = 1 at shift 15 still moves the state by one LSB, in both directions
    assert amp_update(101, 100, 0, 15, 0, 0, 0)[0] == 101
    assert amp_update(99, 100, 0, 15, 0, 0, 0)[0] == 99
    # d = 100 at shift 6: ceil(100 / 64) = 2, d = -100: floor(-100 / 64) = -2
    assert amp_update(200, 100, 0, 6, 0, 0, 0)[0] == 102
    assert amp_update(0, 100, 0, 6, 0, 0, 0)[0] == 98
    # shift 0 follows at once
    assert amp_update(12345, 7, 0, 0, 0, 0, 0)[0] == 12345


def test_leaving_fade_at_threshold():
    # state 0 and faded, L = 50 each shot, shift 6: the state rises 1 LSB per shot
    s, fade = 0, 1
    for shot in range(1, 40):
        s, fade = amp_update(50, s, fade, 6, 20, 20, 0)
        assert s == shot
        assert fade == (1 if shot < 20 else 0)
        if not fade:
            break
    assert shot == 20


def test_fade_hysteresis():
    # enter below 100, leave at 120 or more
    assert amp_update(99, 99, 0, 0, 100, 120, 0) == (99, 1)
    assert amp_update(110, 110, 1, 0, 100, 120, 0) == (110, 1)
    assert amp_update(110, 110, 0, 0, 100, 120, 0) == (110, 0)
    assert amp_update(120, 120, 1, 0, 100, 120, 0) == (120, 0)


def test_priming_amplitude():
    assert amp_update(777, 12, 1, 6, 1000, 1000, 1) == (777, 0)


# combiner

def test_equal_increments():
    assert combine([1000] * 4, [40000] * 4, [20] * 4, [0] * 4, [1] * 4) == (1000, 0)


def test_straddling_pi():
    # q[1] = (-32700 - 32700) mod 2^16 = 136, mean = 32700 + 136 / 2 = 32768, wraps to -32768
    mean, nochan = combine([32700, -32700, 0, 0], [50000, 50000, 0, 0], [20, 20, 0, 0],
                           [0] * 4, [1, 1, 0, 0])
    assert (mean, nochan) == (-32768, 0)
    # referred to -32700 instead: q[1] = -136, the same angle
    mean, _ = combine([-32700, 32700, 0, 0], [50000, 50000, 0, 0], [20, 20, 0, 0],
                      [0] * 4, [1, 1, 1, 1])
    assert mean == -32768


def test_channels_42_db_apart():
    strong = chan_bin(-32768, 0, -32768, 0, 0)
    weak = chan_bin(256, 0, 256, 0, 0)
    mant = [strong[1], weak[1], 0, 0]
    exp = [strong[2], weak[2], 0, 0]
    # weak weight 53962 >> 14 = 3: N = -2000 * 3, D = 53965, Q = 0
    assert combine([1000, -1000, 0, 0], mant, exp, [0] * 4, [1] * 4) == (1000, 0)
    # N = -32000 * 3 = -96000, Q = -1
    assert combine([1000, -31000, 0, 0], mant, exp, [0] * 4, [1] * 4) == (999, 0)
    # strong faded: the weak channel becomes the reference
    assert combine([1000, -31000, 0, 0], mant, exp, [1, 0, 0, 0], [1] * 4) == (-31000, 0)


def test_weak_channel_fades_strong_holds():
    strong_l = chan_bin(-32768, 0, -32768, 0, 0)[3]
    weak_l = chan_bin(256, 0, 256, 0, 0)[3]
    enter = exit = (strong_l + weak_l) // 2
    assert amp_update(strong_l, strong_l, 0, 6, enter, exit, 0)[1] == 0
    assert amp_update(weak_l, weak_l, 0, 6, enter, exit, 0)[1] == 1


def test_reference_tie_and_shift_limit():
    # tie goes to channel 0; channel 2 is 16 exponents down and gets no weight
    mean, _ = combine([100, 300, -5000, 0], [40000, 40000, 65535, 0], [20, 20, 4, 0],
                      [0] * 4, [1, 1, 1, 0])
    assert mean == 100 + (200 * 40000) // 80000
    assert combine([1, 2, 3, 4], [0] * 4, [0] * 4, [0] * 4, [1] * 4) == (0, 1)
    assert combine([1, 2, 3, 4], [40000] * 4, [3] * 4, [1] * 4, [1] * 4) == (0, 1)
    assert combine([1, 2, 3, 4], [40000] * 4, [3] * 4, [0] * 4, [0] * 4) == (0, 1)


def test_quotient_rounds_towards_zero():
    # q = -1 on one of two equal channels: N = -w, D = 2w, Q = 0 (not -1)
    assert combine([10, 9, 0, 0], [40000, 40000, 0, 0], [5, 5, 0, 0], [0] * 4, [1, 1, 0, 0]) == (10, 0)
    assert combine([10, 11, 0, 0], [40000, 40000, 0, 0], [5, 5, 0, 0], [0] * 4, [1, 1, 0, 0]) == (10, 0)


# integrator and high-pass

def test_integrator_wraps():
    p, e, out = phase_update(0xFFFFFFF0, 0, 100, 0, 0)
    assert p == 84 and e == 0 and out == 84
    p, _, out = phase_update(5, 0, -10, 0, 0)
    assert p == 2 ** 32 - 5 and out == -5


@pytest.mark.parametrize("step, first_out", [(700, 699), (-700, -699)])
def test_high_pass_step_settles(step, first_out):
    # u = 700 * 4096 = 2867200, e' = u - (u >> 10) = 2864400, out = (e' + 2048) >> 12
    p, e, out = phase_update(0, 0, step, 10, 0)
    assert abs(e) == 2864400
    assert out == first_out
    previous = out
    for _ in range(9000):
        p, e, out = phase_update(p, e, 0, 10, 0)
        assert abs(out) <= abs(previous)
        previous = out
    assert out == 0
    assert p == signed(step, 32) % 2 ** 32
    if step < 0:
        assert e == 0
    else:
        assert 0 <= e < 2 ** 10


def test_high_pass_ramp_in_range():
    p, e = 0, 0
    for _ in range(200000):
        p, e, out = phase_update(p, e, 127, 12, 0)
    assert abs(out - 127 * 4095) <= 1
    assert out < 2 ** 19


def test_priming_phase():
    assert phase_update(123, 456, 789, 5, 1) == (0, 0, 0)


# high-pass saturation

STATE_MAX = (1 << 31) - 1
STATE_MIN = -(1 << 31)


def clipped_update(e, mean, shift):
    """The sum clipped to 32-bit signed, then the leak and the rounding without any wrap."""
    u = min(max(e + mean * 4096, STATE_MIN), STATE_MAX)
    e_new = u - (u >> shift)
    return e_new, (e_new + 2048) >> 12


def output_limit(shift):
    # u = 2^31 - 1 leaves e' = 2^31 - 2^(31 - shift), which rounds to 2^19 - 2^(19 - shift)
    return (1 << 19) - (1 << (19 - shift))


def test_output_limit_per_shift():
    assert [output_limit(shift) for shift in range(1, 13)] == [
        262144, 393216, 458752, 491520, 507904, 516096,
        520192, 522240, 523264, 523776, 524032, 524160]


@pytest.mark.parametrize("sign", [1, -1])
@pytest.mark.parametrize("shift", range(1, 13))
def test_high_pass_ramp_saturates(shift, sign):
    # a full-scale ramp at shift 12 clips in its 17th shot, then carries on at the shift under test
    ramp = 32767 if sign > 0 else -32768
    state_limit = sign * ((1 << 31) - (1 << (31 - shift)))
    held = abs(ramp) * 4096 >= (1 << (31 - shift)) - (sign > 0)
    assert phase_update(77, state_limit, ramp, shift, 1) == (0, 0, 0)
    p, e, reference = 0, 0, 0
    for shot in range(24):
        current = 12 if shot < 20 else shift
        p, e, out = phase_update(p, e, ramp, current, 0)
        reference, expected = clipped_update(reference, ramp, current)
        assert (e, out) == (reference, expected), shot
        assert abs(out) <= output_limit(current)
        if 16 <= shot < 20:
            assert e == sign * ((1 << 31) - (1 << 19))
            assert out == sign * output_limit(12)
        if shot == 20 or (shot > 20 and held):
            assert e == state_limit
            assert out == sign * output_limit(shift)
        elif shot > 20:
            assert 0 < sign * out < output_limit(shift)

    # rounding at the limit stays below 2^31, so the output keeps its sign
    assert e + 2048 <= STATE_MAX
    assert out == (e + 2048) // 4096 and out * sign > 0

    # decay once the ramp stops
    previous = out
    for shot in range(20 << shift):
        state = e
        p, e, out = phase_update(p, e, 0, shift, 0)
        reference, expected = clipped_update(reference, 0, shift)
        assert (e, out) == (reference, expected)
        assert 0 <= sign * out <= sign * previous
        previous = out
        if e == state:
            break
    assert e == state
    if sign > 0:
        assert 0 <= e < 1 << shift and out <= 1
    else:
        assert e == 0 and out == 0


def test_high_pass_saturation_random():
    generator = random.Random(21)
    edges = [STATE_MIN, STATE_MIN + 1, -1, 0, 1, STATE_MAX - 1, STATE_MAX]
    for _ in range(20000):
        shift = generator.randint(1, 12)
        if generator.random() < 0.3:
            e = generator.choice(edges)
        else:
            e = generator.randint(STATE_MIN, STATE_MAX)
        mean = generator.choice([-32768, 32767, generator.randint(-32768, 32767)])
        p, e_new, out = phase_update(5, e, mean, shift, 0)
        assert p == (5 + mean) % 2 ** 32
        assert (e_new, out) == clipped_update(e, mean, shift)
        assert abs(out) <= output_limit(shift)


def test_priming_and_bypass_at_the_limits():
    for e in (STATE_MAX, STATE_MIN, (1 << 31) - (1 << 19)):
        for mean in (32767, -32768):
            assert phase_update(0x7FFFFFF0, e, mean, 12, 1) == (0, 0, 0)
            p, e_new, out = phase_update(0x7FFFFFF0, e, mean, 0, 0)
            assert p == (0x7FFFFFF0 + mean) % 2 ** 32
            assert e_new == 0 and out == signed(p, 32)


# partition at pair level

def pair(i0, q0, i1, q1):
    return phasor_word(i0, q0) | phasor_word(i1, q1) << 32


def test_chan_priming_then_normal():
    chan = ChanModel()
    config = (6, 0, 0)
    out = chan.step(1, 1, 1, pair(1000, 0, 0, 1000), config)
    assert out.prime == 1 and out.first == 1 and out.incr == [0, 0] and out.fade == [0, 0]
    chan.step(1, 0, 1, pair(5, 5, 6, 6), config)
    out = chan.step(1, 1, 0, pair(0, 1000, -1000, 0), config)
    # lane 0 turned by +pi/2, lane 1 by +pi/2 as well
    assert out.incr == [16384, 16384]
    assert out.out_incr == 0x40004000
    with pytest.raises(ValueError):
        chan.step(1, 0, 0, pair(1, 1, 1, 1), config)
        chan.step(1, 0, 0, pair(1, 1, 1, 1), config)


def test_no_fade_after_priming():
    # threshold at half the magnitude (L - 512): DR-5
    chan = ChanModel()
    level = chan_bin(20000, 0, 20000, 0, 0)[3]
    config = (6, level - 512, level - 512)
    for shot in range(3):
        for address in range(64):
            out = chan.step(1, address == 0, shot == 0, pair(20000, 0, 0, -20000), config)
            assert out.fade == [0, 0]
    assert chan.amp_memory[0][5] == (level, 0)


def test_chan_reads_given_address():
    chan = ChanModel()
    config = (0, 0, 0)
    chan.step(1, 1, 1, pair(1000, 0, 1000, 0), config, 0)
    chan.step(1, 0, 1, pair(0, 1000, 0, 1000), config, 1)
    out = chan.step(1, 1, 0, pair(0, 1000, 0, 1000), config, 0)
    assert out.incr == [16384, 16384]
    out = chan.step(1, 0, 0, pair(0, 1000, 0, 1000), config, 1)
    assert out.incr == [0, 0]
    # an address never written in this shot's memory, and one past the memory
    with pytest.raises(ValueError):
        chan.step(1, 0, 0, pair(1, 1, 1, 1), config, 2)
    with pytest.raises(ValueError):
        chan.step(1, 0, 0, pair(1, 1, 1, 1), config, 512)


def test_chan_settings_load_at_first():
    chan = ChanModel()
    chan.step(1, 1, 1, pair(1, 0, 1, 0), (0, 0, 0))
    # a changed setting between firsts is not used until the next first
    out = chan.step(1, 0, 1, pair(1, 0, 1, 0), (0, 30000, 30000))
    assert out.fade == [0, 0]
    out = chan.step(1, 1, 0, pair(1, 0, 1, 0), (0, 30000, 30000))
    assert out.fade == [1, 1]


# whole block

def top_data(phasor):
    word = 0
    for f in range(4):
        word |= pair(*phasor) << (64 * f)
    return word


def run_shot(top, bins, phasor=(1000, 0, 1000, 0), first=True, pairs=None):
    outputs = []
    for index in range(bins // 2 if pairs is None else pairs):
        outputs.append(top.step(1, first and index == 0, top_data(phasor)))
    return outputs


def test_top_drops_until_first_and_primes():
    top = TopModel()
    top.write(REG_BINS, 128)
    assert top.step(1, 0, top_data((1, 1, 1, 1))) is None
    outputs = run_shot(top, 128)
    assert all(out.prime and out.nochan == [1, 1] and out.phase == [0, 0] for out in outputs)
    outputs = run_shot(top, 128, phasor=(0, 1000, 0, 1000))
    assert outputs[0].prime == 0 and outputs[0].phase == [16384, 16384]
    assert top.read(REG_SHOTS) == (2, OKAY)
    assert top.read(REG_FRAME_ERR) == (0, OKAY)


def test_top_early_and_late_first():
    top = TopModel()
    top.write(REG_BINS, 128)
    run_shot(top, 128)
    run_shot(top, 128, pairs=10)
    outputs = run_shot(top, 128)
    assert top.read(REG_FRAME_ERR)[0] == 1
    assert outputs[0].prime == 1
    outputs = run_shot(top, 128)
    assert outputs[0].prime == 0
    # late: pairs 65 and 66 are dropped with one error, the next shot primes
    late = [top.step(1, 0, top_data((1000, 0, 1000, 0))) for _ in range(2)]
    assert late == [None, None]
    assert top.read(REG_FRAME_ERR)[0] == 2
    outputs = run_shot(top, 128)
    assert outputs[0].prime == 1 and top.read(REG_FRAME_ERR)[0] == 2


def test_top_bins_change_primes_and_write_timing():
    top = TopModel()
    top.write(REG_BINS, 128)
    run_shot(top, 128)
    run_shot(top, 128)
    # live on edge T applies to a first captured on edge T, not on T - 1
    assert top.write(REG_BINS, 256, cycle=top.cycle + 2) == OKAY
    outputs = run_shot(top, 128)
    assert outputs[0].prime == 0
    outputs = run_shot(top, 256)
    assert outputs[0].prime == 1 and len(outputs) == 128 and outputs[-1] is not None


def test_top_register_access():
    top = TopModel()
    assert top.read(REG_ID) == (0x50444303, OKAY)
    assert ID_VALUE == 0x50444303
    assert top.read(REG_BINS) == (1024, OKAY)
    assert top.read(REG_SMOOTH) == (6, OKAY)
    assert top.read(REG_CHAN_EN) == (0xF, OKAY)
    assert top.write(REG_BINS, 129) == SLVERR
    assert top.write(REG_BINS, 126) == SLVERR
    assert top.write(REG_BINS, 1026) == SLVERR
    assert top.write(REG_HPF, 13) == SLVERR
    assert top.write(REG_ID, 0) == SLVERR
    assert top.write(REG_SMOOTH, 3, wstrb=0x7) == SLVERR
    assert top.write(0x018, 1) == SLVERR
    assert top.write(0x006, 1) == SLVERR
    assert top.read(0x03C) == (0, SLVERR)
    assert top.write(REG_FADE, 0xFFFFFFFF) == OKAY
    assert top.read(REG_FADE)[0] == 0x7FFF7FFF
    assert top.write(REG_SHOTS, 0x1234) == OKAY


def test_top_counts_faded_and_nochan():
    top = TopModel()
    top.write(REG_BINS, 128)
    top.write(REG_SMOOTH, 0)
    top.write(REG_FADE, (30000 << 16) | 30000)
    run_shot(top, 128)
    assert top.read(REG_NOCHAN)[0] == 0
    run_shot(top, 128)
    for offset in REG_FADED:
        assert top.read(offset)[0] == 128
    assert top.read(REG_NOCHAN)[0] == 128
    top.write(REG_NOCHAN, 0)
    assert top.read(REG_NOCHAN)[0] == 0


def test_top_saturates_both_lanes():
    # quarter turns, forward in lane 0 and back in lane 1: 2^26 per shot clips in shot 33, after priming
    top = TopModel()
    top.write(REG_BINS, 128)
    top.write(REG_HPF, 12)
    turns = [(1000, 0), (0, 1000), (-1000, 0), (0, -1000)]
    for shot in range(36):
        forward = turns[shot % 4]
        back = turns[-shot % 4]
        outputs = run_shot(top, 128, phasor=forward + back)
    assert all(out.phase == [524160, -524160] for out in outputs)
    for shot in range(3):
        outputs = run_shot(top, 128, phasor=forward + back)
        assert all(0 < out.phase[0] < 524160 and -524160 < out.phase[1] < 0 for out in outputs)


# channel enables

def test_id_and_refused_reads():
    top = TopModel()
    assert top.read(REG_ID) == (0x50444303, OKAY)
    assert top.write(REG_ID, 0x50444303) == SLVERR
    assert top.write(REG_ID, 0) == SLVERR
    assert top.read(REG_ID) == (0x50444303, OKAY)
    # refused reads stay at 0, bit 0 included
    for offset in (0x018, 0x01C, 0x03C, 0x001, 0x040, 0xFFC):
        assert top.read(offset) == (0, SLVERR)


@pytest.mark.parametrize("value", range(16))
def test_chan_en_low_bits(value):
    top = TopModel()
    assert top.write(REG_CHAN_EN, 0x6) == OKAY
    expected = (SLVERR, 0x6) if value == 0 else (OKAY, value)
    assert top.write(REG_CHAN_EN, value) == expected[0]
    assert top.read(REG_CHAN_EN) == (expected[1], OKAY)
    # the same with every upper bit set
    assert top.write(REG_CHAN_EN, 0xFFFFFFF0 | value) == expected[0]
    assert top.read(REG_CHAN_EN) == (expected[1], OKAY)


@pytest.mark.parametrize("data", [0x10, 0xF0, 0x100, 0x8000_0000, 0x7FFF_FFF0, 0xFFFF_FFF0, 0xA5A5_A5A0])
def test_chan_en_zero_with_upper_bits(data):
    top = TopModel()
    assert top.write(REG_CHAN_EN, 0x9) == OKAY
    assert top.write(REG_CHAN_EN, data) == SLVERR
    assert top.read(REG_CHAN_EN) == (0x9, OKAY)
    assert top.write(REG_CHAN_EN, data | 0x4) == OKAY
    assert top.read(REG_CHAN_EN) == (0x4, OKAY)


def test_chan_en_zero_schedules_nothing():
    top = TopModel()
    run_shot(top, 1024, pairs=3)
    assert top.write(REG_CHAN_EN, 0, cycle=top.cycle + 5) == SLVERR
    assert top.pending == []
    assert top.write(REG_CHAN_EN, 0x2, cycle=top.cycle + 5) == OKAY
    assert len(top.pending) == 1
    # a partial strobe is refused whatever the value
    assert top.write(REG_CHAN_EN, 0x3, wstrb=0x1) == SLVERR


def turning_channels(shot):
    """Per channel its own amplitude and increment, alike in both lanes."""
    amplitudes = (1500, 4000, 9000, 20000)
    steps = (-9000, -3000, 4000, 11000)
    word = 0
    for f in range(4):
        angle = (shot * steps[f] + 5000 * f) * math.pi / 32768
        i = int(round(amplitudes[f] * math.cos(angle)))
        q = int(round(amplitudes[f] * math.sin(angle)))
        word |= pair(i, q, i, q) << (64 * f)
    return word


def run_turning(top, shots, writes=None):
    """Shots of 128 bins; writes[shot] goes in just before the first of that shot."""
    phases = []
    for shot in range(shots):
        for offset, data in (writes or {}).get(shot, []):
            top.write(offset, data)
        outputs = [top.step(1, index == 0, turning_channels(shot)) for index in range(64)]
        phases.append([out.phase for out in outputs])
    return phases


def test_every_enable_set_gives_its_own_mean():
    means = {}
    for value in range(1, 16):
        top = TopModel()
        top.write(REG_BINS, 128)
        phases = run_turning(top, 2, {0: [(REG_CHAN_EN, value)]})
        assert top.snapshot["enable"] == [(value >> f) & 1 for f in range(4)]
        assert len({tuple(phase) for phase in phases[1]}) == 1
        means[value] = phases[1][0][0]
        # a lone channel gives its own step, within the rounding of the phasors and the CORDIC
        if value in (1, 2, 4, 8):
            assert abs(means[value] - (-9000, -3000, 4000, 11000)[value.bit_length() - 1]) <= 8
    assert len(set(means.values())) == 15


def test_refused_zero_leaves_the_stream():
    plain = TopModel()
    plain.write(REG_BINS, 128)
    refused = TopModel()
    refused.write(REG_BINS, 128)
    setting = [(REG_CHAN_EN, 0x6)]
    zeros = [(REG_CHAN_EN, 0), (REG_CHAN_EN, 0xFFFF_FFF0)]
    expected = run_turning(plain, 6, {1: setting})
    assert run_turning(refused, 6, {1: setting, 3: zeros, 4: zeros[:1]}) == expected
    assert refused.read(REG_CHAN_EN) == (0x6, OKAY)
    assert refused.read(REG_NOCHAN) == (0, OKAY)
    assert refused.counters == plain.counters
    # a legal value in the same place does change the stream from its shot on
    changed = TopModel()
    changed.write(REG_BINS, 128)
    phases = run_turning(changed, 6, {1: setting, 3: [(REG_CHAN_EN, 0x1)]})
    assert phases[:3] == expected[:3]
    assert all(phases[shot] != expected[shot] for shot in range(3, 6))


def test_zero_then_legal_and_legal_then_zero():
    top = TopModel()
    assert top.write(REG_CHAN_EN, 0) == SLVERR
    assert top.write(REG_CHAN_EN, 0x3) == OKAY
    assert top.read(REG_CHAN_EN) == (0x3, OKAY)
    assert top.write(REG_CHAN_EN, 0xC) == OKAY
    assert top.write(REG_CHAN_EN, 0) == SLVERR
    assert top.read(REG_CHAN_EN) == (0xC, OKAY)


def test_chan_en_after_reset():
    top = TopModel()
    assert top.write(REG_CHAN_EN, 0x5) == OKAY
    top.reset()
    assert top.read(REG_CHAN_EN) == (0xF, OKAY)
    assert top.write(REG_CHAN_EN, 0) == SLVERR
    assert top.read(REG_CHAN_EN) == (0xF, OKAY)
