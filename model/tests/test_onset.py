from dataclasses import dataclass

from mbrx.cases import predict, restart
from mbrx.onset import CANDIDATE, IDLE, OPEN, Onset


@dataclass
class Record:
    flag: bool
    peak: int
    sample: int = 0


def test_candidate_replaced_then_opens_on_it():
    onset = Onset()
    first = Record(True, 300)
    larger = Record(True, 500)
    assert onset.step(Record(False, 900)) == "idle"
    assert onset.step(first) == "candidate"
    assert onset.step(larger) == "replace"
    assert onset.candidate is larger
    assert onset.step(Record(True, 500)) == "open"
    assert onset.state == OPEN and onset.opened is larger
    assert onset.opened_count == 1


def test_candidate_opens_without_flag():
    onset = Onset()
    onset.step(Record(True, 300))
    assert onset.step(Record(False, 1000)) == "open"
    assert onset.opened.peak == 300


def test_restart_before_header():
    onset = Onset()
    onset.step(Record(True, 300))
    onset.step(Record(False, 100))
    assert onset.step(Record(True, 300)) == "ignore"
    assert onset.step(Record(False, 900)) == "ignore"
    real = Record(True, 1200)
    assert onset.step(real) == "restart"
    assert onset.state == CANDIDATE and onset.candidate is real and not onset.trail_open
    assert onset.restarted_count == 1
    assert onset.step(Record(True, 1100)) == "open"
    assert onset.opened is real


def test_no_restart_after_header():
    onset = Onset()
    onset.step(Record(True, 300))
    onset.step(Record(False, 100))
    onset.pass_header()
    assert onset.step(Record(True, 5000)) == "ignore"
    onset.end_trail()
    assert onset.state == IDLE
    assert onset.step(Record(True, 5000)) == "candidate"


def test_partial_preamble_restart_in_stimulus():
    case = restart()
    prediction = predict(case)
    restarted = 0
    for trail in case.trails:
        receiver = prediction[trail.channel][1]
        restarted += receiver.onset.restarted_count
        opens = [record for record, action in receiver.log if action == "open"]
        passed = [record for record, action in receiver.log if action == "header passed"]
        assert opens[0].sample < trail.peak_sample() - 16
        final = [record for record in opens if record.sample < passed[0].sample][-1]
        timing = final.sample - 3 + final.phase
        assert abs(timing - trail.peak_sample()) <= 2
    assert restarted >= len(case.trails)
