"""Loop-state words that the bench reads with the sample clock stopped, and the values they must hold."""

from . import demod
from .estimator import Candidate, estimates
from .params import CHANNELS, SAMPLES_PER_SYMBOL

PAUSE_LINES = CHANNELS // 2     # a pause falls half a frame after the word that it follows
WORD_BITS = 16

# candidate in the idle word
CROSS_RE = (93, 16)
CROSS_IM = (77, 16)
BASE_RE = (63, 14)
BASE_IM = (49, 14)
LEFT = (35, 14)
LEFT_VALID = (34, 1)
CENTRE = (20, 14)
RIGHT = (6, 14)
BIN = (4, 2)
PHASE = (2, 2)
MODE = (0, 2)

# loop state of an open trail
HISTORY2 = (175, 16)
HISTORY1 = (159, 16)
HISTORY0 = (143, 16)
SYMBOL_AND_SUMS = (87, 56)      # previous symbol, decision, signal and error sums
AMPLITUDE = (75, 12)
FREQUENCY = (59, 16)
PHASE_ESTIMATE = (43, 16)
TIMING_RATE = (31, 12)
TIMING = (19, 12)
COUNTS = (2, 17)                # low-amplitude and lock counts, position, modulation
MODE_HEADER = 1


class Word:
    """Expected bits of one 192-bit state word and the mask of those that are checked."""

    def __init__(self):
        self.value = 0
        self.mask = 0

    def put(self, field, value):
        low, width = field
        ones = (1 << width) - 1
        self.value |= (value & ones) << low
        self.mask |= ones << low

    def slices(self):
        for index in range(12):
            mask = (self.mask >> (WORD_BITS * index)) & 0xFFFF
            if mask:
                yield index, (self.value >> (WORD_BITS * index)) & 0xFFFF, mask


def sample_word(sample):
    i_value, q_value = sample
    return ((i_value & 0xFF) << 8) | (q_value & 0xFF)


def stored_candidate(record, action, previous):
    """The idle word that an evaluation leaves when it becomes the channel's candidate.

    The phase before phase 0 is the previous evaluation's phase 3, which the
    design holds only when the candidate replaces one won on phase 3. In any
    other case a candidate on phase 0 has no valid left neighbour.
    """
    b = record.bin
    next_re, next_im = record.bin_re[(b + 1) % 4], record.bin_im[(b + 1) % 4]
    previous_re, previous_im = record.bin_re[(b - 1) % 4], record.bin_im[(b - 1) % 4]
    if record.phase > 0:
        left, left_valid = record.mag[record.phase - 1], True
    elif action == "replace" and previous.phase == 3:
        left, left_valid = previous.peak, True
    else:
        left, left_valid = None, False
    return Candidate(cross_re=next_re - next_im + previous_re + previous_im,
                     cross_im=next_re + next_im + previous_im - previous_re,
                     base_re=record.bin_re[b], base_im=record.bin_im[b], left=left, left_valid=left_valid,
                     centre=record.peak, right=record.mag[(record.phase + 1) % 4], bin=b, phase=record.phase)


def candidate_word(candidate):
    word = Word()
    word.put(CROSS_RE, candidate.cross_re)
    word.put(CROSS_IM, candidate.cross_im)
    word.put(BASE_RE, candidate.base_re)
    word.put(BASE_IM, candidate.base_im)
    if candidate.left_valid:
        word.put(LEFT, candidate.left)
    word.put(LEFT_VALID, int(candidate.left_valid))
    word.put(CENTRE, candidate.centre)
    word.put(RIGHT, candidate.right)
    word.put(BIN, candidate.bin)
    word.put(PHASE, candidate.phase)
    word.put(MODE, 0)
    return word


def opening_word(record, candidate):
    """The initial loop state of a trail, from its candidate and the evaluation that opens it.

    The history is the newest word's last three samples, the estimates follow
    from the candidate, and every field that the demodulator accumulates
    starts at zero.
    """
    values = estimates(candidate, record.mag[0])
    word = Word()
    word.put((191, 1), 0)
    word.put(HISTORY2, sample_word(record.newest[3]))
    word.put(HISTORY1, sample_word(record.newest[2]))
    word.put(HISTORY0, sample_word(record.newest[1]))
    word.put(SYMBOL_AND_SUMS, 0)
    word.put(AMPLITUDE, values.amplitude)
    word.put(FREQUENCY, values.frequency)
    word.put(PHASE_ESTIMATE, values.phase)
    word.put(TIMING_RATE, 0)
    word.put(TIMING, values.timing)
    word.put(COUNTS, 0)
    word.put(MODE, MODE_HEADER)
    return word


def exact_events(records, receiver, first_word=0):
    """Onset events from first_word up to the channel's next header result or trail end.

    The channel must be idle at first_word, with the floor at exactly 0 or
    from reset. Until its next header result the model's onset rules follow
    the design exactly. Each event is given with the evaluation at which the
    design acts on it and the candidate word concerned.
    """
    events = []
    idle = True
    stored = None
    for record, action in receiver.log:
        if action in ("candidate", "replace", "restart"):
            candidate = stored_candidate(record, action, stored)
            stored = record
        if record.word < first_word:
            idle = action in ("header failed", "trail ended")
            continue
        assert idle, "channel %d is not idle at word %d" % (record.channel, first_word)
        if action in ("header passed", "header failed", "trail ended"):
            break
        if action == "open":
            events.append(("open", records[record.word + 1], candidate))
        else:
            events.append((action, record, candidate))
    return events


END_WATCH = 0xF                 # slice index that marks a step of an end watch
END_BEFORE = 6                  # channel samples watched before the last symbol's peak
END_AFTER = 10                  # and after it


def end_watches(arrivals, length):
    """Pause points around the last symbol of each trail given as (channel, last symbol's sample).

    At each point the bench reads whether the trail is still open and its
    signal and error sums. Once the trail has ended, the per-packet SNR must
    follow from the sums read at the point before. The last point of a window
    carries the value 1: the trail must have ended by then. A window that
    would run past the case's last sample is left out.
    """
    checks = []
    for channel, last in arrivals:
        first = int(last) - END_BEFORE
        if first + END_BEFORE + END_AFTER + 1 >= length:
            continue
        for sample in range(first, first + END_BEFORE + END_AFTER + 1):
            final = int(sample == first + END_BEFORE + END_AFTER)
            checks.append((CHANNELS * sample + channel + PAUSE_LINES, channel, END_WATCH, final, 0))
    return checks


def state_checks(prediction, starts):
    """Checks as (pause line, state word address, slice index, value, mask), in stream order.

    starts maps each checked channel to the word from which the model follows
    it exactly, the word from which its events are checked, and whether every
    candidate is checked or only the first. A restart's candidate is not
    checked, because the trail's own loop state may still be written back
    over it.
    """
    checks = []
    for channel, (first_word, check_word, every_candidate) in starts.items():
        records, receiver, _ = prediction[channel]
        candidates = 0
        for action, record, candidate in exact_events(records, receiver, first_word):
            if action == "open":
                word = opening_word(record, candidate)
            elif action == "restart" or record.word < check_word or (candidates and not every_candidate):
                continue
            else:
                word = candidate_word(candidate)
                candidates += 1
            if record.word < check_word:
                continue
            line = record.line + PAUSE_LINES
            checks += [(line, channel, index, value, mask) for index, value, mask in word.slices()]
    checks.sort()
    return checks


# SYMBOL BY SYMBOL
SYMBOL_MARGIN = 4               # lines kept clear of a sample that changes the word
HEADER_MARGIN = 4               # channel samples between a restart and a header result
LOOP_FIELDS = (1 << HISTORY0[0]) - 1


def final_run(channel, records, receiver, samples, levels):
    """The opening from reset that passes its header, with the demodulator's run from its initial state.

    Each earlier opening must be abandoned well before its header ends, and
    no evaluation may restart the final one up to a little past its header
    end, so that the design takes the same opening whatever its latencies.
    """
    opening = None
    for action, record, candidate in exact_events(records, receiver):
        if action == "restart":
            assert opening is not None and record.sample + HEADER_MARGIN < opening[2].index, \
                "channel %d restarts near a header end" % channel
        if action == "open":
            run = demod.follow(demod.initial_state(record.newest, estimates(candidate, record.mag[0])), samples,
                               record.sample + 1, levels)
            assert run is not None, "trail on channel %d does not end within the case" % channel
            header = next(symbol for symbol in run.symbols if symbol.header is not None)
            opening = (record, run, header, candidate.centre)
    assert opening is not None, "no trail opens on channel %d" % channel
    confirming, run, header, peak = opening
    assert header.header[0], "the header of channel %d fails" % channel
    for record in records:
        if record.word > confirming.word and record.sample <= header.index + HEADER_MARGIN:
            assert not (record.flag and record.peak > peak), "channel %d flags a larger peak in its header" % channel
    return confirming, run


def symbol_windows(channel, run, records):
    """Pause lines at which the word shows each symbol, as (first line, last line, symbol).

    A word shows a symbol from its strobe sample until the channel's next
    strobe. After the last symbol the idle word keeps the final state until
    an evaluation flags, which may store a candidate over it.
    """
    windows = []
    strobes = [symbol.index for symbol in run.symbols]
    for n, symbol in enumerate(run.symbols):
        if n + 1 < len(strobes):
            following = strobes[n + 1]
        else:
            following = symbol.index + SAMPLES_PER_SYMBOL
            flags = [record.sample for record in records if record.flag and record.sample >= symbol.index]
            if flags:
                following = min(following, flags[0])
        first = CHANNELS * symbol.index + channel + SYMBOL_MARGIN
        last = CHANNELS * following + channel - 1 - SYMBOL_MARGIN
        assert first <= last, "channel %d strobes too close to pause between them" % channel
        windows.append((first, last, symbol))
    return windows


def pause_lines(windows):
    """The fewest pause lines that fall into every window, each at the end of the earliest window left."""
    lines = []
    for first, last, _ in sorted(windows, key=lambda window: window[1]):
        if not lines or lines[-1] < first:
            lines.append(last)
    return lines


def symbol_checks(trails):
    """Checks as (pause line, address, slice, value, mask) for trails given as (channel, run, windows).

    At each pause a channel is read only when a window of its own contains
    the pause, and then only in the slices whose loop fields differ from its
    last read. The interpolator history moves with every sample and is read
    only at the first pause of a trail, which takes the whole word. Where
    the trail ends, the per-packet result is read as well.
    """
    checks = []
    lines = pause_lines([window for _, _, windows in trails for window in windows])
    for channel, run, windows in trails:
        shown = {}
        for line in lines:
            inside = [symbol for first, last, symbol in windows if first <= line <= last]
            if not inside:
                continue
            word = run.state_after(min((line - channel) // CHANNELS, run.last)).word()
            for index in range(12):
                value = (word >> (WORD_BITS * index)) & 0xFFFF
                fields = ((word & LOOP_FIELDS) >> (WORD_BITS * index)) & 0xFFFF
                if shown.get(index) != fields:
                    checks.append((line, channel, index, value, 0xFFFF))
                    shown[index] = fields
            if inside[0].result is not None:
                result = inside[0].result
                checks.append((line, CHANNELS + channel, 0, result & 0xFFFF, 0xFFFF))
                checks.append((line, CHANNELS + channel, 1, result >> 16, 0x00FF))
    checks.sort()
    return checks, lines
