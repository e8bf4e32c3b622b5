Release 1.4 sign-off run (signoff 12)
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 3e69ab6 with an empty build
folder, from synthesis to GDS and through every check of the sign-off command with its release
bars, then the project's own scripts. It took 66 minutes to the sign-off verdict and
72 minutes to the end of the own scripts, at 8 threads on ten cores while CI ran on four
others. Release 1.4 changes the testbench, the cases, the model and the documents only, and the
clone gave the final DEF of layout 12 byte for byte (SHA-256 starting 8ff44e6da820ea63) and the
same layout picture. ``bench_1.rst`` records the bench change itself.

Verdict
-------

``SIGNOFF PASS``::

    PASS  equiv        6 of 6 items passed, 555 s
    PASS  slack        63 of 63 items passed, 1388 s
    PASS  power        5 of 5 items passed, 1586 s
    PASS  bench        17 of 17 items passed, 1887 s
            note: the runs took 101 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 2137 s
    PASS  drc          3 of 3 items passed, 2283 s
    PASS  ir           2 of 2 items passed, 2366 s
            drop/VDD: 0.2895 % (at most 1.6), 3.47 mV
            drop/VSS: 0.26058 % (at most 1.6), 3.13 mV
    PASS  lvs          27 of 27 items passed, 2603 s
    PASS  gatesim      24 of 24 items passed, 3207 s
    PASS  mutants      2 of 2 items passed, 3485 s
            all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    PASS  goals        5 of 5 items passed, 0 s
            die_area_um2: 6.3252e+06 (at most 6.3252e+06)
            power_mw: 54.015 (at most 63.6)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the workspace that holds the locked files. CI
compares the lock. The record check compared the run with ``signoff.csv``, whose bench and power
figures were renewed for the changed bench by a record run of those two checks on layout 12
(workload start 5,579 to 5,754 ns, end 1,674,240 to 1,672,162 ns, power 54.016 to 54.015 mW).
All 19 figures lay within their bounds.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff_11)
     - Release 1.4 (signoff_12)
   * - Setup and hold slack
     - +0.173 ns, +0.113 ns
     - same
   * - Workload power
     - 54.016 mW
     - 54.015 mW
   * - IR drop, VDD and VSS
     - 0.2895%, 0.2607%
     - 0.2895%, 0.2606%
   * - Workload window
     - 5,579 to 1,674,237 ns
     - 5,754 to 1,672,162 ns
   * - Sample rate, dropped samples
     - 30,001.3 ksps, 0
     - 30,001.1 ksps, 0
   * - Coverage, lines and branches
     - 98.6%, 97.6%
     - 98.7%, 97.8%
   * - Mutants, all and control draws
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Bench runs together
     - 146 s
     - 101 s

The workload window starts 175 ns later because samples now change at the sample clock's edge
and not 5 ns after it, and the macro model's inverted read word now lasts to the falling edge.
The power moved by 1 uW. The survivors left are the BIST state compare, the Farrow product's
lowest bit, the queue read pointer without reset and the burst step bit, which the review's rows
B2 to B5 show to change no output.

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

The current density and the IR drop at 1.25 times the workload are those of release 1.3.

Hand-off
--------

``make handoff`` then built the hand-off views from this run in the same clone: the GDS, the
netlist, the LEF abstract, Liberty and SPEF at the three corners and the SDC of each mode. The
timing views, written one corner a session from the run's parasitics, report the same slack as
release 1.3::

    timing: slow_1p08V_125C setup 0.171 ns, hold 0.340 ns
    timing: typ_1p20V_25C setup 3.262 ns, hold 0.196 ns
    timing: fast_1p32V_m40C setup 4.957 ns, hold 0.113 ns

Nothing was skipped. The SRAM timing and the SRAM share of the power rest on the macros' abstract
views and are estimates.
