import math

from .correlator import rotate
from .params import PREAMBLE, SEGMENT_WORDS, WINDOW_WORDS, preamble_symbols

SHIFTS = [d for d in range(-(WINDOW_WORDS - 1), WINDOW_WORDS) if d]


def shifted_bins(code=PREAMBLE):
    """(shift, bin, re, im) for a clean preamble of unit amplitude seen `shift` symbols late."""
    signs = preamble_symbols(code)
    for shift in SHIFTS:
        segments = [0, 0, 0, 0]
        for w in range(WINDOW_WORDS):
            if 0 <= w + shift < WINDOW_WORDS:
                segments[w // SEGMENT_WORDS] += signs[w] * signs[w + shift]
        for b in range(4):
            re = 0
            im = 0
            for k in range(4):
                part_re, part_im = rotate(segments[k], 0, b * k)
                re += part_re
                im += part_im
            yield shift, b, re, im


def approximate(re, im):
    return max(abs(re), abs(im)) + min(abs(re), abs(im)) / 2


def worst_sidelobe(code=PREAMBLE):
    """Worst sidelobe over all shifts and bins, in units of one symbol (the main peak is 32)."""
    approx = 0.0
    squared = 0
    places = []
    for shift, b, re, im in shifted_bins(code):
        value = approximate(re, im)
        if value > approx:
            approx = value
            places = []
        if value == approx:
            places.append((shift, b))
        squared = max(squared, re * re + im * im)
    return {"approx": approx, "exact_squared": squared, "exact": math.sqrt(squared), "places": places}
