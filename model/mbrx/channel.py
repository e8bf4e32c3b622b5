import numpy as np

from .params import CHANNELS


def quantise(values):
    rounded = np.floor(np.asarray(values, dtype=float) + 0.5)
    return np.clip(rounded, -128, 127).astype(np.int64)


class Scene:
    """Complex baseband of the 32 channels, one row per channel, one column per sample."""

    def __init__(self, length, noise_sigma, seed):
        self.length = length
        self.rng = np.random.default_rng(seed)
        self.sigma = np.full((CHANNELS, length), float(noise_sigma))
        self.unit_noise = (self.rng.standard_normal((CHANNELS, length))
                           + 1j * self.rng.standard_normal((CHANNELS, length)))
        self.signal = np.zeros((CHANNELS, length), dtype=complex)
        self.trails = []
        self.events = []

    def set_noise(self, channel, start, stop, sigma, note=None):
        self.sigma[channel, start:stop] = sigma
        if note:
            self.events.append((start, channel, note))

    def add_tone(self, channel, start, stop, amplitude, cycles_per_sample, phase, note=None):
        index = np.arange(start, stop)
        self.signal[channel, start:stop] += amplitude * np.exp(1j * (2 * np.pi * cycles_per_sample * index + phase))
        if note:
            self.events.append((start, channel, note))

    def add_trail(self, trail):
        first, samples = trail.waveform()
        low = max(first, 0)
        high = min(first + len(samples), self.length)
        if high - first < len(samples) and trail.last_sample() >= self.length:
            raise ValueError("trail on channel %d runs past the end of the case" % trail.channel)
        self.signal[trail.channel, low:high] += samples[low - first:high - first]
        self.trails.append(trail)

    def samples(self):
        """Quantised (I, Q) per channel, shaped (CHANNELS, length, 2)."""
        values = self.signal + self.sigma * self.unit_noise
        return np.stack([quantise(values.real), quantise(values.imag)], axis=-1)
