import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mbrx import cases, checks, formats  # noqa: E402
from mbrx.params import CHANNELS  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

README_HEAD = """\
Test cases
==========

Every file in this folder is made by ``model/gen_cases.py`` from fixed seeds
(``python3 model/gen_cases.py``). Nothing here is edited by hand. The cases are
defined in ``model/mbrx/cases.py``, and the generator is run again after any
change to the model.

Files
-----

Each case NAME has these files:

- ``NAME.smp``: one line per sample in stream order, five hex digits. Bit 16 is
  smp_sync, bits 15:8 are I and bits 7:0 are Q (two's complement). The last
  line has bit 19 set and carries no sample.
- ``NAME.reg``: register writes to make before the first sample, one per line,
  address and value in hex.
- ``NAME.pkt``: one line per packet that the design must deliver, in no
  particular order: channel (2 hex digits), sequence (1 hex digit) and the 32
  packet bytes (30 data bytes, then the 2 CRC bytes). Position 8i+j is bit 7-j
  of byte i.
- ``NAME.txt``: the trails, their parameters, what the bench must do besides
  playing the samples, and the model's prediction of onsets and floors.
- ``corr.eval``: the correlator's evaluation records (corr only).
- ``NAME.chk``: state words that the bench reads with the sample clock
  stopped (restart and positions). Each line is one hex word: the stream
  line after which the clock stops (20 bits), the state word address
  (8 bits), the 16-bit slice (4 bits), the value and the mask of the bits
  checked (16 bits each). In restart a pause falls 16 lines after the word
  that completes the evaluation concerned, so the core has that word and not
  the channel's next sample. Slice 15 marks a step of an end watch, one
  pause after each of a channel's samples around its trail's last symbol:
  once the trail has ended, its per-packet SNR must follow from the sums
  read at the step before, and a value of 1 marks the step by which it must
  have ended. The pauses of positions are given under "Symbol checks".

Line 0 of a stream is channel 0. The expected packets do not depend on where
the stream starts. The model's onsets and floors in ``NAME.txt`` and the records
of ``corr.eval`` count each channel's samples k from line 0, with channel c
beginning its words at the samples with (k + c) mod 4 = 0. They hold exactly
when line 0 is the first sample that the core processes after reset and its
initialisation pass, as in the correlator unit test, which drives the slot bus
from line 0.

Trails are built from raised-cosine pulses with rolloff 0.5 at 4 samples per
symbol, truncated to +-4 symbols (33 taps), with a carrier offset, a timing
offset, an exponentially decaying amplitude and complex Gaussian noise, then
rounded and clipped to 8 bits. SNR is the squared peak amplitude over the
complex noise power, and the noise is 2 LSB per component unless a case says
otherwise.

All cases except corr write FLOOR_SHIFT = 3 before the first sample. The floor
then falls from full scale to the noise within about 50 evaluations (200
samples per channel), and 256 noise-only samples precede the first trail. The
short case is the exception, as described under "Short case".

Cases
-----

"""

README_TAIL = """
Short case
----------

The bench plays the short case wherever a run needs whole packets after a
reset, a march or a clock change, or a packet frame on the port for a reset or
BIST entry to hit. Its trails are 8PSK from fragment start 0, which completes
a packet in 144 symbols, the shortest trail that can. They start after 32
noise samples per channel, while the floor is still falling from full scale,
so that the case is about 40% shorter than restart.

Whether such a trail opens on its main peak depends on how far the floor has
fallen, and the bench plays the case from reset as well as after silence, with
the word boundaries of each channel at any of the four sample phases. The
generator therefore runs the onset rules and the demodulator on every trail
from the reset floor and from a floor of 0, each with 0 to 3 zero samples
ahead of the case. It stops with an error unless the trail opens once on its
main peak, passes its header, decides every position of its packet and ends.
The model puts every trail in its payload from sample 290 and ends them at
about sample 630, and the bench waits for those points (``SHORT_PAYLOAD_LINE``
and ``SHORT_END_LINE``).

Symbol checks
-------------

In the positions case the first trails of channels 5 (QPSK), 9 (8PSK) and 10
(BPSK) are compared with the model at every symbol, from the opening that
passes its header to the symbol that ends the trail. The model runs the
demodulator bit for bit from the initial state that the estimator writes.
The generator stops with an error when an earlier opening is abandoned less
than four samples before its header end, or when an evaluation up to four
samples after the final opening's header end could still restart it, since
the design's latencies could then order the two events either way.

A loop-state word shows a symbol from the sample that gave its strobe until
the channel's next strobe. Each window is shortened by 4 lines at both ends,
and the pauses are the fewest lines that fall into every window of the three
channels, so one pause usually serves all of them. At a pause a channel is
read only when one of its own windows holds the pause, and only in the
slices whose loop fields differ from its last read. The interpolator history
moves with every sample and is read only at a trail's first pause, which
reads all 12 slices. The window of the ending symbol is cut short at the
next evaluation that flags, because a candidate may then be stored in the
idle word, and at that pause the per-packet result (address 32 + c, bits
23:0) is read as well. The summary at the end of ``positions.txt`` gives each
trail's samples, symbols, header, end and result.

Soft values do not reach the ports. They are a function of the symbol's I
and Q alone, which the bench compares at every symbol, and the model forms
them by the rule of the plan. The bench holds them only through the
packets, whose bits are the signs of the soft sums. The generator asserts
that the checked trail's soft values decide the sent bit on every position
that no other fragment of the packet carries, and ``positions.txt`` lists the
positions where they do not, each of them covered by the second fragment. A
soft value of the right sign and the wrong size is therefore not seen.

Correlator records
------------------

``corr.eval`` holds one line per evaluation in stream order, with hex fields
separated by spaces: channel, flag, phase, bin, peak, mag0 to mag3, re0 to re3
and im0 to im3. The 14-bit values are written as 16-bit two's complement. The
unit test drives THR_K = 0x30, THR_MIN = 0x40, FRAC_SHIFT = 2,
FLOOR_SHIFT = 2 and trail_open = 0.

The design clears the history macros after reset, but the file does not rely
on it: a unit test may start from any memory contents. The file therefore
starts every channel at its 33rd complete word, the one holding samples k0 + 128
to k0 + 131 with k0 = (-c) mod 4. A partial word before k0 may raise an
evaluation in the design, and it is never compared. Every channel is zero for
its first 324 samples, so the windows from the 32nd complete word on are zero
for at least 49 evaluations. That brings any 20-bit floor to exactly 0 with
FLOOR_SHIFT = 2 (46 evaluations at most), and the zero windows give all-zero
records whatever the floor. The first window with data then meets the same
floor in the design and in the model.

The records do not depend on LANES. A record is a function of the channel's 32
newest words in preamble order and of its floor. The sums are exact integers
(bins within +-4096, sums of magnitudes within 8192), so the order of addition
is free, and the lane count and the circle size only decide where each word is
stored. One corr case serves LANES = 16, 20 and 24.
"""


def generate(case, folder):
    samples = case.scene.samples()
    prediction = cases.predict(case, samples)
    cases.check_expected(case)
    cases.check_probes(case, prediction)
    base = os.path.join(folder, case.name)
    formats.write_smp(base + ".smp", samples)
    formats.write_reg(base + ".reg", case.registers)
    if case.name == "corr":
        formats.write_eval(base + ".eval", cases.comparable_records(prediction))
    else:
        formats.write_pkt(base + ".pkt", case.packets)
    description = cases.describe(case, prediction)
    state_checks = []
    if case.check_starts:
        state_checks = checks.state_checks(prediction, case.check_starts) + checks.end_watches(case.end_watches,
                                                                                                 case.length)
    if case.symbol_channels:
        trails = cases.symbol_trails(case, prediction, samples)
        for _, trail, run, _ in trails:
            cases.check_soft_bits(case, trail, run)
        symbol_checks, pauses = checks.symbol_checks([(channel, run, windows) for channel, _, run, windows in trails])
        state_checks += symbol_checks
        description += "\n".join(cases.describe_symbols(trails, len(pauses))) + "\n"
    if state_checks:
        formats.write_chk(base + ".chk", sorted(state_checks))
    with open(base + ".txt", "w") as handle:
        handle.write(description)
    return prediction


def readme(built):
    header = ("Case", "Samples per channel", "Stream lines", "Packets", "Register writes", "Before first trail")
    rows = []
    for case in built:
        writes = cases.register_text(case.registers)
        rows.append((case.name, str(case.length), str(CHANNELS * case.length),
                     str(len(case.packets)) if case.name != "corr" else "-", writes, str(case.settle)))
    widths = [max(len(row[n]) for row in rows + [header]) for n in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    summaries = ["- %s: %s" % (case.name, case.summary) for case in built]
    return README_HEAD + "\n".join(summaries) + "\n\n" + "\n".join(lines) + "\n" + README_TAIL


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    built = []
    for build in cases.BUILDERS:
        if options.names and build.__name__ not in options.names:
            continue
        case = build()
        generate(case, options.out)
        built.append(case)
        print("%-10s %5d samples per channel, %3d packets" % (case.name, case.length, len(case.packets)))
    if not options.names:
        with open(os.path.join(options.out, "README.rst"), "w") as handle:
            handle.write(readme(built))


if __name__ == "__main__":
    main()
