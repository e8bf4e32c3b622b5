from dataclasses import dataclass

from .params import SAMPLES_PER_SYMBOL

IDLE = "idle"
CANDIDATE = "candidate"
OPEN = "open"


class Onset:
    """Candidate and onset rules of one channel."""

    def __init__(self):
        self.state = IDLE
        self.candidate = None
        self.opened = None
        self.header_done = False
        self.opened_count = 0
        self.restarted_count = 0

    @property
    def trail_open(self):
        return self.state == OPEN

    def step(self, record):
        if self.state == IDLE:
            if record.flag:
                self.candidate = record
                self.state = CANDIDATE
                return "candidate"
            return "idle"

        if self.state == CANDIDATE:
            if record.flag and record.peak > self.candidate.peak:
                self.candidate = record
                return "replace"
            self.opened = self.candidate
            self.candidate = None
            self.header_done = False
            self.state = OPEN
            self.opened_count += 1
            return "open"

        if not self.header_done and record.flag and record.peak > self.opened.peak:
            self.restarted_count += 1
            self.opened = None
            self.candidate = record
            self.state = CANDIDATE
            return "restart"
        return "ignore"

    def pass_header(self):
        self.header_done = True

    def end_trail(self):
        self.state = IDLE
        self.opened = None
        self.header_done = False


@dataclass
class Arrival:
    peak: float            # per-channel sample of the last preamble symbol's peak
    header_end: float      # sample of the last header symbol's peak
    last: float            # sample of the last symbol's peak
    header_ok: bool


class Receiver:
    """Onset rules driven by a demodulator that follows the true trails.

    A trail that opens within two samples of a true preamble peak is taken as
    locked: its header passes or fails as sent and it ends after its last
    symbol. Any other trail fails its header. Header results and trail ends take
    effect at the first evaluation after the sample concerned, plus an
    allowance of two words for the demodulator's own latency.
    """

    LATENCY = 2 * SAMPLES_PER_SYMBOL
    TIMING_TOLERANCE = 2

    def __init__(self, arrivals):
        self.onset = Onset()
        self.arrivals = arrivals
        self.log = []
        self.header_due = None
        self.header_pass = False
        self.end_due = None
        self.locked = None

    @property
    def trail_open(self):
        return self.onset.trail_open

    def step(self, record):
        if self.onset.state == OPEN and self.header_due is not None and record.sample >= self.header_due:
            self.header_due = None
            if self.header_pass:
                self.onset.pass_header()
                self.log.append((record, "header passed"))
            else:
                self.onset.end_trail()
                self.log.append((record, "header failed"))
        if self.onset.state == OPEN and self.end_due is not None and record.sample >= self.end_due:
            self.end_due = None
            self.onset.end_trail()
            self.log.append((record, "trail ended"))

        action = self.onset.step(record)
        if action in ("candidate", "replace", "restart"):
            self.log.append((record, action))
        if action == "open":
            self.log.append((self.onset.opened, action))
            self.start_trail(self.onset.opened)
        return action

    def start_trail(self, candidate):
        timing = candidate.sample - (SAMPLES_PER_SYMBOL - 1) + candidate.phase
        self.locked = None
        for arrival in self.arrivals:
            if abs(timing - arrival.peak) <= self.TIMING_TOLERANCE:
                self.locked = arrival
        if self.locked is None:
            header_end = timing + SAMPLES_PER_SYMBOL * 26
            self.header_due = header_end + self.LATENCY
            self.header_pass = False
            self.end_due = None
        else:
            self.header_due = self.locked.header_end + self.LATENCY
            self.header_pass = self.locked.header_ok
            self.end_due = self.locked.last + self.LATENCY
