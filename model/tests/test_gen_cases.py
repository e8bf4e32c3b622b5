import filecmp
import os
import subprocess
import sys

import pytest

from mbrx import cases, formats
from mbrx.correlator import correlate_channel, split_stream
from mbrx.crc import check_packet

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMITTED = os.path.join(os.path.dirname(MODEL), "tests", "cases")
SMALL = ["restart", "corr"]


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folders = []
    for run in range(2):
        folder = tmp_path_factory.mktemp("cases%d" % run)
        subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--out", str(folder)] + SMALL,
                       check=True, capture_output=True)
        folders.append(folder)
    return folders


def test_generation_is_deterministic(generated):
    first, second = generated
    names = sorted(os.listdir(first))
    assert names == sorted(os.listdir(second))
    assert "corr.eval" in names and "restart.pkt" in names
    for name in names:
        assert filecmp.cmp(first / name, second / name, shallow=False), name


@pytest.mark.skipif(not os.path.exists(os.path.join(COMMITTED, "corr.eval")), reason="no generated cases")
def test_committed_cases_are_current(generated):
    for name in sorted(os.listdir(generated[0])):
        assert filecmp.cmp(generated[0] / name, os.path.join(COMMITTED, name), shallow=False), name


def test_eval_file_matches_stream(generated):
    folder = generated[0]
    per_channel = split_stream(formats.read_smp(folder / "corr.smp"))
    settings = cases.corr().settings
    records = []
    for channel in range(32):
        channel_records, _ = correlate_channel(channel, per_channel[channel], settings)
        records += [record for record in channel_records if record.comparable]
    records.sort(key=lambda record: record.line)
    with open(folder / "corr.eval") as handle:
        lines = handle.read().splitlines()
    assert lines == [formats.eval_line(record) for record in records]
    assert lines[0].startswith("00 0 0 0 0000")


def test_packets_and_stream_format(generated):
    folder = generated[0]
    packets = formats.read_pkt(folder / "restart.pkt")
    assert len(packets) == 8
    assert all(check_packet(bits) for _, _, bits in packets)
    with open(folder / "restart.smp") as handle:
        words = handle.read().split()
    assert words[-1] == "80000"
    assert len(words) == 32 * cases.restart().length + 1
    assert all(len(word) == 5 for word in words)
    assert all(int(word, 16) >> 16 == (1 if n % 32 == 0 else 0) for n, word in enumerate(words[:-1]))


@pytest.mark.skipif(not os.path.exists(os.path.join(COMMITTED, "README.rst")), reason="no generated cases")
def test_committed_size():
    total = sum(os.path.getsize(os.path.join(COMMITTED, name)) for name in os.listdir(COMMITTED))
    assert total < 3_200_000
    for name in os.listdir(COMMITTED):
        if name.endswith(".pkt"):
            assert all(check_packet(bits) for _, _, bits in formats.read_pkt(os.path.join(COMMITTED, name)))
