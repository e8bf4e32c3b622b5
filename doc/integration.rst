=============================
asmara-mbrx integration notes
=============================

asmara-mbrx is a 32-channel meteor-burst telemetry receiver in IHP SG13G2 on a
square die of 2515 um with a 66-pad ring. It takes time-multiplexed I/Q
samples from a down-converter on the west edge and exchanges bytes with a
host on the east edge. These notes give what the board, the package and the
test floor must provide. Pins, port timing, resets and registers are
specified in the interface specification.

Supplies
========

The core runs from 1.2 V and the pad ring from 3.3 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Voltage
     - Pads
     - Feeds
   * - VDD
     - 1.2 V
     - 6
     - the core grid and the core side of every pad
   * - VSS
     - 0 V
     - 6
     - the core grid and the core side of every pad
   * - IOVDD
     - 3.3 V
     - 3 (east, north, south)
     - the pad drivers
   * - IOVSS
     - 0 V
     - 3 (east, north, south)
     - the pad drivers

The twelve core supply pads are the only feeds of the core, with at least one
VDD and VSS pair on each edge. Each one joins its ring around the core through
a strap of its own. West and east pads are counted from the south, north and
south pads from the west, and the centre is given in die coordinates along the
edge.

.. list-table::
   :header-rows: 1

   * - Pad
     - Edge
     - Place on the edge
     - Centre (um)
   * - ``u_pad_vdd_west1``
     - west
     - 10 of 20
     - y = 1235
   * - ``u_pad_vss_west1``
     - west
     - 11 of 20
     - y = 1332
   * - ``u_pad_vdd_east1``
     - east
     - 21 of 22
     - y = 2116
   * - ``u_pad_vss_east1``
     - east
     - 22 of 22
     - y = 2203
   * - ``u_pad_vdd_north1``
     - north
     - 1 of 9
     - x = 427
   * - ``u_pad_vss_north1``
     - north
     - 2 of 9
     - x = 641
   * - ``u_pad_vdd_north2``
     - north
     - 8 of 9
     - x = 1926
   * - ``u_pad_vss_north2``
     - north
     - 9 of 9
     - x = 2140
   * - ``u_pad_vdd_south1``
     - south
     - 1 of 15
     - x = 384
   * - ``u_pad_vss_south1``
     - south
     - 2 of 15
     - x = 513
   * - ``u_pad_vdd_south2``
     - south
     - 14 of 15
     - x = 2054
   * - ``u_pad_vss_south2``
     - south
     - 15 of 15
     - x = 2183

The I/O supply pads are ``u_pad_iovdd_east`` and ``u_pad_iovss_east`` (y = 1940
and 2028), ``u_pad_iovdd_north`` and ``u_pad_iovss_north`` (x = 855 and 1069),
and ``u_pad_iovdd_south`` and ``u_pad_iovss_south`` (x = 1797 and 1926). The
west edge has none. Every supply pad must be bonded, and the drop figures
below assume all twelve core supply pads.

Supply current
--------------

The peak workload is a meteor shower with a trail open on all 32 channels.
On the final layout of release 1.2 it draws 54.8 mW at the typical corner
(run signoff_8). Of that, 49.1 mW is drawn by the cells and macros of the
core grid, and 5.7 mW by the pads, almost all of it the switching of the
10 pF board loads at 3.3 V. The IR-drop and current-density limits of the
specification apply at 1.25 times the workload, so we give the current at
that level too.

Release 1.1 drew 79.5 mW on the same workload (run signoff_5). Clock gating
took 24.8 mW off the core grid and nothing off the pads. The testbench drives
an invalid word on the SRAM outputs inside the datasheet's undefined window,
which adds transitions that the macros do not make, so the figures below are
an upper bound by a part of the 2 mW that this added in release 1.1.

.. list-table::
   :header-rows: 1

   * - Rail
     - At the workload (run signoff_8)
     - At 1.25 times the workload
   * - VDD, VSS (core grid)
     - 40.9 mA
     - 51.1 mA
   * - IOVDD, IOVSS (pads)
     - at most 1.7 mA
     - at most 2.2 mA

The pad figure counts all 5.7 mW on IOVDD. About 0.7 mW of it is the pads'
internal power, part of which comes from VDD, so VDD carries up to 0.7 mA
more at 1.25 times the workload. The run reports the drop of each rail, not
the current of each pad. Shared evenly, a core supply pad carries about
8.5 mA at 1.25 times the workload.

The static drop at the workload is 0.30% (3.65 mV) on VDD and 0.27% (3.27 mV)
on VSS, against the specification's 1.6% at the workload and 2% at 1.25 times
(run signoff_21). The worst supply segment carries 24.9% of its DC limit at
1.25 times the workload (``make check-current`` on the currents of run
signoff_21). These budgets cover the die alone, and the package and board
drop come on top of them.

The workload moves little data over the host port, so the pad figure is
mostly ``host_clk`` (4.4 mW). When all ten host outputs toggle in every
``host_clk`` period, they draw about 6.6 mA more from IOVDD (10 pF at 3.3 V
and 20 MHz each), and an edge that switches them together takes 0.33 nC from
the pad ring.

Decoupling in the core
----------------------

The workload's 54.8 mW (run signoff_8) is the power of 0.32 nF switched at
1.2 V in every ``clk`` cycle, and 0.40 nF at 1.25 times the workload. The
layout flow places the kit's decap cells in the free rows of the core before
the remaining rows take plain fill, beginning where the static drop of VDD is
worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Capacitance switched per ``clk`` cycle at the workload
     - 0.32 nF
     - signoff_8
   * - Decap capacitance placed in the core
     - 1000 pF in 29,456 cells
     - layout 7, the layout of signoff_8

Package and board decoupling are chosen by the board team from the currents
above.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Duty cycle assumed
     - Jitter covered by the constraints
   * - ``clk``
     - 120 MHz, 25 MHz in scan shift
     - 50%
     - 250 ps
   * - ``smp_clk``
     - 30 MHz, exactly a quarter of ``clk``
     - 50%
     - 250 ps
   * - ``jtag_tck``
     - 10 MHz at most
     - 50%, low phase at least 48 ns
     - 250 ps
   * - ``host_clk`` (output)
     - 40 MHz, ``clk`` divided by 3
     - high for one ``clk`` period in three
     - that of ``clk``

The constraints give every clock 250 ps of setup uncertainty and 50 ps of
hold uncertainty. Sign-off times the routed design with propagated clocks, so
the skew of the clock trees is computed and the uncertainty is left to the
clock source. A board clock may therefore have a period jitter of up to
250 ps, peak.

The chip uses only the rising edges of ``clk`` and ``smp_clk``, so their duty
cycle matters only through the minimum pulse widths of the cells and macros
(0.4 ns at the SRAM clock pins). The TAP uses both edges of ``jtag_tck``. TDO
is launched on the falling edge and must reach the tester 40 ns before the
next rising edge, which at the slow corner leaves 2.3 ns of slack with a 50 ns
low phase (run signoff_3). TCK must therefore stay low for at least 48 ns in
every period.

The board must derive ``clk`` and ``smp_clk`` from one reference, with
``smp_clk`` locked to exactly a quarter of ``clk``. Their phase is free,
because samples cross into the core through a FIFO. If the two are not
locked, the chip keeps running, and the result depends on the direction of the
error:

- A sample clock that runs fast fills the 8-entry FIFO. From then on each
  overflow drops one sample of one channel and counts it in DROPPED. At
  100 ppm that is 3,000 samples per second, and a channel that loses a sample
  in a trail can lose the trail.
- A sample clock that runs slow leaves some slots idle. No sample is lost.

``jtag_tck`` is asynchronous to both.

Host port
=========

The host port runs on ``host_clk``, which the chip forwards at 40 MHz with a
high time of one ``clk`` period (8.3 ns) in every 25 ns. The host must capture
the chip's outputs with its rising edge and launch its own signals
(``host_rx_data``, ``host_rx_valid``, ``host_tx_ready``) from it. The 13.5 ns
input budget covers the host's clock to output and the board flight of both
the clock and the data.

``host_clk`` is made by a divider that ``rst_n`` resets. It stays low while
``rst_n`` is low and starts again about five ``clk`` cycles after ``rst_n``
rises. It keeps running through memory BIST.

Board loads
===========

Every output pad is specified for a board load of 10 pF, except
``jtag_tdo``. TDO is specified for a board load of at most 9 pF, because IEEE
1149.1 wants it off outside Shift-DR and Shift-IR, and the kit's 16 mA
tri-state output that drives it has Liberty tables that end at 10 pF of total
load, its own 0.25 pF pin included. Every input is timed with a 1 ns
transition at its pad.

Resets
======

The minimum length of each reset and what it does at the pins are specified in
the interface specification, section "Resets".

The TAP has no power-on reset. At power-up the board must pull ``rst_n`` and
``jtag_trst_n`` low together, with all clocks running, and hold each for at
least its minimum length. Otherwise the instruction register can come up as
MBIST and hold the core in reset. A board that does not use JTAG ties
``jtag_trst_n`` low. The two can be released in either order, because a TAP
held in reset selects no BIST. The testbench releases ``jtag_trst_n`` first.

After ``rst_n`` rises the chip runs an init pass of about 4.3 us. The host can
access registers as soon as ``host_rx_ready`` is 1, and STATUS.READY shows
when samples are processed. Each channel's noise floor starts at full scale
and needs about 375 us of input before the first onset can be found.

``test_mode`` and ``scan_en`` must be tied low in the application.

Test access
===========

Scan
----

With ``test_mode`` = 1 every functional flop is clocked from ``clk``, the
sample and host domains through clock muxes, and the reset synchronisers pass
``rst_n`` straight through. ``scan_en`` = 1 selects shift and opens every
clock gate, and ``test_mode`` alone leaves the gates to their enables. Shift and capture
run at 25 MHz (``clk`` at 40 ns). ``rst_n`` is held at 1 through shift and
capture unless reset itself is under test, and ``jtag_trst_n`` is held at 0 so
that MBIST cannot be selected. The TAP, boundary-scan and BIST-control flops
on ``jtag_tck`` are not scanned.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
   * - 0 to 6
     - ``smp_i[0]`` to ``smp_i[6]``
     - ``host_tx_data[0]`` to ``host_tx_data[6]``
     - 971 each
   * - 7
     - ``smp_i[7]``
     - ``host_tx_data[7]``
     - 966

The chains hold 7,763 flops in the placed design and are stitched by position
after the first placement.

JTAG
----

The TAP follows IEEE 1149.1 with the optional ``jtag_trst_n``. TDO is driven
only in Shift-IR and Shift-DR, so the board needs a pull-up on it or a
receiver that tolerates high impedance. The instruction register is 4 bits
long.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - EXTEST
     - ``0000``
     - boundary scan, 43 cells
   * - IDCODE, loaded by a TAP reset
     - ``0001``
     - IDCODE, 32 bits
   * - SAMPLE/PRELOAD
     - ``0010``
     - boundary scan, 43 cells
   * - MBIST
     - ``1000``
     - BIST status, 12 bits
   * - BYPASS
     - ``1111`` and every other code
     - bypass, 1 bit

The IDCODE is ``0x14D42001``: version 1, part number ``0x4D42`` and
manufacturer code 0, because no JEDEC manufacturer code is assigned yet. It is
set in the RTL package (``IDCODE_VALUE``) before a production GDS is made. The
order of the boundary-scan cells is in the interface specification.

Memory BIST
-----------

The memory BIST tests all nine SRAM macros in parallel at the core clock and
is run through the TAP:

1. Load MBIST. The core is held in reset while MBIST stays loaded, so all
   packets in progress and all pending packets are lost.
2. Enter Run-Test/Idle, which starts the march. It takes 5,134 ``clk``
   cycles (42.8 us, 428 TCK periods at 10 MHz). A later entry into
   Run-Test/Idle restarts it.
3. Read the status with a DR scan, least significant bit first. A scan that
   leaves Update-DR for Select-DR-Scan does not restart the march.
4. Load another instruction. The chip leaves BIST and runs its init pass.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Meaning
   * - 0
     - done
   * - 1
     - a failure in any macro
   * - 2 to 5
     - failure in history macro 0 to 3
   * - 6 to 8
     - failure in state macro 0 to 2
   * - 9, 10
     - failure in fragment macro 0, 1
   * - 11
     - march running

A passing march reads ``0x001``. A TAP reset during a march ends BIST, and
the status then shows neither running nor done.

Keep-out
========

The northeast corner of the core is reserved for the next revision's process
monitor and fuse bank. It holds no standard cell, fill cell, metal fill,
supply stripe or signal wire. The layout carries obstructions on every metal
layer from Metal1 to TopMetal2 over it, the cell rows end at its west side,
and the chip-level metal fill keeps 3 um away from it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Die coordinates (um)
   * - lower left
     - (1807.68, 1803.06)
   * - upper right, the core's northeast corner
     - (2174.88, 2173.50)
   * - size
     - 367.20 x 370.44

Four core supply pads face the keep-out: ``u_pad_vdd_north2`` and
``u_pad_vss_north2`` on the north edge, and ``u_pad_vdd_east1`` and
``u_pad_vss_east1`` on the east edge. Like the others, each is joined to its
own ring by a strap of up to 30 um that ends at the ring, with VDD straps on
TopMetal2 and VSS straps on the top layer that the outer VDD ring leaves free
on that side. The rings run just outside the core edge and pass the keep-out,
but no stripe enters the corner. The current of these four pads therefore
runs along the rings around the keep-out to the first stripes west and south
of it.

Hand-off views
==============

``make handoff`` builds the views below into ``build/handoff/`` from the final
layout and the parasitics of the last ``make signoff`` run, and stops when
that run judged another DEF.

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
     - constraints for each mode (func, shift, mbist), clocks propagated

Each Liberty model is written in a session of its own corner, and the LEF
places every signal pin on its bond pad. The pads are listed in the document
"Pad list". ``make power-reports`` writes the IR-drop and current-density
reports at 1.25 times the workload into ``build/reports/``.
