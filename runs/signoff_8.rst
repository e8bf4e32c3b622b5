Release 1.2 sign-off run
========================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit e917025, from synthesis to
GDS and through every check of the sign-off command with its release bars, then the project's own
scripts. It took 76 minutes to the sign-off verdict on eleven cores at 8 threads. The fresh clone gave the final DEF of
layout 7 byte for byte, so the figures of ``signoff_7.rst`` (power by group and unit, gates and
enables, clock tree, worst paths) describe this layout too.

Verdict
-------

``SIGNOFF PASS``::

    PASS  slack        63 of 63 items passed, 2121 s
    PASS  rtl          7 of 7 items passed, 2429 s
    PASS  lvs          27 of 27 items passed, 2458 s
    PASS  drc          3 of 3 items passed, 2685 s
    PASS  exceptions   3 of 3 items passed, 2842 s
    PASS  power        5 of 5 items passed, 3088 s
    PASS  ir           2 of 2 items passed, 3247 s
    PASS  gatesim      24 of 24 items passed, 3374 s
    PASS  mutants      2 of 2 items passed, 4048 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the workspace that holds the locked files. CI
compares the lock. The goals include the workload power of at most 63.6 mW, which reads
54.77 mW. Setup slack is +0.459 ns and hold +0.109 ns (every mode, fast corner), coverage 98.6% of
lines and 97.6% of branches, and the drop 0.33% on VDD and 0.28% on VSS against 1.6%.

The mutant survivors are an event counter's increment constant, a BIST state compare and the
Farrow product's lowest bit, and in the control draw the queue read flag without reset and a burst
step counter bit. The bench check notes that the 12 runs took 163 s together on a loaded machine,
against the 40 s that it advises.

Own scripts
-----------

Every own script passed, and each was seen to fail on its bad input in the same run::

    floorplan check passed
    scan: 8 chains, 7763 flops, PASS
    reset_x: RTL: control outputs known after reset, PASS
    reset_x: netlist: control outputs known after reset, PASS
    onset: LANES 16/20/24, worst 11 cycles, limit 12, PASS
    corr: LANES 16/20/24, limit 12, PASS
    current: 1045205 segments and vias, worst 25.3% of the DC limit at 1.25x (bar 70%), 0 pin connections at minimum width, PASS
    ir: VDD worst 5.02 mV, 0.418% at 1.25x (the specification's limit 2%)
    ir: VSS worst 4.23 mV, 0.352% at 1.25x (the specification's limit 2%)

``make power-reports`` wrote the IR-drop and current-density reports at 1.25 times the workload,
and ``make handoff`` then built the hand-off views from this run.
