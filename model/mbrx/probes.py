"""Correlation windows placed in silence, each built so that one bin or one flag test is decided by its low bits."""

from dataclasses import dataclass

import numpy as np

from .correlator import first_word_sample, window_terms
from .params import SAMPLES_PER_SYMBOL, SEGMENT_WORDS, WINDOW_WORDS, preamble_symbols

SIGNS = np.array(preamble_symbols(), dtype=np.int64)


@dataclass
class Probe:
    kind: str                  # "close": |re| and |im| of one bin a few LSB apart; "level": B against A >> 2
    phase: int
    bin: int
    window: np.ndarray = None  # (32, 4, 2) integers, word 0 oldest
    peak: int = 0
    level: int = 0


def spread(window, phase, bin_index, values):
    """Words whose derotated values v[w] add up to X[phase][bin], with little in the other bins."""
    for w in range(WINDOW_WORDS):
        turn = 1j ** (bin_index * (w // SEGMENT_WORDS))
        value = complex(values[w]) * turn * SIGNS[w]
        window[w, phase] = (int(round(value.real)), int(round(value.imag)))


def even_split(total, rng, jitter):
    """32 Gaussian integers near total / 32 that add up to total."""
    base = total / WINDOW_WORDS
    values = (np.round(base.real + rng.integers(-jitter, jitter + 1, WINDOW_WORDS))
              + 1j * np.round(base.imag + rng.integers(-jitter, jitter + 1, WINDOW_WORDS)))
    values[-1] += total - values.sum()
    return values


def terms_of(window):
    terms = window_terms(window[None, ...])
    return {key: value[0] for key, value in terms.items()}


def compare_flips(size_re, size_im):
    """True when bit 1 of |re| inverted changes the outcome of |re| >= |im|."""
    return (size_re >= size_im) != ((size_re ^ 2) >= size_im)


def level_shifts(window, phase, last_word):
    """Change of A[phase] from each macro's lane when bit 1 of its one's-complement |I| terms is inverted.

    Word w of a channel lies in macro w mod 4, so the window position n of a
    window ending at complete word last_word reaches lane (last_word + 1 + n) mod 4.
    """
    shifts = [0] * 4
    for n, value in enumerate(window[:, phase, 0]):
        size = int(value) if value >= 0 else -int(value) - 1
        shifts[(last_word + 1 + n) % 4] += -2 if size & 2 else 2
    return shifts


def close_probe(phase, bin_index, rng, last_word=None):
    """X[phase][bin] with |re| and |im| one or two LSB apart, where the size compare hangs on bit 1 of |re|."""
    probe = Probe("close", phase, bin_index)
    while True:
        size_re = int(rng.integers(160, 400))
        size_im = size_re + int(rng.choice([-1, 1, 2]))
        if not compare_flips(size_re, size_im):
            continue
        re = size_re * int(rng.choice([-1, 1]))
        im = size_im * int(rng.choice([-1, 1]))
        window = np.zeros((WINDOW_WORDS, 4, 2), dtype=np.int64)
        spread(window, phase, bin_index, even_split(complex(re, im), rng, 3))
        terms = terms_of(window)
        if (int(terms["bins"][phase]) == bin_index and int(terms["re"][phase][bin_index]) == re
                and int(terms["im"][phase][bin_index]) == im):
            probe.window = window
            probe.peak = int(terms["best"][phase])
            probe.level = int(terms["absum"][phase])
            return probe


def level_probe(phase, bin_index, rng, last_word):
    """B[phase] = P and A[phase] = 4 P - 1, so that the phase flags by one LSB of the level sum.

    P is spread evenly, and the rest of the level comes from pairs of equal
    and opposite imaginary parts on neighbouring words of one segment, which
    cancel in every bin. Sizes of 1 mod 4 keep bit 1 of most |I| terms clear,
    and the window is kept only if inverting that bit in any one lane raises
    the level, so that the flag would be lost.
    """
    probe = Probe("level", phase, bin_index)
    while True:
        peak = 32 * (4 * int(rng.integers(3, 6)) + 1) + int(rng.integers(-1, 2))
        if (3 * peak - 1) % 2:
            continue
        pair_total = (3 * peak - 1) // 2
        heights = 4 * rng.integers(0, 32, WINDOW_WORDS // 2) + 1
        heights = 4 * np.floor(heights * pair_total / int(heights.sum()) / 4).astype(np.int64) + 1
        heights[int(rng.integers(0, len(heights)))] += pair_total - int(heights.sum())
        if heights.max() > 127 or heights.min() < 0:
            continue
        values = even_split(complex(peak, 0), rng, 0).astype(complex)
        for n, height in enumerate(heights):
            values[2 * n] += 1j * height
            values[2 * n + 1] -= 1j * height
        window = np.zeros((WINDOW_WORDS, 4, 2), dtype=np.int64)
        spread(window, phase, bin_index, values)
        terms = terms_of(window)
        level = int(terms["absum"][phase])
        if (int(terms["best"][phase]) == peak and int(terms["bins"][phase]) == bin_index
                and level == 4 * peak - 1 and min(level_shifts(window, phase, last_word)) > 0):
            probe.window = window
            probe.peak = peak
            probe.level = level
            return probe


def quiet_edges(window, settings):
    """True when no window that holds only part of the probe flags at THR_MIN."""
    zeros = np.zeros((WINDOW_WORDS, 4, 2), dtype=np.int64)
    stream = np.concatenate([zeros, window, zeros])
    shifted = np.stack([stream[n:n + WINDOW_WORDS] for n in range(1, 2 * WINDOW_WORDS) if n != WINDOW_WORDS])
    terms = window_terms(shifted)
    flags = (terms["best"] > settings.thr_min) & (terms["best"] > (terms["absum"] >> settings.frac_shift))
    return not flags.any()


def place(signal, channel, last_word, window):
    """Write a window into a channel so that its complete word last_word ends it."""
    start = first_word_sample(channel) + SAMPLES_PER_SYMBOL * (last_word - WINDOW_WORDS + 1)
    for w in range(WINDOW_WORDS):
        for p in range(4):
            signal[channel, start + SAMPLES_PER_SYMBOL * w + p] = complex(*window[w, p])
