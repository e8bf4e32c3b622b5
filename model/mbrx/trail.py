from dataclasses import dataclass, field

import numpy as np

from .crc import header_bits
from .params import (
    BITS_PER_SYMBOL, BPSK, HEADER_SYMBOLS, MODULATION_NAMES, PACKET_POSITIONS, QPSK,
    SAMPLES_PER_SYMBOL, guard_symbols, preamble_symbols,
)

ROLLOFF = 0.5
SPAN_SYMBOLS = 4   # pulse kept for |t| <= 4 symbols, 33 taps at 4 samples per symbol

PREAMBLE_LENGTH = 32
GUARD_LENGTH = 2
PAYLOAD_OFFSET = PREAMBLE_LENGTH + GUARD_LENGTH + HEADER_SYMBOLS

GRAY_8PSK = [0b000, 0b001, 0b011, 0b010, 0b110, 0b111, 0b101, 0b100]
GRAY_INDEX = {bits: k for k, bits in enumerate(GRAY_8PSK)}


def raised_cosine(t, rolloff=ROLLOFF):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * rolloff * t) / safe
    limit = np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff))
    value = np.where(singular, limit, value)
    return np.where(np.abs(t) <= SPAN_SYMBOLS, value, 0.0)


def map_symbol(bits, modulation):
    if modulation == BPSK:
        return complex(1 - 2 * bits[0], 0)
    if modulation == QPSK:
        return complex(1 - 2 * bits[0], 1 - 2 * bits[1]) / np.sqrt(2)
    k = GRAY_INDEX[(bits[0] << 2) | (bits[1] << 1) | bits[2]]
    return complex(np.exp(1j * np.pi / 4 * k))


@dataclass
class Trail:
    channel: int
    start: int                 # per-channel sample of the first preamble symbol's peak
    fraction: float            # further delay of every symbol, in samples (0 <= f < 1)
    modulation: int
    snr_db: float              # peak amplitude squared over complex noise power
    amplitude: float           # peak amplitude in LSB
    carrier: float             # cycles per symbol
    phase: float               # carrier phase at the first preamble symbol, radians
    decay_db: float            # amplitude loss per 100 symbols
    seq: int
    frag_start: int
    packet: list
    last_position: int = PACKET_POSITIONS - 1
    extra_symbols: int = 0     # payload symbols sent beyond the last position
    extra_bits: list = field(default_factory=list)
    header_error: bool = False
    cut_db: float = 0.0        # further loss over the last 20 symbols, so that the trail fades out

    @property
    def name(self):
        return MODULATION_NAMES[self.modulation]

    def header(self):
        bits = header_bits(self.seq, self.frag_start, self.modulation)
        if self.header_error:
            bits[-1] ^= 1
        return bits

    def payload_positions(self):
        first = 8 * self.frag_start
        per_symbol = BITS_PER_SYMBOL[self.modulation]
        count = -(-(self.last_position + 1 - first) // per_symbol) + self.extra_symbols
        return first, per_symbol, count

    def symbols(self):
        values = [complex(s) for s in preamble_symbols()]
        values += [complex(s) for s in guard_symbols()]
        values += [complex(1 - 2 * bit) for bit in self.header()]
        first, per_symbol, count = self.payload_positions()
        extra = list(self.extra_bits)
        for n in range(count):
            bits = []
            for position in range(first + per_symbol * n, first + per_symbol * (n + 1)):
                if position < PACKET_POSITIONS:
                    bits.append(self.packet[position])
                else:
                    bits.append(extra.pop(0) if extra else 0)
            values.append(map_symbol(bits, self.modulation))
        return np.array(values)

    def peak_sample(self):
        return self.start + self.fraction + SAMPLES_PER_SYMBOL * (PREAMBLE_LENGTH - 1)

    def header_end_sample(self):
        return self.start + self.fraction + SAMPLES_PER_SYMBOL * (PAYLOAD_OFFSET - 1)

    def last_sample(self):
        return self.start + self.fraction + SAMPLES_PER_SYMBOL * (len(self.symbols()) - 1)

    def waveform(self):
        """First sample index and complex samples of the trail on its channel."""
        symbols = self.symbols()
        count = len(symbols)
        reach = SAMPLES_PER_SYMBOL * SPAN_SYMBOLS
        first = self.start - reach
        length = SAMPLES_PER_SYMBOL * (count - 1) + 2 * reach + 2
        impulses = np.zeros(length, dtype=complex)
        impulses[reach + SAMPLES_PER_SYMBOL * np.arange(count)] = symbols
        taps = raised_cosine((np.arange(-reach, reach + 2) - self.fraction) / SAMPLES_PER_SYMBOL)
        shaped = np.convolve(impulses, taps)[reach:reach + length]

        # envelope and carrier
        offset = np.arange(length) - reach - self.fraction
        symbol_time = np.maximum(offset, 0.0) / SAMPLES_PER_SYMBOL
        loss_db = self.decay_db * symbol_time / 100.0
        if self.cut_db:
            fade_start = count - 1 - 20
            loss_db = loss_db + self.cut_db * np.clip((symbol_time - fade_start) / 20.0, 0.0, None)
        envelope = self.amplitude * 10.0 ** (-loss_db / 20.0)
        carrier = np.exp(1j * (2 * np.pi * self.carrier * offset / SAMPLES_PER_SYMBOL + self.phase))
        return first, shaped * envelope * carrier
