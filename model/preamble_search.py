import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mbrx.params import PREAMBLE, preamble_symbols  # noqa: E402
from mbrx.sidelobes import worst_sidelobe  # noqa: E402

BITS = 32
POPCOUNT = np.array([bin(value).count("1") for value in range(256)], dtype=np.int16)
CHUNK = 20000


# BRANCH AND BOUND
def passing(codes, shift, half_limit, squared_limit):
    """Codes whose sidelobes at one shift stay within both limits (bit set means -1)."""
    if shift > 0:
        valid = (1 << (BITS - shift)) - 1
        differ = (codes ^ (codes >> np.uint32(shift))) & np.uint32(valid)
    else:
        valid = 0xFFFFFFFF & ~((1 << -shift) - 1)
        differ = (codes ^ (codes << np.uint32(-shift))) & np.uint32(valid)
    terms = np.array([bin((valid >> (8 * k)) & 0xFF).count("1") for k in range(4)], dtype=np.int16)
    segments = terms - 2 * POPCOUNT[differ.view(np.uint8).reshape(-1, 4)]
    s0, s1, s2, s3 = (segments[:, k] for k in range(4))
    bin0 = np.abs(s0 + s1 + s2 + s3)
    bin2 = np.abs(s0 - s1 + s2 - s3)
    real = np.abs(s0 - s2)
    imag = np.abs(s1 - s3)
    half = np.maximum(2 * np.maximum(bin0, bin2), 2 * np.maximum(real, imag) + np.minimum(real, imag))
    squared = np.maximum(np.maximum(bin0 * bin0, bin2 * bin2), real * real + imag * imag)
    return (half <= half_limit) & (squared <= squared_limit)


def grow(codes, level):
    # fix symbols level-1 (front) and 32-level (back)
    front = np.uint32(1 << (level - 1))
    back = np.uint32(1 << (BITS - level))
    grown = np.repeat(codes, 4)
    grown |= np.tile(np.array([0, front, back, front | back], dtype=np.uint32), codes.size)
    return grown


def prune_outer(codes, level, half_limit, squared_limit):
    shift = BITS - level
    for signed in (shift, -shift):
        codes = codes[passing(codes, signed, half_limit, squared_limit)]
    return codes


def exhaustive(half_limit, squared_limit):
    """Every sequence whose worst sidelobe is within the limits, with symbols 0 and 31 at +1.

    Negating a sequence, or multiplying it by (-1)^n, leaves every sidelobe
    magnitude unchanged, so fixing the two end symbols loses nothing.
    """
    codes = np.array([0], dtype=np.uint32)
    for level in range(2, 13):
        codes = prune_outer(grow(codes, level), level, half_limit, squared_limit)

    found = []
    for first in range(0, codes.size, CHUNK):
        chunk = codes[first:first + CHUNK]
        for level in range(13, 16):
            chunk = prune_outer(grow(chunk, level), level, half_limit, squared_limit)
        chunk = grow(chunk, 16)
        for shift in range(16, 0, -1):
            for signed in (shift, -shift):
                chunk = chunk[passing(chunk, signed, half_limit, squared_limit)]
        found.extend(int(code) for code in chunk)
    return found


# SECONDARY FIGURES
def variants(code):
    signs = np.array(preamble_symbols(code))
    alternate = signs * (-1) ** np.arange(BITS)
    codes = set()
    for candidate in (signs, signs[::-1], alternate, alternate[::-1]):
        codes.add(sum(1 << n for n in range(BITS) if candidate[n] < 0))
    return sorted(codes)


def offset_sidelobe(code):
    """Worst sidelobe over shifts and bins with the carrier at each bin centre, against that bin's peak."""
    signs = np.array(preamble_symbols(code), dtype=float)
    index = np.arange(BITS)
    weights = np.array([[(-1j) ** (b * k) for k in range(4)] for b in range(4)])
    worst = 0.0
    for centre in (0, 1, 2, -1):
        rotation = np.exp(2j * np.pi * centre / 32.0 * index)
        peak = None
        largest = 0.0
        for shift in range(-(BITS - 1), BITS):
            received = np.zeros(BITS, dtype=complex)
            low = max(0, -shift)
            high = min(BITS, BITS - shift)
            received[low:high] = (signs * rotation)[low + shift:high + shift]
            bins = weights @ (signs * received).reshape(4, 8).sum(axis=1)
            magnitude = np.maximum(np.abs(bins.real), np.abs(bins.imag)) + np.minimum(
                np.abs(bins.real), np.abs(bins.imag)) / 2
            if shift == 0:
                peak = magnitude[centre % 4]
            else:
                largest = max(largest, magnitude.max())
        worst = max(worst, largest / peak * BITS)
    return worst


def describe(code):
    figures = worst_sidelobe(code)
    balance = sum(preamble_symbols(code))
    return ("0x%08X  %.1f/32 (max+min/2)  %.2f/32 (exact)  %.2f/32 at bin-centre offsets  sum %+d"
            % (code, figures["approx"], figures["exact"], offset_sidelobe(code), balance))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exact", action="store_true",
                        help="also show that no sequence has an exact worst sidelobe below sqrt(41)")
    options = parser.parse_args()

    print("in use    " + describe(PREAMBLE))
    print("places    " + " ".join("%+d/bin%d" % place for place in worst_sidelobe(PREAMBLE)["places"]))

    # max+min/2 never falls below the exact magnitude, so one pass bounds both
    begin = time.time()
    found = exhaustive(half_limit=14, squared_limit=42)
    seconds = time.time() - begin
    best_half = min(2 * worst_sidelobe(code)["approx"] for code in found)
    print("searched  all 2^32 sequences in %.0f s" % seconds)
    print("bound     %.1f/32 (max+min/2) is the lowest any sequence reaches" % (best_half / 2))
    lowest = min(worst_sidelobe(code)["exact_squared"] for code in found)
    classes = [code for code in found if worst_sidelobe(code)["exact_squared"] == lowest]
    print("classes   %d reach it with sqrt(%d)/32 exact" % (len(classes), lowest))

    ranked = sorted({variant for code in classes for variant in variants(code)},
                    key=lambda code: (round(offset_sidelobe(code), 6), abs(sum(preamble_symbols(code))), code))
    for code in ranked[:4]:
        print("candidate " + describe(code))

    if options.exact:
        begin = time.time()
        lower = exhaustive(half_limit=64, squared_limit=lowest - 1)
        print("exact     %d sequences below sqrt(%d)/32 (%.0f s)" % (len(lower), lowest, time.time() - begin))


if __name__ == "__main__":
    main()
