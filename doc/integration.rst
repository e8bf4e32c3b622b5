=============================
asmara-mbrx integration notes
=============================

asmara-mbrx is a 32-channel meteor-burst telemetry receiver in IHP SG13G2, a
square die of 2.515 mm in a 66-pad ring. It takes time-multiplexed I/Q
samples from a down-converter on the west edge and exchanges bytes with a
host on the east edge. These notes give what the board and the chip
integrator must provide. Pins, timing and registers are specified in the
interface specification.

Clocks
======

The board must derive ``clk`` (120 MHz) and ``smp_clk`` (30 MHz) from one
reference, with ``smp_clk`` locked to exactly a quarter of ``clk``. Their
phase is free, because samples cross into the core through a FIFO.

If the two are not locked, the chip keeps running but the result depends on
the direction of the error:

- A sample clock that runs fast fills the 8-entry FIFO. From then on each
  overflow drops one sample of one channel and counts it in DROPPED. At
  100 ppm that is 3,000 samples per second, and a channel that loses a
  sample in a trail can lose the trail.
- A sample clock that runs slow leaves some slots idle. No sample is lost.

``jtag_tck`` is asynchronous to both and runs at up to 10 MHz.

Host port
=========

The host port runs on ``host_clk``, which the chip forwards at 40 MHz with a
high time of one ``clk`` period (8.3 ns) in every 25 ns. The host must use
its rising edge, capture the chip's outputs with it and launch its
signals (``host_rx_data``, ``host_rx_valid``, ``host_tx_ready``) from it.
The 13.5 ns input budget covers the host's clock to output and the board
flight of both the clock and the data.

Resets
======

The TAP has no power-on reset. At power-up the board must hold both
``rst_n`` and ``jtag_trst_n`` low for at least 267 ns with all clocks
running. A board that does not use JTAG ties ``jtag_trst_n`` low, and one
that does drives it low at power-up. Otherwise the instruction register can
come up as MBIST and hold the core in reset.

After ``rst_n`` rises the chip runs an init pass of about 4.3 us. The host
can access registers as soon as ``host_rx_ready`` is 1, and STATUS.READY
shows when samples are processed. After reset each channel's noise floor
starts at full scale and needs about 375 us of input before the first onset
can be found.

``test_mode`` and ``scan_en`` must be tied low in the application.

JTAG
====

The TAP follows IEEE 1149.1 with the optional ``jtag_trst_n``. TDO is driven
only in Shift-IR and Shift-DR, so the board needs a pull-up on it or a
receiver that tolerates high impedance. The IDCODE carries manufacturer
code 0, and the integrator sets bits 11:1 to its own JEDEC code in the RTL
package (``IDCODE_VALUE``).

Running the memory BIST holds the whole core in reset. All packets in
progress and all pending packets are lost, and the chip goes through its
init pass when BIST ends.

Supplies
========

The core is fed only by its twelve core supply pads: one VDD and one VSS on
the west and east edges, and two of each on the north and south edges. The
I/O ring has one IOVDD and one IOVSS pad on every edge except the west. All
supply pads must be bonded, because the IR-drop budget assumes all of them.
That budget (2% per rail at 1.25 times the peak workload) covers the die
alone, and the package and board drop come on top of it.

Keep-out
========

The northeast corner of the core, about 370 um square, holds no cell,
fill, stripe or signal wire. It is reserved for the next revision's process
monitor and fuse bank, and the chip-level fill must leave it empty too. Its
exact extent is given in the design plan, section "Die and core size".

Hand-off views
==============

``make handoff`` builds the views below from a clean checkout. The file
names follow the Makefile.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the chip with pad ring, seal ring and fill
   * - LEF
     - the abstract of the die
   * - Liberty
     - the chip's timing at the slow, typical and fast corners
   * - netlist
     - the final Verilog netlist
   * - SPEF
     - parasitics of the routed design
   * - SDC
     - constraints for each mode (func, shift, mbist)

The pad list and the IR-drop and current-density reports at 1.25 times the
workload are handed off with them.
