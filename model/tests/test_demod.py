import math
from dataclasses import replace

import numpy as np
import pytest

from mbrx import checks, demod
from mbrx.channel import Scene
from mbrx.correlator import Settings, correlate_channel
from mbrx.crc import crc12, header_info, int_to_bits
from mbrx.demod import LoopState, Levels, step
from mbrx.onset import Receiver
from mbrx.params import BPSK, PSK8, QPSK
from mbrx.trail import GRAY_8PSK, Trail


def test_sine_table_folds_to_the_full_wave():
    for angle in range(256):
        exact_sine = 255 * math.sin(2 * math.pi * angle / 256)
        exact_cosine = 255 * math.cos(2 * math.pi * angle / 256)
        assert demod.sine_cosine(angle) == (round(exact_sine), round(exact_cosine))
    for value in demod.QUARTER_WAVE:
        assert isinstance(value, int)
    for i in range(65):
        fraction = 255 * math.sin(math.pi * i / 128) % 1.0
        assert abs(fraction - 0.5) > 0.01


def test_table_angle_rounds_and_turns_8psk():
    assert demod.table_angle(0x1280, 1, PSK8) == 0x13
    assert demod.table_angle(0x127F, 2, QPSK) == 0x12
    assert demod.table_angle(0xFF80, 2, BPSK) == 0x00
    assert demod.table_angle(0x0000, 2, PSK8) == 0xF0
    assert demod.table_angle(0x0000, 1, PSK8) == 0x00


def test_interpolation_hits_the_samples_and_lines():
    for b in (-128, -3, 0, 7, 127):
        assert demod.interpolate(5, b, -9, 40, 0) == 2 * b
    # a straight line is interpolated exactly, in half LSB
    for mu in range(32):
        assert demod.interpolate(-30, -10, 10, 30, mu) == (-20 * 32 + 40 * mu) >> 5
    # both shifts truncate towards minus infinity
    assert demod.interpolate(0, 0, 1, 0, 1) == (((((-1 * 1) + (4 << 5)) >> 3) * 1) >> 7)
    # the largest overshoot of 8-bit samples stays inside the clamp
    assert demod.interpolate(-128, 127, 127, -128, 16) == 381
    assert demod.interpolate(127, -128, -128, 127, 15) == -384


def test_derotation_rounds_half_up_and_saturates():
    assert demod.derotate(100, -50, 0) == ((100 * 255 + 128) >> 8, (-50 * 255 + 128) >> 8)
    assert demod.derotate(0, 100, 64) == (100, 0)
    assert demod.derotate(511, 511, 32)[0] == 511
    i_value, q_value = demod.derotate(200, 0, 32)
    assert (i_value, q_value) == ((200 * 180 + 128) >> 8, (-200 * 180 + 128) >> 8)


def test_word_layout_matches_the_state_checks():
    fields = {name: (low, width) for name, low, width, _ in demod.FIELDS}
    assert fields["amplitude"] == checks.AMPLITUDE
    assert fields["frequency"] == checks.FREQUENCY
    assert fields["phase"] == checks.PHASE_ESTIMATE
    assert fields["timing_rate"] == checks.TIMING_RATE
    assert fields["timing"] == checks.TIMING
    assert fields["history1"] == checks.HISTORY2 and fields["history3"] == checks.HISTORY0
    assert fields["mode"] == checks.MODE
    used = 0
    for low, width in fields.values():
        bits = ((1 << width) - 1) << low
        assert not used & bits
        used |= bits
    assert used == (1 << 191) - 1


def test_word_round_trip():
    state = LoopState(history1=0x80FF, history2=0x7F01, history3=0x0102, last_i=-512, last_q=511, decision=0xB,
                      quality=0xFFFF0001, amplitude=4095, frequency=-32768, phase=0xFFFF, timing_rate=-2048,
                      timing=4095, low_count=7, lock_count=5, position=258, modulation=2, mode=2)
    assert LoopState.from_word(state.word()) == state
    assert state.word() >> 191 == 0


def test_log_and_snr():
    assert [demod.log2_sixteenths(value) for value in (0, 1, 2, 3, 16, 17, 31)] == [0, 0, 16, 25, 64, 65, 79]
    assert demod.trail_snr(0, 5) == 0
    assert demod.trail_snr(100, 100) == 0
    assert demod.trail_snr(1024, 16) == 96 + 48 - 20
    assert demod.trail_snr(65535, 0) == 255
    levels = Levels()
    assert [levels.next_rate(snr) for snr in (39, 40, 63, 64)] == [BPSK, QPSK, QPSK, PSK8]


def test_sample_without_strobe_moves_history_and_timing():
    state = LoopState(history1=0x0102, history2=0x0304, history3=0x0506, timing=1000, mode=1)
    after, symbol = step(state, (-1, 2), 7)
    assert symbol is None
    assert (after.history1, after.history2, after.history3, after.timing) == (0xFF02, 0x0102, 0x0304, 488)


def feed_header(seq, frag_start, modulation, corrupt=False, **fields):
    """Guard and header symbols decided from ideal samples, one strobe per sample."""
    info = int_to_bits(header_info(seq, frag_start, modulation), 12)
    bits = info + int_to_bits(crc12(info), 12)
    if corrupt:
        bits[-1] ^= 1
    state = LoopState(amplitude=320, mode=1, decision=0b0010, **fields)
    symbols = []
    for n, bit in enumerate([1] + bits):
        level = 40 * (1 - 2 * bit)
        flat = demod.sample_word((level, 0))
        state = replace(state, history1=flat, history2=flat, history3=flat, timing=0)
        state, symbol = step(state, (level, 0), n)
        symbols.append(symbol)
    return state, symbols


def test_header_passes_and_sets_payload():
    state, symbols = feed_header(5, 3, QPSK)
    assert symbols[0].decision == 0b0011 and symbols[0].i < 0
    assert symbols[-1].header == (True, 0x51A)
    assert (state.mode, state.modulation, state.position, state.quality) == (2, QPSK, 24, 0)
    assert all(symbol.soft == () for symbol in symbols)


def test_failed_header_ends_with_position_25():
    state, symbols = feed_header(5, 3, QPSK, corrupt=True)
    assert symbols[-1].header[0] is False
    assert (state.mode, state.position, state.quality & 0xFFFFFF) == (0, 25, (0x51A << 12) | (0x2F0 ^ 1))
    assert symbols[-1].end_cause == demod.CAUSE_HEADER
    assert symbols[-1].result == (2 << 10) | (25 << 15)


def test_lock_lost_in_header_fails_it():
    state, symbols = feed_header(5, 3, BPSK, lock_count=7)
    assert symbols[-1].header == (False, header_info(5, 3, BPSK))
    assert state.mode == 0


def test_8psk_soft_values_follow_the_gray_map():
    for k, bits in enumerate(GRAY_8PSK):
        angle = math.pi / 4 * k + math.pi / 8
        soft = demod.soft_values(round(200 * math.cos(angle)), round(200 * math.sin(angle)), PSK8)
        assert [int(value < 0) for value in soft] == [(bits >> 2) & 1, (bits >> 1) & 1, bits & 1]
    assert demod.soft_values(-511, 200, BPSK) == (-16,)
    assert demod.soft_values(130, -9, QPSK) == (15, -2)


def test_phase_errors_of_each_scheme():
    state = LoopState()
    assert demod.errors(100, 30, BPSK, False, state)[1:4] == (30, 100, 100)
    assert demod.errors(-100, 30, BPSK, False, state)[1:4] == (-30, 100, 100)
    decision, phase_error, projection, limit, _ = demod.errors(100, 60, QPSK, False, state)
    assert (decision, phase_error, projection, limit) == (0b1010, -30, 120, 50)
    _, phase_error, projection, limit, _ = demod.errors(200, 0, PSK8, False, state)
    assert phase_error == -(200 >> 2) - (200 >> 3) - (200 >> 7)
    assert (projection, limit) == (200 - (200 >> 4), (200 >> 3) + (200 >> 4))


def test_timing_error_needs_a_previous_decision():
    assert demod.errors(100, 0, BPSK, False, LoopState(last_i=50))[4] == 0
    previous = LoopState(last_i=-50, decision=0b0011)
    assert demod.errors(100, 0, BPSK, False, previous)[4] == -100 - (-50)


def test_last_position_ends_the_trail():
    flat = demod.sample_word((40, 0))
    state = LoopState(history1=flat, history2=flat, history3=flat, amplitude=320, mode=2, modulation=PSK8,
                      position=255, quality=(800 << 16) | 25, decision=0b0010)
    after, symbol = step(state, (40, 0), 0)
    assert symbol.end_cause == demod.CAUSE_LAST_POSITION
    assert (after.mode, after.position) == (0, 258)
    snr = demod.trail_snr(800, 25)
    assert symbol.result == snr | Levels().next_rate(snr) << 8 | 3 << 10 | 1 << 12 | PSK8 << 13 | 258 << 15
    assert len(symbol.soft) == 3


def test_low_amplitude_count_uses_end_level():
    state = LoopState(amplitude=63, mode=2, position=10, low_count=6, decision=0b0010)
    after, symbol = step(state, (0, 0), 0)
    assert after.low_count == 7 and symbol.end_cause == demod.CAUSE_AMPLITUDE
    after, symbol = step(state, (0, 0), 0, Levels(end_level=7))
    assert after.low_count == 0 and symbol.end_cause is None


@pytest.mark.parametrize("modulation", [BPSK, QPSK, PSK8])
def test_clean_trail_decodes_every_position(modulation):
    rng = np.random.default_rng(3 + modulation)
    packet = [int(bit) for bit in rng.integers(0, 2, 256)]
    trail = Trail(channel=2, start=300, fraction=0.25, modulation=modulation, snr_db=40.0, amplitude=60.0,
                  carrier=0.01, phase=0.4, decay_db=1.0, seq=9, frag_start=0, packet=packet)
    scene = Scene(1700, 0.5, 5)
    scene.add_trail(trail)
    samples = scene.samples()[2]
    receiver = Receiver([])
    records, _ = correlate_channel(2, samples, Settings(floor_shift=3), receiver)
    confirming, run = checks.final_run(2, records, receiver, samples, Levels())
    assert run.symbols[-1].end_cause == demod.CAUSE_LAST_POSITION
    header = next(symbol for symbol in run.symbols if symbol.header is not None)
    assert header.header == (True, header_info(9, 0, modulation))
    decided = {position: int(value < 0) for position, value in run.soft_bits() if position < 256}
    assert decided == dict(enumerate(packet))
