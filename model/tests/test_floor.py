import numpy as np

from mbrx.correlator import FLOOR_RESET, Settings, correlate_channel, update_floor


def silence_then_noise(silent_samples=600, noise_samples=400, sigma=2.0, seed=4):
    rng = np.random.default_rng(seed)
    noise = np.round(rng.normal(0.0, sigma, size=(noise_samples, 2))).astype(np.int64)
    return np.concatenate([np.zeros((silent_samples, 2), dtype=np.int64), noise])


def test_floor_recovers_after_silence():
    settings = Settings(thr_min=0x40, floor_shift=3)
    records, _ = correlate_channel(0, silence_then_noise(), settings)
    silent = [record for record in records if record.sample < 600]
    assert silent[-1].floor == 0
    assert silent[-1].threshold == 0x40
    after = [record for record in records if record.sample >= 600 + 128]
    assert min(record.floor >> 6 for record in after) >= 15
    assert not any(record.flag for record in records if record.word >= 32)


def test_floor_locks_without_minimum():
    settings = Settings(thr_min=0, floor_shift=3)
    records, floor = correlate_channel(0, silence_then_noise(), settings)
    assert floor == 0
    assert any(record.flag for record in records if record.sample >= 700)


def test_clipped_input_moves_floor():
    for shift in range(1, 8):
        assert update_floor(0, 5000, 0x40, shift) >= 1 << 6 or shift == 7
        assert update_floor(0, 5000, 0x40, shift) > 0
    assert update_floor(0, 5000, 0, 7) == 0


def test_floor_starts_full_scale():
    records, _ = correlate_channel(2, np.zeros((16, 2), dtype=np.int64), Settings())
    assert records[0].floor == FLOOR_RESET
    assert records[0].threshold == 16383
