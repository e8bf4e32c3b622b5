Cell area and the die at the specification's rule (layouts 8 to 12)
===================================================================

Release 1.2 (layout 7) placed 877,589 um2 of standard cells in a core sized for release 1.1, and
filled 49.8% of it. These runs look for area that serves no need, take it out, and set the die
again by the larger of the pad ring and 52% of the core outside the keep-out. Every layout is
``make layout`` at 8 threads. Areas come from ``scripts/area_classes.py`` on the saved DEFs of each
stage, utilisation from the floorplan check.

Where the area is
-----------------

Layout 7, by class (um2)::

    class                                 placed       final
    flip-flops                            501018      501166
    clock gates                             9901        9901
    logic                                 303154      303088
    tie cells                               6590        6590
    placement buffers and inverters        56765       51652
    clock tree buffers and inverters           0       30968
    hold cells                                73       16290
    timing repair buffers and inverters        0        6066
    total                                 877589      925810

- The flops are 57% of the placed area. Synthesis ran with ``set_keep_registers``, which keeps
  registers that are constant or equal to another. Its register report on the same RTL without
  that command lists 45 bits constant from any state (32 of them in the estimator's channel
  peaks), 51 constant or unread (correlator magnitudes and code words, the newest word's unread
  half) and 257 equal to another bit (the nine SRAM wrappers' BIST stages, history addresses,
  combiner byte values and demodulator copies).
- The placement buffers are the trees that the Liberty fanout limit of 8 asks for. The scan
  enable alone takes 1,412 buffers (9,538 um2) for 8,093 loads, and two reset nets 1,416 buffers
  for 7,714. The timing-driven placement's repair reports ``GPL-1013 Total timing-driven delta
  area: 52897.02 (+6.51%)``. Placement 2, on the netlist of layout 6 with
  ``-keep_resize_below_overflow 0``, left that repair out: the repair after placement then added
  ``RSZ-0038 Inserted 6024 buffers in 1676 nets`` and the placed area rose from 874,016 to
  876,025 um2, so these buffers are no waste.
- The 905 tie cells each hold one SRAM bit-mask pin high (``RSZ-9912 Tie cells held too many pins
  or too much wire: added 906``). The repair gives every such pin its own tie cell, and they stay.
- Sizing at placement added 114,287 um2 over the synthesized cells, 113,015 of it the scan swap.

Recovery
--------

Synthesis drops ``set_keep_registers`` and keeps the register policy that pairs registers by name
with the RTL. The constant, unread and equal registers then go.

- Layout 8 took every one of them out (7,440 scan flops). The top bit of each FIFO Gray pointer
  joined its binary pointer, which leaves the crossing without its named source register
  (review D6). Its placed area was 846,581 um2, 51.78% on the 2515 um die, with a final setup
  slack of +0.274 ns. The sign-off rtl check passed on it (``PASS rtl 7 of 7 items passed,
  301 s``), with 112 of 26,234 compare points resting on random cycles.
- Layout 9 also kept the BIST stages and the history addresses on the 2567 um die, to see
  whether the copies serve timing. Its placed area was 860,704 um2. Routed setup was +0.017 ns,
  against -0.005 ns for layout 8 before the ECO, so the copies gain nothing that the repair
  cannot, and they go.
- Layout 10 kept only the Gray pointers. After the tree one scan hop missed hold by 0.44 ns at the
  slow corner: the divider flop feeds the next scan flop, and the tree builder had buffered that
  load as part of the host clock, where hold repair cannot pad it (review D8)::

      u_core/u_clocks/host_phase$_DFF_PN0_/CLK   0.79   (advanced divider flop)
      divider_delay12077/X                       1.65
      clkbuf_leaf_0_u_core_u_clocks_host_phase/Y 1.76
      u_core/u_demod/stage2_state[185]/SCD       1.76   required 2.20   slack -0.44

  The delay cell of the divider's data loads now goes in before the tree is built.
- Layout 11, from commit 0635db0, went to sign-off as run signoff 9. It failed one item of the
  clocks check, the skew at port registers in shift mode::

      fail port_skew/shift/slow_1p08V_125C/clk_core: 1.4211 ns (at most 1.2),
        u_core/u_clocks/host_phase$_DFF_PN0_/CLK at 0.751, mean 2.172; 1 of 7450 port registers over

  The tree builder realises the divider flop's advance loosely (``CTS-0927 clk_core reaches a
  clock gate or divider 1421.3 ps before its last register``, against 776.0 ps in layout 7). In
  layout 11 it deepened the core trunk to reach it: the tree's latency is 1.33 to 2.18 ns
  (``CTS-0901``) against 1.00 to 1.89 ns, and the divider flop stood 1.48 ns ahead of the mean
  in the flow's own report. The run was stopped there.
- Layout 12, from commit e73d6e9, is the release layout. After the tree the divider's latency
  setting is unset and buffers go in front of its clock pin until its advance at the slow corner
  is at most 1.05 ns (the setting less 0.15 ns for the routed wires): ``tree divider advance
  0.977 ns with 5 buffers in front of its clock pin``. Everything before the tree is as in
  layout 11.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (layout 7, signoff 8)
     - Release 1.3 (layout 12, signoff 10)
   * - Die
     - 2567 um, core-limited
     - 2515 um, pad-limited
   * - Core
     - 1886.40 x 1886.22 um
     - 1834.56 x 1833.30 um
   * - Keep-out
     - 377.28 x 378.00 um
     - 367.20 x 370.44 um
   * - Placed utilisation (floorplan check)
     - 49.83%
     - 51.82%
   * - Scan flops
     - 7,763
     - 7,436
   * - Placed area: flops, gates, logic, ties (um2)
     - 501,018; 9,901; 303,154; 6,590
     - 480,442; 9,901; 294,733; 6,590
   * - Placed area: placement buffers, hold cells (um2)
     - 56,765; 73
     - 56,050; 138
   * - Placed area, all standard cells (um2)
     - 877,589
     - 847,944
   * - Final area: flops, logic, placement buffers (um2)
     - 501,166; 303,088; 51,652
     - 480,449; 294,807; 56,025
   * - Final area: tree, hold cells, timing repair (um2)
     - 30,968; 16,290; 6,066
     - 30,522; 22,979; 5,035
   * - Final area, all standard cells (um2)
     - 925,810
     - 906,398
   * - Tree cells (behind the gates)
     - 2,484 (1,449, 14,795 um2)
     - 2,222 (1,415, 15,050 um2)
   * - Congested regions at global route, worst
     - 283, 8 tracks over
     - 1,454, 8 tracks over
   * - Router markers after detailed routing and after the ECO
     - 0, 0
     - 0, 0
   * - Setup, hold in the flow's final report (slow; fast)
     - +0.510 ns; +0.277 ns, +0.113 ns
     - +0.115 ns; +0.342 ns, +0.114 ns

The sign-off figures (slack, power, IR, current density, wire length) are in ``signoff_10.rst``.

Clock tree
----------

Arrivals at the slow corner (late) and the fast corner (early), min / mean / max in ns, from
``report_clock_gates`` in the final stage. Release 1.2 is the same report on layout 7.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Layout 7 slow
     - Layout 12 slow
     - Layout 7 fast
     - Layout 12 fast
   * - clk_core free registers
     - 1.148 / 1.959 / 2.080
     - 1.390 / 2.311 / 2.447
     - 0.467 / 0.779 / 0.843
     - 0.536 / 0.914 / 0.993
   * - clk_core gated registers
     - 1.880 / 1.965 / 2.175
     - 2.177 / 2.324 / 2.559
     - 0.748 / 0.782 / 0.875
     - 0.863 / 0.914 / 1.016
   * - clk_core gates
     - 1.221 / 1.547 / 1.702
     - 1.554 / 1.890 / 2.051
     - 0.503 / 0.630 / 0.678
     - 0.609 / 0.756 / 0.816
   * - clk_core SRAMs
     - 1.055 / 1.152 / 1.228
     - 1.412 / 1.466 / 1.503
     - 0.428 / 0.471 / 0.513
     - 0.565 / 0.584 / 0.614
   * - clk_host free / gated
     - 2.419-2.446 / 2.439-2.463
     - 2.922-2.939 / 2.927-2.941
     - 0.769-0.778 / 0.775-0.780
     - 0.878-0.883 / 0.879-0.884
   * - clk_smp free / gated
     - 1.905-1.920 / 1.902-1.903
     - 2.308-2.320 / 2.296-2.298
     - 0.442-0.448 / 0.439
     - 0.407-0.413 / 0.403-0.404
   * - clk_tck free
     - 1.602 / 1.659 / 1.835
     - 2.071 / 2.158 / 2.212
     - 0.659 / 0.676 / 0.727
     - 0.777 / 0.834 / 0.856

The earliest free ``clk_core`` register is in both layouts the divider flop
``u_core/u_clocks/host_phase``, which the tree clocks early on purpose (``DIVIDER_CLOCK_ADVANCE``,
1.2 ns). Its own arrival was read on layout 7 with the final parasitics: 1.148 ns, and the next
free register, ``u_core/u_combiner/last_word[38]``, at 1.863 ns. Nothing else is early there. In
layout 11 the same flop stood 1.48 ns ahead, which the trim above brings to 0.92 ns in layout 12
(1.390 against a mean of 2.311 ns). The host clock leaves that flop, so ``clk_host`` moves with it.

The tree has 2,222 cells (30,522 um2 with the five trim buffers), 1,415 of them behind the clock
gates (15,050 um2), against 2,484 (30,968 um2) and 1,449 (14,795 um2) in layout 7. The gates'
branches therefore cost about half of the tree's area in both layouts. The trunk of layout 12 is
still the deeper one that the builder drew in layout 11 (mean register arrival 2.31 against
1.96 ns), and its hold cells grew by 6,700 um2 over layout 7's, so the final area fell by 19,412
um2 against 29,645 um2 at placement (review D9). A shallower trunk is left for a later tree
change.

Worst paths
-----------

From the final stage's ``final_paths_<scene>.rpt`` of layout 12, three worst over all path groups
(slack in ns)::

    func slow   setup  +0.12 correlator bin_im[55] (clk_core), +0.13 demod stage3_state[58] (clk_core), +0.14 host rx_data[4] (clk_host)
    func slow   hold   +0.34 TAP status sync [10], [11], [9] (clk_tck)
    func fast   hold   +0.11 TAP status sync [10], [11], [9] (clk_tck)
    shift slow  setup  +1.61 jtag_tdo, +7.66 BIST select sync, +7.85 BIST start sync
    shift slow  hold   +0.34 TAP status sync [10], [11], [9]
    shift fast  hold   +0.11 TAP status sync [10], [11], [9]
    mbist slow  setup  +0.12 correlator bin_im[55], +0.13 demod stage3_state[58], +0.14 host rx_data[4]
    mbist slow  hold   +0.34 TAP status sync [10], [11], [9]
    mbist fast  hold   +0.11 TAP status sync [10], [11], [9]

Congestion
----------

Congested regions at global route by area of the floorplan (``congestion.rpt``):

.. list-table::
   :header-rows: 1

   * - Area
     - Layout 7
     - Layout 12
   * - combiner band below the keep-out (224 um, now 179 um)
     - none
     - none
   * - open area above state macro 2 (964 um, now 911 um high)
     - 11, worst 1 over
     - 82, worst 7 over
   * - demodulator band
     - 27, worst 2 over
     - 335, worst 8 over
   * - gap between the macro columns
     - 40, worst 4 over
     - 618, worst 7 over
   * - correlator band (history read bus under the Metal5 stripes)
     - 12, worst 2 over
     - 42, worst 4 over
   * - channels and edges
     - 193
     - 377

The smaller core crowds the demodulator band and the gap between the macro columns most. The
router still ends with no marker after detailed routing and after each ECO round.
