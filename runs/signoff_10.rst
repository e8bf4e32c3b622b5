Record run on the 2515 um layout (signoff 10)
=============================================

Run signoff 10 is ``make signoff SIGNOFF_ARGS=--record`` on layout 12 (commit e73d6e9), in the
working build folder, not a fresh clone. It gave ``SIGNOFF PASS`` with 29 checks passed, wrote
``runs/signoff.csv``, and every own script passed after it::

    PASS  slack        63 of 63 items passed, 1993 s
    PASS  clocks       30 of 30 items passed, 3474 s
    PASS  ir           2 of 2 items passed, 3054 s
            drop/VDD: 0.2895 % (at most 1.6), 3.47 mV
            drop/VSS: 0.26067 % (at most 1.6), 3.13 mV
    PASS  crossings    18 of 18 items passed, 502 s
    PASS  rtl          7 of 7 items passed, 3871 s
    PASS  mutants      2 of 2 items passed, 4251 s
    PASS  drc          3 of 3 items passed, 4742 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    floorplan check passed (utilisation 51.82%, die 2515 um)
    supply source check passed (12 sources on 12 feed straps)
    current: 1033148 segments and vias, worst 39.5% of the DC limit at 1.25x (bar 70%), PASS

Run signoff 9 on layout 11 had failed the clocks check on the divider flop's skew
(``layout_12.rst``); the trim of its advance passed it here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff 8)
     - Signoff 10
   * - Die area
     - 6,589,489 um2 (2567 um)
     - 6,325,225 um2 (2515 um)
   * - Cells at synthesis, registers
     - 41,754; 7,920
     - 40,592; 7,593
   * - Cell area at sign-off
     - 925,892 um2
     - 906,480 um2
   * - Setup, hold (worst over modes and corners)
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
   * - Mutants, coverage
     - 27/30, 18/20; 98.6%, 97.6%
     - 27/30, 18/20; 98.6%, 97.6%

The worst current density sits on Metal1 next to the west VSS feed, whose strap moved with the
die. The fresh-clone release run (``--release``) of commit 5def125 was started but stopped before
its verdict, because the working session ended; it has not been made.
