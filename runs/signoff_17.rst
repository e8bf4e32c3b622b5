Record run on layout 17 (signoff 17)
====================================

``make signoff SIGNOFF_ARGS=--record`` ran on commit 82c213a (layout 17, ``layout_16.rst``) at 8
threads, and wrote ``signoff.csv``. It took 69 minutes. The sign-off command gave ``SIGNOFF FAIL``
on its parasitics check alone::

    FAIL  parasitics   0 of 3 items passed, 1544 s
            fail slow_1p08V_125C: 1 of 51511 loaded nets have no or partial parasitics (unrouted or open?): u_core\/u_regs\/g_event_counter\[6\].count\[10\]
    PASS  slack        63 of 63 items passed
    PASS  lvs          27 of 27 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL asmara_mbrx (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record

Diagnosis
---------

The net is whole: LVS passed, and the router's own extraction of the same DEF gives one tree from
the flop's output to its six loads. The sign-off extraction gave two, the output with the next
scan flop and the four logic loads on their own. The router writes a net's paths grouped by layer
(Metal3, then Metal2, then the vias), and the sign-off tools grow a net's wire tree from the order
of its paths. Here a 2.1 um Metal2 path started at a point that only later paths reach, at the
junction of four Metal2 paths and a pin, and the net came apart above it. An extraction with the
sign-off tools of the same DEF with that path moved after the others gave one tree. Two other
changes of order (that path joined to the one below it, the via above it written first) still
split the net, and rerouting the net gave the same shapes and the same split.

Fix
---

``flow/order_routes.py`` puts every net's paths in the order of a walk through the net after the
ECO (commit 1d1374e). With the sign-off tools the reordered DEF splits no net, against one, and its
total wire capacitance moves by 0.001%. The ECO ran again and gave the same DEF, so layout 17 is
unchanged apart from the order of its paths. The release run ``signoff_18`` checks it.

Own scripts
-----------

The own scripts ran after the sign-off command, and the floorplan (51.77% outside the keep-out),
scan (8 chains of 926 to 930 flops), reset, onset latency (11, 10 and 9 cycles), correlator and
current density (22.0% of the DC limit at 1.25 times) checks passed with their failing inputs.
The power reports failed: the Makefile had been changed for the fix during the run, so the scripts'
own make call ran the ECO again and reordered the DEF, and the hand-off step found that the
sign-off command had judged another DEF. The reports were not made in this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff 16 (layout 15)
     - Signoff 17 (layout 17)
   * - Setup, worst (ns)
     - +0.711
     - +0.666 (reset synchroniser to an SRAM enable)
   * - Hold, worst, fast (ns)
     - +0.067
     - +0.066
   * - Mean ``clk_core`` arrival, func slow (ns)
     - 1.86
     - 2.16
   * - Wire (um)
     - 3,435,440
     - 3,284,260
   * - Cells without the macros (um2)
     - 894,646
     - 896,595
   * - Workload power (mW)
     - 52.86
     - 53.99
   * - Static drop at the workload, VDD and VSS
     - 0.279%, 0.240%
     - 0.280%, 0.248%
   * - Current density at 1.25 times
     - 35.1%
     - 22.0%
   * - Bench runs together (s)
     - 66
     - 94
   * - Coverage, lines and branches
     - 98.7%, 97.8%
     - 98.7%, 97.8%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The bench time rose with the machine's load, as in earlier runs, and by what the host-port
assertions add. The four mutant survivors are those of release 1.5.
