Core rings on the core edge, record run (signoff 19, layout 18)
===============================================================

Layout 17 broke the kit's rule TM2.bR in two places, at (1257.60, 330.20) and (1257.60, 2183.50).
The rule asks for 5 um of space beside a TopMetal2 line wider than 5 um where the parallel run is
longer than 50 um. Layout 18 moved the rings apart, and passed sign-off, but it cut the inner ring
at the keep-out. It was not released, and layout 19 (``signoff_20.rst``) replaces it.

Cause of the markers
--------------------

Both places are the middles of the gaps between the core rings' south and north sides, which lie
on TopMetal2. Each ring was 6 um wide, and the rings were 2 um apart over a run of about
1,850 um::

    south  VDD (outer)  323.32 to 2191.88 um, y 323.2 to 329.2
           VSS (inner)  331.32 to 2183.88 um, y 331.2 to 337.2

The sign-off command runs the kit's deck with its recommended rules, TM2.bR among them, and
reported no marker on layout 17. The deck's TopMetal2 table, run by hand on the layout 17 GDS
(deep and flat), found none either. Its TM2.bR compares the layer with its own wide part in a
two-layer separation check, and on a test layout of two 6 um lines 2 um apart that check found
nothing, while a one-layer space check with the rule's run length found both pairs. We therefore
measured with a KLayout space check of 5 um over runs longer than 50 um, keeping the pairs with
an edge on a part wider than 5 um. On the layout 17 GDS it gave exactly the two pairs above and
nothing else. That script was run by hand and is not part of the project.

Layout 18
---------

Layout 18 set the rings 5 um apart and put the inner VSS ring on the core edge (offset 0), so
that the outer VDD ring kept its place 3.2 um from the pads. The pad strap step had to accept a
ring that ends on the core edge. The space check found no pair on its GDS, and the record run
``make signoff SIGNOFF_ARGS=--record`` on commit 89af3c6 gave ``SIGNOFF PASS`` with every own
script passing::

    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  slack        63 of 63 items passed
    SIGNOFF PASS asmara_mbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    ir: VSS worst 4.29 mV, 0.358% at 1.25x (the specification's limit 2%)

The VSS drop had risen from 0.248% to 0.286% at the workload, and an IR run of layout 17 on the
same machine (``signoff run --only ir``) gave its old figures back, so the rise came from the
layout. Node by node it was spread over the whole core, 0.1 to 0.8 mV on the mean of each
500 um square, which points at the feeds. The grid generator had cut the inner ring where it
passed the keep-out: its north side ended at x = 1797.6 um and its east side at y = 1799.9 um,
so the straps of ``u_pad_vss_north2`` and ``u_pad_vss_east1`` ended on no ring and had no cut to
it. Those two pads reached the core only through the pad ring's own VSS bus and the other pads,
and the IR check fed VSS from four straps. The sign-off checks passed because the net stays
whole through the pads, and the project's supply-source check only holds each feed point to a
strap of its net, not the strap to its ring.

A floorplan with the rings 2 um off the core was cut in the same place. Layout 19 keeps the
3 um offset of layout 17 and narrows the rings to 5 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff 18 (layout 17)
     - Signoff 19 (layout 18)
   * - TM2.bR pairs (space check run by hand)
     - 2
     - 0
   * - VSS straps on their ring
     - 6
     - 4
   * - Setup, worst (ns)
     - +0.666
     - +0.612
   * - Hold, worst, fast (ns)
     - +0.066
     - +0.066
   * - Wire (um)
     - 3,284,260
     - 3,280,250
   * - Workload power (mW)
     - 53.99
     - 54.02
   * - Static drop at the workload, VDD and VSS
     - 0.280%, 0.248%
     - 0.271%, 0.286%
   * - Current density at 1.25 times
     - 22.0%
     - 24.4%

The placement and the clock tree do not read the top metals, and every stage report up to the
tree equalled layout 17's. The router's wires differed, and the worst setup path, the same reset
synchroniser to an SRAM enable, lost 0.054 ns.
