import numpy as np

from .crc import packet_bytes
from .params import CHANNELS

TERMINATOR = 1 << 19
SYNC = 1 << 16


def stream_lines(samples):
    """Interleave (CHANNELS, L, 2) samples into stream words, channel 0 first."""
    samples = np.asarray(samples, dtype=np.int64)
    i_values = samples[:, :, 0].T.reshape(-1) & 0xFF
    q_values = samples[:, :, 1].T.reshape(-1) & 0xFF
    sync = np.zeros_like(i_values)
    sync[::CHANNELS] = SYNC
    return sync | (i_values << 8) | q_values


def write_smp(path, samples):
    words = stream_lines(samples)
    text = "\n".join("%05x" % word for word in words)
    with open(path, "w") as handle:
        handle.write(text + "\n%05x\n" % TERMINATOR)


def signed8(value):
    return value - 256 if value & 0x80 else value


def read_smp(path):
    """Stream lines as (sync, I, Q) up to the terminator."""
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            word = int(text, 16)
            if word & TERMINATOR:
                break
            lines.append((bool(word & SYNC), signed8((word >> 8) & 0xFF), signed8(word & 0xFF)))
    return lines


def write_pkt(path, packets):
    with open(path, "w") as handle:
        for channel, seq, bits in packets:
            handle.write("%02x %x %s\n" % (channel, seq, packet_bytes(bits).hex()))


def read_pkt(path):
    packets = []
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if len(fields) != 3:
                continue
            data = bytes.fromhex(fields[2])
            bits = [(byte >> (7 - j)) & 1 for byte in data for j in range(8)]
            packets.append((int(fields[0], 16), int(fields[1], 16), bits))
    return packets


def hex16(value):
    return "%04x" % (value & 0xFFFF)


def eval_line(record):
    fields = ["%02x" % record.channel, "%x" % int(record.flag), "%x" % record.phase, "%x" % record.bin,
              hex16(record.peak)]
    fields += [hex16(value) for value in record.mag]
    fields += [hex16(value) for value in record.bin_re]
    fields += [hex16(value) for value in record.bin_im]
    return " ".join(fields)


def write_eval(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write(eval_line(record) + "\n")


def write_reg(path, registers):
    with open(path, "w") as handle:
        for address, value in registers:
            handle.write("%02x %04x\n" % (address, value))


def write_chk(path, checks):
    with open(path, "w") as handle:
        for line, address, index, value, mask in checks:
            handle.write("%05x%02x%x%04x%04x\n" % (line, address, index, value, mask))
