Second whole sign-off run
=========================

``make signoff SIGNOFF_ARGS=--record`` ran again in a fresh clone, of revision 2d74950, on
the final layout: budgets on the clock's pin edge, the ECO's 0.25 ns hold margin with a delay
cell ahead of each receive-register bit, and the denser Metal2 fill. It took 77 minutes with
the layout, and wrote ``runs/signoff.csv``.

Verdict
-------

``SIGNOFF FAIL``: 25 checks passed, DRC failed on one density window, and the TDO load and the
mutants stayed open on the pending list::

    PASS  slack        63 of 63 items passed, 2103 s
    PASS  sdc          31 of 31 items passed, 2440 s
    PASS  exceptions   3 of 3 items passed, 2440 s
    PASS  lvs          27 of 27 items passed, 2016 s
    PASS  gatesim      22 of 22 items passed, 2745 s
    OPEN  mutants      1 of 2 items passed, 3320 s
    FAIL  drc          3 of 4 items passed, 4034 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
            for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1600.00)
    OPEN  electrical   19 of 28 items passed, 2101 s

The window from (800, 1200) to (1600, 2000) um holds 24.49% of Metal2 and fill. It takes in
parts of both fragment macros and of state macro 2, which hold little Metal2 and take no fill,
and the estimator and demodulator logic, whose Metal2 routing leaves few gaps wide enough for
a tile. The window is listed as open with its figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff 1 (layout 3)
     - signoff 2 (final)
   * - Setup slack (ns)
     - +0.256
     - +0.221
   * - Hold slack (ns)
     - +0.111
     - +0.015 (shift, fast)
   * - Cell area without macros (um2)
     - 990,896
     - 1,112,648
   * - Power on the workload (mW)
     - 79.2
     - 79.9
   * - Static drop
     - 0.42% (5.0 mV)
     - 0.42% (5.1 mV)
   * - Current density, worst at 1.25x
     - 41.3%
     - 61.9% (a VSS Metal1 rail beside the west VSS strap)
   * - Coverage, lines and branches
     - 98.3%, 96.5%
     - 98.6%, 97.6%
   * - Mutants, all and control
     - 19 of 30, 14 of 20
     - 20 of 30, 17 of 20
   * - DRC markers
     - 2 density windows
     - 1 density window
   * - LVS
     - clean (stale pending row)
     - clean

The cell area grew by the ECO's hold buffers (about 9,900), which also moved the current on the
rails near the west VSS strap. The own scripts passed as in the first run: 52.0% placed, 8
chains shifted through the routed netlist, control outputs known after reset, onset latency
11 cycles, the correlator bit-exact, current density under 70%, and each failed on its bad
input. ``make signoff`` exits 1 because the sign-off verdict is FAIL.
