"""Loop-state words that the bench reads with the sample clock stopped, and the values they must hold."""

from .params import CHANNELS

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
TIMING_RATE = (31, 12)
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


def candidate_word(record, fresh):
    """The idle word that an evaluation leaves when it becomes the channel's candidate.

    The phase before phase 0 is the previous evaluation's phase 3, which the
    design keeps only when the candidate replaces one won on phase 3. A fresh
    candidate on phase 0 holds that it has none, and otherwise the field is
    not checked.
    """
    word = Word()
    b = record.bin
    next_re, next_im = record.bin_re[(b + 1) % 4], record.bin_im[(b + 1) % 4]
    previous_re, previous_im = record.bin_re[(b - 1) % 4], record.bin_im[(b - 1) % 4]
    word.put(CROSS_RE, next_re - next_im + previous_re + previous_im)
    word.put(CROSS_IM, next_re + next_im + previous_im - previous_re)
    word.put(BASE_RE, record.bin_re[b])
    word.put(BASE_IM, record.bin_im[b])
    if record.phase > 0:
        word.put(LEFT, record.mag[record.phase - 1])
        word.put(LEFT_VALID, 1)
    elif fresh:
        word.put(LEFT_VALID, 0)
    word.put(CENTRE, record.peak)
    word.put(RIGHT, record.mag[(record.phase + 1) % 4])
    word.put(BIN, b)
    word.put(PHASE, record.phase)
    word.put(MODE, 0)
    return word


def opening_word(record):
    """The initial loop state of a trail, from the evaluation that opens it.

    The history is the newest word's last three samples, and every field that
    the demodulator accumulates starts at zero. The estimates themselves are
    not checked.
    """
    word = Word()
    word.put((191, 1), 0)
    word.put(HISTORY2, sample_word(record.newest[3]))
    word.put(HISTORY1, sample_word(record.newest[2]))
    word.put(HISTORY0, sample_word(record.newest[1]))
    word.put(SYMBOL_AND_SUMS, 0)
    word.put(TIMING_RATE, 0)
    word.put(COUNTS, 0)
    word.put(MODE, MODE_HEADER)
    return word


def exact_events(records, receiver, first_word=0):
    """Onset events from first_word up to the channel's next header result or trail end.

    The channel must be idle at first_word, with the floor at exactly 0 or
    from reset. Until its next header result the model's onset rules follow
    the design exactly, and each event is given with the evaluation at which
    the design acts on it.
    """
    events = []
    idle = True
    for record, action in receiver.log:
        if record.word < first_word:
            idle = action in ("header failed", "trail ended")
            continue
        assert idle, "channel %d is not idle at word %d" % (record.channel, first_word)
        if action in ("header passed", "header failed", "trail ended"):
            break
        if action == "open":
            events.append(("open", records[record.word + 1]))
        else:
            events.append((action, record))
    return events


def state_checks(prediction, starts):
    """Checks as (pause line, state word address, slice index, value, mask), in stream order.

    starts maps each checked channel to the word from which the model follows
    it exactly and the word from which its events are checked. A restart's
    candidate is not checked, because the trail's own loop state holds the
    word until the new trail opens.
    """
    checks = []
    for channel, (first_word, check_word) in starts.items():
        records, receiver, _ = prediction[channel]
        for action, record in exact_events(records, receiver, first_word):
            if action == "open":
                word = opening_word(record)
            elif action == "restart" or record.word < check_word:
                continue
            else:
                word = candidate_word(record, fresh=action == "candidate")
            if record.word < check_word:
                continue
            line = record.line + PAUSE_LINES
            checks += [(line, channel, index, value, mask) for index, value, mask in word.slices()]
    checks.sort()
    return checks
