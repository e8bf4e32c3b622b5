from dataclasses import dataclass, field

import numpy as np

from . import checks
from . import probes as probe_windows
from .channel import Scene, quantise
from .correlator import FLOOR_RESET, Settings, correlate_channel, first_word_sample
from .crc import packet_bits
from .demod import Levels
from .onset import Arrival, Receiver
from .params import (
    BPSK, CHANNELS, PACKET_POSITIONS, PSK8, QPSK, REG_END_LEVEL, REG_FLOOR_SHIFT, REG_FRAC_SHIFT, REG_RATE_SNR1,
    REG_RATE_SNR2, REG_THR_K, REG_THR_MIN, REGISTER_NAMES, SAMPLES_PER_SYMBOL, WINDOW_WORDS, preamble_symbols,
)
from .trail import PAYLOAD_OFFSET, SPAN_SYMBOLS, Trail

NOISE_SIGMA = 2.0           # per component, so the complex noise power is 8 LSB^2
SETTLE = 256                # noise-only samples per channel before the first trail
SYMBOL_RATE = 937500 / SAMPLES_PER_SYMBOL
SYSTEM_REGISTERS = [(REG_FLOOR_SHIFT, 3)]

SNR_RANGE = {BPSK: (18.0, 22.0), QPSK: (22.0, 26.0), PSK8: (27.0, 29.0)}
LOSS_RANGE = (2.0, 4.0)     # dB over the whole trail
CARRIER_LIMIT = 0.04        # cycles per symbol


def amplitude_for(snr_db, sigma=NOISE_SIGMA):
    return float(np.sqrt(2.0 * sigma ** 2 * 10.0 ** (snr_db / 10.0)))


def settings_for(registers):
    settings = Settings()
    for address, value in registers:
        if address == REG_THR_K:
            settings.thr_k = value
        elif address == REG_THR_MIN:
            settings.thr_min = value
        elif address == REG_FRAC_SHIFT:
            settings.frac_shift = value
        elif address == REG_FLOOR_SHIFT:
            settings.floor_shift = value
    return settings


def levels_for(registers):
    values = {REG_END_LEVEL: "end_level", REG_RATE_SNR1: "rate_snr1", REG_RATE_SNR2: "rate_snr2"}
    return Levels(**{values[address]: value for address, value in registers if address in values})


@dataclass
class Case:
    name: str
    summary: str
    length: int
    seed: int
    registers: list
    settle: int
    scene: Scene = None
    packets: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    floor_points: list = field(default_factory=list)
    probes: list = field(default_factory=list)
    check_starts: dict = field(default_factory=dict)
    end_watches: list = field(default_factory=list)
    symbol_channels: list = field(default_factory=list)
    rng: object = None

    def __post_init__(self):
        self.rng = np.random.default_rng(self.seed)
        self.scene = Scene(self.length, NOISE_SIGMA, self.seed + 1000)

    @property
    def settings(self):
        return settings_for(self.registers)

    @property
    def levels(self):
        return levels_for(self.registers)

    @property
    def trails(self):
        return self.scene.trails

    # STIMULUS
    def packet(self):
        return packet_bits(self.rng.integers(0, 2, 240))

    def trail(self, channel, start, modulation, packet, seq, frag_start=0, offset=None, snr_db=None,
              loss_db=None, fraction=None, carrier=None, **options):
        if offset is not None:
            start += (offset - start - channel) % SAMPLES_PER_SYMBOL
        if snr_db is None:
            snr_db = float(self.rng.uniform(*SNR_RANGE[modulation]))
        if loss_db is None:
            loss_db = float(self.rng.uniform(*LOSS_RANGE))
        if fraction is None:
            fraction = int(self.rng.integers(0, 1000)) / 1000
        if carrier is None:
            carrier = float(self.rng.uniform(-CARRIER_LIMIT, CARRIER_LIMIT))
        phase = float(self.rng.uniform(-np.pi, np.pi))
        trail = Trail(channel=channel, start=int(start), fraction=round(fraction, 3), modulation=modulation,
                      snr_db=round(snr_db, 1), amplitude=amplitude_for(snr_db), carrier=round(carrier, 5),
                      phase=round(phase, 3), decay_db=0.0, seq=seq, frag_start=frag_start,
                      packet=list(packet), **options)
        if trail.extra_symbols:
            trail.extra_bits = [int(bit) for bit in self.rng.integers(0, 2, 3 * trail.extra_symbols + 3)]
        trail.decay_db = round(loss_db * 100.0 / len(trail.symbols()), 3)
        self.scene.add_trail(trail)
        return trail

    def expect(self, channel, seq, packet):
        self.packets.append((channel, seq, list(packet)))

    def random_seq(self):
        return int(self.rng.integers(0, 16))


# CASES
def workload():
    case = Case("workload", "Trails open on all 32 channels within one symbol, each with a whole packet.",
                length=1560, seed=11, registers=SYSTEM_REGISTERS, settle=SETTLE)
    for channel in range(CHANNELS):
        modulation = (BPSK, QPSK, PSK8)[channel % 3]
        packet = case.packet()
        seq = case.random_seq()
        start = SETTLE + SAMPLES_PER_SYMBOL * SPAN_SYMBOLS + int(case.rng.integers(0, 4))
        case.trail(channel, start, modulation, packet, seq)
        case.expect(channel, seq, packet)
    return case


def single():
    case = Case("single", "One trail per modulation at each of the four sample offsets, a packet combined "
                "from two fragments, and a trail 30 dB above the noise.",
                length=1700, seed=12, registers=SYSTEM_REGISTERS, settle=SETTLE)
    first = SETTLE + SAMPLES_PER_SYMBOL * SPAN_SYMBOLS
    for channel in range(12):
        modulation = (BPSK, QPSK, PSK8)[channel // 4]
        packet = case.packet()
        seq = case.random_seq()
        case.trail(channel, first + 24 * channel, modulation, packet, seq, offset=channel % 4)
        case.expect(channel, seq, packet)

    # two fragments of one packet
    packet = case.packet()
    seq = case.random_seq()
    head = case.trail(12, first + 8, QPSK, packet, seq, last_position=169, cut_db=20.0)
    case.trail(12, int(head.last_sample()) + 64, BPSK, packet, seq, frag_start=16)
    case.expect(12, seq, packet)

    packet = case.packet()
    seq = case.random_seq()
    case.trail(13, first + 30, BPSK, packet, seq, snr_db=30.0, loss_db=2.0)
    case.expect(13, seq, packet)
    return case


def tone_frequency():
    """Tone in cycles per sample that gives the largest correlator output."""
    signs = np.array(preamble_symbols())
    best = (0.0, 0.0)
    for frequency in np.arange(0.0, 0.25, 0.0005):
        rotation = np.exp(2j * np.pi * SAMPLES_PER_SYMBOL * frequency * np.arange(WINDOW_WORDS))
        segments = (signs * rotation).reshape(4, 8).sum(axis=1)
        response = max(abs(sum(segments[k] * (-1j) ** (b * k) for k in range(4))) for b in range(4))
        if response > best[0]:
            best = (response, float(frequency))
    return round(best[1], 4)


def errors():
    case = Case("errors", "A false onset from a noise burst, a failed header check, a 15 dB interferer "
                "step and a silent channel whose floor must recover.",
                length=2100, seed=13, registers=SYSTEM_REGISTERS, settle=SETTLE)
    first = SETTLE + SAMPLES_PER_SYMBOL * SPAN_SYMBOLS

    # noise burst between two fragments
    packet = case.packet()
    seq = 5
    head = case.trail(3, first, BPSK, packet, seq, last_position=139, cut_db=20.0)
    burst = int(head.last_sample()) + 120
    case.scene.set_noise(3, burst, burst + 12, NOISE_SIGMA * 10 ** (26 / 20),
                         note="noise burst 26 dB above the noise for 3 symbols")
    case.trail(3, burst + 240, QPSK, packet, seq, frag_start=16)
    case.expect(3, seq, packet)

    # failed header between two fragments
    packet = case.packet()
    seq = 2
    head = case.trail(7, first + 8, PSK8, packet, seq, last_position=149, cut_db=20.0)
    other = case.trail(7, int(head.last_sample()) + 80, PSK8, case.packet(), 9, header_error=True)
    case.trail(7, int(other.last_sample()) + 80, PSK8, packet, seq, frag_start=16)
    case.expect(7, seq, packet)

    # interferer step
    step = 600
    frequency = tone_frequency()
    amplitude = amplitude_for(15.0)
    case.scene.add_tone(12, step, case.length, amplitude, frequency, 0.7,
                        note="tone 15 dB above the noise (amplitude %.1f, %.4f cycles per sample)"
                        % (amplitude, frequency))
    packet = case.packet()
    seq = case.random_seq()
    case.trail(12, 1200, QPSK, packet, seq, snr_db=28.0, loss_db=2.0)
    case.expect(12, seq, packet)
    case.floor_points += [(12, step), (12, 1200 - SAMPLES_PER_SYMBOL * SPAN_SYMBOLS)]

    # silent channel
    quiet = 1200
    case.scene.set_noise(20, 0, quiet, 0.0, note="silent (all samples zero) from the start")
    case.scene.set_noise(20, quiet, case.length, NOISE_SIGMA, note="noise returns")
    packet = case.packet()
    seq = case.random_seq()
    case.trail(20, quiet + 250, PSK8, packet, seq)
    case.expect(20, seq, packet)
    case.floor_points += [(20, quiet), (20, quiet + 250 - SAMPLES_PER_SYMBOL * SPAN_SYMBOLS)]
    case.notes.append("HEADER_FAILS counts at least the corrupted header of channel 7. No packet of "
                      "sequence 9 may appear, and BUFFER_CLEARS must not count a clear for it.")
    return case


def positions():
    case = Case("positions", "An 8PSK fragment from start 0 and a QPSK fragment from an odd start, both "
                "sent past position 255, beside channels holding half-combined packets.",
                length=2120, seed=14, registers=SYSTEM_REGISTERS, settle=SETTLE)
    first = SETTLE + SAMPLES_PER_SYMBOL * SPAN_SYMBOLS

    # channel 5 holds a half-combined packet while channel 4 runs past the end
    victim = case.packet()
    victim_seq = case.random_seq()
    case.trail(5, first, QPSK, victim, victim_seq, last_position=159, cut_db=20.0)
    packet = case.packet()
    seq = case.random_seq()
    runner = case.trail(4, 900, PSK8, packet, seq, extra_symbols=8)
    case.expect(4, seq, packet)
    case.trail(5, int(runner.last_sample()) + 80, QPSK, victim, victim_seq, frag_start=16)
    case.expect(5, victim_seq, victim)

    # channel 9 from an odd start, channel 10 holds a half-combined packet
    packet = case.packet()
    seq = case.random_seq()
    head = case.trail(9, first + 4, PSK8, packet, seq, last_position=59, cut_db=20.0)
    victim = case.packet()
    victim_seq = case.random_seq()
    case.trail(10, first + 8, BPSK, victim, victim_seq, last_position=99, cut_db=20.0)
    runner = case.trail(9, int(head.last_sample()) + 100, QPSK, packet, seq, frag_start=3, extra_symbols=8)
    case.expect(9, seq, packet)
    case.trail(10, int(runner.last_sample()) + 80, QPSK, victim, victim_seq, frag_start=12)
    case.expect(10, victim_seq, victim)

    case.symbol_channels = [5, 9, 10]
    case.notes.append("The first trails of channels 5 (QPSK), 9 (8PSK) and 10 (BPSK) are checked symbol by symbol "
                      "(positions.chk). The bench stops the sample clock once in every window in which a channel's "
                      "loop-state word shows one symbol, and reads the slices that changed since its last read.")
    return case


def stall():
    case = Case("stall", "New and repeated trails on channels whose packets wait for a stalled host.",
                length=2500, seed=15, registers=SYSTEM_REGISTERS, settle=SETTLE)
    first = SETTLE + SAMPLES_PER_SYMBOL * SPAN_SYMBOLS

    # new sequence while pending
    old_packet = case.packet()
    new_packet = case.packet()
    one = case.trail(6, first, PSK8, old_packet, 3)
    case.expect(6, 3, old_packet)
    two = case.trail(6, int(one.last_sample()) + 150, QPSK, new_packet, 4)
    three = case.trail(6, int(two.last_sample()) + 150, PSK8, new_packet, 4)
    case.expect(6, 4, new_packet)

    # repeat of the pending sequence
    packet = case.packet()
    seq = 8
    repeat_one = case.trail(7, first + 20, PSK8, packet, seq)
    case.trail(7, int(repeat_one.last_sample()) + 200, PSK8, packet, seq)
    case.expect(7, seq, packet)

    # other channels during the stall
    for channel in (20, 21):
        packet = case.packet()
        seq = case.random_seq()
        case.trail(channel, first + 300 * (channel - 19), QPSK, packet, seq)
        case.expect(channel, seq, packet)

    release = int(two.header_end_sample()) + 400
    case.notes.append("The bench holds host_tx_ready low from the first sample until per-channel "
                      "sample %d (stream line %d), which is after the header of channel 6's second trail "
                      "and before its end. That trail's soft bits are discarded to its end even though "
                      "the host takes the first packet meanwhile, so SOFT_DISCARDS counts its symbols."
                      % (release, CHANNELS * release))
    case.notes.append("Channel 7 repeats sequence 8 while it is pending, and the packet is delivered once.")
    case.notes.append("Channel 6's third trail carries sequence 4 again and completes it after the stall.")
    assert three.last_sample() < case.length
    return case


def restart():
    case = Case("restart", "Strong trails whose partial preamble flags before the main peak.",
                length=1100, seed=16, registers=SYSTEM_REGISTERS, settle=SETTLE)
    first = SETTLE + SAMPLES_PER_SYMBOL * SPAN_SYMBOLS
    for channel in range(8):
        packet = case.packet()
        seq = case.random_seq()
        case.trail(channel, first + 12 * channel, QPSK, packet, seq, offset=channel % 4,
                   snr_db=float(case.rng.uniform(26.0, 34.0)), loss_db=2.0)
        case.expect(channel, seq, packet)
    case.check_starts = {channel: (0, 0, False) for channel in range(8)}
    case.end_watches = [(trail.channel, arrival.last) for trail, arrival in zip(case.trails, arrivals_of(case.trails))]
    add_probes(case, list(range(8, CHANNELS - 1)))
    case.notes.append("Channels 8 to 30 carry one probe window each, in silence from %d words before the window "
                      "to %d words after it, and noise elsewhere. The bench stops the sample clock half a frame "
                      "after onset events of the model up to the channel's first header result, and reads "
                      "the candidate or the new loop state (restart.chk). On channels 0 to 7 every opening and "
                      "the first candidate are checked. On a level probe's channel only the "
                      "events from the whole window on are checked. The testbench stops the sample clock before the "
                      "case after a channel 31 sample, which the core takes before line 0, so channel 31 carries "
                      "noise only and is not checked." % (PROBE_QUIET_BEFORE, PROBE_QUIET_AFTER))
    return case


SHORT_SETTLE = 32           # noise-only samples per channel, 8 evaluations
SHORT_TAIL = 40             # samples per channel after the last symbol, while the packet frames go out


def short():
    trail_samples = SAMPLES_PER_SYMBOL * (PAYLOAD_OFFSET + -(-PACKET_POSITIONS // 3) - 1)
    first = SHORT_SETTLE + SAMPLES_PER_SYMBOL * SPAN_SYMBOLS
    case = Case("short", "Four 8PSK trails from fragment start 0 that complete their packets as early as the "
                "floor allows after reset.",
                length=first + SAMPLES_PER_SYMBOL + trail_samples + SHORT_TAIL, seed=19,
                registers=SYSTEM_REGISTERS, settle=SHORT_SETTLE)
    for n, channel in enumerate((0, 9, 18, 27)):
        packet = case.packet()
        seq = case.random_seq()
        case.trail(channel, first, PSK8, packet, seq, offset=n)
        case.expect(channel, seq, packet)
    check_early_packets(case, case.scene.samples())
    case.notes.append("Each trail is 144 symbols long, the shortest that completes a packet. The generator runs "
                      "the onset rules and the demodulator on every trail from a floor at its reset value and "
                      "from a floor of 0 (after silence), each with 0 to 3 zero samples ahead of the case, and "
                      "stops with an error unless the trail opens once on its main peak, passes its header and "
                      "decides every position of its packet.")
    return case


def check_early_packets(case, samples):
    """Every trail completes its packet however the case meets the floor and the word boundaries."""
    for trail in case.trails:
        channel = trail.channel
        arrival = arrivals_of([trail])[0]
        for floor in (FLOOR_RESET, 0):
            for lead in range(SAMPLES_PER_SYMBOL):
                led = np.concatenate([np.zeros((lead, 2), dtype=np.int64), samples[channel]])
                receiver = Receiver([Arrival(peak=arrival.peak + lead, header_end=arrival.header_end + lead,
                                             last=arrival.last + lead, header_ok=True)])
                records, _ = correlate_channel(channel, led, case.settings, receiver, floor=floor)
                _, run = checks.final_run(channel, records, receiver, led, case.levels)
                assert [position for position, _ in run.soft_bits()][:PACKET_POSITIONS] == \
                    list(range(PACKET_POSITIONS)), (channel, floor, lead)
                for position, value in run.soft_bits()[:PACKET_POSITIONS]:
                    assert int(value < 0) == trail.packet[position], (channel, floor, lead, position)
                assert any(action == "trail ended" for _, action in receiver.log), (channel, floor, lead)


# PROBES
PROBE_FIRST_WORD = 200        # complete word that ends the first probe window
PROBE_QUIET_BEFORE = 96       # silent words ahead of a window, enough to bring the floor to exactly 0
PROBE_QUIET_AFTER = 32


def probe_plan(channels):
    """Kind, phase and bin of the probe on each channel, in order."""
    plan = [("close", 0, 3)] * 8
    plan += [("level", 2, b) for b in range(4)] * 2
    plan += [("close", p, (p + 1) % 4) for p in (1, 2, 3, 0)]
    plan += [("level", p, b) for p, b in ((0, 1), (1, 2), (3, 3))]
    return list(zip(channels, plan))


def add_probes(case, channels):
    rng = np.random.default_rng(case.seed + 2000)
    scene = case.scene
    for n, (channel, (kind, phase, bin_index)) in enumerate(probe_plan(channels)):
        build = probe_windows.close_probe if kind == "close" else probe_windows.level_probe
        last_word = PROBE_FIRST_WORD + n
        start = first_word_sample(channel) + SAMPLES_PER_SYMBOL * (last_word - WINDOW_WORDS + 1)
        scene.set_noise(channel, start - SAMPLES_PER_SYMBOL * PROBE_QUIET_BEFORE,
                        start + SAMPLES_PER_SYMBOL * (WINDOW_WORDS + PROBE_QUIET_AFTER), 0.0)
        while True:
            probe = build(phase, bin_index, rng, last_word)
            probe_windows.place(scene.signal, channel, last_word, probe.window)
            if probe_decides(case, channel, last_word, kind):
                break
        case.probes.append((channel, last_word, probe))
        first_word = last_word - WINDOW_WORDS + 1
        case.check_starts[channel] = (first_word, first_word if kind == "close" else last_word, True)


def probe_actions(case, channel, last_word):
    """The model's onset actions on a channel from the first word of the probe window on."""
    values = case.scene.signal[channel] + case.scene.sigma[channel] * case.scene.unit_noise[channel]
    samples = np.stack([quantise(values.real), quantise(values.imag)], axis=-1)
    receiver = Receiver([])
    correlate_channel(channel, samples, case.settings, receiver)
    first_word = last_word - WINDOW_WORDS + 1
    return [(record.word, action) for record, action in receiver.log if record.word >= first_word]


def probe_decides(case, channel, last_word, kind):
    """The whole window takes over as candidate, and its trail opens at the next evaluation.

    A level probe may restart a trail that a part of the window opened, since
    the design then writes a fresh loop state at the next evaluation. A close
    probe must leave its own candidate word, whose peak is checked.
    """
    actions = probe_actions(case, channel, last_word)
    taken = ("candidate", "replace") if kind == "close" else ("candidate", "replace", "restart")
    early = [word for word, action in actions if action in ("open", "restart") and word < last_word]
    if kind == "close" and early:
        return False
    return (any(word == last_word and action in taken for word, action in actions)
            and (last_word, "open") in actions)


def check_probes(case, prediction):
    """Each probe window must be the channel's candidate when it completes, and open at the next evaluation."""
    for channel, last_word, probe in case.probes:
        records, receiver, _ = prediction[channel]
        record = records[last_word]
        assert record.flag and record.phase == probe.phase and record.bin == probe.bin, (channel, probe.kind)
        assert record.peak == probe.peak and record.absum[probe.phase] == probe.level, (channel, probe.kind)
        assert probe_decides(case, channel, last_word, probe.kind), channel


CORR_ZERO_WORDS = 80
CORR_REGISTERS = [(REG_THR_K, 0x30), (REG_THR_MIN, 0x40), (REG_FRAC_SHIFT, 2), (REG_FLOOR_SHIFT, 2)]


def corr():
    zeros = SAMPLES_PER_SYMBOL * (CORR_ZERO_WORDS + 1)
    case = Case("corr", "Preambles at many offsets, bins and levels in noise, for the correlator unit test.",
                length=zeros + 640, seed=17, registers=CORR_REGISTERS, settle=zeros)
    for channel in range(CHANNELS):
        case.scene.set_noise(channel, 0, zeros, 0.0)
        case.scene.set_noise(channel, zeros, case.length, float(case.rng.uniform(1.0, 4.0)))
    case.notes.append("Every channel is zero for its first %d samples, then noise of 1 to 4 LSB per "
                      "component." % zeros)

    # trails at random offsets, bins and levels
    for channel in range(1, CHANNELS):
        start = zeros + 24 + int(case.rng.integers(0, 40))
        while start + SAMPLES_PER_SYMBOL * 70 < case.length - 20:
            snr_db = float(case.rng.uniform(6.0, 36.0))
            carrier = float(case.rng.uniform(-0.1, 0.1))
            trail = case.trail(channel, start, BPSK, case.packet(), case.random_seq(), snr_db=snr_db,
                               carrier=carrier, loss_db=0.0, last_position=int(case.rng.integers(0, 8)))
            start = int(trail.last_sample()) + int(case.rng.integers(-40, 60))

    # full-scale words on channel 0
    signs = np.array(preamble_symbols())
    block = zeros + 40
    case.scene.set_noise(0, block, block + SAMPLES_PER_SYMBOL * 96, 0.0)
    for n in range(WINDOW_WORDS):
        word = block + SAMPLES_PER_SYMBOL * n + first_word_sample(0)
        for p in range(4):
            case.scene.signal[0, word + p] = complex(-128 * signs[n], -128 * signs[n] * (1 - 2 * (p & 1)))
    for n in range(WINDOW_WORDS):
        word = block + SAMPLES_PER_SYMBOL * (n + 64) + first_word_sample(0)
        for p in range(4):
            case.scene.signal[0, word + p] = complex(-128, -128) if (n + p) % 3 else complex(127, -128)
    case.notes.append("Channel 0 carries the preamble at full scale (-128 and 127, without noise) so that bin 0 "
                      "reaches -4081 on I and Q and the magnitude 6121, and later a block of -128 and 127 values.")
    return case


BUILDERS = [workload, single, errors, positions, stall, restart, short, corr]


# PREDICTION
def arrivals_of(trails):
    arrivals = []
    for trail in trails:
        first, per_symbol, count = trail.payload_positions()
        symbols = PAYLOAD_OFFSET + count - trail.extra_symbols
        last = trail.start + trail.fraction + SAMPLES_PER_SYMBOL * (symbols - 1)
        arrivals.append(Arrival(peak=trail.peak_sample(), header_end=trail.header_end_sample(), last=last,
                                header_ok=not trail.header_error))
    return arrivals


def predict(case, samples=None):
    """Model evaluations and onset actions of every channel for a case."""
    if samples is None:
        samples = case.scene.samples()
    results = []
    for channel in range(CHANNELS):
        trails = [trail for trail in case.trails if trail.channel == channel]
        receiver = None if case.name == "corr" else Receiver(arrivals_of(trails))
        records, floor = correlate_channel(channel, samples[channel], case.settings, receiver)
        results.append((records, receiver, floor))
    return results


def floor_at(records, sample):
    for record in records:
        if record.sample >= sample:
            return record.floor >> 6
    return records[-1].floor >> 6 if records else FLOOR_RESET >> 6


# DESCRIPTION
def register_text(registers):
    return ", ".join("%s = %s" % (REGISTER_NAMES[address], value if value < 10 else "0x%02X" % value)
                     for address, value in registers)


def describe(case, prediction):
    lines = [case.summary, ""]
    lines.append("Samples per channel: %d (stream lines %d plus the terminator)."
                 % (case.length, CHANNELS * case.length))
    if case.name == "corr":
        lines.append("Unit-test configuration: THR_K = 0x30, THR_MIN = 0x40, FRAC_SHIFT = 2, FLOOR_SHIFT = 2, "
                     "trail_open = 0.")
    else:
        lines.append("Register writes before the first sample: %s." % register_text(case.registers))
        lines.append("Noise-only samples per channel before the first trail: %d." % case.settle)
        lines.append("Noise: %.1f LSB per component (complex power %.0f LSB^2) unless noted."
                     % (NOISE_SIGMA, 2 * NOISE_SIGMA ** 2))
        lines.append("PACKETS_QUEUED and PACKETS_SENT end at %d." % len(case.packets))
    lines += [""] + case.notes
    if case.scene.events:
        lines.append("")
        for start, channel, note in sorted(case.scene.events):
            lines.append("channel %2d from sample %4d: %s" % (channel, start, note))

    if case.name != "corr":
        lines += ["", "Trails (start is the per-channel sample of the first preamble peak before the fraction, "
                  "phase is that sample's position in the channel's word):", ""]
        lines.append("ch start  line   ph frac  mod   SNR  ampl  carrier Hz   decay  seq fs positions  header")
        for trail in sorted(case.trails, key=lambda item: (item.channel, item.start)):
            first, per_symbol, count = trail.payload_positions()
            last = first + per_symbol * count - 1
            lines.append("%2d %5d %6d %2d %5.3f %-4s %5.1f %5.1f %8.0f %6.3f %3d %2d %3d..%-3d %s%s" % (
                trail.channel, trail.start, CHANNELS * trail.start + trail.channel,
                (trail.start + trail.channel) % SAMPLES_PER_SYMBOL, trail.fraction, trail.name, trail.snr_db,
                trail.amplitude, trail.carrier * SYMBOL_RATE, trail.decay_db, trail.seq, trail.frag_start,
                first, last, "corrupted" if trail.header_error else "ok",
                " fades %.0f dB" % trail.cut_db if trail.cut_db else ""))

        lines += ["", "Expected packets (channel seq):"]
        lines.append("  " + ", ".join("%d %d" % (channel, seq) for channel, seq, _ in case.packets))

        opened = sum(receiver.onset.opened_count for _, receiver, _ in prediction)
        restarted = sum(receiver.onset.restarted_count for _, receiver, _ in prediction)
        failed = sum(1 for _, receiver, _ in prediction for _, action in receiver.log if action == "header failed")
        lines += ["", "Model onsets: trails opened %d, restarted %d, header failures %d. Each event gives the "
                  "per-channel sample that completed the evaluation concerned, and an open gives the candidate "
                  "that the trail opens on (decided at the next evaluation)." % (opened, restarted, failed)]
        for channel, (records, receiver, _) in enumerate(prediction):
            events = ["%s %d" % (action, record.sample) for record, action in receiver.log]
            if events:
                lines.append("  %2d: %s" % (channel, ", ".join(events)))
    else:
        lines += ["", "%d trails on channels 1 to 31 (preamble, guard, header and up to 8 BPSK payload "
                  "symbols, some overlapping the next), SNR 6 to 36 dB against 8 LSB^2, carrier offsets up "
                  "to 0.1 cycles per symbol." % len(case.trails)]
        flagged = sum(1 for records, _, _ in prediction for record in records if record.comparable and record.flag)
        compared = sum(1 for records, _, _ in prediction for record in records if record.comparable)
        lines.append("Evaluation records compared: %d, flagged: %d." % (compared, flagged))

    if case.floor_points:
        lines += ["", "Model floors (FLOOR register, F >> 6, before the first evaluation at or after the sample):"]
        for channel, sample in case.floor_points:
            lines.append("  channel %2d at sample %4d (line %6d): %d" % (
                channel, sample, CHANNELS * sample + channel, floor_at(prediction[channel][0], sample)))
    return "\n".join(lines) + "\n"


def comparable_records(prediction):
    records = [record for records, _, _ in prediction for record in records if record.comparable]
    records.sort(key=lambda record: record.line)
    return records


# SYMBOL CHECKS
def symbol_trails(case, prediction, samples):
    """(channel, trail, run, windows) of each trail checked symbol by symbol."""
    trails = []
    for channel in case.symbol_channels:
        records, receiver, _ = prediction[channel]
        _, run = checks.final_run(channel, records, receiver, samples[channel], case.levels)
        trail = min((item for item in case.trails if item.channel == channel), key=lambda item: item.start)
        trails.append((channel, trail, run, checks.symbol_windows(channel, run, records)))
    return trails


def check_soft_bits(case, trail, run):
    """Soft values must decide the sent bit on every position that no other trail of the packet carries."""
    others = [item for item in case.trails if item.channel == trail.channel and item is not trail]
    for position, value in run.soft_bits():
        if position > trail.last_position:
            continue
        if any(item.seq == trail.seq and item.payload_positions()[0] <= position for item in others):
            continue
        assert int(value < 0) == trail.packet[position], (trail.channel, position, value)


CAUSE_NAMES = {0: "amplitude", 1: "lock", 2: "header", 3: "last position"}


def describe_symbols(trails, pauses):
    lines = ["", "Symbol checks: %d pauses. Each trail from the opening that passes its header:" % pauses]
    for channel, trail, run, windows in trails:
        header = next(symbol for symbol in run.symbols if symbol.header is not None)
        last = run.symbols[-1]
        disagree = [position for position, value in run.soft_bits()
                    if position <= trail.last_position and int(value < 0) != trail.packet[position]]
        lines.append("  channel %2d %s: samples %d to %d, %d symbols, header at sample %d, ends at sample %d "
                     "(cause %s, next position %d, result %06x), %d soft values, %s" % (
                         channel, trail.name, run.first, run.last, len(windows), header.index, last.index,
                         CAUSE_NAMES[last.end_cause], last.result >> 15, last.result, len(run.soft_bits()),
                         "the other bit decided at position %s, which the next fragment also carries"
                         % ", ".join(str(position) for position in disagree) if disagree
                         else "every soft value deciding its sent bit"))
    return lines


def check_expected(case):
    """Each expected packet must be covered by trails of its sequence on its channel."""
    for channel, seq, packet in case.packets:
        covered = [False] * PACKET_POSITIONS
        for trail in case.trails:
            if trail.channel != channel or trail.seq != seq or trail.header_error:
                continue
            first, per_symbol, count = trail.payload_positions()
            for position in range(first, min(first + per_symbol * count, PACKET_POSITIONS)):
                if position <= trail.last_position:
                    covered[position] = True
            assert list(trail.packet) == list(packet)
        assert all(covered), "packet %d/%d is not covered" % (channel, seq)
