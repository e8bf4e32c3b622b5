Layout 15 record run (signoff 15)
=================================

``make signoff SIGNOFF_ARGS=--record`` ran on commit d42d655 in the build folder of the working
copy, from the routing stage of layout 15 (placement and tree as in layout 14, ``layout_14.rst``) to
GDS, through every check of the sign-off command, and then the project's own scripts. It took 65
minutes at 8 threads on thirteen cores. The final DEF has the SHA-256 starting 2d147524a4e5b107, and
the layout picture is renewed from it. ``runs/signoff.csv`` holds the run's main figures.

Verdict
-------

``SIGNOFF PASS``::

    PASS  equiv        6 of 6 items passed, 458 s
    PASS  antenna      1 of 1 items passed, 976 s
    PASS  slack        63 of 63 items passed, 1717 s
    PASS  bench        17 of 17 items passed, 1574 s
            note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
    PASS  lvs          27 of 27 items passed, 2038 s
    PASS  clocks       30 of 30 items passed, 2460 s
    PASS  power        5 of 5 items passed, 2838 s
    PASS  gatesim      24 of 24 items passed, 2981 s
    PASS  ir           2 of 2 items passed, 2990 s
    PASS  drc          3 of 3 items passed, 3179 s
    PASS  mutants      2 of 2 items passed, 3300 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own script passed and was seen to fail on its bad input: the floorplan check (51.84%), the
supply sources, the scan shift through the eight chains, the four-state reset check on the RTL and
the final netlist, the onset latency (11 cycles at 16 lanes), the correlator unit test, and the
current density at 1.25 times the workload (35.1%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff 13, layout 12)
     - Layout 15 (signoff 15)
   * - Worst setup slack, every mode and corner
     - +0.173 ns
     - +0.711 ns (``u_history/men_q[2]``, func and mbist, slow)
   * - Worst hold slack
     - +0.113 ns
     - +0.067 ns (TAP status synchroniser, every mode, fast)
   * - Skew at port registers, shift, slow
     - not recorded
     - 0.786 ns (the divider flop, limit 1.2 ns)
   * - Wire length
     - 3,781,191 um
     - 3,435,440 um
   * - Cell area without the macros
     - 906,480 um2
     - 894,646 um2
   * - Workload power (typical corner)
     - 54.01 mW
     - 52.86 mW
   * - Static IR drop at the workload, VDD and VSS
     - 0.2895%, 0.2606%
     - 0.2788%, 0.2398%
   * - The same at 1.25 times the workload
     - 0.362%, 0.326%
     - 0.348%, 0.300%
   * - Current density at 1.25 times, worst
     - 39.5% (Metal1 by the west VSS feed)
     - 35.1% (a VSS Metal1 segment at x 2156 um, y 363 um)
   * - Coverage, lines and branches
     - 2,168 of 2,196, 978 of 1,000
     - same
   * - Mutants, all and control draws
     - 28 of 30, 18 of 20
     - same
   * - Bench runs together
     - 90 s
     - 73 s

The flow's final report had +0.451 ns of setup, on the host receiver. Sign-off, timing one corner
at a time, reads the host inputs about 0.75 ns better, so its worst path is in the core. The
exceptions cover 1,764 endpoints against 1,648, because the sample FIFO's bound now also covers the
scan hops between host and sample registers (review row E9). The power fell with the smaller tree,
the fewer hold cells and the shorter wire. The bench figures are the same runs as in release 1.4;
their run time moved with the load on the machine.
