=====================
asmara-mbrx interface
=====================

The chip has 48 signal pads and 18 supply pads in a 66-pad ring. Samples
enter on the west edge, the host port sits on the east edge with its clock
and ready signals on the north edge, and clock, reset, test and JTAG pins
are on the south edge.

Pads
====

Signal pads
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 6 20 8 35

   * - Port
     - Pads
     - Edge
     - Dir
     - Pad cell
     - Drive
     - Function
   * - ``smp_clk``
     - 1
     - west
     - in
     - ``sg13g2_IOPadIn``
     -
     - 30 MHz sample clock
   * - ``smp_sync``
     - 1
     - west
     - in
     - ``sg13g2_IOPadIn``
     -
     - marks the channel 0 sample
   * - ``smp_i[7:0]``
     - 8
     - west
     - in
     - ``sg13g2_IOPadIn``
     -
     - I sample, two's complement, scan inputs in test mode
   * - ``smp_q[7:0]``
     - 8
     - west
     - in
     - ``sg13g2_IOPadIn``
     -
     - Q sample, two's complement
   * - ``host_rx_data[7:0]``
     - 8
     - east
     - in
     - ``sg13g2_IOPadIn``
     -
     - byte from the host
   * - ``host_rx_valid``
     - 1
     - east
     - in
     - ``sg13g2_IOPadIn``
     -
     - host byte valid
   * - ``host_tx_data[7:0]``
     - 8
     - east
     - out
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - byte to the host, scan outputs in test mode
   * - ``host_tx_valid``
     - 1
     - east
     - out
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - chip byte valid
   * - ``host_clk``
     - 1
     - north
     - out
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - forwarded 40 MHz host clock
   * - ``host_rx_ready``
     - 1
     - north
     - out
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - chip takes a host byte
   * - ``host_tx_ready``
     - 1
     - north
     - in
     - ``sg13g2_IOPadIn``
     -
     - host takes a chip byte
   * - ``clk``
     - 1
     - south
     - in
     - ``sg13g2_IOPadIn``
     -
     - 120 MHz core clock
   * - ``rst_n``
     - 1
     - south
     - in
     - ``sg13g2_IOPadIn``
     -
     - functional reset, active low
   * - ``test_mode``
     - 1
     - south
     - in
     - ``sg13g2_IOPadIn``
     -
     - selects scan
   * - ``scan_en``
     - 1
     - south
     - in
     - ``sg13g2_IOPadIn``
     -
     - scan shift enable
   * - ``jtag_tck``
     - 1
     - south
     - in
     - ``sg13g2_IOPadIn``
     -
     - TCK
   * - ``jtag_tms``
     - 1
     - south
     - in
     - ``sg13g2_IOPadIn``
     -
     - TMS
   * - ``jtag_tdi``
     - 1
     - south
     - in
     - ``sg13g2_IOPadIn``
     -
     - TDI
   * - ``jtag_tdo``
     - 1
     - south
     - out
     - ``sg13g2_IOPadTriOut16mA``
     - 16 mA
     - TDO, driven only in Shift-IR and Shift-DR
   * - ``jtag_trst_n``
     - 1
     - south
     - in
     - ``sg13g2_IOPadIn``
     -
     - TAP reset, active low

Pad instances are named ``u_pad_<port>``, with the bit index appended for a
bus (``u_pad_smp_i_3``). The position of each pad along its edge is set by
the floorplan and given in the document "Pad list".

Supply pads
-----------

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Signals
     - Total
   * - west
     - 1
     - 1
     - 0
     - 0
     - 18
     - 20
   * - east
     - 1
     - 1
     - 1
     - 1
     - 18
     - 22
   * - north
     - 2
     - 2
     - 1
     - 1
     - 3
     - 9
   * - south
     - 2
     - 2
     - 1
     - 1
     - 9
     - 15

VDD and VSS (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) feed the 1.2 V core,
and IOVDD and IOVSS (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``) the pad
ring. The instances are ``u_pad_vdd_<edge><n>``, ``u_pad_vss_<edge><n>``,
``u_pad_iovdd_<edge>`` and ``u_pad_iovss_<edge>``.

Board conditions
================

The port timing below holds for the clocks, board loads and input transitions
given in the integration notes, sections "Clocks" and "Board loads".

Timing at the ports
===================

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Reference edge
     - Input delay (ns)
     - Output delay (ns)
   * - sample bus
     - ``smp_sync``, ``smp_i``, ``smp_q``
     - ``smp_clk`` rising, at the pad
     - 0 to 15
     -
   * - host in
     - ``host_rx_data``, ``host_rx_valid``, ``host_tx_ready``
     - ``host_clk`` rising, at the pad
     - 0 to 13.5
     -
   * - host out
     - ``host_tx_data``, ``host_tx_valid``, ``host_rx_ready``
     - ``host_clk`` rising, at the pad
     -
     - 0 to 11
   * - JTAG in
     - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck`` rising, at the pad
     - 0 to 40
     -
   * - JTAG out
     - ``jtag_tdo``
     - ``jtag_tck`` rising, at the pad
     -
     - 0 to 40
   * - tester in (shift)
     - ``scan_en``, ``rst_n``, ``smp_clk``, ``smp_sync``, ``smp_i``,
       ``smp_q``, ``host_rx_data``, ``host_rx_valid``, ``host_tx_ready``
     - ``clk`` rising, at the pad
     - 0 to 10
     -
   * - tester out (shift)
     - ``host_tx_data``, ``host_tx_valid``, ``host_rx_ready``, ``host_clk``
     - ``clk`` rising, at the pad
     -
     - 0 to 10

An input changes no earlier than its minimum and settles no later than its
maximum input delay after the reference edge. An output must be stable from
its maximum output delay before a reference edge until its minimum output
delay after it. The sample and host budgets apply in func and mbist modes,
the tester budgets in shift mode with ``clk`` at 40 ns, and the JTAG budgets
in all modes. In EXTEST ``host_clk`` is timed like ``jtag_tdo``.
``jtag_trst_n`` and ``test_mode`` are asynchronous, and so is ``rst_n``
outside shift mode.

Sample bus
==========

A sample (``smp_i``, ``smp_q``, ``smp_sync``) is taken at every rising edge
of ``smp_clk``. Channels come in order 0 to 31. ``smp_sync`` must be 1 with
the channel 0 sample of every frame, and a sample without it belongs to the
channel after the previous sample's, modulo 32. The first sample after reset
belongs to channel 0, with or without ``smp_sync``.

The chip processes samples only after its init pass (STATUS.READY = 1).
Samples before that are discarded and not counted. When the sample clock runs
faster than a quarter of ``clk``, the 8-entry FIFO overflows, and each
overflow drops one sample of one channel and counts it in DROPPED. Each
FIFO entry carries a 4-bit count of the samples dropped ahead of it, so
DROPPED is exact while fewer than 16 samples are dropped between two taken
ones, which holds up to about 17 times the nominal sample rate. When it
runs slower, slots idle and nothing is lost.

A sample enters the FIFO at the ``smp_clk`` edge after the one that takes
it. When the sample clock stops, the last sample taken waits for the next
edge, and it is processed then even if the init pass has ended in between.
After the FIFO has overflowed, the first two samples after a stop of the
sample clock (the one that waited and the next) can be dropped, and they are
counted in DROPPED. Samples that entered the FIFO before READY rose are
discarded.

Host port
=========

Transfers
---------

A byte moves on a rising edge of ``host_clk`` at which valid and ready are
both 1, in either direction. ``host_tx_valid`` holds with its byte until the
byte is taken. The first rising edge of ``host_clk`` at which
``host_rx_ready`` is 1 after a reset can already carry a byte.

``host_rx_ready`` is 0 while the host port or the core is in reset, and
from the edge after a command's last byte until the command is done, which
is when a write has been made or a read's response is queued. After the edge
that takes the byte before a command's last one, ``host_rx_ready`` is never 1
in two cycles in a row until that byte is taken.

When edge ``k`` takes the last byte of a read, the response's ``0x5B`` is
driven after edge ``k + 6`` and can be taken at edge ``k + 7``, provided no
frame is being sent. FLOOR and STATE_WORD reads can take longer.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Byte 0
     - Byte 1
     - Byte 2
     - Byte 3
     - Command
   * - ``0x57``
     - address
     - data[15:8]
     - data[7:0]
     - write register
   * - ``0x52``
     - address
     -
     -
     - read register

Any other first byte is discarded and counted in RX_ERRORS, and the next byte
is taken as a first byte. A command waits for its remaining bytes for as long
as the host takes. A write to an undefined or read-only address is ignored,
and a read of an undefined address returns 0.

Frames to the host
------------------

.. list-table::
   :header-rows: 1

   * - Byte
     - Read response
     - Packet frame
   * - 0
     - ``0x5B``
     - ``0x5A``
   * - 1
     - address
     - channel (0 to 31)
   * - 2
     - data[15:8]
     - sequence number in bits 7:4, next rate in bits 3:2, zero in bits 1:0
   * - 3
     - data[7:0]
     - SNR, 0.25 dB units
   * - 4 to 33
     -
     - data byte ``i`` = 0 to 29, position ``8i + j`` in bit ``7 - j``
   * - 34, 35
     -
     - positions 240 to 255 in the same bit order, the CRC-16 with its most
       significant byte first

The next rate is 0 for BPSK, 1 for QPSK and 2 for 8PSK. The SNR and next
rate are those of the trail whose end completed the packet.

Ordering
--------

- Frames are never interleaved. When a read response and a packet frame are
  both waiting at a frame boundary, the read response goes first.
- A read that arrives while a packet frame is being sent is answered after
  the last byte of that frame.
- Commands execute in arrival order. A second read is not taken until the
  first one's response is queued, so responses come in command order. A
  read taken before another read's response has been sent has its response
  queued once that response's last byte is driven, so a packet frame
  waiting then may go first.
- A read after a write to the same address returns the written value.
- Reading SAMPLES_HI copies the 32-bit sample count, and SAMPLES_LO returns
  the low half of the latest copy. Reading SAMPLES_LO without SAMPLES_HI
  returns the low half of the previous copy, or 0 when no copy has been made
  since reset.
- Where a host write and an internal update reach the same register in the
  same cycle, the write wins. The counters are read-only, so the only such
  case is a CONTROL clear in the same cycle as an increment, and the clear
  wins (the counter reads 0 afterwards).
- A read in the same cycle as an increment of the register read returns
  either the old or the new value, and the increment is kept.
- A configuration write reaches the units at one core clock edge. An
  evaluation in progress at that edge may use the old or the new value, so
  results that depend on it are compared from the next evaluation of each
  channel on.
- Packet frames go out in the order their packets were queued. Trail-end
  checks that wait together run lowest channel first, so their packets are
  queued in that order.
- PACKETS_SENT counts when the last byte of a packet frame is taken. The
  channel's buffer is cleared after that, and its pending bit drops once all
  32 words are clear, so PENDING can still show the channel for a short time.

Registers
=========

Registers are 16 bits wide. Unused bits read 0, and writes to read-only
registers are ignored. Counters are 16 bits and saturate, except the 32-bit
sample count, which wraps. CONTROL bit 0 clears all counters (SAMPLES and
0x12 to 0x1B) and the SAMPLES copy.

.. list-table::
   :header-rows: 1
   :widths: 9 17 11 11 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x4D42
     - chip identifier
   * - 0x01
     - VERSION
     - RO
     - 0x0001
     - design version
   * - 0x02
     - CONTROL
     - WO
     -
     - bit 0 = 1 clears all counters, reads 0
   * - 0x03
     - THR_K
     - RW [7:0]
     - 0x30
     - threshold multiplier ``K`` with 4 fractional bits
   * - 0x04
     - THR_MIN
     - RW [13:0]
     - 0x0040
     - minimum threshold, at least 2
   * - 0x05
     - FRAC_SHIFT
     - RW [2:0]
     - 2
     - fraction ``2^-n`` of ``A`` for the second flag test, 1 to 4
   * - 0x06
     - FLOOR_SHIFT
     - RW [2:0]
     - 6
     - floor averaging weight ``2^-n``, 1 to 7
   * - 0x07
     - END_LEVEL
     - RW [7:0]
     - 8
     - amplitude (LSB) below which a trail ends after 7 symbols in a row
   * - 0x08
     - RATE_SNR1
     - RW [7:0]
     - 40
     - SNR (0.25 dB) from which QPSK is recommended, 10 dB at reset
   * - 0x09
     - RATE_SNR2
     - RW [7:0]
     - 64
     - SNR (0.25 dB) from which 8PSK is recommended, 16 dB at reset
   * - 0x0A
     - STATE_SELECT
     - RW [5:0]
     - 0
     - state-memory address read through STATE_WORD
   * - 0x10
     - SAMPLES_HI
     - RO
     - 0
     - copies the sample count and returns bits 31:16
   * - 0x11
     - SAMPLES_LO
     - RO
     - 0
     - bits 15:0 of the copy
   * - 0x12
     - DROPPED
     - RO
     - 0
     - samples dropped by FIFO overflow, counted from READY on
   * - 0x13
     - TRAILS_OPENED
     - RO
     - 0
     - trails opened on a candidate
   * - 0x14
     - TRAILS_RESTARTED
     - RO
     - 0
     - open trails abandoned for a larger peak before the header passed
   * - 0x15
     - HEADER_FAILS
     - RO
     - 0
     - failed headers (wrong check, modulation 3, or lock lost or amplitude
       low during the header)
   * - 0x16
     - BUFFER_CLEARS
     - RO
     - 0
     - fragment buffers cleared for a new sequence number
   * - 0x17
     - SOFT_DISCARDS
     - RO
     - 0
     - symbols of trails discarded because the channel was pending
   * - 0x18
     - PACKETS_QUEUED
     - RO
     - 0
     - complete packets whose CRC passed
   * - 0x19
     - CRC_FAILS
     - RO
     - 0
     - complete packets whose CRC failed, checked only for trails that
       were combining
   * - 0x1A
     - PACKETS_SENT
     - RO
     - 0
     - packet frames fully taken by the host
   * - 0x1B
     - RX_ERRORS
     - RO
     - 0
     - discarded command bytes
   * - 0x20
     - OPEN_HI
     - RO
     - 0
     - ``trail_open[31:16]``
   * - 0x21
     - OPEN_LO
     - RO
     - 0
     - ``trail_open[15:0]``
   * - 0x22
     - PENDING_HI
     - RO
     - 0
     - pending bits of channels 31 to 16
   * - 0x23
     - PENDING_LO
     - RO
     - 0
     - pending bits of channels 15 to 0
   * - 0x24
     - STATUS
     - RO
     - 0
     - bit 0 READY, the init pass is done
   * - 0x30 to 0x3B
     - STATE_WORD0 to 11
     - RO
     -
     - 16-bit slices of the selected 192-bit state word, STATE_WORD0 holding
       bits 15:0
   * - 0x40 to 0x5F
     - FLOOR0 to 31
     - RO
     - 0x1FFF
     - floor of channel ``n`` (``F >> 6``)

SAMPLES counts processed samples, one per slot. FRAC_SHIFT and FLOOR_SHIFT are used as written for every
value 0 to 7, but only the ranges given are supported. Bits 15:14 of a write
are dropped.

Each read of a STATE_WORD register fetches the selected word from the state
memory and returns its slice, so the twelve slices of a live word come from
separate fetches.

State words
-----------

STATE_SELECT values 0 to 31 select the loop-state word of a channel, which
holds its candidate while the channel is idle (mode 0), and values 32 to 63
select the channel's per-packet result. Bits not listed read 0. A failed
header leaves mode 0 with position 25 and the 24 header bits in bits 110:87
until the word is next written.

.. list-table:: Loop state of an open trail
   :header-rows: 1

   * - Bits
     - Field
   * - 190:175, 174:159, 158:143
     - interpolator history ``x[n-1]``, ``x[n-2]``, ``x[n-3]``, I in the
       upper byte
   * - 142:133, 132:123
     - previous symbol output, I and Q
   * - 122:119
     - previous decision {Q used, Q negative, I used, I negative}, set as
       the design plan gives it (section "Arithmetic" under "Demodulator")
   * - 118:103, 102:87
     - signal sum and error sum (header bits in 110:87 during the header)
   * - 86:75
     - amplitude, 1/8 LSB
   * - 74:59
     - frequency, 2^-18 cycle per symbol
   * - 58:43
     - phase, 2^-16 cycle
   * - 42:31
     - timing rate, 2^-13 sample per symbol
   * - 30:19
     - timing, the next symbol in samples after ``x[n-2]``, 9 fractional
       bits
   * - 18:16
     - low-amplitude symbol count
   * - 15:13
     - lock counter
   * - 12:4
     - position (header symbol index during the header)
   * - 3:2
     - modulation
   * - 1:0
     - mode: 0 idle, 1 header, 2 payload

.. list-table:: Candidate in the idle word
   :header-rows: 1

   * - Bits
     - Field
   * - 108:93, 92:77
     - cross term ``(1+j) X[b+1] + (1-j) X[b-1]``, re and im
   * - 76:63, 62:49
     - ``X[b]`` of the winning phase, re and im
   * - 48:35
     - ``B`` of the phase before the winner
   * - 34
     - that value is valid
   * - 33:20
     - ``B`` of the winner, the candidate peak
   * - 19:6
     - ``B`` of the phase after the winner, unused for phase 3
   * - 5:4, 3:2
     - bin and winning phase
   * - 1:0
     - mode, always 0

.. list-table:: Per-packet result
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - SNR of the last trail, 0.25 dB
   * - 9:8
     - recommended next rate
   * - 11:10
     - end cause: 0 amplitude, 1 lock, 2 header, 3 last position
   * - 12
     - header passed
   * - 14:13
     - modulation
   * - 23:15
     - next position after the last symbol (256 to 258 after the last
       position, 25 after a failed header)

Trail format
============

A trail is sent at four samples per symbol, with a raised-cosine or
root-raised-cosine pulse of roll-off 0.5 and an exponentially decaying
amplitude. The reference model and the testbench cases use a raised-cosine
pulse truncated to 4 symbols on each side.

Preamble and guard
------------------

The preamble is 32 BPSK symbols on I. Symbol ``n`` (``n = 0`` sent first) is
+1 when bit ``n`` of ``0x487785C9`` is 0 and -1 when it is 1. Two guard
symbols, +1 then -1, follow.

Header
------

The header is 24 BPSK symbols on I. Bit ``b`` is sent as the symbol
``1 - 2b``. The info word ``I[11:0]`` is sent first, ``I[11]`` leading,
then the check ``C[11:0]``, ``C[11]`` leading.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``I[11:8]``
     - sequence number
   * - ``I[7:3]``
     - fragment start, in units of 8 positions
   * - ``I[2:1]``
     - modulation: 0 BPSK, 1 QPSK, 2 8PSK, 3 invalid (the header fails)
   * - ``I[0]``
     - spare, sent as 0 and ignored

``C`` is the CRC-12 of ``I[11:0]`` taken most significant bit first, with
polynomial ``0x80F`` (x^12 + x^11 + x^3 + x^2 + x + 1), initial value 0, no
reflection and no final XOR. This is CRC-12/DECT, whose check value for the
ASCII string "123456789" is ``0xF5B``. For example sequence 5, fragment
start 3 and QPSK give ``I = 0x51A`` and ``C = 0x2F0``.

Payload
-------

Payload symbols carry positions from ``8 * fragment start`` on, in
increasing order, with as many positions per symbol as the modulation has
bits. Bit ``b0`` is the lowest position of the symbol.

- BPSK sends ``b0`` on I as ``1 - 2*b0``.
- QPSK sends ``I = (1 - 2*b0) / sqrt(2)`` and ``Q = (1 - 2*b1) / sqrt(2)``.
- 8PSK sends the angle ``45 * k`` degrees, where ``k`` maps to
  ``(b0, b1, b2)`` as a Gray code with ``b0`` most significant:

.. list-table::
   :header-rows: 1

   * - ``k``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``b0 b1 b2``
     - 000
     - 001
     - 011
     - 010
     - 110
     - 111
     - 101
     - 100

Positions 256 and above, which the last symbol of a fragment can carry, are
dropped by the chip.

Packet
------

A packet is 256 positions, 240 data bits at positions 0 to 239 and a CRC-16
at positions 240 to 255 with its most significant bit at 240. The CRC-16 is
taken over positions 0 to 239 in order, with polynomial ``0x1021``, initial
value ``0xFFFF``, no reflection and no final XOR. This is CRC-16/IBM-3740
(also called CCITT-FALSE), whose check value for "123456789" is ``0x29B1``.
A combined position decides to 1 when its soft sum is negative.

Test access port
================

The TAP follows IEEE 1149.1 as described in "Yield, Reliability and
Testing", section "Boundary Scan Test IEEE Standard 1149.1". The instruction
register is 4 bits long and captures ``0001`` in Capture-IR.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
     - Length
   * - ``0000``
     - EXTEST
     - boundary scan
     - 43
   * - ``0001``
     - IDCODE, loaded by a TAP reset
     - IDCODE
     - 32
   * - ``0010``
     - SAMPLE/PRELOAD
     - boundary scan
     - 43
   * - ``1000``
     - MBIST
     - BIST status
     - 12
   * - ``1111`` and every other code
     - BYPASS
     - bypass
     - 1

The IDCODE is ``0x14D42001``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 1
   * - 27:12
     - part number
     - ``0x4D42``
   * - 11:1
     - manufacturer
     - 0, because no JEDEC manufacturer code is assigned yet. It is set in
       the RTL package (``IDCODE_VALUE``) before a production GDS is made.
   * - 0
     - fixed
     - 1

The instruction and its decodes change on the falling edge of TCK, in
Update-IR and on entering Test-Logic-Reset. TDO changes on the falling edge
of TCK and is driven only in Shift-IR and Shift-DR. It is high impedance in
all other states. ``jtag_trst_n`` low
puts the TAP in Test-Logic-Reset and resets every boundary-scan flop.

Boundary-scan register
======================

The register has 43 cells, one for each signal pad except the five TAP pins.
Cell 0 is next to TDI and cell 42 next to TDO. Input cells capture the pad
and only observe. Output cells capture the core's output, not the pad, and
drive their pad from the update latch while EXTEST is loaded. The update
latches change on the falling edge of TCK in Update-DR.

.. list-table::
   :header-rows: 1

   * - Cells
     - Port
     - Cell
   * - 0
     - ``clk``
     - input
   * - 1
     - ``rst_n``
     - input
   * - 2
     - ``test_mode``
     - input
   * - 3
     - ``scan_en``
     - input, after ``u_scan_en_buf``
   * - 4
     - ``smp_clk``
     - input
   * - 5
     - ``smp_sync``
     - input
   * - 6 to 13
     - ``smp_i[0]`` to ``smp_i[7]``
     - input
   * - 14 to 21
     - ``smp_q[0]`` to ``smp_q[7]``
     - input
   * - 22
     - ``host_clk``
     - output
   * - 23
     - ``host_rx_ready``
     - output
   * - 24
     - ``host_tx_ready``
     - input
   * - 25 to 32
     - ``host_rx_data[0]`` to ``host_rx_data[7]``
     - input
   * - 33
     - ``host_rx_valid``
     - input
   * - 34 to 41
     - ``host_tx_data[0]`` to ``host_tx_data[7]``
     - output
   * - 42
     - ``host_tx_valid``
     - output

Memory BIST
===========

BIST runs March C- with all-0 and all-1 words over all addresses of the
nine macros in parallel, at the core clock. The smaller macros ignore
addresses beyond their depth. The controller counts in core cycles from the
point where the BIST select or start, synchronised into the core clock,
reaches it.

- Entry. Loading MBIST selects BIST at Update-IR. One cycle after the
  select arrives, the chip asserts the functional reset in all three
  functional domains and drops all memory enables. ``A_BIST_EN`` rises 4
  cycles later and reaches the macros 1 cycle after that, and a march can
  begin 4 cycles after ``A_BIST_EN`` rises.
- Start. Each entry into Run-Test/Idle with MBIST loaded starts a march,
  and a later entry restarts it. To read the status during a march, the
  tester goes from Update-DR to Select-DR-Scan and does not pass
  Run-Test/Idle.
- Run length. A run takes 5,134 core cycles from the start to done: 3 to
  synchronise the start, 4 to clear the results, 5,120 march operations (10
  per address over 512 addresses), 5 to drain the last compares and 1 for
  the result. That is 42.8 us, or 428 TCK cycles at 10 MHz.
- Exit. Loading another instruction or resetting the TAP drops the select.
  The march stops one cycle later, ``A_BIST_EN`` falls 4 cycles after that
  and the hold ends 4 cycles after ``A_BIST_EN``, or 5 where the fourth
  cycle ends on a rising edge of ``host_clk``. The core reset is released 11
  or 12 cycles after the select drops, and the init pass follows. All
  packets in progress and all pending packets are lost. The macros thus see
  at least four idle cycles on each side of each ``A_BIST_EN`` change.
- Abort. A march that is stopped leaves both running and done at 0.
- Reset. ``rst_n`` resets the BIST controller and clears the status.

The status register is captured in Capture-DR and shifted out least
significant bit first. Bits shifted in are ignored. The TAP takes the status
through its own synchronisers and only while done has not changed for one
TCK period, so the captured status lags the controller by up to three TCK
periods.

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - done
   * - 1
     - a failure in any macro
   * - 2 to 5
     - failure in history macro 0 to 3
   * - 6 to 8
     - failure in state macro 0 to 2
   * - 9 to 10
     - failure in fragment macro 0 to 1
   * - 11
     - march running

Resets
======

The chip has two reset pins. Both are active low and act asynchronously, so a
flop is cleared as soon as the low level reaches it, without a clock edge.
``rst_n`` resets the three functional clock domains, the BIST controller and
the host clock divider. ``jtag_trst_n`` resets the TAP and the boundary-scan
register alone. While MBIST is loaded the functional domains are held in reset
as well, as described under "Memory BIST".

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n``
     - 267 ns (8 ``smp_clk`` periods, 32 ``clk`` periods)
     - all clocks running
   * - ``jtag_trst_n``
     - 100 ns (one TCK period)
     - TCK need not run

Five rising edges of TCK with TMS high also reset the TAP, but not the
boundary-scan register. Either reset may be asserted at any time, in the
middle of a transfer too, and alone or together with the other.

.. list-table::
   :header-rows: 1
   :widths: 16 14 32 38

   * - Domain (clock)
     - Reset by
     - While it is in reset
     - After the release
   * - core (``clk``)
     - ``rst_n``, MBIST
     - No slot starts and no packet is queued. The host port is held in reset
       with it.
     - Every register holds its reset value from the register table, so the
       configuration returns to its defaults, the counters read 0 and every
       FLOOR reads ``0x1FFF``. Open trails, candidates and queued and pending
       packets are gone. The init pass then clears the state and fragment
       memories, and STATUS.READY rises when it ends. Samples taken before
       that are discarded and not counted.
   * - sample (``smp_clk``)
     - ``rst_n``, MBIST
     - The sample pins are ignored and the FIFO stays empty.
     - The channel count starts again, as described under "Sample bus".
   * - host (``clk_host``)
     - ``rst_n``, MBIST
     - ``host_rx_ready`` and ``host_tx_valid`` are 0, from the moment the
       reset falls.
     - A command or frame that the reset cut off is lost, and the host sends
       its next command from the first byte.
   * - BIST controller and clock divider (``clk``)
     - ``rst_n``
     - ``host_clk`` stays low.
     - The BIST status reads 0. The first rising edge of ``host_clk``
       comes 4 to 7 ``clk`` cycles after ``rst_n`` rises.
   * - TAP and boundary scan (``jtag_tck``)
     - ``jtag_trst_n``
     - TMS and TDI are ignored, TDO is high impedance and the output pads are
       driven by the core.
     - The TAP is in Test-Logic-Reset with IDCODE loaded, and every
       boundary-scan flop is 0. The TAP leaves Test-Logic-Reset at the first
       rising edge of TCK after the release at which TMS is 0.

``rst_n`` leaves the TAP, its instruction and the boundary-scan register as
they are. ``jtag_trst_n`` leaves the functional domains running, except while
MBIST is loaded: the TAP reset then ends BIST through the exit sequence
of "Memory BIST", and the core runs its init pass.

When ``rst_n`` rises, the BIST controller and the divider leave reset first,
then the core, the host domain and the sample domain, in that order and
within about 20 ``clk`` cycles. Leaving BIST releases the same three
domains in the same order. Until the sample domain follows the core, the FIFO
is empty and no slot starts. Until the host domain follows, the host port
accepts and sends nothing. The cycle counts are given in the design plan,
section "Resets".

In test mode the reset synchronisers are bypassed, as described under "Test
modes".

Test modes
==========

Scan uses 8 chains. With ``test_mode`` = 1 chain ``i`` enters on
``smp_i[i]`` and leaves on ``host_tx_data[i]``, which carries the chain even
while EXTEST is loaded. ``scan_en`` = 1 selects shift and holds every clock
gate open, and with ``scan_en`` = 0 the gates follow their enables, so that
capture sees the functional clocking. All scanned flops are
clocked from ``clk`` at 40 ns, the sample and host domains through clock
muxes. The TAP, boundary-scan and BIST-control flops on ``jtag_tck`` are
not scanned. The chain lengths of the placed design are listed in the
integration notes, section "Test access".

In test mode the reset synchronisers are bypassed and ``rst_n`` resets the
scanned flops directly, so it is held at 1 during shift and capture unless
reset itself is under test. ``jtag_trst_n`` is held at 0 so that MBIST
cannot be selected. The other
outputs are not specified in test mode.

In functional use ``test_mode`` and ``scan_en`` are held at 0.
