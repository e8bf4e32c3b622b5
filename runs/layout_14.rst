Placement and clock tree (layouts 13 to 15)
===========================================

Release 1.4 (layout 12) drew 6% more wire than release 1.2 (layout 7) on a smaller die, five times
the congested regions at global route, a clock trunk 0.35 ns deeper and 6,700 um2 more hold cells,
and its worst setup slack fell from +0.459 to +0.173 ns. These runs find the cause of each from the
global-route databases, fix it there, and end in layout 15, the layout of release 1.5. Every run
is the committed flow at 8 threads, changed only as its row says. ``make global`` saves the first
global route of a layout with its reports, and ``make wire-report`` reads it
(``scripts/wire_report.py``). Layout 7 was rebuilt from commit e917025 and layout 12 from commit
3235438, each with the same global-route stage.

Cause
-----

At global route, by unit (um, the router's guide lengths, which add a gcell a wire)::

    unit                       layout 7    layout 12
    correlator and history    1,837,246    1,839,125
    combiner                    754,805      845,042
    estimator                   610,942      582,588
    demodulator                 564,386      668,686
    state memory                402,062      416,254
    registers                   183,665      222,538
    other units                 299,102      311,069
    total                     4,652,208    4,885,301

By net class, data 3,702,262 to 3,906,742 um, clock 367,682 to 386,345, scan 247,133 to 260,741,
reset 212,501 to 215,186 and BIST 122,630 to 116,287. The growth is in the data nets of the
combiner and the demodulator. The cell area by area of the floorplan shows where those units went
(um2; the areas are those of ``scripts/wire_report.py``)::

                                demodulator band    open area above state macro 2
    combiner       layout 7           628                 83,774
                   layout 12       72,494                 29,166
    demodulator    layout 7        42,252                 74,829
                   layout 12       25,173                103,412
    band density   layout 7          0.47
                   layout 12         0.55

In layout 12 the combiner took the east half of the demodulator band, and the demodulator moved
north over state macro 2, so its state wires to the three state macros and the combiner's wires
crossed the band. The congested regions followed (``global_congestion.rpt``)::

    area                               layout 7    layout 12
    correlator band                        6           18
    demodulator band                      17          487
    gap between the macro columns         13          102
    open area above state macro 2         67          506
    channels and edges                   141          337
    all                                  244        1,450

The die, not the netlist, moved the units. The netlist of layout 12 on the 2567 um die (run 13a)
drew 4,668,286 um and 237 regions, and that of layout 7 on the 2515 um die (run 13b) 4,938,134 um
and 890. The registers that synthesis merged since release 1.3 are not the cause: 119 kept
registers stand for 261 bits, and the BIST stage that drives all nine macros is the longest
(``bist_data``, 28,109 um to 577 loads), but the BIST nets drew less than layout 7's, which kept a
stage in every wrapper. A copy per band would still be fed from the one controller, so the nets to
the macros would stay. The longest nets of layout 12 were timing-repair buffer chains from the
open area above state macro 2 to the demodulator band (``net4877``, 3,758 um).

The timing-driven second pass of placement adds wire on this die. With the east area below in
place, the same netlist drew 4,917,838 um timing-driven (run 13c) and 4,631,134 um by wire length
alone (run 13k). Lighter timing weights (13l) and timing-driven placement without its own buffering
(13m) drew 4.96 and 4.90 million um.

The deeper trunk came from the builder. In layout 11 it realised the divider's 1.2 ns advance by
deepening the whole tree, and with a skew bound of 0.15 ns it pads the trunk with chains of
buffers to balance the gated branches: the deepest sink of run 13k passes five ``buf_8`` at one
place, 19 levels from the pad.

Runs
----

Global-route figures are from ``make global``, the others from the flow's final report. Regions
after repair are those of the routing stage's report, the figure that the earlier records give.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 10 9 9 9 9

   * - Run
     - Change
     - Wire at global route (um)
     - Regions at global route, after repair
     - Wire routed (um)
     - Setup (flow, ns)
     - Mean arrival (ns)
     - Hold cells (um2)
   * - layout 7
     - release 1.2
     - 4,652,208
     - 244, 283
     - 3,564,474 (sign-off)
     - +0.510
     - 1.959
     - 16,290
   * - layout 12
     - release 1.4
     - 4,885,301
     - 1,450, 1,454
     - 3,796,702
     - +0.115
     - 2.311
     - 22,979
   * - 13a
     - layout 12's netlist on the 2567 um die
     - 4,668,286
     - 237
     - not routed
     -
     -
     -
   * - 13b
     - layout 7's netlist on the 2515 um die
     - 4,938,134
     - 890
     - not routed
     -
     -
     -
   * - 13c
     - combiner and host port held in the east area, divider advance 0.8 ns
     - 4,917,838
     - 280, 327
     - 3,888,068
     - +0.157
     - 1.696
     - 18,476
   * - 13d
     - 13c, setup margins 0.4 and 0.45 ns
     - 4,964,206
     - 282, 377
     - 3,900,188
     - +0.462
     - 1.703
     - 24,821
   * - 13e
     - history and correlator held between the history rows and the state row
     - 5,508,965
     - 2,219
     - not routed
     -
     -
     -
   * - 13f
     - 13e and the east area
     - 5,479,733
     - 2,868
     - not routed
     -
     -
     -
   * - 13g
     - 13d, demodulator and state memory held in the demodulator band and 200 um over state macro 2
     - 5,275,382
     - 727
     - not routed
     -
     -
     -
   * - 13h
     - 13g with the estimator
     - 5,439,946
     - 2,845
     - not routed
     -
     -
     -
   * - 13i
     - 13d, target density 0.65
     - 4,995,648
     - 598, 596
     - 3,936,175
     - +0.458
     - 1.893
     - 24,645
   * - 13j
     - 13d, hold margin 0 after the tree and 0.05 ns on global routes
     - 4,959,187
     - 306, 422
     - 3,888,911
     - +0.410
     - 1.701
     - 27,151
   * - 13k
     - 13d, second placement by wire length
     - 4,631,134
     - 255, 280
     - 3,611,713
     - +0.460
     - 2.364
     - 32,099
   * - 13l
     - 13d, timing weight at most 2
     - 4,964,623
     - 407
     - not routed
     -
     -
     -
   * - 13m
     - 13d, timing-driven placement that keeps no buffers of its own
     - 4,900,363
     - 217
     - not routed
     -
     -
     -
   * - 13n
     - 13k, skew bound 0.25 ns
     - 4,580,777
     - 307, 339
     - 3,560,430
     - +0.124
     - 2.132
     - 20,419
   * - 13o
     - 13n, hold margins 0.05 ns
     - 4,574,650
     - 320, 360
     - 3,546,566
     - +0.102
     - 2.135
     - 14,312
   * - 13p
     - 13n without the east area
     - 4,478,897
     - 607, 753
     - 3,437,870
     - +0.453
     - 1.997
     - 18,852
   * - 13q
     - 13o, 30 um between the west core edge and the macros
     - 4,571,719
     - 192, 216
     - 3,549,231
     - +0.023
     - 2.291
     - 20,749
   * - 13r
     - 13o, the two channels at 30% density
     - 4,454,726
     - 58, 91
     - 3,457,766
     - +0.257
     - 1.855
     - 10,937
   * - 13s
     - 13r without delay cells in hold repair
     - 4,475,362
     - 52, 87
     - 3,468,312
     - +0.267
     - 1.850
     - 18,962
   * - layout 14
     - 13r, delay cells trimmed on paths short of the setup aim
     - 4,454,726
     - 58, 91
     - 3,451,028
     - +0.466
     - 1.857
     - 11,139
   * - layout 15
     - layout 14, antenna ratios with the lower layers' metal
     - 4,454,726
     - 58, 91
     - 3,450,923
     - +0.451
     - 1.855
     - 11,062

What the runs decided:

- Holding units in the bands that the plan draws (13e to 13h) lengthened the wire by 7 to 18% and
  raised the congestion, because the estimator and the other units were pushed out of those
  bands. Only the east area stays, which frees the demodulator band of the combiner.
- A higher density (13i) and lighter or buffer-free timing weights (13l, 13m) did not shorten
  the wire. Placing by wire length (13k) did, and the repair after placement meets setup.
- The skew bound of 0.25 ns (13n) took the mean arrival from 2.36 to 2.13 ns and the tree from
  36,925 to 28,911 um2 on the placement of 13k. The root buffer ``buf_16`` (2.17 ns after the
  tree) and copies of the clock gates (no gate copied) did not.
- Hold margins of 0.05 ns (13o) took the hold cells from 20,419 to 14,312 um2.
- The congestion map of 13o put 78 of its 360 regions in the row channel between the north history
  row and the state row and 63 in the corridor east of state macro 2. At 30% density there
  (13r) the two hold none and 11 of 91, the wire fell by 2.6%, and the tree came out at 1.86 ns.
- In 13r the worst setup paths ran from ``host_tx_ready`` into the transmitter at +0.26 ns. Their
  hold in shift mode counts from the clock's pin edge at the tester, so the repair pads them, and
  shared delay cells had more delay than the worst end needed (``packet_read_pointer[2]`` kept
  0.30 ns of hold at the fast corner in shift mode). Hold repair without delay cells (13s) took
  7,000 um2 more and gained 0.01 ns. The ECO's trim of such cells (layout 14) removed five and
  took the worst setup path to +0.466 ns, with the hold margin kept.
- Layout 14 failed the sign-off antenna check on one net (run signoff_14): a Metal2 run into the
  address pin ``A_ADDR[3]`` of history macro 1 had a cumulative ratio of 211.03 against 200. The
  router's own count had passed it, because it left the lower layers' metal out of the cumulative
  ratio, which the kit's rule includes. Counted with it, the routing stage bridges 373 nets and
  adds 41 diodes, the ECO 11 and 4 more, and the sign-off antenna check passes (layout 15).
- 13q widened the west strip beside the macros, which held 125 of 13o's regions, and cleared it,
  but its tree came out at 2.29 ns and its setup at +0.02 ns. The strip is left at 10 um and holds
  49 of layout 14's 91 regions. Detailed routing ends with no marker.

Layout 15
---------

Layout 15 is the flow of commit d42d655 and later. Its final DEF has the SHA-256 starting
2d147524a4e5b107. Its placement and tree are layout 14's, so the global-route figures are the same
for both. The sign-off figures are in ``signoff_15.rst``.

Wire at global route by unit (um)::

    unit                      layout 12    layout 15
    correlator and history    1,839,125    1,669,486
    combiner                    845,042      792,785
    estimator                   582,588      510,941
    demodulator                 668,686      533,887
    state memory                416,254      409,903
    registers                   222,538      222,746
    other units                 311,069      315,024
    total                     4,885,301    4,454,726

Congested regions at global route by area::

    area                               layout 12    layout 15
    correlator band                        18            0
    demodulator band                      487            9
    gap between the macro columns         102            0
    open area above state macro 2         506           49
    channels and edges                    337            0
    all                                 1,450           58

The 49 regions above state macro 2 lie in the 10 um strip at the west core edge, worst 7 tracks
over. After the repair on global routes the routing stage reports 91 regions, and 49 of them are in
that strip. Detailed routing and the ECO end with no router marker. The routed wire is 3,450,923 um
in the flow's count, against 3,796,702 um for layout 12.

Area by class (um2, ``make area-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Layout 12 placed
     - Layout 15 placed
     - Layout 12 final
     - Layout 15 final
   * - Flip-flops
     - 480,442
     - 480,395
     - 480,449
     - 480,422
   * - Clock gates
     - 9,901
     - 9,901
     - 9,901
     - 9,901
   * - Logic
     - 294,733
     - 298,035
     - 294,807
     - 299,699
   * - Tie cells
     - 6,590
     - 10,313
     - 6,590
     - 10,313
   * - Placement buffers and inverters
     - 56,050
     - 49,860
     - 56,025
     - 49,990
   * - Clock tree buffers and inverters
     - 0
     - 0
     - 30,522
     - 28,952
   * - Hold cells
     - 138
     - 156
     - 22,979
     - 11,062
   * - Timing repair buffers and inverters
     - 0
     - 0
     - 5,035
     - 3,852
   * - All standard cells
     - 847,944
     - 848,749
     - 906,398
     - 894,281

Antenna diodes are left out, as in every record. The placed area is 805 um2 over layout 12's and fills 51.84% of the core outside the keep-out
(floorplan check). Placement by wire length gives each held pin its own tie cell where the
timing-driven pass had shared them (3,723 um2), and buys fewer placement buffers (6,190 um2).

Clock tree at the end of the flow (``final_clock_tree.rpt``, levels of buffers, inverters, gates
and muxes from the clock's pad or its generating cell to each register or macro clock pin):

.. list-table::
   :header-rows: 1

   * - Clock
     - Layout 12 levels min / mean / max, cells, area
     - Layout 15
   * - ``clk_core`` (7,129 sinks)
     - 8 / 14.32 / 16, 2,099 cells, 27,935 um2
     - 8 / 14.61 / 17, 2,063 cells, 26,964 um2
   * - ``clk_host`` (86)
     - 7 / 7.26 / 8, 23 cells, 318 um2
     - 5 / 5.26 / 6, 24 cells, 347 um2
   * - ``clk_smp`` (244)
     - 7 / 7.02 / 8, 42 cells, 640 um2
     - 9 / 9.02 / 10, 44 cells, 697 um2
   * - ``clk_tck`` (122)
     - 8 / 8.00 / 8, 44 cells, 1,125 um2
     - 8 / 8.00 / 8, 35 cells, 771 um2

The levels barely changed. Layout 12's tree was built to place the divider flop 1.42 ns ahead of
its last register (``CTS-0927``, against 0.81 ns here), and its trunk was slower for the same count
of levels.

Arrivals (ns, ``final_clock_gates.rpt``), slow late and fast early, min / mean / max:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Layout 12 slow
     - Layout 15 slow
     - Layout 12 fast
     - Layout 15 fast
   * - ``clk_core`` free registers
     - 1.390 / 2.311 / 2.447
     - 1.131 / 1.944 / 2.067
     - 0.536 / 0.914 / 0.993
     - 0.466 / 0.802 / 0.861
   * - ``clk_core`` gated registers
     - 2.177 / 2.324 / 2.559
     - 1.858 / 1.952 / 2.078
     - 0.863 / 0.914 / 1.016
     - 0.764 / 0.800 / 0.877
   * - ``clk_core`` gates
     - 1.554 / 1.890 / 2.051
     - 1.183 / 1.544 / 1.668
     - 0.609 / 0.756 / 0.816
     - 0.511 / 0.650 / 0.700
   * - ``clk_core`` SRAMs
     - 1.412 / 1.466 / 1.503
     - 1.130 / 1.177 / 1.215
     - 0.565 / 0.584 / 0.614
     - 0.468 / 0.504 / 0.528
   * - ``clk_host`` registers
     - 2.922 / 2.930 / 2.941
     - 2.401 / 2.416 / 2.442
     - 0.878 / 0.881 / 0.884
     - 0.810 / 0.815 / 0.821
   * - ``clk_smp`` registers
     - 2.296 / 2.313 / 2.320
     - 1.918 / 1.953 / 1.973
     - 0.403 / 0.410 / 0.413
     - 0.497 / 0.510 / 0.519
   * - ``clk_tck`` registers
     - 2.071 / 2.158 / 2.212
     - 1.107 / 1.143 / 1.277
     - 0.777 / 0.834 / 0.856
     - 0.461 / 0.474 / 0.515

The mean ``clk_core`` register arrival at the slow corner is 1.855 ns against 2.311 ns (layout 7:
1.959 ns). The divider flop is the earliest free register (1.131 ns). The tree realised its advance
as 0.835 ns with no trim buffer, and 0.834 ns at the end of the flow, against 0.977 ns with five
trim buffers in layout 12. The SRAMs stand 0.70 to 0.78 ns ahead of the mean. Free and gated
registers of ``clk_core`` span 0.94 and 0.22 ns at the slow corner against 1.06 and 0.38 ns; the
free span starts at the divider flop, which the tree clocks early on purpose.

Hold cells by the clocks that start and end their paths (``final_hold_cells.rpt``), layout 12 read
with the same report:

.. list-table::
   :header-rows: 1

   * - Paths
     - Layout 12
     - Layout 15
   * - ``clk_core`` to ``clk_core``, SRAM inputs aside
     - 1,710 cells, 13,285 um2
     - 269 cells, 2,090 um2
   * - ``clk_core`` to SRAM inputs
     - 263 cells, 2,139 um2
     - 263 cells, 2,439 um2
   * - ``clk_core`` to ``clk_host``
     - 72 cells, 766 um2
     - 108 cells, 1,633 um2
   * - paths that start on both ``clk_core`` and ``clk_host``, to ``clk_host``
     - 95 cells, 1,368 um2
     - 57 cells, 744 um2
   * - from ports alone (shift mode counts them from the clock's pin edge)
     - 179 cells, 2,779 um2
     - 155 cells, 2,363 um2
   * - all others
     - 241 cells, 2,643 um2
     - 126 cells, 1,795 um2

With the smaller divider advance the core-to-host paths took 867 um2 more hold delay, as the
review expected, and the core-to-core paths 11,195 um2 less.

Worst paths in the flow's final report (slack in ns, three worst of all groups but clock-gate
enables; ``final_paths_<scene>.rpt``). Layout 12's are in ``layout_12.rst``::

    func slow   setup  +0.45 host rx_data[6], +0.46 host rx_data[2], +0.46 host tx_data[7] (clk_host);
                       clk_core +0.60 correlator eval_bin[0], +0.63 bin_re[27], +0.64 magnitude_q[180]
    func slow   hold   +0.22 TAP status sync [3], +0.23 [2], +0.23 [5] (clk_tck)
    func fast   hold   +0.07 TAP status sync [0], [3], [5] (clk_tck)
    shift slow  setup  +1.72 jtag_tdo, +7.76 BIST start sync, +7.79 BIST select sync
    shift slow  hold   +0.22 TAP status sync [3], +0.23 [2], +0.23 [5]
    shift fast  hold   +0.07 TAP status sync [0], [3], [5]
    mbist slow  setup  as func
    mbist slow  hold   +0.22 TAP status sync [3], +0.23 [2], +0.23 [5]
    mbist fast  hold   +0.07 TAP status sync [0], [3], [5]

The flow reads the host inputs about 0.75 ns worse than sign-off, which times one corner at a
time: with both corners in one session the forwarded host clock's latency mixes them. At global
route, with the tree's estimate at the slow corner, the worst path into the correlator keeps
+0.54 ns on layouts 14 and 15 (``u_floor/limit_q[3]``) against +0.48 ns on layout 12 (``eval_bin[0]``), so
the correlator band holds its adder tree (``global_correlator_slow.rpt``).
