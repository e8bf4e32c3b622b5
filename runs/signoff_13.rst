Release 1.4 sign-off run (signoff 13)
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 4df400a with an empty build
folder, from synthesis to GDS and through every check of the sign-off command with its release
bars, then the project's own scripts. It took 68 minutes in all, at 8 threads on ten cores while
CI ran on four others. Against run signoff_12 (commit 3e69ab6) the commit changes the bench
only: the short case for the replays and the TDO check in the first TAP reset of a random start
(``bench_2.rst``). The clone gave the final DEF of layout 12 byte for byte (SHA-256 starting
8ff44e6da820ea63) and the same layout picture.

Verdict
-------

``SIGNOFF PASS``::

    PASS  equiv        6 of 6 items passed, 564 s
    PASS  lvs          27 of 27 items passed, 2113 s
    PASS  drc          3 of 3 items passed, 2190 s
    PASS  slack        63 of 63 items passed, 2308 s
    PASS  bench        17 of 17 items passed, 2314 s
            note: the runs took 90 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        5 of 5 items passed, 2438 s
    PASS  coverage     3 of 3 items passed, 2468 s
    PASS  gatesim      24 of 24 items passed, 2867 s
    PASS  ir           2 of 2 items passed, 2867 s
    PASS  mutants      2 of 2 items passed, 3214 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the workspace that holds the locked files, and
CI compares the lock. The record check compared the run with ``signoff.csv`` unchanged, because
the workload run did not change, and all 19 figures lay within their bounds.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_12 (commit 3e69ab6)
     - signoff_13 (commit 4df400a)
   * - Setup and hold slack
     - +0.173 ns, +0.113 ns
     - same
   * - Workload power, window
     - 54.015 mW, 5,754 to 1,672,162 ns
     - same
   * - IR drop, VDD and VSS
     - 0.2895%, 0.2606%
     - same
   * - Coverage, lines and branches
     - 2,168 of 2,196, 978 of 1,000
     - same
   * - Mutants, all and control draws
     - 28 of 30, 18 of 20
     - same
   * - Bench runs together
     - 101 s
     - 90 s
   * - Bench simulated time
     - 27.06 ms
     - 23.17 ms

The same mutants were drawn with the same verdicts. The survivors are still the BIST state
compare, the Farrow product's lowest bit, the queue read pointer without reset and the burst step
bit (review rows B2 to B5).

Own scripts
-----------

Every own script passed, and each was seen to fail on its bad input in the same run::

    utilisation 51.82% of the core less the keep-out, die 2515 um, 9 macros, 7436 flops in 8 chains
    floorplan check passed
    supply source check passed
    scan: 8 chains, 7436 flops, PASS
    reset_x: RTL: control outputs known after reset, PASS
    reset_x: netlist: control outputs known after reset, PASS
    onset: LANES 16/20/24, worst 11 cycles, limit 12, PASS
    corr: LANES 16/20/24, limit 12, PASS
    current: 1033148 segments and vias, worst 39.5% of the DC limit at 1.25x (bar 70%), 0 pin connections at minimum width, PASS
    ir: VDD worst 4.34 mV, 0.362% at 1.25x (the specification's limit 2%)
    ir: VSS worst 3.91 mV, 0.326% at 1.25x (the specification's limit 2%)

Hand-off
--------

``make handoff`` then built the hand-off views from this run in the same clone. The timing views,
written one corner a session from the run's parasitics, report the slack of release 1.3::

    timing: slow_1p08V_125C setup 0.171 ns, hold 0.340 ns
    timing: typ_1p20V_25C setup 3.262 ns, hold 0.196 ns
    timing: fast_1p32V_m40C setup 4.957 ns, hold 0.113 ns

Nothing was skipped. The SRAM timing and the SRAM share of the power rest on the macros' abstract
views and are estimates.
