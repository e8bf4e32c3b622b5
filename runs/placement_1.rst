First placement of the full chip
================================

This run took the full RTL (16 lanes) through synthesis, the floorplan with its pad ring, the
power grid, the scan swap and stitch, and timing-driven global placement with setup repair. It
decided the lane count, the die size and whether the RTL needed long-path fixes before the clock
tree. Figures come from ``make ci-flow`` on the build folder of this run.

Size and lanes
--------------

Synthesis at the slow corner gave 51,745 cells, 1.6 times the planned 32,000. The onset
detector alone has 20,338 (the correlator 17,295, its history side 2,739), the estimator,
loop-state memory and demodulator 17,187, and the combiner, registers and host port 11,938.
Every lane setting lies above 32,000, so we kept 16 lanes, the nearest.

::

    unit                              cells     area_um2  registers
    u_core/u_onset/u_correlator       17295       231835       1632
    u_core/u_estimator                 7485       113609       1137
    u_core/u_demod                     8530       120573       1050
    u_core/u_combiner                  8725       157385       2030
    u_core                            51440       782802       7777

Die
---

The pad ring sets the die at 2515 um; the core alone would need 1799 um at 52%::

    floorplan: core needs 1799 um, pads need a die of 2515 um, die 2515 um

Utilisation of the core less the northeast keep-out is 50.1% at synthesis and 55.3% after
scan and setup repair. Because the die is pad-limited, the 52% target is a floor that the core
cannot be shrunk to meet.

Timing
------

Timing-driven placement left the slow corner 2.67 ns short. The worst path ran from the
``FRAC_SHIFT`` configuration register in the register block into the correlator's
winning-phase register. Setup repair in the placement stage (buffering and sizing
only, no logic change) cleared it::

    clk_core after placement: wns -2.670 ns, tns -22.200 ns
    clk_core after setup repair: wns 0.450 ns, tns 0.000 ns

The worst path after repair runs inside the correlator, from a bin accumulator to the
magnitude register, 3.3 ns of logic in the 8.1 ns budget. No RTL change was needed to come within 5% of the
period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - WNS ``clk_core`` (ns, ideal clocks)
     - -2.670
     - +0.450
   * - TNS (ns)
     - -22.20
     - 0.00

Checks
------

- The floorplan check passed, and failed as required on a copy with one history macro turned.
- The early sign-off run gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
  passing in all three modes (26 and 31 items). It notes that ``jtag_trst_n`` and ``smp_clk``
  are bounded by maximum delays alone.
- The placed netlist was proved equal to the RTL with ``scan_en`` and ``test_mode`` at 0.

Not run: the clock tree, hold, routing, parasitics, the fast and typical corners, IR drop and
the decks. Timing here rests on placement wire estimates and ideal clocks.
