Runs
====

One row for each run that decided something. ``signoff.csv`` holds the main figures of the last
whole sign-off run, written by the sign-off command's ``--record`` and compared by its record
check. Timing is at the slow corner on ``clk_core``
unless the row says otherwise; "ideal" means before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - placement 1a
     - global placement, before setup repair
     - -2.670 (ideal)
     - -22.20
     - not timed
     - none reported
     - not run
     - 782,802 at synthesis
     - ``placement_1.rst``
   * - placement 1b
     - global placement, setup repair
     - +0.450 (ideal)
     - 0.00
     - not timed
     - none reported
     - not run
     - 1,786,934 with the macros, after scan and repair
     - ``placement_1.rst``
   * - layout 1a (40 um history gap)
     - routed, ECO, GDS
     - -0.67
     - -8.3
     - +0.111
     - about 6,400 tracks
     - 1,783 router markers
     - not recorded
     - ``layout_1.rst``
   * - layout 1b (200 um history gap)
     - routed, ECO, GDS
     - +0.100
     - 0.00
     - +0.111
     - about 3,100 tracks at global route, none left after detailed routing
     - 5 router markers (supply), 4 density windows and 2 TopMetal spacing markers in DRC
     - not recorded
     - ``layout_1.rst``
   * - layout 2 (straps, port pins)
     - routed, ECO, GDS
     - +0.161
     - 0.00
     - +0.111
     - not recorded
     - 0 router markers
     - not recorded
     - ``layout_2.rst``
   * - layout 3 (2567 um die, 52%)
     - routed, ECO, GDS
     - +0.182
     - 0.00
     - +0.112
     - 294 tracks over adjusted capacity at global route, none after detailed routing
     - 0 router markers; sign-off DRC in ``signoff_1.rst``
     - 1,815,291 with the macros, after the ECO
     - ``layout_2.rst``
   * - signoff 1 (whole run, layout 3)
     - sign-off, every check
     - +0.256 (extracted)
     - 0.00
     - +0.111
     - none
     - 2 density windows (Metal2); LVS clean
     - 990,896 cells without the macros
     - ``signoff_1.rst``
   * - timing 4 (layout 4, budgets on the pin edge)
     - sign-off timing checks
     - +0.221 (extracted)
     - 0.00
     - -0.018 (shift, fast, 5 endpoints)
     - none
     - not run
     - not recorded
     - ``signoff_1.rst``
   * - signoff 2 (whole run, final layout)
     - sign-off, every check
     - +0.221 (extracted)
     - 0.00
     - +0.015 (shift, fast)
     - none
     - 1 Metal2 density window at 24.49%; LVS clean
     - 1,112,648 cells without the macros
     - ``signoff_2.rst``
   * - layout 5 (clocks after the tree, decap, fill, TDO load)
     - routed, ECO, GDS; sign-off timing, electrical, power, IR and DRC checks
     - +0.209 (extracted)
     - 0.00
     - +0.130 (every mode, fast)
     - 280 at global route in 187 regions, none after detailed routing
     - 0 router markers; DRC clean, every density window met
     - 1,819,573 with the macros, after the ECO (the flow's design area)
     - ``layout_5.rst``
   * - signoff 3 (release 1.0, whole run with the release bars, layout 5)
     - sign-off, every check
     - +0.209 (extracted)
     - 0.00
     - +0.130 (every mode, fast)
     - none
     - DRC clean, every density window met; LVS clean
     - 995,178 cells without the macros
     - ``signoff_3.rst``
   * - signoff 4 (whole run with the release bars, commit 6b38e8f, layout 5)
     - sign-off, every check
     - +0.209 (extracted)
     - 0.00
     - +0.130 (every mode, fast)
     - none
     - DRC clean, every density window met; LVS clean
     - 995,178 cells without the macros
     - ``signoff_4.rst``
   * - signoff 5 (release 1.1, whole run with the release bars, commit f276a1b, layout 5)
     - sign-off, every check: SIGNOFF PASS
     - +0.209 (extracted)
     - 0.00
     - +0.130 (every mode, fast)
     - none
     - DRC clean, every density window met; LVS clean
     - 995,178 cells without the macros
     - ``signoff_5.rst``
   * - signoff 6 (first clock-gated layout, layout 6, commit 20bd648)
     - sign-off, every check; failed rtl, exceptions and record, DRC and LVS started before the
       GDS was written
     - +0.608 (extracted)
     - 0.00
     - +0.112 (every mode, fast)
     - none after detailed routing
     - DRC clean and LVS clean on a rerun of those two checks
     - 928,588 cells without the macros; 53.98 mW
     - ``signoff_6.rst``
   * - signoff 7 (gated layout 7, commit 662f871, ``--record``)
     - sign-off, every check: SIGNOFF PASS without the release bars
     - +0.459 (extracted)
     - 0.00
     - +0.109 (every mode, fast)
     - 283 congested regions at global route, none after detailed routing
     - DRC clean, every density window met; LVS clean
     - 925,890 cells without the macros; 54.77 mW
     - ``signoff_7.rst``
   * - signoff 8 (release 1.2, whole run with the release bars, commit e917025, layout 7)
     - sign-off, every check: SIGNOFF PASS
     - +0.459 (extracted)
     - 0.00
     - +0.109 (every mode, fast)
     - 283 congested regions at global route, none after detailed routing
     - DRC clean, every density window met; LVS clean
     - 925,892 cells without the macros; 54.77 mW
     - ``signoff_8.rst``
   * - placement 2 (layout 6's netlist, no repair kept from timing-driven placement)
     - placement, setup repair
     - +0.840 (ideal)
     - 0.00
     - not timed
     - not run
     - not run
     - 876,025 placed cells (874,016 with the repair kept)
     - ``layout_12.rst``
   * - layout 8 (constant, unread and equal registers dropped, 2515 um die)
     - routed, ECO, GDS
     - +0.274
     - 0.00
     - +0.108 (fast)
     - not counted
     - 0 router markers
     - 846,581 placed cells, 897,028 final; 51.78%
     - ``layout_12.rst``
   * - layout 9 (as layout 8 with the BIST stages and history addresses kept, 2567 um die)
     - routed, before the ECO
     - +0.017
     - 0.00
     - +0.081 (fast)
     - not counted
     - not counted
     - 860,704 placed cells
     - ``layout_12.rst``
   * - layout 10 (as layout 8 with the FIFO Gray pointers kept)
     - routed, ECO, GDS
     - +0.113
     - 0.00
     - -0.439 (slow, one scan hop behind the divider flop)
     - not counted
     - 0 router markers
     - not counted
     - ``layout_12.rst``
   * - layout 11 (commit 0635db0)
     - routed, ECO, GDS
     - +0.101
     - 0.00
     - +0.111 (fast)
     - 1,395 congested regions at global route, none after detailed routing
     - 0 router markers
     - 847,944 placed cells, 904,544 final; 51.82%
     - ``layout_12.rst``
   * - signoff 9 (layout 11, ``--record``, stopped after the clocks check failed)
     - sign-off, stopped at 39 minutes; failed clocks (skew at one port register in shift mode)
     - not read
     - not read
     - not read
     - 1,395 congested regions at global route, none after detailed routing
     - LVS clean; DRC not finished
     - 847,944 placed cells
     - ``layout_12.rst``
   * - layout 12 (release 1.3 layout, commit e73d6e9, divider advance trimmed)
     - routed, ECO, GDS
     - +0.115
     - 0.00
     - +0.114 (fast)
     - 1,454 congested regions at global route, none after detailed routing
     - 0 router markers
     - 847,944 placed cells, 906,398 final; 51.82%
     - ``layout_12.rst``
   * - signoff 10 (layout 12, commit e73d6e9, ``--record``)
     - sign-off, every check: SIGNOFF PASS without the release bars
     - +0.173 (extracted)
     - 0.00
     - +0.113 (every mode, fast)
     - 1,454 congested regions at global route, none after detailed routing
     - DRC clean, every density window met; LVS clean
     - 906,480 cells without the macros; 54.02 mW
     - ``signoff_10.rst``
   * - signoff 11 (release 1.3, fresh clone of commit d1a81d0, ``--release``)
     - sign-off, every check: SIGNOFF PASS with the release bars; layout 12 byte for byte
     - +0.173 (extracted)
     - 0.00
     - +0.113 (every mode, fast)
     - 1,454 congested regions at global route, none after detailed routing
     - DRC clean, every density window met; LVS clean
     - 906,480 cells without the macros; 54.02 mW
     - ``signoff_11.rst``
   * - bench 1 (release 1.4 bench, model and CI, on layout 12)
     - bench, coverage and mutants; bench and power renewed with ``--record``; CI of commit
       3e69ab6 in 31:38
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 54.015 mW on layout 12; runs 146 to 101 s, mutants 28 of 30 and 18 of 20
     - ``bench_1.rst``
   * - signoff 12 (release 1.4, fresh clone of commit 3e69ab6, ``--release``)
     - sign-off, every check: SIGNOFF PASS with the release bars; layout 12 byte for byte
     - +0.173 (extracted)
     - 0.00
     - +0.113 (every mode, fast)
     - 1,454 congested regions at global route, none after detailed routing
     - DRC clean, every density window met; LVS clean
     - 906,480 cells without the macros; 54.01 mW
     - ``signoff_12.rst``
   * - bench 2 (short replays and the TDO check, on layout 12)
     - bench, coverage and mutants in the release run; CI in 28:29 with the flow at a lower
       priority
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - runs 27.06 to 23.17 ms simulated, 101 to 90 s in the release runs
     - ``bench_2.rst``
   * - signoff 13 (release 1.4, fresh clone of commit 4df400a, ``--release``)
     - sign-off, every check: SIGNOFF PASS with the release bars; layout 12 byte for byte
     - +0.173 (extracted)
     - 0.00
     - +0.113 (every mode, fast)
     - 1,454 congested regions at global route, none after detailed routing
     - DRC clean, every density window met; LVS clean
     - 906,480 cells without the macros; 54.01 mW
     - ``signoff_13.rst``
   * - layouts 13a to 13s (placement and clock tree trials)
     - global route for every trial, routed, ECO and GDS for twelve of them
     - +0.023 to +0.462 (flow, routed trials)
     - 0.00
     - +0.07 to +0.11 (fast)
     - 52 to 2,868 congested regions at global route
     - not run
     - 846,684 to 852,331 placed cells
     - ``layout_14.rst``
   * - layout 14 (east area, placement by wire length, channels, skew bound 0.25 ns, hold trim)
     - routed, ECO, GDS
     - +0.466
     - 0.00
     - +0.067 (fast)
     - 58 congested regions at global route, 91 after repair, none after detailed routing
     - 0 router markers
     - 848,749 placed cells, 894,359 final; 51.84%
     - ``layout_14.rst``
   * - signoff 14 (layout 14, commit 00e621a, ``--record``, stopped after the antenna check failed)
     - sign-off, stopped at 47 minutes; failed antenna (one SRAM address pin at a ratio of 211)
     - slack check passed, figures not read
     - not read
     - not read
     - 58 congested regions at global route
     - LVS clean; DRC not finished
     - 848,749 placed cells
     - ``signoff_14.rst``
   * - layout 15 (layout 14 with the lower layers' metal in the antenna ratios)
     - routed, ECO, GDS
     - +0.451
     - 0.00
     - +0.067 (fast)
     - 58 congested regions at global route, 91 after repair, none after detailed routing
     - 0 router markers
     - 848,749 placed cells, 894,281 final; 51.84%
     - ``layout_14.rst``
   * - signoff 15 (layout 15, commit d42d655, ``--record``)
     - sign-off, every check: SIGNOFF PASS without the release bars
     - +0.711 (extracted)
     - 0.00
     - +0.067 (every mode, fast)
     - 58 congested regions at global route, 91 after repair, none after detailed routing
     - DRC clean, every density window met; LVS clean; antenna clean
     - 894,646 cells without the macros; 52.86 mW
     - ``signoff_15.rst``
   * - signoff 16 (release 1.5, fresh clone of commit 6f5c29f, ``--release``)
     - sign-off, every check: SIGNOFF PASS with the release bars; layout 15 byte for byte
     - +0.711 (extracted)
     - 0.00
     - +0.067 (every mode, fast)
     - 58 congested regions at global route, 91 after repair, none after detailed routing
     - DRC clean, every density window met; LVS clean; antenna clean
     - 894,646 cells without the macros; 52.86 mW
     - ``signoff_16.rst``
   * - bench 3 (host port and BIST hold off shared clock edges)
     - sign-off bench check on the RTL with and without the holds
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 40,583 cells at synthesis
     - ``bench_3.rst``
   * - layout 16 (commit ac82d1b, host-port holds), whole sign-off run, not recorded
     - sign-off, every check: PASS but the record check (figures moved) and DRC and LVS (started
       before the GDS; both passed in a run of their own)
     - +0.671 (extracted)
     - 0.00
     - +0.064 (every mode, fast)
     - none after detailed routing
     - DRC clean, LVS clean, antenna clean
     - 895,314 cells without the macros; 53.14 mW
     - ``layout_16.rst``
   * - signoff 17 (layout 17, commit 82c213a, ``--record``)
     - sign-off, every check: SIGNOFF FAIL on the parasitics check alone (one net split by the
       extraction); the power reports not made
     - +0.666 (extracted)
     - 0.00
     - +0.066 (every mode, fast)
     - 73 congested regions after repair on global routes, none after detailed routing
     - DRC clean, every density window met; LVS clean; antenna clean
     - 896,595 cells without the macros; 53.99 mW
     - ``signoff_17.rst``
   * - signoff 18 (release 1.6, fresh clone of commit be901f3, ``--release``)
     - sign-off, every check: SIGNOFF PASS with the release bars; layout 17 with its paths
       reordered, byte for byte
     - +0.666 (extracted)
     - 0.00
     - +0.066 (every mode, fast)
     - 73 congested regions after repair on global routes, none after detailed routing
     - DRC clean, every density window met; LVS clean; antenna clean
     - 896,595 cells without the macros; 53.99 mW
     - ``signoff_18.rst``
   * - signoff 19 (layout 18, rings 5 um apart with the inner one on the core edge, commit 89af3c6,
       ``--record``; not released)
     - sign-off, every check: SIGNOFF PASS without the release bars; the inner ring was cut at the
       keep-out, so two VSS straps ended on no ring
     - +0.612 (extracted)
     - 0.00
     - +0.066 (every mode, fast)
     - 60 congested regions after repair on global routes, none after detailed routing
     - DRC clean, every density window met, no TM2.bR pair in the space check run by hand; LVS
       clean; antenna clean
     - 896,187 cells without the macros; 54.02 mW
     - ``signoff_19.rst``
   * - signoff 20 (layout 19, rings 5 um wide, 5 um apart and 3 um off the core, commit 2aa3f63,
       ``--record``)
     - sign-off, every check: SIGNOFF PASS without the release bars; every own script passed
     - +0.546 (extracted)
     - 0.00
     - +0.066 (every mode, fast)
     - 52 congested regions after repair on global routes, none after detailed routing
     - DRC clean, every density window met, no TM2.bR pair in the space check run by hand; LVS
       clean; antenna clean
     - 893,215 cells without the macros; 53.85 mW
     - ``signoff_20.rst``
   * - signoff 21 (release 1.7, fresh clone of commit 2356af5, ``--release``)
     - sign-off, every check: SIGNOFF PASS with the release bars; layout 19 byte for byte; every
       own script passed
     - +0.546 (extracted)
     - 0.00
     - +0.066 (every mode, fast)
     - 52 congested regions after repair on global routes, none after detailed routing
     - DRC clean without the kit's recommended rules, every density window met; LVS clean;
       antenna clean
     - 893,215 cells without the macros; 53.85 mW
     - ``signoff_21.rst``
