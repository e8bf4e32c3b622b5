=======================
asmara-mbrx design plan
=======================

The design
==========

asmara-mbrx receives 32 time-multiplexed meteor-burst channels of 8-bit I/Q
from a down-converter. A correlator bank finds trail onsets against a
32-symbol preamble, a shared estimator sets each trail's carrier and timing
once, one time-shared demodulator tracks the trail, and a combiner adds soft
bits from successive trails until a packet is complete and its CRC passes.
Finished packets go to the host over a byte-wide port, which also carries
register access.

We build it as one flat level, ``asmara_mbrx``, in IHP SG13G2 with a 66-pad
ring, nine SRAM macros and about 42,000 standard cells at 120 MHz. The pads,
the boundary-scan cells and the core share one database, because the port
budgets run from the pads to the core registers and a design of this size
needs no partition for run time. What is seen at the pins and registers is
specified in the interface specification.

Data flow and rates
===================

The sample bus delivers one sample every 33.3 ns, so the core sees one sample
every 4 core cycles and each channel every 128 cycles. That is 937.5 ksps per
channel and, at four samples per symbol, one symbol of each channel every
512 cycles (4.27 us).

The core works in slots of exactly 4 cycles. A slot starts when the sample
FIFO holds a sample, slots follow back to back while samples wait, and the
units idle through a cycle with no slot. The FIFO ignores writes while it is
full. Each entry carries the sample side's drop count, so the drops before a
sample are counted when that sample is taken.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Unit
     - Job
     - Memories
     - Rate or budget
   * - ``sample_in``
     - Capture on ``clk_smp``, channel number counted from ``smp_sync``,
       8-entry Gray-pointer FIFO into ``clk_core``
     - flops
     - 1 sample per 4 cycles
   * - ``history``
     - Masked 16-bit sample writes, read bursts for the correlator
     - 4 x 256x64
     - 1 write per 4 cycles, 8 reads per 16 cycles
   * - ``correlator``
     - 16 lanes, 4 phases by 4 frequency bins, noise floor, onset flag
     - flops
     - 1 evaluation per 16 cycles on average, flag 11 edges after the
       first read
   * - ``estimator``
     - Frequency, phase, timing and amplitude from the candidate and the
       confirming evaluation
     - flops
     - a new evaluation every 12 cycles, state written within 80 cycles
   * - ``demod``
     - Interpolation, derotation, decision-directed loops, soft bits, SNR
     - 3 x 64x64
     - 1 sample per slot
   * - ``combiner``
     - Soft-bit accumulation, completeness and CRC, packet readout
     - 2 x 512x64
     - 1 symbol per 16 cycles on average, 1 per 4 cycles in bursts
   * - ``host_port``, ``regs``
     - Byte streams each way on ``clk_host``, frames and registers
     - flops
     - 40 Mbyte/s each way
   * - ``tap``, ``boundary_scan``, ``mbist``
     - IEEE 1149.1 TAP, boundary scan, march test of all nine macros
     - flops
     - TCK 10 MHz, march at 120 MHz

Host bandwidth
--------------

A packet frame is 36 bytes and the transmitter sends one every 39
``clk_host`` cycles (0.975 us), so a shower that completes a packet on all 32
channels at once drains in 31.2 us. The shortest trail that completes a
packet is 144 symbols long (32 preamble, 2 guard, 24 header and 86 payload
symbols in 8PSK), or 614 us. All 32 channels together can therefore produce
at most 52,000 packets per second, which is 1.9 Mbyte/s or under 5% of the
port.

Units and memories
==================

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Total area (mm2)
     - User and contents
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.48 x 118.78
     - 0.373
     - history, 32 words of 4 samples per channel
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 3
     - 784.48 x 64.36
     - 0.151
     - state memory, a 192-bit word per address
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34
     - 0.300
     - fragment buffers, one packet in progress per channel

The nine macros cover 0.824 mm2. Each macro sits behind a wrapper
(``sram_256x64``, ``sram_64x64``, ``sram_512x64``), whose output register is
placed next to the macro pins with no logic in front of it. A functional reset
only forces the macro enable low. The read data and the BIST stage of the
wrapper have no reset, and the BIST controller holds its command at "clear"
while it is off or in reset.

History and correlator
======================

History layout
--------------

A history word is one symbol period of one channel, four consecutive samples
in 64 bits. Sample phase ``p`` occupies bits ``[16p+15:16p]``, with I in the
upper byte. With ``M = LANES/4`` macros, channel ``c`` owns a circle of
``M * ceil(32/M)`` words, and word ``w`` lies in macro ``w mod M`` at address
``c * ceil(32/M) + w div M``. Channel ``c`` starts its words at sample index
``k`` with ``(k + c) mod 4 = 0``, where ``k`` counts the channel's samples
processed since READY rose. A channel with ``c mod 4`` other than 0 stores
nothing before its first phase-0 sample, and a FIFO drop shifts the word
boundaries of that channel by one sample. Word completions are spread over
the frame, 12 to 28 cycles apart (three gaps of 12 and one of 28 in every 512
cycles), 16 on average.

Samples are written one at a time with the macro's bit mask. A write waits in
a 2-entry queue while a read burst runs, because a burst of at most 8 cycles
overlaps at most two later slots. The sample that completes a word is written
before that word's evaluation reads it. The init pass writes zeros to all 256
addresses, so a window word that was never written reads as zero, and every
whole word is evaluated from the channel's first word on.

Evaluation
----------

An evaluation reads the channel's 32 newest words in ``ceil(32/M)`` cycles,
one word from each macro per cycle, with a separate address for each macro.
For ``M = 4`` the four words of cycle ``t`` are preamble symbols ``4t`` to
``4t+3`` and lie in one segment of 8 symbols. Which macro holds which
preamble index follows the channel's write pointer, so we rotate the 2-bit
preamble and weight coefficients and never the data. For ``M`` above 4 a
cycle's words can straddle two segments, and each lane applies its own
segment weight.

The arithmetic below is bit-exact, and the reference model implements it in
the same order.

- The window is the channel's 32 newest words ``w = 0..31``, 0 the oldest.
  ``s[w][p] = (I, Q)`` is the 8-bit signed sample of phase ``p`` in word
  ``w``. The preamble symbol aligned with word ``w`` is ``pre[w] = +1`` when
  ``PREAMBLE[w] = 0`` and ``-1`` otherwise.
- Segment sums are ``S[p][k] = sum(w = 8k..8k+7) pre[w] * s[w][p]`` for
  ``k = 0..3``, complex.
- Bins are ``X[p][b] = sum(k) S[p][k] * (-j)^(b*k)`` for ``b = 0..3``.
  Multiplying by ``-j`` maps ``(re, im)`` to ``(im, -re)``. Components are
  14-bit signed and stay within +-4096.
- The magnitude is ``M[p][b] = max(|re|, |im|) + (min(|re|, |im|) >> 1)``,
  14 bits unsigned.
- ``B[p] = max(b) M[p][b]``, and ``bin[p]`` is the lowest ``b`` that
  reaches it.
- ``A[p] = sum(w) |I| + |Q|`` over ``s[w][p]``, 14 bits unsigned.
- The floor ``F`` of each channel is 20 bits unsigned with 6 fractional bits
  and resets to ``8191 << 6``. The threshold is
  ``T = max(min(((F >> 6) * K) >> 4, 16383), THR_MIN)``, computed from
  ``F`` as it was before this evaluation, with ``K`` the THR_K register.
- Phase ``p`` flags when ``B[p] > T`` and ``B[p] > (A[p] >> FRAC_SHIFT)``.
- ``eval_flag`` is set when any phase flags. The winning phase is the
  flagging phase with the largest ``B``, or the phase with the largest ``B``
  when none flags, the lowest index winning a tie in both cases.
- Only a channel with no open trail updates its floor, with
  ``x = min(max(p) B[p], T)`` and
  ``F = F + (((x << 6) - F) >>> FLOOR_SHIFT)``, the difference signed and the
  shift arithmetic. A channel whose trail is open keeps its floor.

THR_MIN keeps the floor from locking at zero after silence. With ``F = 0``
and ``x = THR_MIN`` the update adds ``(THR_MIN << 6) >>> FLOOR_SHIFT``, which
is at least one LSB for every shift up to 7 when THR_MIN is at least 2.

The largest value of ``B`` is 6144. With the reset values of ``K`` (3.0) and
FLOOR_SHIFT (6) the floor falls by at most 1/64 per evaluation, so a channel
cannot flag for at least its first 88 evaluations (375 us) after reset,
until ``(F >> 6) * K / 16`` drops below 6144.

Preamble sidelobes
------------------

The preamble is ``0x487785C9``. We searched all 2^32 sequences
exhaustively (``model/preamble_search.py``) for the lowest worst sidelobe over
all window shifts and all four bins. No 32-symbol sequence goes below 7/32 of
the main peak with the correlator's magnitude (max + min/2), or below
sqrt(41)/32 = 6.40/32 with the exact one, and ``0x487785C9`` reaches both
bounds. The first preamble, ``0x90A8E997``, reached 8/32 (sqrt(53)/32).
The bound of 4/32 in every bin that the plan first asked for cannot be met
by any sequence of this length.

The fraction test (``A >> FRAC_SHIFT``) rejects the sidelobes of a full
window and has no effect near the floor, but it cannot reject every partly
filled window. For a noise-free trail on I with no carrier offset, whose
newest ``32 - d`` words hold the first preamble symbols, ``A`` is ``32 - d``
times the sample amplitude. Shifts below 16 that the table leaves out stay
under 1/4.

.. list-table::
   :header-rows: 1

   * - Symbols before the full preamble (``d``)
     - ``B`` (main peak 32)
     - ``B / A``
     - Passes 1/4
   * - 3
     - 7
     - 0.241
     - no
   * - 8
     - 7
     - 0.292
     - yes
   * - 10, 12, 14
     - 6
     - 0.273 to 0.333
     - yes
   * - 16 and more
     - 6 or less
     - up to 1.0
     - some

In the model these partial windows flag on trails about 26 dB above the noise
and stronger. Such a trail opens on a sidelobe and the restart rule replaces
it with the main peak, often several times per trail, so TRAILS_RESTARTED
counts during normal reception of strong trails.

Onset latency
-------------

The onset flag must come at most 12 edges after the first read of an
evaluation (edge 0). For ``M = 4``:

.. list-table::
   :header-rows: 1

   * - Edges
     - Step
   * - 0 to 7
     - addresses presented to the four macros, one read each per edge
   * - 1 to 8
     - read data registered in the wrappers
   * - 2 to 9
     - lane products summed per phase and accumulated into 16 bins and four
       ``A`` sums
   * - 10
     - magnitudes
   * - 11
     - threshold and fraction compare, winning phase, ``eval_valid``
   * - 12
     - spare

With 5 or 6 macros the burst is 7 or 6 cycles, and ``eval_valid`` comes at
edge 10 or 9. The 256-bit read bus converges on one adder tree inside this
bound, so that logic cannot be spread out, and the floorplan places it at the
middle of the correlator band.

The configuration is sampled where each value is used: THR_K one cycle before
the first read, THR_MIN at edge 8, FRAC_SHIFT at the flag edge and
FLOOR_SHIFT when the floor is written, two cycles after ``eval_valid``.
``trail_open[c]`` is sampled in the cycle before ``eval_valid``, which is the
state before the estimator sees the evaluation. An evaluation of the word
that holds the sample ending the channel's trail may take the trail as open
or as closed, in its floor update and in its onset decision.

Crowded completions
-------------------

In normal operation word completions are at least 12 cycles apart and no
evaluation is deferred. After FIFO drops two completions can come closer. A
burst starts in the slot of the sample that completes the word, at least
three slots after the previous burst's slot. A request that cannot start
waits in the one entry and starts first at the next slot allowed, and a
request of that slot then takes the entry. A request that finds the waiting
entry full gets no evaluation and no floor update.

Candidates, onset and restart
=============================

A flag is only a candidate, because the timing main lobe spans two
evaluations. Each channel is idle, holds a candidate, or has an open trail
(``trail_open[c] = 1``). At each evaluation of channel ``c``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Evaluation
     - Action
   * - idle
     - ``eval_flag``
     - store the record as the candidate in the channel's idle loop-state
       word (address ``c``), go to candidate
   * - candidate
     - ``eval_flag`` and ``eval_peak`` above the candidate's peak
     - replace the candidate
   * - candidate
     - no flag, or a peak not above the candidate's
     - open the trail on the stored candidate, set ``trail_open[c]``, count
       TRAILS_OPENED
   * - open, ``header_done[c] = 0``
     - ``eval_flag`` and ``eval_peak`` above the peak that opened the trail
     - abandon the trail, count TRAILS_RESTARTED, store the record as the
       candidate
   * - open
     - any other
     - ignore

The candidate takes 109 bits of the idle word, with the magnitudes of the
winning phase and its two neighbours for the timing fraction. Phase 3 of one
evaluation and phase 0 of the next are neighbours, so a phase-0 winner that
replaces a candidate which won on phase 3 uses that candidate's peak as its
left neighbour, and every other phase-0 winner, one stored by a restart
included, takes a fraction of 0. A trail opens at the evaluation after its
peak, so the demodulator starts on the second guard symbol.

Estimator
=========

The candidate stores ``X[b]`` and ``cross = (1+j) X[b+1] + (1-j) X[b-1]``,
from which the two halves of the preamble are ``2 X[b] + cross`` and
``2 X[b] - cross``. When the trail is confirmed, one CORDIC takes the angles
of both halves, and the estimator sets:

- the frequency to ``b * 8192 + delta / 4`` in units of 2^-18 cycle per
  symbol, with ``delta`` the difference of the half angles and bins 2 and 3
  taken as +2 and -1,
- the phase at the second guard symbol to the mean of the half angles plus
  ``b * (118 + fraction) / 128`` cycle plus ``35 * delta / 32``, which
  carries it from the preamble centre over 118 samples and the timing
  fraction at the bin frequency and over 70 samples at the residual,
- the timing to ``(p + 2) * 512 + 8 * fraction``, from a parabolic fraction
  to 1/64 sample,
- the amplitude to a quarter of the peak,
- the interpolator history to phases 1 to 3 of the confirming word.

The arithmetic is exact, so that the bench can hold a new trail's loop state
to the model bit for bit:

- The half vectors are formed in 17 bits. A vector with a negative ``x`` is
  first turned by half a cycle, both components negated in ones' complement.
  Five vectoring micro-rotations then follow, with arctangents of 8192, 4836,
  2555, 1297 and 651 in 2^-16 cycle and each step's shift applied to the
  component before it is updated. A step with ``y >= 0`` turns the vector
  clockwise and adds its arctangent, and one with ``y < 0`` turns it the
  other way and subtracts it.
- ``delta`` is the 16-bit difference of the second angle and the first, and
  the mean is the first angle plus ``delta`` shifted right by one. The
  residual terms of the phase are ``delta + delta/16 + delta/32``, each
  shifted arithmetically.
- The fraction in 1/64 sample is ``32 (R - L) / (2C - L - R)`` for the
  magnitudes of the phases before (L), at (C) and after (R) the winner. A long
  division of ``|R - L|`` by ``2C - L - R`` gives six quotient bits, which are
  rounded once to five. It is 0 without a valid left neighbour or with
  ``R = L``, and +-32 when the denominator is not positive or ``|R - L|``
  reaches it. After a candidate on phase 3, R is the
  confirming evaluation's phase 0.
- The bin term of the phase is 0, 60416 and 55296 (2^-16 cycle) for bins 0,
  1 and 2, and 5120 for bin 3, plus the fraction shifted left by 3, 3 and 4
  bits (negated for bin 3).

The estimator accepts a new evaluation every 12 cycles, the shortest gap
between evaluations. The initial state must be written within 80 cycles of
the confirming ``eval_valid``. The flag comes at most 27 cycles after the
slot of the sample that completed the word, including a wait behind another
channel's burst, and the demodulator reads the channel's state at its next
slot, 128 cycles after that sample, so the bound leaves 128 - 27 - 80 = 21
cycles. The RTL writes the state 17 to 22 cycles after ``eval_valid``. The
estimator has the first claim on the free state-memory cycles and never
writes a channel whose state is in flight in the demodulator.

Demodulator
===========

State memory schedule
---------------------

The three 64x64 macros form one 192-bit word per address. Address ``c``
holds the loop state of channel ``c`` (or its candidate while idle), and
address ``32 + c`` its per-packet result. The loop state takes 191 bits. The
layouts are given in the interface specification, section "State words".

.. list-table::
   :header-rows: 1

   * - Slot cycle
     - Access
   * - 0
     - demodulator reads the loop state of ``slot_channel``
   * - 1 and 3
     - shared, in this order of priority: estimator initial-state writes,
       candidate reads and writes, per-packet result writes and reads, host
       reads through STATE_SELECT
   * - 2
     - demodulator writes back a state read in an earlier slot

Host reads have the lowest priority and can wait.

Pipeline
--------

The demodulator takes one sample per slot and advances only on slot cycles.
Up to four channel states are in flight. Cycle ``n`` of slot ``S`` is written
``S.n``.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - S.0
     - read request (a sample whose channel is still in flight is skipped)
   * - S.3
     - decode the state, Farrow coefficients, sine and cosine table
   * - S+1.0 to S+1.1
     - parabolic Farrow interpolation
   * - S+1.2 to S+2.2
     - derotation
   * - S+2.3
     - decisions, Mueller-Muller error from sign decisions, soft values
   * - S+3.0
     - phase error, projection, normalisation, CRC-12 of the header
   * - S+3.1
     - loop updates and trail end
   * - S+3.2
     - write-back and outputs

Mueller-Muller timing needs no mid-symbol sample. The second guard symbol is
decided as -1.

Trail end and outputs
---------------------

The demodulator decodes the 24-symbol header and ends the trail when any of
these occurs:

- the amplitude stays below END_LEVEL (in LSB) for 7 symbols in a row,
- lock is lost: a counter rises by one when the phase error exceeds about
  half the decision half-width and falls by one otherwise, and lock is lost
  when it reaches 7,
- the header check fails,
- a symbol reaches position 255.

During the header, lost lock or low amplitude only make the header fail at
its end. Every trail that reaches its header end emits ``hdr_valid``, and a
failed header also emits ``end_valid`` in the same cycle. An abandoned trail
emits no ``end_valid``.

The SNR of a trail is ``20 log10(signal sum / error sum) - 5 dB`` in 0.25 dB
units, from the sums before the last symbol, and is 0 after a failed header.
It is formed exactly as ``24 log2(S / E) - 20``, held to 0 to 255 and 0 for
``S = 0``. Each log2 is in 1/16: 16 times the position of the highest set bit
(0 for inputs 0 and 1) plus a table of the next four bits, which gives 0, 1,
3, 4, 5 and so on up to 15 for the values 0 to 14, and 15 for 15. The
difference of the two logarithms, d, is scaled as ``d + (d >> 1)``.
The recommended next rate is 8PSK from RATE_SNR2, else QPSK from RATE_SNR1,
else BPSK. A soft value is the component divided by 8 and saturated to +15
and -16. For 8PSK the symbol is turned by 22.5 degrees, and ``b0`` comes from
Im, ``b1`` from Re and ``b2`` from ``|Re| - |Im|``.

Arithmetic
----------

The demodulator's arithmetic is exact, so that the bench can hold every
loop-state field and soft value to the model bit for bit, symbol by symbol,
from the initial state that the estimator writes. That state has mode 1,
position 0, ``x[n-3]``, ``x[n-2]`` and ``x[n-1]`` set to phases 1, 2 and 3
of the confirming word, the timing, amplitude, frequency and phase of
section "Estimator", and zero in every other field. The field names below are
those of the loop state in the interface specification, section "State
words".

Values are two's complement integers. On a signed value ``>>`` is an
arithmetic shift, which rounds towards minus infinity, ``clamp(v, lo, hi)``
saturates, and ``|v|`` is the magnitude. Every intermediate result is wide
enough for its full range, so nothing wraps except where a formula says so.

Samples and strobes
~~~~~~~~~~~~~~~~~~~

The demodulator takes a sample of channel ``c`` when ``trail_open[c]`` is set
and the channel's word has a mode other than 0. It skips the sample, which
then changes nothing, when a sample of the same channel was taken in one of
the three slots before, which happens only when FIFO drops break the channel
sequence. The updated word and the outputs of a sample are kept only when
``trail_open[c]`` is still set three slots later. A taken sample ``d`` (I and
Q, 8 bits each) is handled in this order:

#. The sample is a strobe when ``timing < 512``. The symbol then lies between
   ``x[n-2]`` and ``x[n-1]``, at the fraction ``mu = timing[8:4]`` in 1/32
   sample.
#. The history moves on: ``x[n-3] = x[n-2]``, ``x[n-2] = x[n-1]`` and
   ``x[n-1] = d``.
#. Without a strobe, ``timing = timing - 512`` and no other field changes.
#. On a strobe, the symbol is interpolated from the old history and ``d``,
   derotated and decided, and every field is updated as below from its value
   before the sample. The timing update includes the move of the history.

Interpolation
~~~~~~~~~~~~~

Each component is interpolated alone. With ``a``, ``b`` and ``c`` the old
``x[n-3]``, ``x[n-2]`` and ``x[n-1]``:

- ``k2 = a - b - c + d`` and ``k1 = 3c - a - b - d`` are twice the parabola's
  curvature and slope (11 bits).
- ``p = (k2 * mu + (k1 << 5)) >> 3`` (14 bits, 1/8 LSB).
- ``y = clamp((p * mu + (b << 8)) >> 7, -512, 511)`` (10 bits, half LSB),
  written ``yI`` and ``yQ`` for the two components.

Both shifts drop their low bits without rounding.

Derotation
~~~~~~~~~~

The table angle is the phase rounded to 2^-8 cycle,
``t = (phase[15:8] + phase[7]) mod 256``. In mode 2 with 8PSK it is turned by
22.5 degrees, ``t = (t - 16) mod 256``, so that the decision lines lie on the
axes and the diagonals. The table gives ``cos = round(255 cos(2 pi t / 256))``
and ``sin = round(255 sin(2 pi t / 256))`` (9 bits). It holds a quarter wave
of 65 values, ``round(255 sin(pi i / 128))``, folded by ``t[7:6]``, and none
of its values lies within 0.01 of a rounding tie. The symbol is

- ``I = clamp((yI * cos + yQ * sin + 128) >> 8, -512, 511)``,
- ``Q = clamp((yQ * cos - yI * sin + 128) >> 8, -512, 511)``,

both 10 bits in half LSB, rounded half up.

Decisions and errors
~~~~~~~~~~~~~~~~~~~~

The scheme is BPSK in mode 1 and the modulation field in mode 2, and a
scheme other than BPSK uses Q. The decisions are the signs ``sI = I < 0`` and ``sQ = Q < 0``,
except that ``sI = 1`` for the second guard symbol (mode 1, position 0). With
``mI = |I|``, ``mQ = |Q|``, ``w = mQ > mI``, ``L = max(mI, mQ)`` and
``s = min(mI, mQ)``, the 8PSK octant follows from ``sI``, ``sQ`` and ``w``.
The stored decision is ``{uses Q, sQ, 1, sI}``, and ``sQ`` is stored for BPSK
as well. ``D(v, n)`` is ``-v`` for ``n = 1`` and ``v`` otherwise.

The Mueller-Muller timing error uses the previous symbol ``(last_i,
last_q)`` and decision ``{uQ', sQ', uI', sI'}``. It is 0 when ``uI' = 0``,
which is the case for the second guard symbol, and otherwise

``et = D(I, sI') + (uQ' ? D(Q, sQ') : 0) - D(last_i, sI) - (uses Q ? D(last_q, sQ) : 0)``.

The phase error ``ep``, the projection ``r`` on the decided point and the
lock limit ``g`` are 13 bits. ``ep`` and ``r`` are about ``A sin(e)`` and
``A cos(e)`` for a symbol of magnitude ``A`` and phase error ``e``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Scheme
     - ``ep``
     - ``r``
     - ``g``
   * - BPSK
     - ``D(Q, sI)``
     - ``D(I, sI)``
     - ``r``
   * - QPSK
     - ``f - (f >> 2)``, with ``f = mQ - mI`` when ``sI = sQ`` and
       ``mI - mQ`` otherwise
     - ``m - (m >> 2)``, with ``m = mI + mQ``
     - ``(m >> 2) + (m >> 4)``
   * - 8PSK
     - ``D(f, sI ^ sQ ^ w)``, with
       ``f = s - (s >> 4) - (L >> 2) - (L >> 3) - (L >> 7)``
     - ``L - (L >> 4) + (s >> 2) + (s >> 3)``
     - ``(L >> 3) + (L >> 4)``

Both loop errors are divided by the amplitude rounded down to a power of
two. With ``k = max(0, h - 2)``, where ``h`` is the index of the highest set
bit of ``amplitude`` (``k = 0`` for an amplitude below 8), the 12-bit
errors are
``te = clamp(et << (9 - k), -2048, 2047)`` and
``pe = clamp(ep << (9 - k), -2048, 2047)``.

Loop updates
~~~~~~~~~~~~

Every update uses the fields as they were before the symbol. ``frequency``
and ``timing_rate`` are signed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value after the symbol
   * - phase
     - ``(phase + (frequency >> 2) + (pe >> 1) + (pe >> 2)) mod 2^16``
   * - frequency
     - ``clamp(frequency + (pe >> 4), -32768, 32767)``
   * - timing rate
     - ``clamp(timing_rate + (te >> 7), -2048, 2047)``
   * - timing
     - ``clamp(timing + 1536 + (timing_rate >> 4) + (te >> 3), 0, 4095)``,
       a symbol of 2048 less the sample that the history moved
   * - amplitude
     - ``clamp(amplitude + ((4 r - amplitude) >> 4), 0, 4095)``
   * - previous symbol and decision
     - ``I``, ``Q`` and the stored decision
   * - lock counter
     - 7 stays 7. Otherwise it rises by one when ``ep > g`` or ``ep < -g``,
       and else falls by one down to 0.
   * - low-amplitude count
     - 7 stays 7. Otherwise it rises by one when
       ``amplitude >> 3 < END_LEVEL``, and else returns to 0.

Header and payload
~~~~~~~~~~~~~~~~~~

In mode 1 the position rises by one. Every header symbol after the guard
shifts its bit ``h = (I < 0)`` in at the bottom of the 32-bit quality field,
``quality = ((quality << 1) | h) mod 2^32``. At position 24 the 24 bits
``{quality[22:0], h}``, first received in bit 23, are checked as the
interface specification gives the header. The header is good when the check
matches, the modulation is not 3 and neither counter has reached 7 after
this symbol.
A good header sets mode 2, the modulation, ``position = 8 * fragment start``
and ``quality = 0``. A failed header sets mode 0 and keeps the other updates,
so the word shows position 25 and all 24 header bits.

In mode 2 a symbol carries ``n`` positions (1, 2 and 3 for BPSK, QPSK and
8PSK) from its old position on, and ``position = position + n`` (9 bits, at
most 258). The signal sum (quality 31:16) adds ``|r| >> 1`` and the error sum
(quality 15:0) adds ``|ep| >> 1``, each held at 65535. The trail ends with
mode 0 when, after this symbol, the lock counter is 7 (cause 1), else the
low-amplitude count is 7 (cause 0), else ``position + n >= 256`` (cause 3).

Soft values and results
~~~~~~~~~~~~~~~~~~~~~~~

Every strobe in mode 2, the symbol that ends the trail included, gives ``n``
soft values ``clamp(v >> 3, -16, 15)`` (5 bits, positive for bit 0). ``b0``
goes to the lowest position.

.. list-table::
   :header-rows: 1

   * - Scheme
     - ``v`` of ``b0``
     - ``v`` of ``b1``
     - ``v`` of ``b2``
   * - BPSK
     - ``I``
     -
     -
   * - QPSK
     - ``I``
     - ``Q``
     -
   * - 8PSK
     - ``Q``
     - ``I``
     - ``mI - mQ``

``hdr_valid`` comes with the symbol at header position 24 and carries the
header fields even when it fails. ``end_valid`` carries the SNR and rate from
the sums before the ending symbol, or 0 and BPSK after a failed header. The
per-packet result holds ``position + n`` (25 after a failed header), the
modulation field, a header pass bit that is 1 when the trail ended in mode 2,
the cause (2 for a failed header), the rate and the SNR. One result waits for a free state-memory
cycle, and a second trail end in that time is not recorded.

Combiner
========

Channel ``c`` keeps its packet in macro ``c div 16`` at addresses
``(c mod 16) * 32 + position div 8``. Byte ``position mod 8`` of a word
(byte 0 in bits 7:0) is ``{received, soft_sum[6:0]}``, and the soft sum
saturates at -64 and 63. The rules apply in this order:

- A passing header while the channel is pending leaves the buffer and the
  sequence number unchanged. Every symbol of that trail is discarded and
  counted in SOFT_DISCARDS, even if the host takes the packet meanwhile.
- A passing header on a channel that is not pending, with a sequence number
  that differs from the stored one or with none stored, clears the channel's
  32 words, counts BUFFER_CLEARS and stores the sequence number. The trail's
  soft bits are then accumulated.
- A passing header with the stored sequence number accumulates.
- After a failed header the trail's soft bits are discarded without being
  counted.
- Soft bits at positions 256 and above are dropped one by one, so a symbol
  that straddles position 255 keeps its lower bits.
- At the end of a trail that was combining, the combiner reads the 32 words.
  When every position has been received and the CRC of the hard decisions
  passes, the channel becomes pending and the packet is queued
  (PACKETS_QUEUED). When the packet is complete but the CRC fails, CRC_FAILS
  counts and the buffer is kept. An incomplete buffer is kept.
- When the host port has sent the whole packet frame, the 32 words and the
  pending bit are cleared. The stored sequence number stays, so a later trail
  with the same number combines into the cleared buffer without a
  BUFFER_CLEARS.

A header passes when its check is correct and lock held through it. Trails
with a failed header, discarded trails and trails without a header run no
check, count no CRC_FAILS and store no SNR or rate. The frame carries the SNR
and next rate of the trail whose end completed the packet.

Events for one channel in the same cycle are taken as header, then symbol,
then trail end. Trail-end checks run one at a time, lowest channel first,
while the symbol pipeline is idle. Queued packets wait in a 32-entry channel
FIFO and are sent in the order they were queued. The clear on a new sequence
number is lazy: the first update of each word starts from zero, and words
left untouched are zeroed before the check, which is the same at the ports as
an immediate clear.

Host port and registers
=======================

The host port runs on ``clk_host`` and reaches the core over fixed-phase
timed paths. No reset acts on the host domain alone. ``rst_n`` and MBIST
reset both sides of the port with the core.

At a core edge that is also a ``clk_host`` rising edge the host side takes
the core's values from before that edge, while a simulation that derives
``clk_host`` from ``clk`` would show it the new ones. The core's done flag
and packet write pointer therefore never change at such an edge, and neither
does the release of the BIST hold, which the host domain's reset synchroniser
takes as a timed path. The divider marks the cycle before such an edge
(``host_edge_next``), and the flag, the pointer or the release waits one core
cycle. The data that the flag and the pointer announce (the read result and
the packet entries) stays still from before they change until the host side
has taken it. Assertions in the RTL check these rules at every such edge in
the testbench runs.

A FLOOR read takes ``floor_value`` three cycles after ``floor_sel``
changes, because the correlator registers the value one cycle after
``floor_sel`` and may hold it for one more cycle.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk_core``
     - pad ``clk``
     - 8.333 ns, 40 ns in shift
     - func, shift, mbist
   * - ``clk_smp``
     - pad ``smp_clk``, asynchronous
     - 33.333 ns
     - func, mbist
   * - ``clk_tck``
     - pad ``jtag_tck``, asynchronous
     - 100 ns
     - func, shift, mbist
   * - ``clk_host``
     - ``clk_core`` / 3, on the output of ``u_core/u_clocks/u_host_clk_buf``
     - 25 ns
     - func, mbist
   * - ``clk_host_fwd``
     - output port ``host_clk``
     - 25 ns
     - func, mbist

A modulo-3 counter on ``clk_core`` drives a flop that is high for one core
cycle in three, and a kit buffer after it carries ``clk_host``. Its rising
edge follows a ``clk_core`` rising edge by a fixed delay, so paths between
the two domains are timed and not synchronised. A path from ``clk_core`` into
``clk_host`` at the same edge must cover that delay for hold, and the router
repairs the few that fall short. The EXTEST select of ``host_clk`` is a clock
mux cell, because the pin carries a clock.

The tree clocks the divider flop about 0.8 ns ahead of the core registers, so
that the host registers sit nearer the core registers and fewer core-to-host
paths need hold delay. The divider flop is also a port register, which
sign-off holds within 1.2 ns of the mean arrival in shift mode. The tree
builder realises the advance loosely, so after the tree the flow puts buffers
in front of the flop's clock pin until its advance is at most 1.05 ns at the
slow corner. Those buffers can only lower the advance, so the builder is given
the 0.8 ns that a shallow trunk realises (see "Placement and clock tree").

Samples cross from ``clk_smp`` through the FIFO, with a 2-flop synchroniser
(``sync_2ff``) on each Gray pointer bit. The BIST select and start levels
cross from ``clk_tck`` into ``clk_core`` through ``sync_2ff``, and the BIST
status crosses back in the TAP.

Clock gating
------------

Registers that load on a shared enable are clocked as a bank through
``clock_gate``, the one wrapper around the kit's latch-based gate with a test
enable (``sg13g2_slgcp_1``). The gate's latch is open while the clock is low,
so the enable only has to settle before the gate's rising edge. Release 1.2
has 321 gates in front of 5,133 of the 7,920 flops: 317 on ``clk_core``, 3
on ``clk_host`` and 1 on ``clk_smp``.

A bank is gated when it is at least 4 flops wide and its enable is low for
more than a quarter of the workload. The width comes from the gate's cost
against what it saves, in the kit's typical Liberty:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Clock pin (fF)
     - Clock energy per cycle, output still (fJ)
   * - ``sg13g2_sdfrbpq_1``, scan flop
     - 63.5
     - 2.9
     - 21
   * - ``sg13g2_slgcp_1``, gate
     - 30.8
     - 5.0
     - 14
   * - ``sg13g2_mux2_1``, the enable mux that gating removes
     - 18.1
     - 
     - 

With the tree's charge of the pin at 1.2 V, a flop costs about 25 fJ a cycle
on its clock and the gate about 21 fJ. A bank of ``N`` flops whose enable is
high a share ``d`` of the cycles saves ``(1 - d) x N x 25`` fJ and pays 21
fJ, so it gains from ``N (1 - d)`` of about 1. The leaf buffers behind the
gate stop as well, which we leave out as margin. Two removed muxes already
pay for the gate's area. We take 4 flops, so that a bank gains up to a duty
of 3/4 and also pays for a buffer of its own in the tree.

The enable of every bank was measured on the workload run before the choice
(``scripts/enable_duty.py``, which counts gated against free clock edges of
each gate over the workload window). The flop-weighted duty is 0.11. The
largest banks:

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Flops
     - Duty
   * - noise floor of each channel (``corr_floor``)
     - 32
     - 640
     - 0.001
   * - correlator accumulators
     - 4
     - 504
     - 0.499
   * - estimator peak of each channel
     - 32
     - 448
     - 0.000
   * - combiner SNR and rate of each channel
     - 32
     - 320
     - 0.000
   * - demodulator stages 1 and 2
     - 2
     - 469
     - 0.250
   * - history write position of each channel
     - 32
     - 256
     - 0.008
   * - demodulator stage 3 state
     - 1
     - 191
     - 0.332
   * - combiner first word, sequence and queue entries
     - 96
     - 480
     - 0.000
   * - event counters
     - 9
     - 144
     - 0.000

The rotator's products load in every cycle of the workload (duty 1.000),
so they keep their enable. Other banks stay on the free clock for a reason of
their own:

- The host transmit registers and the packet read pointer take
  ``host_tx_ready`` from its pad in the same cycle, and the port budget ends
  at a register.
- The host response fields load on an enable from the core side. In
  simulation a gate's latch takes that enable one host edge later than a
  register does, while the cells take it at the same edge, so the bench and
  the layout would disagree.
- The FIFO words are one array with a write index. Gated word by word they
  read as a memory with eight write clocks, which the sign-off reading of the
  RTL cannot map to flops.
- Enables that end a long path stay as enables: the combiner's last word
  (after the word adder), the port grants of the fragment memories, the
  estimator's fraction result and the demodulator's result word.
- The ``clk_tck`` domain is not gated. The kit's gate serves rising-edge
  flops, the boundary-scan update bank loads on the falling edge, and the
  domain draws almost nothing at 10 MHz. Synchronisers, the divider and the
  SRAM output registers stay free as well.

``scan_en`` alone drives every test enable, so every chain shifts with the
gates held open and capture sees the functional clocking. ``test_mode`` does
not open them, because the clocks run of the testbench writes registers in
test mode with ``scan_en`` low and expects functional behaviour.

A gate in front of asynchronously reset flops also opens while the reset is
low (``!rst_n || load``). The cells reset without a clock. In simulation a
reset that is low from time zero has no falling edge, and the flops would be
reset only at a clock edge that a closed gate withholds.

The tree is built through the gates, and the placer puts each gate beside
its bank by connectivity. After the tree the gates sit about 0.4 ns ahead of
the registers (mean 1.53 ns against 1.91 ns at the slow corner), which leaves
the enable check at least 1.05 ns of slack in run layout 7. The SRAM and
divider advances are kept. Synthesis maps no logic to a gate cell, because
both kit gates are barred from mapping and repair, and it keeps the
instances that the wrapper places.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Scope
   * - ``rst_n``
     - ``clk_core``, ``clk_smp`` and ``clk_host`` domains, the BIST
       controller and the clock divider, asserted asynchronously in all of
       them and released through a ``reset_sync`` in each clock domain
   * - ``jtag_trst_n``
     - the TAP alone (``clk_tck`` domain)
   * - BIST selection
     - all three functional domains held in reset, except the BIST
       controller and the SRAM wrappers, for as long as MBIST stays in the
       instruction register

Each reset's minimum length and what it does at the pins and registers are
specified in the interface specification, section "Resets". Assertion needs
no clock edge in any domain. ``rst_n`` does not reset the TAP.

Four synchronisers release the resets. ``u_reset_bist`` takes ``rst_n``
alone and resets the BIST controller and the clock divider. ``u_reset_core``,
``u_reset_smp`` and ``u_reset_host`` take ``rst_n`` together with the BIST
hold, which is ignored in test mode. The hold resets to 1 and clears 8 cycles
after the BIST controller leaves reset, so that ``clk_host`` runs while the
host domain's reset is still asserted. Without it, a simulation from a random
start never resets the host port, because the divider is itself held in
reset and the host reset has no edge (random-start runs from seeds 6, 7 and 8).

.. list-table::
   :header-rows: 1

   * - Domain
     - Released after ``rst_n`` rises
     - Released after the BIST hold ends
   * - BIST controller and clock divider
     - 2nd ``clk`` edge
     - not held
   * - core
     - 12th ``clk`` edge
     - 2 core cycles
   * - sample
     - about 17.6 core cycles
     - about 7.6 core cycles
   * - host
     - about 15 core cycles
     - 5 core cycles

Because assertion is common and asynchronous, both FIFO pointers are zero
before either side leaves reset. The core always leaves reset first. Until
the sample domain follows, the FIFO is empty and no slot starts, and until
the host domain follows, the host port accepts nothing. A TAP reset while
MBIST is selected ends BIST through the exit sequence, and the functional
domains then go through the init pass.

In simulation the testbench drives ``rst_n`` and ``jtag_trst_n`` high before
pulling them low, because an asynchronous reset that is low from time zero
has no falling edge and is never applied.

Init pass
---------

After each release of the core reset (power-up, ``rst_n`` or BIST exit) the
units clear their memories in parallel:

- the state memory writes all 64 addresses to zero (loop state idle, result
  words empty) in 64 cycles,
- the combiner writes all 512 addresses of both fragment macros to zero in
  513 cycles,
- the history writes zeros to all 256 addresses in 256 cycles.

``units_ready`` is the AND of the state-memory and combiner done flags, so it
rises 513 cycles after the core reset is released, and STATUS.READY follows
it. Until then samples are taken from the FIFO and discarded, neither
processed nor counted as dropped. Register access works during the pass.

Modes
-----

- ``func``: all clocks as above.
- ``shift``: ``test_mode`` = 1, ``scan_en`` = 1, ``clk_core`` at 40 ns. All
  scanned flops are clocked by ``clk_core``, the ``clk_smp`` and ``clk_host``
  domains through ``clock_mux`` cells. The reset synchronisers pass the
  ``rst_n`` pad straight through, so the tester controls reset.
- ``mbist``: functional clocks, MBIST selected, the core held in reset
  except the BIST controller and the SRAM wrappers.

The ``clk_tck`` domain (TAP, boundary scan, BIST control) is not scanned and
keeps ``jtag_tck`` in all modes. Every other flop on a functional clock is
swapped for its scan twin, except the first stage of each synchroniser,
which gives 7,763 scan flops. The flow stitches them by position into the 8
chains after the first placement.

Shift-mode timing
-----------------

The shift-mode constraints time shift and capture together:

- ``test_mode`` is set to 1 by case analysis and ``scan_en`` is left free, so
  both the scan input and the functional input of every scan flop are
  checked for setup and hold.
- Only ``clk_core`` (40 ns) and ``clk_tck`` (100 ns) are defined.
  ``clk_smp`` and ``clk_host`` do not exist in this mode, so there is no
  exception between the muxed domains.
- The tester inputs (``scan_en``, ``rst_n``, the sample bus and clock pins,
  and the host inputs) and the tester outputs (the host outputs and
  ``host_clk``) are timed against ``clk_core`` with the budgets of the
  interface specification. ``rst_n`` is therefore timed as a data input,
  because the synchronisers are bypassed.
- The only exceptions are on TCK: the BIST select and start crossings into
  ``clk_core`` are bounded to 8.333 ns, the crossings into the TAP and the
  EXTEST paths to the tester outputs to 50 ns, and ``jtag_trst_n`` to 50 ns.
  Hold is not checked on these paths.

Memory BIST
===========

BIST is selected from the TAP and runs March C- over all addresses of the
nine macros in parallel, at 120 MHz. While it is selected the functional
domains are held in reset and both memory enables of each macro are low.
``A_BIST_EN`` comes from a ``clk_core`` register with idle cycles on each
side of each change, as the SRAM datasheet requires. The wrappers' local register
stages are equal from reset on, so synthesis joins them into one stage that
reaches all nine macros within the cycle (slack in the mbist mode in the run
records). Each wrapper still compares its own read data and keeps its own fail
flags. Leaving BIST stops the march, drops ``A_BIST_EN``, releases the functional
reset and starts the init pass, because the macros then hold march patterns.
The sequence, its cycle counts and the status bits are in the interface
specification.

Floorplan
=========

Die and core size
-----------------

The die is square and takes the larger of the pad-limited and the
core-limited size. Each side of the die costs 340 um outside the core: 70 um
of seal-ring offset, the 70 um bond pad, the 180 um pad and 20 um for the
core ring.

The pad ring is set by the east edge, which holds 22 pads (18 signals and 4
supplies) 80 um wide with at least 5 um between them. With two corners and
their offsets the pad-limited die is
22 x 80 + 23 x 5 + 2 x (70 + 70 + 180) = 2515 um.

We count utilisation as macro and cell area over the core area outside the
keep-out, which is a square of a fifth of the core side, 4% of the core. Only
the area at placement counts, before the clock tree, the repair behind it and
the ECO rounds, so that is where area is recovered.

Release 1.1 sized the core on the first synthesis: 792,813 um2 of cells and
824,595 um2 of macros, with a fifth added for scan and setup repair, gave
sqrt((1.2 x 792,813 + 824,595) / (0.52 x 0.96)) = 1886 um of core and a die of
2567 um. Clock gating in release 1.2 took the enable muxes out, and the placed
design then filled 49.8% of that core.

Release 1.3 first took out the registers that synthesis had kept only because
it was told to keep every register: 45 bits that are constant from any state,
51 that are constant or unread, and 257 that equal another bit from reset on
(the synthesis register report). The eight Gray pointer bits of the sample
FIFO stay, since each is the source of a crossing. The placed cells fell from
877,589 to 847,944 um2 (layout 12 against layout 7), so the macros and cells
cover 1,672,539 um2. The table gives the die that the rule yields with the
core snapped to the site and row grid (0.48 x 3.78 um) and the keep-out
rounded out to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Core (um)
     - Keep-out (um)
     - Usable area (um2)
     - Release 1.2 area
     - Release 1.3 area
   * - 2515
     - 1834.56 x 1833.30
     - 367.20 x 370.44
     - 3,227,273
     - 52.74%
     - 51.83%
   * - 2526
     - 1845.60 x 1844.64
     - 369.60 x 370.44
     - 3,267,553
     - 52.09%
     - 51.19%
   * - 2528
     - 1847.52 x 1844.64
     - 369.60 x 370.44
     - 3,271,095
     - 52.04%
     - 51.13%
   * - 2529
     - 1848.48 x 1848.42
     - 370.08 x 370.44
     - 3,279,675
     - 51.90%
     - 51.00%
   * - 2567
     - 1886.40 x 1886.22
     - 377.28 x 378.00
     - 3,415,554
     - 49.84%
     - 48.97%

On release 1.2's area (1,702,184 um2 with the macros in layout 7) the
first die at or under 52% would have been 2529 um.
On release 1.3's area the pad ring's 2515 um already holds the design at
51.83%, so the pad ring sets the die and the core is no longer the limit. The
die is the setting ``DIE_SIZE`` = 2515, and the sign-off configuration holds
it with a goal of at most 2515 x 2515 um2 of die area. The locked outline goal
of 6,589,500 um2 is a ceiling that the smaller die meets, not the die itself.

The floorplan check takes the usable area from the rows and the keep-out box
of the placed DEF. On a core-limited die it holds the placed utilisation
between 51% and 53%, and on a pad-limited die at 52% or under. Release 1.2's
placement fails it at 49.83%.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Lower-left corner (um)
   * - Die
     - 2515 x 2515
     - (0, 0)
   * - Core
     - 1834.56 x 1833.30
     - (340.32, 340.20)
   * - Keep-out
     - 367.20 x 370.44
     - (1807.68, 1803.06)

The west edge holds 20 pads, the east 22, the south 15 and the north 9, each
spread evenly along its row.

The keep-out holds no cell, fill, stripe or signal wire, with obstructions on
every metal layer. It is reserved for the next revision's process monitor and
fuse bank.

Macro placement
---------------

The floorplan follows the data from west to east. The IHP macros have all
their pins on the bottom edge, and their Metal4 supply bars run across the
short side. All macros therefore keep the pin edge horizontal, R0 above a
logic band and MX below it, so that the bars run north-south under the
Metal5 stripes. Macros stand in horizontal strips, in pairs that face a
shared band, with channels of at least 40 um to each other, and 10 um or more to the core
edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
     - Faces
   * - history 0, 1
     - (350.40, 400.68), (1334.88, 400.68)
     - MX
     - correlator band
   * - history 2, 3
     - (350.40, 771.12), (1334.88, 771.12)
     - R0
     - correlator band
   * - state 0, 1
     - (350.40, 933.66), (1334.88, 933.66)
     - MX
     - demodulator band
   * - state 2
     - (350.40, 1198.26)
     - R0
     - demodulator band
   * - fragment 0
     - (1350.72, 1198.26)
     - MX
     - combiner band
   * - fragment 1
     - (1350.72, 1568.70)
     - R0
     - combiner band

- South: a 60 um band under the first history row holds clock, reset, TAP,
  boundary-scan control and the BIST controller near their pads.
- The correlator band between the history rows is 252 um high. The two
  columns of history and state macros stand 10 um from the west core edge
  with a 200 um gap between them, so a row is 2 x 784.48 + 200 = 1769 um
  wide. The sample path enters the band from the west pads, the adder tree
  sits at its middle, and the gap carries the correlator's outputs north to
  the estimator and the demodulator. With a 40 um gap the band's buses
  overflowed there and the router left 1,783 markers (run record layout 1).
- The demodulator band between the state macros is 200 um high. The
  estimator and demodulator fill it and the open area above state macro 2,
  which reaches the core's north edge 911 um higher (964 um in release 1.2).
- The combiner band between the fragment macros is 179 um high, which is
  what remains below the keep-out with a 43 um channel (224 um on the 2567 um
  die of release 1.2). The fragment macros stand 40 um from the east core
  edge. The host port sits at the east pads.

The correlator and demodulator band heights are settings of the floorplan,
rounded up to whole rows. With 5 or 6 history macros a third row would face a
second band.

SRAM timing
-----------

The figures in this section come from the macros' Liberty and abstract views
and are estimates. Each SRAM output is registered next to its pin, because
clock to output at the slow corner is 5.2 to 5.5 ns for the 256x64 and 64x64
macros and 6.45 to 6.75 ns for the 512x64. Each macro is clocked about
0.8 ns ahead of its registers. That leaves
8.333 + 0.8 - 6.75 - 0.15 - 0.25 = 1.98 ns for the wire to the register of a
512x64 macro and 3.23 ns for the others. The macros' input hold is 1.0 to
1.06 ns at the slow corner, and the early clock covers 0.8 ns of it. Hold
padding covers the rest where the wire does not. The BIST controller reaches
each macro through one register stage, shared by the nine wrappers since
release 1.3.

Routing layers
--------------

Signals are routed on Metal2 to Metal5, within the Metal1 to Metal5 that the
specification allows, and Metal1 is left to cell pins and rails. TopMetal1
and TopMetal2 carry only power. Metal5 stripes cross the macros' Metal4
supply bars and share the layer with the history read bus. Antenna ratios are
counted with the metal of the layers below, as the kit's cumulative rule
counts them, and the router repairs nets within 10% of the limit.

Placement and clock tree
------------------------

On the 2515 um die the cells fill about 35% of the core outside the macros
and the keep-out. Release 1.5 places them by wire length and holds the two
things that the congestion map of release 1.4 pointed at, the combiner's area
and the channels between the bands. The figures come from the run record
``runs/layout_14.rst``.

- Both passes of global placement go by wire length: the first, then the
  scan chains stitched by place, then a second pass from those places. With
  the timing-driven second pass of release 1.4 the same netlist and floorplan
  drew 4.92 against 4.63 million um of global-route wire, and the repair after
  placement meets setup without it.
- The target density stays 0.60. The history and correlator logic places
  about 311,000 um2 in the correlator band and the gap between the macro
  columns, which have 509,700 um2 of free rows, 0.61. A lower target spills
  the adder tree out of its band, and 0.65 drew more wire and more congestion.
- The combiner and the host port are held in the east area while global
  placement runs: from 40 um (a macro channel) west of the fragment macros to
  the core's east edge, from fragment macro 0 up to the keep-out, and north of
  the fragment macros up to the core's north edge west of the keep-out. The
  area has 365,850 um2 of free rows for about 189,000 um2 of cells, 0.52.
  Without it the combiner took the east half of the demodulator band in
  release 1.4 and pushed the demodulator north of state macro 2.
- Two channels are held at 30% density while global placement runs, half the
  target: the 44 um row channel between the north history row and the state
  row, which the correlator's outputs cross on their way north, and the
  corridor east of state macro 2, between the demodulator and the east area.
  Without the limit they held 78 and 63 of 360 congested regions, and with it
  none and 11 of 91.
- The regions and the channel densities guide global placement alone and are
  removed before legalisation, so that buffers and the tree go where their
  loads are.

The clock tree is built with a skew bound of 0.25 ns. At 0.15 ns the builder
padded the trunk with chains of buffers to balance the gated branches, which
took the mean register arrival at the slow corner to 2.36 ns and the tree to
36,925 um2 on one placement, against 2.13 ns and 28,911 um2 at 0.25 ns. Port
registers stay well inside sign-off's limit, 0.5 ns of the mean in func and
mbist. The divider's advance of 0.8 ns and the SRAM advance of 0.8 ns are
built as skew, and the divider's data loads keep their delay cell.

Repair aims at 0.4 ns of setup slack after the tree and on global routes and
at 0.45 ns, 5% of the period and a little more, in the ECO on extracted wires.
Hold is repaired to 0.05 ns over the 50 ps uncertainty, because the flow's
hold slack matched sign-off's to 1 ps in release 1.4 (+0.114 and +0.113 ns at
the fast corner). Hold repair pads one end at a time, so a delay cell that
several ends share can leave more delay than the worst of them needs. The ECO
therefore removes a delay cell from a path short of the setup aim when every
path through it keeps the hold margin and 0.03 ns without the cell's delay at
the fast corner. On the host inputs, whose hold in shift mode counts from the
tester's clock pin edge, that took the worst setup path from +0.26 to over
+0.45 ns.

Port timing budgets
====================

The budgets are set in the interface specification. Here we derive the
margin left inside the chip at the slow corner. We allow 0.4 ns for flop
setup and uncertainty and 0.35 ns for clock to output, and take the pad
delays from the kit's I/O library at 10 pF and 1 ns input transitions:

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Delay at the slow corner (ns)
   * - ``sg13g2_IOPadIn``, pad to core, falling (rising 0.2)
     - 1.1
   * - ``sg13g2_IOPadOut16mA``, 10 pF
     - 4.3
   * - ``sg13g2_IOPadTriOut4mA``, 10 pF, data and enable
     - 8.8 to 8.9
   * - ``sg13g2_IOPadTriOut16mA``, 10 pF, data and enable
     - 4.4

- Sample bus. Data arrive up to 15 ns after ``smp_clk`` at its pad and are
  captured at the next rising edge. That leaves 33.3 - 15 - 1.1 - 0.4 =
  16.8 ns plus the clock insertion delay. The minimum input delay is 0, so
  hold needs about the sample clock's insertion delay on each data input,
  which the router adds.
- Host inputs. The host answers on ``host_clk``, which leaves the chip
  through a 16 mA pad, and its data arrive up to 13.5 ns after that edge at
  the port. The internal ``clk_host`` edge comes 4.3 ns before ``host_clk``
  at the port, so 25 - 4.3 - 13.5 - 1.1 - 0.4 = 5.7 ns remain for the wire
  and the input flop. Hold has the same 4.3 ns in its favour.
- Host outputs. Data and ``host_clk`` leave through the same pad type at the
  same load, so the pad delays cancel, and 25 - 11 - 0.25 = 13.75 ns remain
  for clock to output and wire. Hold at the 0 ns minimum rests on the
  launching flop's clock to output, so the output flops are placed at their
  pads.
- JTAG inputs. TMS and TDI arrive up to 40 ns after TCK rises and are
  captured at the next rising edge, which leaves about 58 ns. Hold needs
  delay as on the sample bus.
- TDO. IEEE 1149.1 launches TDO on the falling edge, and the tester samples
  it at the next rising edge minus the 40 ns budget. That leaves
  100 - 50 - 40 - 0.25 = 9.75 ns for the TCK input pad (1.1 ns), the clock
  tree, clock to output and the pad. A 4 mA tri-state pad would take 8.8 ns
  at 10 pF and miss by 0.5 ns before any clock tree or wire, so TDO uses the
  16 mA tri-state pad, which takes 4.4 ns and leaves about 3.9 ns.

Power
=====

The static IR-drop limit is 2% per rail at 1.25 times the peak workload, a
meteor shower with trails open on all 32 channels. Drop is linear in current,
so the limit is 1.6% at the workload itself, 19.2 mV of 1.2 V on each of VDD
and VSS (24 mV at 1.25 times). The chip is one level, so the whole budget
belongs to it.

Current density must stay under 70% of the technology LEF's DC limit in every
segment and via at 1.25 times the workload, which is 56% of the limit at the
workload.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF DC limit (mA/um)
     - 70% at 1.25 x (mA/um)
     - 56% at the workload (mA/um)
   * - Metal1
     - 1.0
     - 0.70
     - 0.56
   * - Metal2 to Metal5
     - 2.0
     - 1.40
     - 1.12
   * - TopMetal1
     - 15
     - 10.5
     - 8.4
   * - TopMetal2
     - 16
     - 11.2
     - 8.96

The via layers are held to 70% of their LEF values in the same way.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Layers
     - Dimensions
   * - core ring, VSS inside and VDD outside
     - TopMetal1, TopMetal2
     - 5 um wide, 5 um apart, 3 um from the core
   * - stripes
     - TopMetal1, TopMetal2
     - 4 um wide at 60 um pitch
   * - stripes over the SRAMs
     - Metal5
     - 2 um wide at 10 um pitch
   * - standard-cell rails
     - Metal1
     - 0.44 um, on every row
   * - pad straps
     - TopMetal1 or TopMetal2
     - 30 um wide, one per core supply pad

The Metal5 pitch is below the height of both the periphery and the array band
of each macro, so the stripes cross the Metal4 bars of both in either
orientation. The kit's supply pads have no supply pin on the side that faces
the core, so each of the twelve core supply pads (six VDD and six VSS, at
least one pair on each edge) is joined to its ring by its own strap. A 30 um
strap carries about 250 mA at the workload within 56% of the TopMetal1
limit, so the six straps of a rail carry about 1.5 A. The VDD and VSS pads
nearest the keep-out on the north and east edges reach the core through the
ring around it, because no stripe enters the corner.

The straps take their layer from the pad buses and the ring. In the pads the
VSS bus lies on the core side of the VDD bus and runs on TopMetal1 through
every pad and filler, so VDD straps run on TopMetal2. A VSS strap crosses the
outer VDD ring on the top layer that this side of the ring does not use, and
steps down to its own ring through TopVia2 cuts. TopMetal2 wider than 5 um
needs 5 um of space beside a parallel run of over 50 um (rule TM2.bR), so the
two rings stand 5 um apart, and each strap keeps 5 um from the other rail's
stripes, which run on past the inner ring. The stripes are centred on the core
so that none runs within 15 um of the ring. The drop
and current figures of the routed design are in the results below.

The sign-off IR check feeds the grid at the middle of each of the twelve
straps. These points are typed coordinates in the sign-off configuration, so
they move with the die: ``scripts/supply_sources.py`` prints them from the
placed design, and in CI it fails when a point lies on no strap of its net and
layer. On the 2515 um die 11 of the 12 points of the 2567 um die missed their
straps.

Decoupling
----------

At the workload the core switches about 0.46 nF a cycle (77 to 80 mW at
1.2 V and 120 MHz). We add 1 nF of decap cells, about twice that, in the
free rows where the static drop of VDD is worst, solved from the six VDD feed
straps. The cells go in before detailed routing, which keeps Metal1 clear of
them, and again after each ECO round's repair. A ``sg13g2_decap_8`` gives
35.5 fF and a ``sg13g2_decap_4`` 17.9 fF, from the kit's typical transistor
models at 1.2 V and 1 MHz. The rest of the free rows take plain fill cells.

Size and LANES
==============

The specification plans about 32,000 standard cells. At LANES = 16 the
synthesized netlist has 51,941 cells (run signoff_1), 1.62 times the plan. We
keep the design as its function needs it, neither padded nor cut towards the
figure, and the core is sized on the measured cells (section "Die and core
size").

The estimate was made for the chip as a whole. ``make synth`` also
synthesizes the same RTL with every module kept, which gives the split below.
Kept boundaries stop some logic from merging, so that run has 52,286 cells,
about 350 more than the flat netlist, with the same 7,920 registers. It
counts the 66 pad cells and each macro as one cell. As no split of the
estimate by unit was written down, each unit's share is the 32,000 shared out
in the proportion of that run, so every unit is 1.63 times its share. The
last column gives what in the RTL makes the unit as large as it is.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 57

   * - Unit
     - Cells
     - Registers
     - Share of 32,000
     - What sets its size
   * - correlator
     - 17,420
     - 1,632
     - 10,660
     - The 32 noise floors of 20 bits are held in flops behind a 32-way read
       multiplexer (3,960 cells). Each of the four phases accumulates four
       bins of 14-bit real and imaginary parts, each with a three-input adder
       in every read cycle, and its ``|I| + |Q|`` sum (7,650 cells for the
       four). All 16 magnitudes are formed in the single cycle that the onset
       bound leaves for them, and are held in a 224-bit register for the
       compares of the flag stage. There is no multiplier: the preamble
       products are sign and swap, and ``floor x K`` is shift and add over
       eight cycles.
   * - history
     - 2,742
     - 783
     - 1,680
     - A write pointer of 8 bits for each channel (256 flops), the 64-bit
       output registers and BIST stages of the four macros, the write queue
       and a separate address for each macro.
   * - estimator
     - 7,540
     - 1,137
     - 4,610
     - The peak of each channel's candidate or open trail (32 x 14 bits) and
       four flags per channel are held in flops, so that each evaluation is
       decided when it arrives. The decision record, the estimate and the
       initial loop state are registered in turn and reach the state memory
       through a 192-bit multiplexer. The CORDIC (1,250 cells) and the timing
       fraction (601 cells) are iterative.
   * - demodulator
     - 8,524
     - 1,050
     - 5,220
     - The 191-bit loop state travels with its sample through three pipeline
       registers (573 flops), because up to four channel states are in
       flight. The three multiply units, two Farrow stages and the rotator,
       take 1,680 cells, and each is shared over the cycles of a slot.
   * - state memory
     - 1,168
     - 274
     - 710
     - The 64-bit output registers and BIST stages of the three macros
       (1,031 cells) and the access arbiter.
   * - combiner
     - 8,748
     - 2,030
     - 5,350
     - The bookkeeping of each channel is held in flops: mode, sequence
       number, first and last word touched, SNR and rate for the frame, and
       the check and clear requests, 31 bits a channel (992 flops), with the
       32-entry packet queue (160 flops). The read-modify-write pipeline on
       64-bit words forwards its last two results.
   * - registers
     - 2,017
     - 331
     - 1,230
     - Ten 16-bit saturating counters, the 32-bit sample count and its copy,
       the configuration and the read multiplexer over 72 addresses.
   * - host port
     - 1,186
     - 181
     - 730
     - The byte paths each way on ``clk_host``, their ``clk_core`` side and
       the four-entry packet byte buffer.
   * - sample input and slot timer
     - 1,075
     - 292
     - 660
     - The 8-entry FIFO of 25-bit entries (200 flops) with its Gray pointers
       and synchronisers.
   * - TAP, boundary scan, BIST controller and divider
     - 836
     - 210
     - 510
     - The 43-cell boundary-scan register, the TAP's 32-bit data register and
       the synchronisers of the BIST status.
   * - connections between units and pad cells
     - 1,030
     - 0
     - 630
     - 908 cells of glue logic and 122 at the chip level, 66 of them pads.
   * - total
     - 52,286
     - 7,920
     - 32,000
     -

Much of the difference comes from two things that the estimate did not count.
About 2,620 bits of per-channel state are held in flops, each with its own
write enable and most behind a 32-way read multiplexer: the floors, the
candidate peaks and channel flags, the combiner's bookkeeping and packet
queue, and the history write pointers. Whole words are registered where the
timing asks for it: the loop state in three pipeline stages, the output of
each of the nine macros and the correlator's magnitudes. Multipliers add
little, because the correlator needs none and the demodulator shares three
small ones.

The correlator lanes move the size most. LANES = 16, 20 and 24 take 4, 5 and
6 history macros with the same throughput. The first synthesis (run
placement_1) gave 51,745 cells at 16 lanes, and the onset detector (history
and correlator) was also synthesized alone at each setting:

.. list-table::
   :header-rows: 1

   * - LANES
     - History macros
     - Onset detector cells
     - Chip cells
   * - 16
     - 4
     - about 19,100
     - 51,745
   * - 20
     - 5
     - about 25,900
     - about 58,500
   * - 24
     - 6
     - about 27,300
     - about 59,900

The chip figures for 20 and 24 lanes add the onset detector's growth to the
first synthesis. Every setting lies above 32,000 cells, so we chose
LANES = 16, the nearest. At 20 or 24 lanes the 12-bit BIST status holds
failure bits for only four history macros, and the correlator's word-index
output, which the estimator does not use, is too narrow for circles of 35 and
36 words. Neither setting is built.

RTL freeze
==========

The RTL is frozen at the netlist of layout 3. At freeze the die is 2567 um
square and the core 1886.40 x 1886.22 um, the size at which the macros and the
cells after scan and setup repair fill 52% of the core outside the keep-out,
and the floorplan check measures 52.0% at placement. A later RTL change needs
a reason from a report, a review or a failing test.

Release 1.3 leaves the RTL as release 1.2 froze it. Synthesis now drops the
constant, unread and equal registers, and the die follows the specification's
rule again on the placed area, which the pad ring now sets at 2515 um (see
"Die and core size").

Results
=======

Release 1.2 figures, from its sign-off run on commit e917025 (run record signoff 8), with
release 1.1's (run record signoff 5) where they differ.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Figure
     - Target
     - Result
     - Run
   * - Standard cells
     - about 32,000 (an estimate, corrected in "Size and LANES")
     - 41,754 (1.1: 51,941)
     - synthesis, slow corner
   * - Die
     - core or pads
     - 2567 um, set by the core at RTL freeze
     - floorplan
   * - Utilisation
     - 52% at RTL freeze
     - 49.8% placed (1.1: 52.0%), floor 48.5%
     - floorplan check in CI, layout 7
   * - Scan
     - 8 chains
     - 7,763 flops in 8 chains
     - placement
   * - Onset latency
     - 12 edges
     - 11 edges at LANES = 16
     - correlator unit test against the model
   * - Setup and hold after routing
     - 0 ns or more in every mode and corner
     - setup +0.459 ns, hold +0.109 ns (1.1: +0.209 ns, +0.130 ns)
     - sign-off slack check on the final layout, extracted, slow, typical
       and fast corners
   * - Throughput
     - 29,970 ksps, no drop
     - 30,001 ksps, 0 dropped
     - testbench workload run
   * - Workload power
     - at most 63.6 mW, 20% below release 1.1
     - 54.77 mW (1.1: 79.54 mW)
     - sign-off power check, typical corner

The slack includes paths at the SRAM pins, whose timing is an estimate from
the macros' abstract views. On the final layout the static drop is 0.33% of
the supply against the 1.6% budget, and the worst supply segment carries
25.3% of its DC limit at 1.25 times the workload. These figures include
transitions that the bench's macro model adds in the read data's invalid
window, so they are high by a part of the 2 mW that release 1.1 rose from
release 1.0. The SRAM share of power rests on the macros' abstract views and
is an estimate. DRC and LVS pass, every density window included.

The demodulator was measured in its own unit testbench with its own trail
generator, 16 trails per point and a 3 dB fade:

.. list-table::
   :header-rows: 1

   * - Modulation
     - All 16 headers pass from
     - Bit errors
   * - BPSK
     - 6 dB
     - none from 10 dB
   * - QPSK
     - 8 dB
     - none from 16 dB
   * - 8PSK
     - 8 dB
     - 4 at 18 dB, none at 20 dB

The run table in ``runs/`` holds each figure as it is measured.
