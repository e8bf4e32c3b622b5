Release 1.3 sign-off run (signoff 11)
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit d1a81d0 with an empty build
folder, from synthesis to GDS and through every check of the sign-off command with its release
bars, then the project's own scripts. It took 69 minutes to the sign-off verdict and 76 minutes
to the end of the own scripts, on fifteen cores at 8 threads. The fresh clone gave the final DEF
of layout 12 byte for byte (SHA-256 starting 8ff44e6da820ea63) and the same layout picture, so
the figures of ``layout_12.rst`` and ``signoff_10.rst`` (area by class, clock spread, worst
paths, congestion) describe this layout too.

Verdict
-------

``SIGNOFF PASS``::

    PASS  equiv        6 of 6 items passed, 607 s
    PASS  slack        63 of 63 items passed, 1945 s
    PASS  clocks       30 of 30 items passed, 2123 s
    PASS  lvs          27 of 27 items passed, 2389 s
    PASS  bench        17 of 17 items passed, 2573 s
    PASS  power        5 of 5 items passed, 2631 s
    PASS  drc          3 of 3 items passed, 2658 s
    PASS  ir           2 of 2 items passed, 2868 s
            drop/VDD: 0.2895 % (at most 1.6), 3.47 mV
            drop/VSS: 0.26067 % (at most 1.6), 3.13 mV
    PASS  gatesim      24 of 24 items passed, 3155 s
    PASS  mutants      2 of 2 items passed, 3671 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    PASS  goals        5 of 5 items passed, 0 s
            die_area_um2: 6.3252e+06 (at most 6.3252e+06)
            power_mw: 54.016 (at most 63.6)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the workspace that holds the locked files. CI
compares the lock. The record check compared the run with ``signoff.csv`` from run signoff 10 and
found all 19 figures within their bounds. Setup slack is +0.173 ns and hold +0.113 ns (every mode,
fast corner), 30,001 ksps with no sample dropped, coverage 98.6% of lines and 97.6% of branches.

The mutant survivors are the same as in release 1.2: an event counter's increment constant, a
BIST state compare and the Farrow product's lowest bit, and in the control draw the queue read
flag without reset and a burst step counter bit. The bench check notes that the 12 runs took
146 s together, against the 40 s that it advises.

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

``make power-reports`` wrote the IR-drop and current-density reports at 1.25 times the workload,
and ``make handoff`` then built the hand-off views from this run in the same clone. Its timing
views, written one corner a session from the run's parasitics, report::

    timing: slow_1p08V_125C setup 0.171 ns, hold 0.340 ns
    timing: typ_1p20V_25C setup 3.262 ns, hold 0.196 ns
    timing: fast_1p32V_m40C setup 4.957 ns, hold 0.113 ns

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff 8)
     - Release 1.3 (signoff 11)
   * - Die
     - 2567 um, 6,589,489 um2
     - 2515 um, 6,325,225 um2
   * - Placed utilisation outside the keep-out
     - 49.8%
     - 51.82%
   * - Cells at synthesis
     - 41,754
     - 40,592
   * - Cell area at sign-off
     - 925,892 um2
     - 906,480 um2
   * - Setup, hold
     - +0.459 ns, +0.109 ns
     - +0.173 ns, +0.113 ns
   * - Workload power
     - 54.77 mW
     - 54.02 mW
   * - IR drop VDD, VSS at the workload
     - 0.33%, 0.28%
     - 0.29%, 0.26%
   * - Current density at 1.25 times
     - 25.3%
     - 39.5%
   * - Wire length
     - 3,564,474 um
     - 3,781,191 um

Nothing was skipped. The SRAM timing and the SRAM share of the power rest on the macros' abstract
views and are estimates.
