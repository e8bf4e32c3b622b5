import numpy as np

from mbrx.channel import Scene, quantise
from mbrx.crc import header_bits
from mbrx.params import BPSK, PSK8, QPSK, preamble_symbols
from mbrx.trail import GRAY_8PSK, Trail, map_symbol, raised_cosine


def make_trail(**options):
    settings = dict(channel=3, start=40, fraction=0.0, modulation=BPSK, snr_db=20.0, amplitude=50.0,
                    carrier=0.0, phase=0.0, decay_db=0.0, seq=6, frag_start=0, packet=[0, 1] * 128)
    settings.update(options)
    return Trail(**settings)


def test_pulse():
    assert raised_cosine(0.0) == 1.0
    assert np.allclose(raised_cosine(np.array([-3, -2, -1, 1, 2, 3])), 0.0, atol=1e-12)
    assert raised_cosine(4.25) == 0.0
    assert abs(raised_cosine(1.0) - raised_cosine(0.9999999)) < 1e-5


def test_symbol_layout():
    trail = make_trail(modulation=QPSK, frag_start=3, last_position=31)
    symbols = trail.symbols()
    assert list(symbols[:32].real) == preamble_symbols()
    assert list(symbols[32:34].real) == [1, -1]
    assert list(symbols[34:58].real) == [1 - 2 * bit for bit in header_bits(6, 3, QPSK)]
    assert len(symbols) == 58 + 4
    assert np.isclose(symbols[58], complex(1, -1) / np.sqrt(2))


def test_8psk_gray_map():
    for k, bits in enumerate(GRAY_8PSK):
        value = map_symbol([(bits >> 2) & 1, (bits >> 1) & 1, bits & 1], PSK8)
        assert np.isclose(value, np.exp(1j * np.pi / 4 * k))
    for k in range(8):
        assert bin(GRAY_8PSK[k] ^ GRAY_8PSK[(k + 1) % 8]).count("1") == 1


def test_run_past_last_position():
    trail = make_trail(modulation=PSK8, extra_symbols=2, extra_bits=[1] * 9)
    first, per_symbol, count = trail.payload_positions()
    assert (first, per_symbol, count) == (0, 3, 86 + 2)
    assert len(trail.symbols()) == 58 + 88


def test_waveform_peaks_on_symbols():
    trail = make_trail(fraction=0.0)
    first, samples = trail.waveform()
    signs = preamble_symbols()
    for n in range(32):
        assert np.isclose(samples[trail.start - first + 4 * n], 50.0 * signs[n])


def test_header_error_flips_check():
    good = make_trail().header()
    bad = make_trail(header_error=True).header()
    assert sum(a != b for a, b in zip(good, bad)) == 1


def test_quantise_and_scene():
    assert quantise([127.6, -128.7, 0.5, -0.5, 3.49]).tolist() == [127, -128, 1, 0, 3]
    scene = Scene(64, 0.0, 1)
    scene.add_tone(5, 10, 20, 10.0, 0.0, 0.0)
    samples = scene.samples()
    assert samples[5, 10:20, 0].tolist() == [10] * 10
    assert not samples[:5].any() and not samples[6:].any()
