Narrower core rings, record run (signoff 20, layout 19)
=======================================================

Layout 19 keeps the core rings 3 um off the core, as layout 17 did, and makes them 5 um wide and
5 um apart against 6 um wide and 2 um apart. That clears the two TM2.bR places of layout 17 and
keeps both rings whole, which layout 18 did not (``signoff_19.rst``). The record run
``make signoff SIGNOFF_ARGS=--record`` on commit 2aa3f63 gave ``SIGNOFF PASS`` in 70 minutes,
and every own script passed::

    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  slack        63 of 63 items passed
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    current: worst 24.9% of the DC limit (VSS Metal1) at 1.25x against 70%, 0 over, PASS

Rings and straps
----------------

The settings are ``RING_WIDTH`` 5, ``RING_SPACING`` 5 and ``RING_OFFSET`` 3. In the final DEF the
rings are whole on all four sides::

    VDD (outer)  TopMetal2 y 322.2 to 327.2 and 2186.5 to 2191.5, TopMetal1 x 322.3 to 327.3 and 2187.9 to 2192.9
    VSS (inner)  TopMetal2 y 332.2 to 337.2 and 2176.5 to 2181.5, TopMetal1 x 332.3 to 337.3 and 2177.9 to 2182.9

The outer ring keeps 2.2 um from the pads' core side. Every VSS strap has 22 to 30 TopVia2 cuts
onto its ring, against 33 to 45 in layout 17, because a 5 um ring takes two rows of cuts where a
6 um ring took three. The VDD straps of the north and south pads lie on the ring's own layer and
need no cut. We counted the cuts in the DEF with a short script that was run by hand and is not
part of the project.

The space check that found layout 17's two markers (a KLayout space check of 5 um over runs
longer than 50 um, keeping the pairs with an edge on a part wider than 5 um, also run by hand)
found no pair on this run's GDS. On a test layout of two 6 um lines 2 um apart it found the pair,
and with the lines 5 um apart it found none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff 18 (layout 17)
     - Signoff 19 (layout 18)
     - Signoff 20 (layout 19)
   * - TM2.bR pairs (space check run by hand)
     - 2
     - 0
     - 0
   * - VSS straps on their ring
     - 6
     - 4
     - 6
   * - Setup, worst (ns)
     - +0.666
     - +0.612
     - +0.546
   * - Hold, worst, fast (ns)
     - +0.066
     - +0.066
     - +0.066
   * - Wire (um)
     - 3,284,260
     - 3,280,250
     - 3,258,970
   * - Cell area without the macros (um2)
     - 896,595
     - 896,187
     - 893,215
   * - Congested regions after repair on global routes
     - 73
     - 60
     - 52
   * - Workload power (mW)
     - 53.99
     - 54.02
     - 53.85
   * - Static drop at the workload, VDD and VSS
     - 0.280%, 0.248%
     - 0.271%, 0.286%
     - 0.304%, 0.272%
   * - Static drop at 1.25 times, VDD and VSS
     - 0.350%, 0.310%
     - 0.339%, 0.358%
     - 0.380%, 0.340%
   * - Current density at 1.25 times
     - 22.0%
     - 24.4%
     - 24.9%

Both drops rose against layout 17 while staying far inside the specification's 2%. The rings are
a sixth narrower and each VSS strap joins its ring through two rows of cuts instead of three. We
take these to be the cause, and no run separated the two. The worst VDD node is a buffer at
(1570.05, 759.95) um and the worst VSS node a history read register at (1352.58, 740.58) um.

A rebuild of release 1.6 (commit be901f3) through the tree stage gave the same netlist, the same
placed components and the same clock latency report as this run, with a mean register arrival
of 2.151 ns at the slow corner. The hold cells that the tree stage adds differ (39 against 40
cells from ``clk_core`` to ``clk_host``, for example), and so do the router's wires. We did not
trace which of the grid's shapes moved them. The worst setup path moved as well, and now runs
from the correlator's ``eval_phase[0]`` to the estimator's ``record[108]`` at +0.546 ns, which is
6.6% of the period. Coverage (98.7% of lines, 97.8% of branches), the mutants (28 of 30, 18 of 20
in control logic, the same four survivors) and the bench (12 runs in 68 s) are those of
layout 17's netlist, which did not change.
