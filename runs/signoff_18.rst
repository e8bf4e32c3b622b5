Release 1.6 sign-off run (signoff 18)
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit be901f3 with an empty build
folder, from synthesis to GDS and through every check of the sign-off command with its release
bars, then the project's own scripts. It took 68 minutes at 8 threads, while CI of the same commit
ran on four other cores. The clone gave the final DEF of layout 17 with its paths reordered byte
for byte (SHA-256 starting 99504fe7d3d07b6e) and the committed layout picture.

Verdict
-------

``SIGNOFF PASS``::

    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
            0 of 51511 loaded nets have no or partial parasitics (unrouted or open?)
    PASS  slack        63 of 63 items passed
    PASS  clocks       30 of 30 items passed
    PASS  bench        17 of 17 items passed
            note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
    PASS  antenna      1 of 1 items passed
    PASS  lvs          27 of 27 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the workspace that holds the locked files,
and CI compares the lock. The record check compared the run with ``signoff.csv`` of record run
signoff_17, and every figure was the same: the reordered paths changed no figure that the
record holds.

Every own script passed and was seen to fail on its bad input: floorplan (51.77%), supply
sources, scan shift through eight chains of 926 to 930 flops, the four-state reset check on the
RTL and the final netlist, the onset latency (11, 10 and 9 cycles at 16, 20 and 24 lanes), the
correlator unit test, the current density (22.0% at 1.25 times) and the power reports (drop
0.350% on VDD and 0.310% on VSS at 1.25 times).

Figures
-------

The figures equal those of signoff_17 (``signoff_17.rst``): setup +0.666 ns, hold +0.066 ns, wire
3,284,260 um, cells 896,595 um2, workload power 53.99 mW, static drop 0.280% on VDD and 0.248% on
VSS at the workload, mean ``clk_core`` arrival 2.16 ns at slow, coverage 2,169 of 2,197 lines and
980 of 1,002 branches, mutants 28 of 30 and 18 of 20. The bench runs took 84 s on this run's
load.

CI of commit be901f3 (fresh clone, empty HOME, four cores) passed in 30:44 beside this run: lock,
design, bench, coverage, mutants, the flow to placement with its checks, the early sign-off and
equivalence, and every script with its failing input. Its bench runs took 76 s.

``make handoff`` then built the hand-off views from this run in the same clone, one session a
corner for the timing views. The timing model reads setup +0.666 ns and hold +0.225 ns at the
slow corner, +3.547 and +0.124 ns at the typical corner, and +5.140 and +0.066 ns at the fast
corner.
