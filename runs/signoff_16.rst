Release 1.5 sign-off run (signoff 16)
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 6f5c29f with an empty build
folder, from synthesis to GDS and through every check of the sign-off command with its release
bars, then the project's own scripts. It took 55 minutes, at 8 threads on ten cores while CI ran on
four others. The clone gave the final DEF of layout 15 byte for byte (SHA-256 starting
2d147524a4e5b107) and the committed layout picture.

Verdict
-------

``SIGNOFF PASS``::

    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          27 of 27 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       30 of 30 items passed
    PASS  bench        17 of 17 items passed, 1268 s
            note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the workspace that holds the locked files,
and CI compares the lock. The record check compared the run with ``signoff.csv`` of record run
signoff_15, and all 19 figures lay within their bounds: every figure was the same.

Every own script passed and was seen to fail on its bad input, as in signoff_15: floorplan
(51.84%), supply sources, scan shift through eight chains of 926 to 930 flops, the four-state reset
check on the RTL and the final netlist, the onset latency (11, 10 and 9 cycles at 16, 20 and 24
lanes), the correlator unit test, and the current density (35.1% at 1.25 times).

Figures
-------

The figures equal those of signoff_15 (``signoff_15.rst``): setup +0.711 ns, hold +0.067 ns, wire
3,435,440 um, cells 894,646 um2, workload power 52.86 mW, static drop 0.279% on VDD and 0.240% on
VSS at the workload, current density 35.1% at 1.25 times, coverage 2,168 of 2,196 lines and 978 of
1,000 branches, mutants 28 of 30 and 18 of 20. The bench runs took 66 s on this run's load.

CI of commit 6f5c29f (fresh clone, empty HOME, four cores) passed in 22:11: lock, design, bench,
coverage, mutants, the flow to placement with its checks, the early sign-off and equivalence, and
every script with its failing input.

``make handoff`` then built the hand-off views from this run in the same clone, one session a
corner for the timing views. The timing model reads setup +0.710 ns and hold +0.224 ns at the
slow corner, +3.548 and +0.126 ns at the typical corner, and +5.160 and +0.067 ns at the fast
corner.
