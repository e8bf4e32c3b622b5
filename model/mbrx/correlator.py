from dataclasses import dataclass

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from .params import CHANNELS, SAMPLES_PER_SYMBOL, SEGMENT_WORDS, WINDOW_WORDS, preamble_symbols

FLOOR_RESET = 8191 << 6
FLOOR_MASK = (1 << 20) - 1
THRESHOLD_MAX = 16383

PREAMBLE_SIGNS = np.array(preamble_symbols(), dtype=np.int64)


@dataclass
class Settings:
    thr_k: int = 0x30
    thr_min: int = 0x40
    frac_shift: int = 2
    floor_shift: int = 6


@dataclass
class Evaluation:
    channel: int
    word: int            # complete words of this channel before this one
    sample: int          # per-channel index of the sample that completed the word
    line: int            # position of that sample in the stream
    flag: bool
    phase: int
    bin: int
    peak: int
    mag: tuple
    bin_re: tuple
    bin_im: tuple
    absum: tuple
    floor: int           # F before this evaluation
    threshold: int
    newest: tuple        # (I, Q) of phases 0..3 of the newest word

    @property
    def comparable(self):
        return self.word >= WINDOW_WORDS


def first_word_sample(channel):
    return (-channel) % SAMPLES_PER_SYMBOL


def threshold(floor, settings):
    scaled = ((floor >> 6) * settings.thr_k) >> 4
    return max(min(scaled, THRESHOLD_MAX), settings.thr_min)


def update_floor(floor, best, limit, floor_shift):
    clipped = min(best, limit)
    return (floor + (((clipped << 6) - floor) >> floor_shift)) & FLOOR_MASK


def rotate(re, im, turns):
    # multiply by (-j)**turns
    turns %= 4
    if turns == 0:
        return re, im
    if turns == 1:
        return im, -re
    if turns == 2:
        return -re, -im
    return -im, re


def window_terms(windows):
    """Arithmetic of windows shaped (N, 32, 4, 2): word, phase, (I, Q)."""
    windows = np.asarray(windows, dtype=np.int64)
    count = windows.shape[0]
    signed = windows * PREAMBLE_SIGNS[None, :, None, None]
    segments = signed.reshape(count, 4, SEGMENT_WORDS, 4, 2).sum(axis=2)

    # bins
    re = np.zeros((count, 4, 4), dtype=np.int64)
    im = np.zeros((count, 4, 4), dtype=np.int64)
    for b in range(4):
        for k in range(4):
            part_re, part_im = rotate(segments[:, k, :, 0], segments[:, k, :, 1], b * k)
            re[:, :, b] += part_re
            im[:, :, b] += part_im

    # magnitudes
    larger = np.maximum(np.abs(re), np.abs(im))
    smaller = np.minimum(np.abs(re), np.abs(im))
    mag = larger + (smaller >> 1)
    best = mag.max(axis=2)
    bins = mag.argmax(axis=2)
    absum = np.abs(windows).sum(axis=(1, 3))
    return {"re": re, "im": im, "mag": mag, "best": best, "bins": bins, "absum": absum}


def channel_words(channel, samples):
    """Complete words of one channel from its samples shaped (L, 2)."""
    samples = np.asarray(samples, dtype=np.int64)
    start = first_word_sample(channel)
    count = max(0, (len(samples) - start) // SAMPLES_PER_SYMBOL)
    return samples[start:start + SAMPLES_PER_SYMBOL * count].reshape(count, SAMPLES_PER_SYMBOL, 2)


def correlate_channel(channel, samples, settings, tracker=None, floor=FLOOR_RESET, history=None):
    """Evaluations of one channel in order, with the floor as the design keeps it.

    The 31 words before the first complete word are zero unless history gives
    them (oldest first), which stands for memory that was never written. A
    tracker, when given, is asked whether the trail is open before each floor
    update and then sees the record.
    """
    words = channel_words(channel, samples)
    if len(words) == 0:
        return [], floor
    if history is None:
        history = np.zeros((WINDOW_WORDS - 1, 4, 2), dtype=np.int64)
    padded = np.concatenate([np.asarray(history, dtype=np.int64).reshape(WINDOW_WORDS - 1, 4, 2), words])
    windows = sliding_window_view(padded, WINDOW_WORDS, axis=0).transpose(0, 3, 1, 2)
    terms = window_terms(windows)
    start = first_word_sample(channel)

    records = []
    for n in range(len(words)):
        best = [int(value) for value in terms["best"][n]]
        absum = [int(value) for value in terms["absum"][n]]
        limit = threshold(floor, settings)
        flags = [best[p] > limit and best[p] > (absum[p] >> settings.frac_shift) for p in range(4)]
        if any(flags):
            phase = max((p for p in range(4) if flags[p]), key=lambda p: (best[p], -p))
        else:
            phase = max(range(4), key=lambda p: (best[p], -p))
        sample = start + SAMPLES_PER_SYMBOL * n + SAMPLES_PER_SYMBOL - 1
        record = Evaluation(
            channel=channel,
            word=n,
            sample=sample,
            line=CHANNELS * sample + channel,
            flag=any(flags),
            phase=phase,
            bin=int(terms["bins"][n][phase]),
            peak=best[phase],
            mag=tuple(best),
            bin_re=tuple(int(value) for value in terms["re"][n][phase]),
            bin_im=tuple(int(value) for value in terms["im"][n][phase]),
            absum=tuple(absum),
            floor=floor,
            threshold=limit,
            newest=tuple((int(words[n][p][0]), int(words[n][p][1])) for p in range(4)),
        )
        trail_open = tracker.trail_open if tracker is not None else False
        if not trail_open:
            floor = update_floor(floor, max(best), limit, settings.floor_shift)
        if tracker is not None:
            tracker.step(record)
        records.append(record)
    return records, floor


def split_stream(lines):
    """Per-channel (L, 2) sample arrays from stream lines (sync, I, Q)."""
    per_channel = [[] for _ in range(CHANNELS)]
    channel = CHANNELS - 1
    for sync, i, q in lines:
        channel = 0 if sync else (channel + 1) % CHANNELS
        per_channel[channel].append((i, q))
    return [np.array(samples, dtype=np.int64).reshape(-1, 2) for samples in per_channel]

