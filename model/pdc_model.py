"""Bit-exact reference model of Chiemsee-PDC (partition, combiner, integrator, high-pass, framing)."""

from collections import namedtuple

LANES = 2
FREQS = 4
MEMORY_WORDS = 512

# atan(2^-i) in units of pi/2^17
CORDIC_TABLE = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                163, 81, 41, 20, 10, 5, 3, 1)

REG_ID = 0x000
REG_BINS = 0x004
REG_FADE = 0x008
REG_SMOOTH = 0x00C
REG_HPF = 0x010
REG_CHAN_EN = 0x014
REG_SHOTS = 0x020
REG_FADED = (0x024, 0x028, 0x02C, 0x030)
REG_NOCHAN = 0x034
REG_FRAME_ERR = 0x038

ID_VALUE = 0x50444303
OKAY = 0
SLVERR = 2

SETTING_RESET = {REG_BINS: 1024, REG_FADE: 0, REG_SMOOTH: 6, REG_HPF: 0, REG_CHAN_EN: 0xF}


# number helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def msb(value):
    return value.bit_length() - 1


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= unsigned(value, bits) << (index * bits)
    return word


def unpack(word, bits, count, is_signed=False):
    values = [(word >> (index * bits)) & ((1 << bits) - 1) for index in range(count)]
    if is_signed:
        values = [signed(value, bits) for value in values]
    return values


def phasor_word(i, q):
    """32-bit lane word with I in the upper and Q in the lower half."""
    return (unsigned(i, 16) << 16) | unsigned(q, 16)


def split_phasor(word):
    return signed(word >> 16, 16), signed(word, 16)


# partition data path

def cordic(x0, y0):
    """Vectoring CORDIC on normalized parts, returning (x, z) with z modulo 2^18."""
    if x0 < 0 and y0 >= 0:
        x, y, z = y0, -x0, 65536
    elif x0 < 0:
        x, y, z = -y0, x0, -65536
    else:
        x, y, z = x0, y0, 0

    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_TABLE[i]
        assert -(1 << 21) <= x < (1 << 21) and -(1 << 21) <= y < (1 << 21)
    return x, z & 0x3FFFF


def chan_bin(i1, q1, i0, q0, prime):
    """One bin of one channel: (incr, mant, exp, logamp), incr signed 16 bit."""
    if prime:
        i0, q0 = i1, q1

    re = i1 * i0 + q1 * q0
    im = q1 * i0 - i1 * q0
    magnitude_bits = abs(re) | abs(im)
    if magnitude_bits == 0:
        return 0, 0, 0, 0

    k = msb(magnitude_bits)
    shift = k - 17
    if shift >= 0:
        x0, y0 = re >> shift, im >> shift
    else:
        x0, y0 = re << -shift, im << -shift

    x, z = cordic(x0, y0)
    incr = signed(((z + 2) & 0x3FFFF) >> 2, 16)

    j = msb(x)
    assert 17 <= j <= 19
    mant = x >> (j - 15)
    exp = k + j - 17
    logamp = exp * 512 + ((mant >> 6) & 0x1FF)
    return incr, mant, exp, logamp


def amp_update(logamp, s, fade, shift, enter, exit, prime):
    """Smoothed amplitude and fade bit of one bin: (s_new, fade_new)."""
    if prime:
        return logamp, 0

    difference = logamp - s
    if difference >= 0:
        step = -((-difference) >> shift)
    else:
        step = difference >> shift
    s_new = s + step
    assert 0 <= s_new < (1 << 15)
    if fade:
        fade_new = int(s_new < exit)
    else:
        fade_new = int(s_new < enter)
    return s_new, fade_new


# top data path

def combine(incr, mant, exp, fade, enable):
    """Weighted mean of the four channels of one bin: (mean, nochan), mean signed 16 bit."""
    usable = [bool(enable[f]) and not fade[f] and mant[f] != 0 for f in range(FREQS)]
    if not any(usable):
        return 0, 1

    reference = None
    for f in range(FREQS):
        if usable[f]:
            if reference is None or (exp[f] << 16 | mant[f]) > (exp[reference] << 16 | mant[reference]):
                reference = f

    weights = []
    for f in range(FREQS):
        distance = exp[reference] - exp[f]
        if usable[f] and distance < 16:
            weights.append(mant[f] >> distance)
        else:
            weights.append(0)

    numerator = 0
    for f in range(FREQS):
        referred = signed(incr[f] - incr[reference], 16)
        numerator += referred * weights[f]
    denominator = sum(weights)
    quotient = abs(numerator) // denominator
    if numerator < 0:
        quotient = -quotient
    assert abs(quotient) <= 1 << 15
    return signed(incr[reference] + quotient, 16), 0


def phase_update(p, e, mean, hp_shift, prime):
    """Integrator and high-pass of one bin: (p_new, e_new, out).

    p and p_new are unsigned 32 bit, e, e_new and out signed 32 bit.
    """
    if prime:
        return 0, 0, 0

    p_new = unsigned(p + mean, 32)
    if hp_shift == 0:
        return p_new, 0, signed(p_new, 32)

    u = min(max(e + mean * 4096, -(1 << 31)), (1 << 31) - 1)
    e_new = signed(u - (u >> hp_shift), 32)
    out = signed(e_new + 2048, 32) >> 12
    return p_new, e_new, out


# partition

ChanConfig = namedtuple("ChanConfig", "smooth_shift fade_enter fade_exit")


class ChanOut(namedtuple("ChanOut", "first prime incr mant exp fade")):
    """Outputs of one pair, per lane lists, with the port words of pdc_chan."""

    @property
    def out_incr(self):
        return pack(self.incr, 16)

    @property
    def out_mant(self):
        return pack(self.mant, 16)

    @property
    def out_exp(self):
        return pack(self.exp, 6)

    @property
    def out_fade(self):
        return pack(self.fade, 1)


class ChanModel:
    """One pdc_chan, both lanes, at pair level (no latency).

    The previous-phasor and amplitude memories start unknown (None), as the
    macros are not reset. A non-priming read of an unknown word raises,
    because the hardware output would be undefined there.
    """

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.phasor_memory = [[None] * MEMORY_WORDS for _ in range(lanes)]
        self.amp_memory = [[None] * MEMORY_WORDS for _ in range(lanes)]
        self.reset()

    def reset(self):
        """rst_n: the address and the loaded settings are cleared, the memories are kept."""
        self.address = 0
        self.config = ChanConfig(0, 0, 0)

    def forget(self):
        """Mark every memory word unknown, for a reset that cut writes short."""
        for lane in range(self.lanes):
            self.phasor_memory[lane] = [None] * MEMORY_WORDS
            self.amp_memory[lane] = [None] * MEMORY_WORDS

    def step(self, valid, first, prime, data64, cfg=None, address=None):
        """One input pair, with cfg as (smooth_shift, fade_enter, fade_exit), loaded at first.

        address is the in_addr pin, the pair index that the top's framing counter gives. Without
        it the model counts the pairs of the shot itself, which gives the same index.
        """
        if not valid:
            return None
        if first:
            self.address = 0
            if cfg is not None:
                self.config = ChanConfig(*cfg)
        if address is None:
            address = self.address
        elif not 0 <= address < MEMORY_WORDS:
            raise ValueError(f"address {address} outside the memory")
        self.address = (address + 1) % MEMORY_WORDS

        incr, mant, exp, fade = [], [], [], []
        for lane in range(self.lanes):
            i1, q1 = split_phasor(data64 >> (32 * lane))
            if prime:
                i0, q0 = i1, q1
                s, old_fade = 0, 0
            else:
                previous = self.phasor_memory[lane][address]
                amplitude = self.amp_memory[lane][address]
                if previous is None or amplitude is None:
                    raise ValueError(f"lane {lane} address {address} read before it was written")
                i0, q0 = previous
                s, old_fade = amplitude

            lane_incr, lane_mant, lane_exp, logamp = chan_bin(i1, q1, i0, q0, prime)
            s_new, fade_new = amp_update(logamp, s, old_fade, self.config.smooth_shift,
                                         self.config.fade_enter, self.config.fade_exit, prime)
            self.phasor_memory[lane][address] = (i1, q1)
            self.amp_memory[lane][address] = (s_new, fade_new)

            incr.append(lane_incr)
            mant.append(lane_mant)
            exp.append(lane_exp)
            fade.append(fade_new)
        return ChanOut(int(bool(first)), int(bool(prime)), incr, mant, exp, fade)


# whole block

class PhaseOut(namedtuple("PhaseOut", "first prime phase nochan")):
    """One output pair: phase (signed 32 bit) and nochan per lane."""

    @property
    def phase_data(self):
        return pack(self.phase, 32)

    @property
    def phase_nochan(self):
        return pack(self.nochan, 1)


class TopModel:
    """pdc_top at pair level, one call of step() per clk edge of the west register.

    step() returns the output pair of the input pair captured on that edge, or
    None for an invalid or dropped pair. The output appears on phase_* 28 edges
    later. Edges are numbered by the calls of step(), the first call being edge
    1, and reset() does not restart the numbering.

    write(..., cycle=E) takes E as the clk edge on which the live register
    changes, which is the edge after the axi_clk edge that ended the handshake.
    The write then applies to every first captured on edge E or later. With
    cycle=None it applies from the next step() on. Counters are exact once the
    pipeline has drained; a counter clear is applied ahead of the events of
    pairs captured on its edge.
    """

    LATENCY = 28

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.chan = [ChanModel(lanes) for _ in range(FREQS)]
        self.phase_memory = [[None] * MEMORY_WORDS for _ in range(lanes)]
        self.drift_memory = [[None] * MEMORY_WORDS for _ in range(lanes)]
        self.cycle = 0
        self.pending = []
        self.reset()

    def reset(self):
        """Core reset of settings, counters, framing and partitions, keeping the memories."""
        self.live = dict(SETTING_RESET)
        self.counters = {REG_SHOTS: 0, REG_NOCHAN: 0, REG_FRAME_ERR: 0}
        for offset in REG_FADED:
            self.counters[offset] = 0
        self.pending = []
        self.dropping = True
        self.after_reset = True
        self.late_error = False
        self.count = 0
        self.shot_bins = None
        self.snapshot = None
        self.shot_prime = 0
        for chan in self.chan:
            chan.reset()

    def forget(self):
        """Mark every memory word unknown, for a reset that cut writes short."""
        for chan in self.chan:
            chan.forget()
        for lane in range(self.lanes):
            self.phase_memory[lane] = [None] * MEMORY_WORDS
            self.drift_memory[lane] = [None] * MEMORY_WORDS

    # registers

    def write(self, offset, data, wstrb=0xF, cycle=None):
        """AXI write, returning OKAY or SLVERR. cycle is the first edge whose first sees it."""
        data = unsigned(data, 32)
        if wstrb != 0xF or offset % 4:
            return SLVERR
        if offset in self.counters:
            self._apply(cycle, lambda: self.counters.__setitem__(offset, 0))
            return OKAY
        if offset == REG_BINS:
            if data % 2 or not 128 <= data <= 1024:
                return SLVERR
            value = data
        elif offset == REG_FADE:
            value = data & 0x7FFF7FFF
        elif offset == REG_SMOOTH:
            value = data & 0xF
        elif offset == REG_HPF:
            if data > 12:
                return SLVERR
            value = data
        elif offset == REG_CHAN_EN:
            # every channel off would leave no bin a usable channel
            if data & 0xF == 0:
                return SLVERR
            value = data & 0xF
        else:
            return SLVERR
        self._apply(cycle, lambda: self.live.__setitem__(offset, value))
        return OKAY

    def read(self, offset):
        """AXI read: (data, resp)."""
        if offset == REG_ID:
            return ID_VALUE, OKAY
        if offset in self.live:
            return self.live[offset], OKAY
        if offset in self.counters:
            return self.counters[offset], OKAY
        return 0, SLVERR

    def _apply(self, cycle, action):
        if cycle is None or cycle <= self.cycle:
            action()
        else:
            self.pending.append((cycle, action))

    def _count(self, offset, amount=1):
        self.counters[offset] = unsigned(self.counters[offset] + amount, 32)

    # framing

    def _frame(self, first):
        """Returns (accepted, prime) for a valid pair and updates the framing state."""
        if first:
            new_bins = self.live[REG_BINS]
            early = not self.dropping and self.count < self.shot_bins // 2
            if early:
                self._count(REG_FRAME_ERR)
            prime = self.after_reset or early or self.late_error or new_bins != self.shot_bins
            self._count(REG_SHOTS)
            self.snapshot = {
                "bins": new_bins,
                "enable": [(self.live[REG_CHAN_EN] >> f) & 1 for f in range(FREQS)],
                "chan": ChanConfig(self.live[REG_SMOOTH], self.live[REG_FADE] & 0x7FFF,
                                   (self.live[REG_FADE] >> 16) & 0x7FFF),
                "hp_shift": self.live[REG_HPF],
            }
            self.shot_bins = new_bins
            self.shot_prime = int(prime)
            self.after_reset = False
            self.late_error = False
            self.dropping = False
            self.count = 1
            return True, self.shot_prime

        if self.dropping:
            return False, 0
        if self.count >= self.shot_bins // 2:
            self._count(REG_FRAME_ERR)
            self.dropping = True
            self.late_error = True
            return False, 0
        self.count += 1
        return True, self.shot_prime

    # one clk edge

    def step(self, valid, first, data256):
        self.cycle += 1
        still_pending = []
        for cycle, action in self.pending:
            if cycle <= self.cycle:
                action()
            else:
                still_pending.append((cycle, action))
        self.pending = still_pending

        if not valid:
            return None
        accepted, prime = self._frame(first)
        if not accepted:
            return None

        address = self.count - 1
        snapshot = self.snapshot
        outputs = []
        for f in range(FREQS):
            data64 = (data256 >> (64 * f)) & ((1 << 64) - 1)
            outputs.append(self.chan[f].step(1, first, prime, data64, snapshot["chan"], address))

        phase, nochan = [], []
        for lane in range(self.lanes):
            incr = [outputs[f].incr[lane] for f in range(FREQS)]
            mant = [outputs[f].mant[lane] for f in range(FREQS)]
            exp = [outputs[f].exp[lane] for f in range(FREQS)]
            fade = [outputs[f].fade[lane] for f in range(FREQS)]

            if prime:
                mean, lane_nochan = 0, 1
                p, e = 0, 0
            else:
                mean, lane_nochan = combine(incr, mant, exp, fade, snapshot["enable"])
                p = self.phase_memory[lane][address]
                e = self.drift_memory[lane][address]
                if p is None or e is None:
                    raise ValueError(f"lane {lane} address {address} read before it was written")
                for f in range(FREQS):
                    if fade[f]:
                        self._count(REG_FADED[f])
                if lane_nochan:
                    self._count(REG_NOCHAN)

            p_new, e_new, out = phase_update(p, e, mean, snapshot["hp_shift"], prime)
            self.phase_memory[lane][address] = p_new
            self.drift_memory[lane][address] = e_new
            phase.append(out)
            nochan.append(lane_nochan)

        return PhaseOut(int(bool(first)), prime, phase, nochan)
