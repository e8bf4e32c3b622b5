"""Initial loop-state estimates of a trail, bit for bit as the estimator forms them from its candidate word."""

from dataclasses import dataclass

CORDIC_STEPS = 5
ARCTANGENTS = (8192, 4836, 2555, 1297, 651)     # atan(2^-k) in 2^-16 cycle
HALF_CYCLE = 1 << 15
BIN_PHASES = {-1: 5120, 1: 60416, 2: 55296, 0: 0}   # b x 118/128 cycle, modulo one cycle


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Candidate:
    """The fields of the idle word that the estimator reads back."""
    cross_re: int
    cross_im: int
    base_re: int
    base_im: int
    left: int
    left_valid: bool
    centre: int
    right: int
    bin: int
    phase: int


@dataclass
class Estimates:
    amplitude: int       # 1/8 LSB
    frequency: int       # 2^-18 cycle per symbol, 16 bits
    phase: int           # 2^-16 cycle
    timing: int          # samples after x[n-2], 9 fractional bits


def vector_angle(x, y):
    """Angle of (x, y) after five micro-rotations, in 2^-16 cycle.

    A vector in the left half-plane is first turned by half a cycle, negated
    in ones' complement.
    """
    x, y = wrap(x, 17), wrap(y, 17)
    angle = 0
    if x < 0:
        x, y, angle = ~x, ~y, HALF_CYCLE
    for step in range(CORDIC_STEPS):
        x_shifted, y_shifted = x >> step, y >> step
        if y >= 0:
            x, y, angle = x + y_shifted, y - x_shifted, angle + ARCTANGENTS[step]
        else:
            x, y, angle = x - y_shifted, y + x_shifted, angle - ARCTANGENTS[step]
        x, y, angle = wrap(x, 17), wrap(y, 17), angle & 0xFFFF
    return angle


def timing_fraction(left_valid, left, centre, right):
    """Parabolic peak offset in 1/64 sample, -32 to 32, with six quotient bits rounded once."""
    if not left_valid:
        return 0
    numerator = right - left
    denominator = 2 * centre - left - right
    magnitude = abs(numerator)
    if numerator == 0:
        return 0
    if denominator <= 0 or magnitude >= denominator:
        return -32 if numerator < 0 else 32
    quotient = (magnitude << 6) // denominator
    rounded = (quotient + 1) >> 1
    return -rounded if numerator < 0 else rounded


def estimates(candidate, next_phase0):
    """Amplitude, frequency, phase and timing of the initial loop state.

    next_phase0 is B of phase 0 in the confirming evaluation, the neighbour
    after a candidate won on phase 3.
    """
    doubled_re, doubled_im = 2 * candidate.base_re, 2 * candidate.base_im
    first = vector_angle(doubled_re + candidate.cross_re, doubled_im + candidate.cross_im)
    second = vector_angle(doubled_re - candidate.cross_re, doubled_im - candidate.cross_im)
    right = next_phase0 if candidate.phase == 3 else candidate.right
    fraction = timing_fraction(candidate.left_valid, candidate.left, candidate.centre, right)

    delta = wrap(second - first, 16)
    centre_angle = (first + (delta >> 1)) & 0xFFFF
    bin_signed = -1 if candidate.bin == 3 else candidate.bin
    if bin_signed == -1:
        fraction_phase = -(fraction << 3)
    elif bin_signed == 1:
        fraction_phase = fraction << 3
    elif bin_signed == 2:
        fraction_phase = fraction << 4
    else:
        fraction_phase = 0

    timing = ((candidate.phase + 2) * 512 + (fraction << 3)) & 0xFFF
    amplitude = (candidate.centre >> 2) & 0xFFF
    phase = (centre_angle + BIN_PHASES[bin_signed] + fraction_phase + delta + (delta >> 4) + (delta >> 5)) & 0xFFFF
    frequency = ((bin_signed << 13) + (delta >> 2)) & 0xFFFF
    return Estimates(amplitude=amplitude, frequency=frequency, phase=phase, timing=timing)
