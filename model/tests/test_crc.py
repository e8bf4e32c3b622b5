import pytest

from mbrx.crc import (
    bits_to_int, check_header, check_packet, crc12, crc16, header_bits, header_info, int_to_bits, packet_bits,
)
from mbrx.params import PSK8, QPSK

CHECK_STRING = b"123456789"


def string_bits(text):
    return [(byte >> (7 - j)) & 1 for byte in text for j in range(8)]


# Remainders of info * x^12 modulo x^12 + x^11 + x^3 + x^2 + x + 1, worked by long division.
HEADER_VECTORS = [
    (0x001, 0x80F),
    (0x800, 0x827),
    (0x51A, 0x2F0),
    (0xFFE, 0x835),
]


@pytest.mark.parametrize("info, check", HEADER_VECTORS + [
    pytest.param(0x51A, 0x2F1, marks=pytest.mark.xfail(strict=True, reason="corrupted check value")),
])
def test_crc12_vectors(info, check):
    assert crc12(int_to_bits(info, 12)) == check


def test_published_check_values():
    assert crc16(string_bits(CHECK_STRING)) == 0x29B1
    assert crc12(string_bits(CHECK_STRING)) == 0xF5B


def test_crc16_of_zero_data():
    assert crc16([0] * 240) == 0x2A45
    assert packet_bits([0] * 240)[240:] == int_to_bits(0x2A45, 16)


def test_header_layout():
    assert header_info(5, 3, QPSK) == 0x51A
    bits = header_bits(5, 3, QPSK)
    assert len(bits) == 24
    assert bits_to_int(bits[:12]) == 0x51A
    assert bits_to_int(bits[12:]) == 0x2F0
    assert check_header(bits) == (True, 5, 3, QPSK)


def test_corrupted_header_rejected():
    bits = header_bits(9, 31, PSK8)
    for position in range(24):
        corrupted = list(bits)
        corrupted[position] ^= 1
        assert not check_header(corrupted)[0]


def test_invalid_modulation_fails():
    info = int_to_bits(header_info(1, 2, 3), 12)
    assert not check_header(info + int_to_bits(crc12(info), 12))[0]


def test_corrupted_packet_rejected():
    data = [(n * 7 + n // 5) & 1 for n in range(240)]
    packet = packet_bits(data)
    assert check_packet(packet)
    for position in range(256):
        corrupted = list(packet)
        corrupted[position] ^= 1
        assert not check_packet(corrupted)
