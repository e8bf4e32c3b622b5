import numpy as np
import pytest

from mbrx.cases import corr
from mbrx.correlator import (
    FLOOR_RESET, Settings, channel_words, correlate_channel, first_word_sample, threshold, update_floor,
    window_terms,
)
from mbrx.formats import eval_line
from mbrx.params import preamble_symbols

SIGNS = np.array(preamble_symbols())


def preamble_samples(channel, amplitude, phase, lead_words=40, tail_words=4, rotate_bin=0):
    """Samples of one channel with a clean preamble on word phase `phase` after lead_words zero words."""
    start = first_word_sample(channel)
    total = start + 4 * (lead_words + 32 + tail_words)
    samples = np.zeros((total, 2), dtype=np.int64)
    for n in range(32):
        value = amplitude * SIGNS[n] * 1j ** (rotate_bin * (n // 8))
        index = start + 4 * (lead_words + n) + phase
        samples[index] = (round(value.real), round(value.imag))
    return samples


@pytest.mark.parametrize("channel, phase", [(0, 0), (1, 1), (2, 2), (3, 3), (5, 0), (30, 3)])
def test_clean_preamble_peak(channel, phase):
    amplitude = 50
    records, _ = correlate_channel(channel, preamble_samples(channel, amplitude, phase), Settings(floor_shift=2))
    aligned = records[40 + 31]
    assert aligned.flag
    assert aligned.phase == phase
    assert aligned.bin == 0
    assert aligned.peak == 32 * amplitude
    assert aligned.bin_re[0] == 32 * amplitude and aligned.bin_im[0] == 0
    assert aligned.absum[phase] == 32 * amplitude
    assert all(aligned.mag[p] == 0 for p in range(4) if p != phase)
    assert aligned.sample == first_word_sample(channel) + 4 * (40 + 31) + 3
    assert aligned.line == 32 * aligned.sample + channel
    assert max(record.peak for record in records) == 32 * amplitude


@pytest.mark.parametrize("rotate_bin", [1, 2, 3])
def test_segment_rotation_selects_bin(rotate_bin):
    records, _ = correlate_channel(0, preamble_samples(0, 40, 1, rotate_bin=rotate_bin), Settings(floor_shift=2))
    aligned = records[40 + 31]
    assert aligned.bin == rotate_bin
    assert aligned.peak == aligned.mag[1] == 32 * 40
    assert aligned.bin_re[rotate_bin] == 32 * 40 and aligned.bin_im[rotate_bin] == 0


def test_word_phase_per_channel():
    for channel in range(8):
        samples = np.zeros((40, 2), dtype=np.int64)
        words = channel_words(channel, samples)
        assert (first_word_sample(channel) + channel) % 4 == 0
        assert len(words) == (40 - first_word_sample(channel)) // 4
    records, _ = correlate_channel(1, np.zeros((200, 2), dtype=np.int64), Settings())
    assert [record.sample for record in records[:2]] == [6, 10]
    assert not records[31].comparable and records[32].comparable


def test_magnitude_and_ties():
    window = np.zeros((1, 32, 4, 2), dtype=np.int64)
    window[0, :, 1, 0] = 3 * SIGNS
    window[0, :, 1, 1] = -1 * SIGNS
    window[0, :, 2, 0] = SIGNS
    window[0, :, 2, 1] = 3 * SIGNS
    terms = window_terms(window)
    assert terms["mag"][0, 1, 0] == 96 + (32 >> 1)
    assert terms["mag"][0, 2, 0] == 96 + (32 >> 1)
    assert terms["best"][0, 0] == 0 and terms["bins"][0, 0] == 0
    assert terms["absum"][0].tolist() == [0, 128, 128, 0]

    samples = np.zeros((4 * 40, 2), dtype=np.int64)
    for n in range(32):
        samples[4 * (8 + n) + 1] = (3 * SIGNS[n], -SIGNS[n])
        samples[4 * (8 + n) + 2] = (SIGNS[n], 3 * SIGNS[n])
    records, _ = correlate_channel(0, samples, Settings(thr_min=0, floor_shift=1), floor=0)
    aligned = records[8 + 31]
    assert aligned.mag[1] == aligned.mag[2] == 112
    assert aligned.phase == 1


def test_threshold_arithmetic():
    settings = Settings(thr_k=0x30, thr_min=0x40)
    assert threshold(FLOOR_RESET, settings) == 16383
    assert threshold(0, settings) == 0x40
    assert threshold(100 << 6, settings) == 300
    assert threshold((100 << 6) + 63, settings) == 300
    assert threshold(21 << 6, Settings(thr_k=0x18, thr_min=0)) == 31


def test_floor_arithmetic():
    assert update_floor(5, 0, 100, 2) == 3
    assert update_floor(0, 1000, 64, 2) == 64 << 4
    assert update_floor(100 << 6, 50, 300, 6) == (100 << 6) - 50
    assert update_floor((1 << 20) - 1, 16383, 16383, 1) < 1 << 20


def test_flag_needs_both_tests():
    # the alternating part cancels in every segment sum but adds to |I| + |Q|
    samples = preamble_samples(0, 4, 0)
    for n in range(32):
        samples[4 * (40 + n), 0] += 100 * SIGNS[n] * (-1) ** n
    records, _ = correlate_channel(0, samples, Settings(thr_min=0, floor_shift=2), floor=0)
    aligned = records[40 + 31]
    assert aligned.peak == 128
    assert aligned.threshold < 128
    assert aligned.absum[0] >> 2 == 800
    assert not aligned.flag

    records, _ = correlate_channel(0, samples, Settings(thr_min=0, frac_shift=5, floor_shift=2), floor=0)
    assert records[40 + 31].flag


def test_floor_held_while_trail_open():
    class Open:
        trail_open = True

        def step(self, record):
            pass

    samples = np.random.default_rng(1).integers(-20, 20, size=(400, 2))
    records, floor = correlate_channel(4, samples, Settings(floor_shift=2), tracker=Open())
    assert floor == FLOOR_RESET
    assert all(record.floor == FLOOR_RESET for record in records)


def test_records_after_32_words_ignore_reset_state():
    case = corr()
    samples = case.scene.samples()
    rng = np.random.default_rng(9)
    for channel in (0, 1, 6, 31):
        clean, _ = correlate_channel(channel, samples[channel], case.settings)
        history = rng.integers(-128, 128, size=(31, 4, 2))
        dirty, _ = correlate_channel(channel, samples[channel], case.settings, history=history,
                                     floor=int(rng.integers(0, 1 << 20)))
        compared = [(eval_line(a), eval_line(b)) for a, b in zip(dirty, clean) if a.comparable]
        assert all(a == b for a, b in compared)
        assert any(eval_line(a) != eval_line(b) for a, b in zip(dirty[:31], clean[:31]))
        first_data = next(record.word for record in clean if record.peak)
        assert dirty[first_data].floor == clean[first_data].floor == 0
        assert dirty[-1] == clean[-1]
