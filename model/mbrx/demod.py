"""Demodulator loop state, bit for bit, one taken sample at a time."""

import math
from dataclasses import dataclass, replace

from .crc import crc12
from .params import BITS_PER_SYMBOL, BPSK, PSK8, QPSK

IDLE_MODE = 0
HEADER_MODE = 1
PAYLOAD_MODE = 2

SAMPLE_STEP = 512               # one sample in timing units
HEADER_LAST = 24                # position of the last header symbol
COUNT_LIMIT = 7
PACKET_END = 256

CAUSE_AMPLITUDE = 0
CAUSE_LOCK = 1
CAUSE_HEADER = 2
CAUSE_LAST_POSITION = 3

# 1/16 of log2 for the next four bits below the highest set bit
LOG_TABLE = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def flip(value, negative):
    return -value if negative else value


# SINE TABLE
QUARTER_WAVE = tuple(int(round(255 * math.sin(math.pi * i / 128))) for i in range(65))


def sine_cosine(angle):
    """Sine and cosine of angle / 256 cycle from the quarter-wave table, folded by the top two bits."""
    quadrant, offset = angle >> 6, angle & 63
    rising, falling = QUARTER_WAVE[offset], QUARTER_WAVE[64 - offset]
    if quadrant == 0:
        return rising, falling
    if quadrant == 1:
        return falling, -rising
    if quadrant == 2:
        return -rising, -falling
    return -falling, rising


def table_angle(phase, mode, modulation):
    angle = ((phase >> 8) + ((phase >> 7) & 1)) & 0xFF
    if mode == PAYLOAD_MODE and modulation == PSK8:
        angle = (angle - 16) & 0xFF
    return angle


# ARITHMETIC
def interpolate(a, b, c, d, mu):
    """Parabolic Farrow value between b and c at mu / 32 sample, in half LSB."""
    k2 = a - b - c + d
    k1 = 3 * c - a - b - d
    p = (k2 * mu + (k1 << 5)) >> 3
    return clamp((p * mu + (b << 8)) >> 7, -512, 511)


def derotate(y_i, y_q, angle):
    sine, cosine = sine_cosine(angle)
    out_i = clamp((y_i * cosine + y_q * sine + 128) >> 8, -512, 511)
    out_q = clamp((y_q * cosine - y_i * sine + 128) >> 8, -512, 511)
    return out_i, out_q


def highest_bit(value):
    return value.bit_length() - 1 if value > 0 else 0


def log2_sixteenths(value):
    exponent = highest_bit(value)
    following = ((value << 4) >> exponent) & 0xF
    return 16 * exponent + LOG_TABLE[following]


def trail_snr(signal_sum, error_sum):
    """24 log2(S / E) - 20 in quarter decibels, held to 0 to 255, and 0 for S = 0."""
    if signal_sum == 0:
        return 0
    difference = log2_sixteenths(signal_sum) - log2_sixteenths(error_sum)
    return clamp(difference + (difference >> 1) - 20, 0, 255)


@dataclass(frozen=True)
class Levels:
    end_level: int = 8          # END_LEVEL
    rate_snr1: int = 40         # RATE_SNR1
    rate_snr2: int = 64         # RATE_SNR2

    def next_rate(self, snr):
        if snr >= self.rate_snr2:
            return PSK8
        if snr >= self.rate_snr1:
            return QPSK
        return BPSK


# LOOP STATE
FIELDS = (                      # name, lowest bit, width, signed
    ("history1", 175, 16, False),
    ("history2", 159, 16, False),
    ("history3", 143, 16, False),
    ("last_i", 133, 10, True),
    ("last_q", 123, 10, True),
    ("decision", 119, 4, False),
    ("quality", 87, 32, False),
    ("amplitude", 75, 12, False),
    ("frequency", 59, 16, True),
    ("phase", 43, 16, False),
    ("timing_rate", 31, 12, True),
    ("timing", 19, 12, False),
    ("low_count", 16, 3, False),
    ("lock_count", 13, 3, False),
    ("position", 4, 9, False),
    ("modulation", 2, 2, False),
    ("mode", 0, 2, False),
)


@dataclass(frozen=True)
class LoopState:
    history1: int = 0           # x[n-1], I in the upper byte
    history2: int = 0           # x[n-2]
    history3: int = 0           # x[n-3]
    last_i: int = 0
    last_q: int = 0
    decision: int = 0           # {Q used, Q negative, I used, I negative}
    quality: int = 0            # signal and error sums, or the header bits
    amplitude: int = 0
    frequency: int = 0
    phase: int = 0
    timing_rate: int = 0
    timing: int = 0
    low_count: int = 0
    lock_count: int = 0
    position: int = 0
    modulation: int = 0
    mode: int = 0

    def word(self):
        value = 0
        for name, low, width, _ in FIELDS:
            value |= (getattr(self, name) & ((1 << width) - 1)) << low
        return value

    @classmethod
    def from_word(cls, word):
        values = {}
        for name, low, width, is_signed in FIELDS:
            field = (word >> low) & ((1 << width) - 1)
            values[name] = signed(field, width) if is_signed else field
        return cls(**values)

    @property
    def scheme(self):
        return self.modulation if self.mode == PAYLOAD_MODE else BPSK


def sample_word(sample):
    i_value, q_value = sample
    return ((i_value & 0xFF) << 8) | (q_value & 0xFF)


def word_sample(word):
    return signed(word >> 8, 8), signed(word, 8)


def initial_state(newest, estimates):
    """The state that the estimator writes: phases 1 to 3 of the confirming word and its estimates."""
    return LoopState(history1=sample_word(newest[3]), history2=sample_word(newest[2]),
                     history3=sample_word(newest[1]), amplitude=estimates.amplitude,
                     frequency=signed(estimates.frequency, 16), phase=estimates.phase, timing=estimates.timing,
                     mode=HEADER_MODE)


# SYMBOLS
@dataclass
class Symbol:
    index: int                  # per-channel sample that gave the strobe
    mode: int                   # mode before the symbol
    position: int               # position before the symbol
    i: int
    q: int
    decision: int
    phase_error: int            # ep
    timing_error: int           # et
    soft: tuple = ()            # soft values of the positions from position on
    header: tuple = None        # (passed, info) at the last header symbol
    end_cause: int = None
    result: int = None          # per-packet result word when the trail ends


def errors(i_value, q_value, scheme, force_negative, state):
    """Decision, phase error ep, projection r, lock limit g and timing error et of one symbol."""
    negative_i = 1 if force_negative else int(i_value < 0)
    negative_q = int(q_value < 0)
    uses_q = scheme != BPSK
    magnitude_i, magnitude_q = abs(i_value), abs(q_value)
    wide = magnitude_q > magnitude_i
    large, small = max(magnitude_i, magnitude_q), min(magnitude_i, magnitude_q)

    if scheme == BPSK:
        phase_error = flip(q_value, negative_i)
        projection = flip(i_value, negative_i)
        limit = projection
    elif scheme == QPSK:
        difference = magnitude_q - magnitude_i if negative_i == negative_q else magnitude_i - magnitude_q
        phase_error = difference - (difference >> 2)
        total = magnitude_i + magnitude_q
        projection = total - (total >> 2)
        limit = (total >> 2) + (total >> 4)
    else:
        offset = small - (small >> 4) - (large >> 2) - (large >> 3) - (large >> 7)
        phase_error = flip(offset, negative_i ^ negative_q ^ int(wide))
        projection = large - (large >> 4) + (small >> 2) + (small >> 3)
        limit = (large >> 3) + (large >> 4)

    previous_uses_q = (state.decision >> 3) & 1
    previous_negative_q = (state.decision >> 2) & 1
    previous_uses_i = (state.decision >> 1) & 1
    previous_negative_i = state.decision & 1
    if previous_uses_i:
        timing_error = (flip(i_value, previous_negative_i)
                        + (flip(q_value, previous_negative_q) if previous_uses_q else 0)
                        - flip(state.last_i, negative_i)
                        - (flip(state.last_q, negative_q) if uses_q else 0))
    else:
        timing_error = 0

    decision = (int(uses_q) << 3) | (negative_q << 2) | (1 << 1) | negative_i
    return decision, phase_error, projection, limit, timing_error


def soft_values(i_value, q_value, scheme):
    if scheme == BPSK:
        inputs = (i_value,)
    elif scheme == QPSK:
        inputs = (i_value, q_value)
    else:
        inputs = (q_value, i_value, abs(i_value) - abs(q_value))
    return tuple(clamp(value >> 3, -16, 15) for value in inputs)


def check_header(bits):
    """Pass, and the 12-bit info, of the 24 header bits with the first received in bit 23."""
    info, check = bits >> 12, bits & 0xFFF
    modulation = (info >> 1) & 3
    received = [(info >> (11 - n)) & 1 for n in range(12)]
    return crc12(received) == check and modulation != 3, info


def step(state, sample, index, levels=Levels()):
    """The state after one taken sample, and the symbol when the sample is a strobe."""
    strobe = state.timing < SAMPLE_STEP
    moved = replace(state, history3=state.history2, history2=state.history1, history1=sample_word(sample))
    if not strobe:
        return replace(moved, timing=state.timing - SAMPLE_STEP), None

    # interpolation and derotation
    mu = (state.timing >> 4) & 0x1F
    a, b, c = word_sample(state.history3), word_sample(state.history2), word_sample(state.history1)
    y_i = interpolate(a[0], b[0], c[0], sample[0], mu)
    y_q = interpolate(a[1], b[1], c[1], sample[1], mu)
    i_value, q_value = derotate(y_i, y_q, table_angle(state.phase, state.mode, state.modulation))

    # decisions and errors
    scheme = state.scheme
    guard = state.mode == HEADER_MODE and state.position == 0
    decision, phase_error, projection, limit, timing_error = errors(i_value, q_value, scheme, guard, state)
    shift = 9 - max(0, highest_bit(state.amplitude) - 2)
    te = clamp(timing_error << shift, -2048, 2047)
    pe = clamp(phase_error << shift, -2048, 2047)

    # loop updates
    if state.lock_count == COUNT_LIMIT:
        lock_count = COUNT_LIMIT
    elif phase_error > limit or phase_error < -limit:
        lock_count = state.lock_count + 1
    else:
        lock_count = max(0, state.lock_count - 1)
    if state.low_count == COUNT_LIMIT:
        low_count = COUNT_LIMIT
    elif (state.amplitude >> 3) < levels.end_level:
        low_count = state.low_count + 1
    else:
        low_count = 0
    updated = replace(
        moved,
        phase=(state.phase + (state.frequency >> 2) + (pe >> 1) + (pe >> 2)) & 0xFFFF,
        frequency=clamp(state.frequency + (pe >> 4), -32768, 32767),
        timing_rate=clamp(state.timing_rate + (te >> 7), -2048, 2047),
        timing=clamp(state.timing + 1536 + (state.timing_rate >> 4) + (te >> 3), 0, 4095),
        amplitude=clamp(state.amplitude + ((4 * projection - state.amplitude) >> 4), 0, 4095),
        last_i=i_value, last_q=q_value, decision=decision, lock_count=lock_count, low_count=low_count)
    symbol = Symbol(index=index, mode=state.mode, position=state.position, i=i_value, q=q_value, decision=decision,
                    phase_error=phase_error, timing_error=timing_error)

    # header
    if state.mode == HEADER_MODE:
        quality = state.quality
        if state.position >= 1:
            quality = ((quality << 1) | int(i_value < 0)) & 0xFFFFFFFF
        updated = replace(updated, quality=quality, position=state.position + 1)
        if state.position == HEADER_LAST:
            passed, info = check_header(quality & 0xFFFFFF)
            passed = passed and lock_count < COUNT_LIMIT and low_count < COUNT_LIMIT
            symbol.header = (passed, info)
            if passed:
                updated = replace(updated, mode=PAYLOAD_MODE, modulation=(info >> 1) & 3,
                                  position=8 * ((info >> 3) & 0x1F), quality=0)
            else:
                updated = replace(updated, mode=IDLE_MODE)
                symbol.end_cause = CAUSE_HEADER
                symbol.result = result_word(0, BPSK, CAUSE_HEADER, False, state.modulation, updated.position)
        return updated, symbol

    # payload
    count = BITS_PER_SYMBOL[scheme]
    signal_sum, error_sum = state.quality >> 16, state.quality & 0xFFFF
    quality = (min(signal_sum + (abs(projection) >> 1), 0xFFFF) << 16) | min(error_sum + (abs(phase_error) >> 1),
                                                                             0xFFFF)
    position = state.position + count
    updated = replace(updated, quality=quality, position=position)
    symbol.soft = soft_values(i_value, q_value, scheme)
    if lock_count == COUNT_LIMIT:
        symbol.end_cause = CAUSE_LOCK
    elif low_count == COUNT_LIMIT:
        symbol.end_cause = CAUSE_AMPLITUDE
    elif position >= PACKET_END:
        symbol.end_cause = CAUSE_LAST_POSITION
    if symbol.end_cause is not None:
        updated = replace(updated, mode=IDLE_MODE)
        snr = trail_snr(signal_sum, error_sum)
        symbol.result = result_word(snr, levels.next_rate(snr), symbol.end_cause, True,
                                    state.modulation, position)
    return updated, symbol


def result_word(snr, rate, cause, passed, modulation, next_position):
    return snr | rate << 8 | cause << 10 | int(passed) << 12 | modulation << 13 | next_position << 15


@dataclass
class Run:
    """A trail as the demodulator follows it: the state after every taken sample, and its symbols."""
    first: int                  # per-channel index of the first sample taken
    states: list                # states[n] after sample first + n
    symbols: list

    @property
    def last(self):
        return self.first + len(self.states) - 1

    def state_after(self, index):
        return self.states[index - self.first]

    def soft_bits(self):
        """(position, soft value) of every payload symbol, positions past the packet included."""
        values = []
        for symbol in self.symbols:
            values += [(symbol.position + n, value) for n, value in enumerate(symbol.soft)]
        return values


def follow(state, samples, first, levels=Levels()):
    """Runs a trail from its initial state on the channel's samples from index first until it ends.

    Returns None when the samples run out first.
    """
    states, symbols = [], []
    for index in range(first, len(samples)):
        sample = (int(samples[index][0]), int(samples[index][1]))
        state, symbol = step(state, sample, index, levels)
        states.append(state)
        if symbol is not None:
            symbols.append(symbol)
        if state.mode == IDLE_MODE:
            return Run(first=first, states=states, symbols=symbols)
    return None
