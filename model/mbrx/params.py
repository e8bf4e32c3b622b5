CHANNELS = 32
SAMPLES_PER_SYMBOL = 4
WINDOW_WORDS = 32
SEGMENT_WORDS = 8

PREAMBLE = 0x487785C9   # bit n is symbol n, 1 means -1
GUARD = 0b10            # g0 = +1, g1 = -1
HEADER_SYMBOLS = 24
PACKET_POSITIONS = 256
DATA_POSITIONS = 240

BPSK = 0
QPSK = 1
PSK8 = 2
BITS_PER_SYMBOL = {BPSK: 1, QPSK: 2, PSK8: 3}
MODULATION_NAMES = {BPSK: "BPSK", QPSK: "QPSK", PSK8: "8PSK"}

# REGISTERS
REG_THR_K = 0x03
REG_THR_MIN = 0x04
REG_FRAC_SHIFT = 0x05
REG_FLOOR_SHIFT = 0x06
REGISTER_NAMES = {
    REG_THR_K: "THR_K",
    REG_THR_MIN: "THR_MIN",
    REG_FRAC_SHIFT: "FRAC_SHIFT",
    REG_FLOOR_SHIFT: "FLOOR_SHIFT",
}


def preamble_symbols(code=PREAMBLE):
    return [1 - 2 * ((code >> n) & 1) for n in range(WINDOW_WORDS)]


def guard_symbols():
    return [1 - 2 * ((GUARD >> n) & 1) for n in range(2)]
