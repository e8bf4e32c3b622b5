Release 1.7 sign-off run (signoff 21)
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 2356af5 with an empty build
folder, from synthesis to GDS and through every check of the sign-off command with its release
bars, then the project's own scripts. It took 78 minutes at 8 threads. The clone gave the final
DEF of record run signoff_20 byte for byte (SHA-256 starting a5223c8d6b8a48a6) and the committed
layout picture.

Verdict
-------

``SIGNOFF PASS``::

    PASS  slack        63 of 63 items passed
    PASS  bench        17 of 17 items passed
            note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
    PASS  lvs          27 of 27 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the workspace that holds the locked files.
The record run signoff_20 compared the lock and passed it, and CI compares it. The record check
compared this run with ``signoff.csv`` of signoff_20, and every figure was the same.

With the release bars the DRC leaves out the kit's recommended rules, TM2.bR among them. The
record run signoff_20 ran them on the same GDS and found no marker, and the space check run by
hand found no TM2.bR pair (``signoff_20.rst``).

Every own script passed and was seen to fail on its bad input: floorplan (51.77%), supply
sources, scan shift through eight chains of 926 to 930 flops, the four-state reset check on the
RTL and the final netlist, the onset latency (11, 10 and 9 cycles at 16, 20 and 24 lanes), the
correlator unit test, the current density (24.9% at 1.25 times) and the power reports (drop
0.380% on VDD and 0.340% on VSS at 1.25 times).

Figures
-------

The figures equal those of signoff_20: setup +0.546 ns, hold +0.066 ns, wire 3,258,970 um, cells
893,215 um2, workload power 53.85 mW, static drop 0.304% on VDD and 0.272% on VSS at the
workload, mean ``clk_core`` arrival 2.151 ns at slow, coverage 2,169 of 2,197 lines and 980 of
1,002 branches, mutants 28 of 30 and 18 of 20. The bench runs took 84 s on this run's load,
against 68 s in signoff_20.

``make handoff`` then built the hand-off views from this run in the same clone, one session a
corner for the timing views. The timing model reads setup +0.546 ns and hold +0.225 ns at the
slow corner, +3.387 and +0.124 ns at the typical corner, and +5.007 and +0.066 ns at the fast
corner.
