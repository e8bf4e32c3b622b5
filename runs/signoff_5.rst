Release 1.1 sign-off run
========================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit f276a1b, from synthesis to
GDS and through every check of the sign-off command with its release bars, then the project's own
scripts and ``make handoff``. It took 73 minutes at 8 threads, beside a CI run pinned to four
other cores. The layout is layout 5: the fresh clone gave the same final DEF.

Since signoff_4 the mutant row is off the pending list, ``runs/signoff.csv`` holds the figures
that the bench change moved, and the restart run watches each trail's end (commit 9b243d1). At
every step after the last symbol's peak the bench reads whether the trail is still open and its
signal and error sums. Once the trail has ended, the per-packet SNR must be the one that the
plan's logarithm gives from the sums read one sample before. Seven of the eight restart trails
end inside the case and are checked.

Verdict
-------

``SIGNOFF PASS``::

    PASS  slack        63 of 63 items passed, 2223 s
    PASS  bench        17 of 17 items passed, 2321 s
    PASS  drc          3 of 3 items passed, 3074 s
    PASS  lvs          27 of 27 items passed, 3130 s
    PASS  gatesim      24 of 24 items passed, 3173 s
    PASS  mutants      2 of 2 items passed, 3474 s
            all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the workspace that holds the locked files.
CI compares the lock. Setup slack is +0.209 ns and hold +0.130 ns (every mode, fast corner),
coverage 98.6% of lines and 97.6% of branches, power 79.54 mW on the workload, and the drop 0.46%
on VDD and 0.39% on VSS against 1.6%.

The end watches catch the SNR scale mutant, which signoff_4 did not. The survivors are the
newest-word hold bit, which no run can see (``signoff_4.rst``), the Farrow product's and the
rotator symbol's lowest bit, for which the bench has no bit-exact demodulator model, and in the
control draw the queue read flag without reset and a burst step counter bit.

The bench check notes that the 12 runs took 48 s together against the 40 s that it advises,
because the restart run's pauses add 0.8 ms of simulated time.

Own scripts
-----------

Every own script passed, and each was seen to fail on its bad input in the same run::

    floorplan check passed
    scan: 8 chains, 7763 flops, PASS
    reset_x: netlist: control outputs known after reset, PASS
    onset: LANES 16/20/24, worst 11 cycles, limit 12, PASS
    corr: LANES 16/20/24, limit 12, PASS
    current: 1114968 segments and vias, worst 52.0% of the DC limit at 1.25x (bar 70%), 0 pin connections at minimum width, PASS
    ir: VDD worst 6.93 mV, 0.578% at 1.25x (the specification's limit 2%)
    ir: VSS worst 5.85 mV, 0.487% at 1.25x (the specification's limit 2%)

CI (``.ci/run``) passed in the same hour in a fresh clone of f276a1b with an empty HOME, in 37
minutes on four cores, with its mutant check at 27 of 30.

Hand-off
--------

``make handoff`` then wrote every view in 17 seconds, each corner's model in a session of its
own::

    timing: slow_1p08V_125C setup 0.209 ns, hold 0.386 ns
    timing: typ_1p20V_25C setup 3.255 ns, hold 0.221 ns
    timing: fast_1p32V_m40C setup 4.961 ns, hold 0.130 ns
    constraints: wrote asmara_mbrx_func.sdc with 5 clocks
    constraints: wrote asmara_mbrx_shift.sdc with 2 clocks
    constraints: wrote asmara_mbrx_mbist.sdc with 5 clocks
    abstract: wrote asmara_mbrx.lef

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff 3 (release 1.0)
     - signoff 5 (release 1.1)
   * - Mutants, whole draw
     - 22 of 30
     - 27 of 30
   * - Mutants, control draw
     - 17 of 20
     - 18 of 20
   * - Workload power
     - 77.47 mW
     - 79.54 mW
   * - Static drop, VDD and VSS
     - 0.45% and 0.38%
     - 0.46% and 0.39%
   * - Worst current-density segment at 1.25 times
     - 50.0%
     - 52.0%
   * - Setup and hold slack
     - +0.209 and +0.130 ns
     - +0.209 and +0.130 ns

The power rose with the bench change of signoff_4. The macro model's invalid output window adds
transitions that a real macro does not make, so the power, drop and current density now
overestimate the SRAM read-data nets. We did not separate that from the workload's moved window
(``signoff_4.rst``).
