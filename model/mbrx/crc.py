from .params import DATA_POSITIONS, PACKET_POSITIONS

CRC12_POLY = 0x80F
CRC16_POLY = 0x1021


def crc_bits(bits, poly, width, init):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    register = init
    for bit in bits:
        feedback = ((register & top) != 0) ^ (bit & 1)
        register = (register << 1) & mask
        if feedback:
            register ^= poly
    return register


def crc12(bits):
    return crc_bits(bits, CRC12_POLY, 12, 0)


def crc16(bits):
    return crc_bits(bits, CRC16_POLY, 16, 0xFFFF)


def int_to_bits(value, width):
    return [(value >> (width - 1 - n)) & 1 for n in range(width)]


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return value


# HEADER
def header_info(seq, frag_start, modulation, spare=0):
    return (seq & 0xF) << 8 | (frag_start & 0x1F) << 3 | (modulation & 3) << 1 | (spare & 1)


def header_bits(seq, frag_start, modulation):
    info = int_to_bits(header_info(seq, frag_start, modulation), 12)
    return info + int_to_bits(crc12(info), 12)


def check_header(bits):
    """Return (ok, seq, frag_start, modulation) for 24 received header bits."""
    info = bits_to_int(bits[:12])
    check = bits_to_int(bits[12:24])
    seq = info >> 8
    frag_start = (info >> 3) & 0x1F
    modulation = (info >> 1) & 3
    ok = crc12(bits[:12]) == check and modulation != 3
    return ok, seq, frag_start, modulation


# PACKET
def packet_bits(data_bits):
    data = [int(bit) & 1 for bit in data_bits]
    if len(data) != DATA_POSITIONS:
        raise ValueError("a packet carries %d data bits" % DATA_POSITIONS)
    return data + int_to_bits(crc16(data), 16)


def check_packet(bits):
    if len(bits) != PACKET_POSITIONS:
        return False
    return crc16(bits[:DATA_POSITIONS]) == bits_to_int(bits[DATA_POSITIONS:])


def packet_bytes(bits):
    return bytes(bits_to_int(bits[8 * n:8 * n + 8]) for n in range(len(bits) // 8))
