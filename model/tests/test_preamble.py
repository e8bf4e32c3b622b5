import numpy as np

from mbrx.correlator import window_terms
from mbrx.params import PREAMBLE, preamble_symbols
from mbrx.sidelobes import SHIFTS, approximate, shifted_bins, worst_sidelobe

import preamble_search

# The preamble in use, 0x487785C9, reaches 7/32 (max+min/2) and sqrt(41)/32 = 6.40/32 (exact), and
# the exhaustive search finds no 32-symbol sequence below that under this correlator.
IN_USE_APPROX = 7.0
IN_USE_EXACT_SQUARED = 41
BEST_APPROX = 7.0
BEST_EXACT_SQUARED = 41
BEST_CODE = 0x487785C9


def test_preamble_in_use_bound():
    figures = worst_sidelobe(PREAMBLE)
    assert figures["approx"] == IN_USE_APPROX
    assert figures["exact_squared"] == IN_USE_EXACT_SQUARED
    assert (-8, 1) in figures["places"]


def test_best_sequence_bound():
    figures = worst_sidelobe(BEST_CODE)
    assert figures["approx"] == BEST_APPROX
    assert figures["exact_squared"] == BEST_EXACT_SQUARED


def test_sidelobes_match_correlator():
    # amplitude 2 keeps min/2 exact in the correlator's integer shift
    signs = np.array(preamble_symbols())
    windows = np.zeros((len(SHIFTS), 32, 4, 2), dtype=np.int64)
    for row, shift in enumerate(SHIFTS):
        for w in range(32):
            if 0 <= w + shift < 32:
                windows[row, w, 0, 0] = 2 * signs[w + shift]
    magnitudes = window_terms(windows)["mag"][:, 0, :]
    expected = {}
    for shift, b, re, im in shifted_bins():
        expected[(shift, b)] = approximate(re, im)
    for row, shift in enumerate(SHIFTS):
        for b in range(4):
            assert magnitudes[row, b] == 2 * expected[(shift, b)]


def test_search_filter_agrees():
    rng = np.random.default_rng(3)
    codes = np.concatenate([rng.integers(0, 2 ** 32, 200, dtype=np.uint64).astype(np.uint32),
                            np.array([PREAMBLE, BEST_CODE], dtype=np.uint32)])
    for half_limit, squared_limit in ((14, 42), (16, 53), (15, 999)):
        keep = np.ones(codes.size, dtype=bool)
        for shift in SHIFTS:
            keep &= preamble_search.passing(codes, shift, half_limit, squared_limit)
        for code, kept in zip(codes, keep):
            figures = worst_sidelobe(int(code))
            within = 2 * figures["approx"] <= half_limit and figures["exact_squared"] <= squared_limit
            assert kept == within
