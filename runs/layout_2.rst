Supply straps, port pins and the core for 52%
=============================================

Layout 2 rebuilt the chip on the 2515 um die with the RTL fix for the host reset (the BIST hold
now clears 8 cycles after the BIST controller leaves reset) and three changes to the layout
scripts. Layout 3 then sized the core for 52% and is the committed layout. Both ran
``make layout`` from synthesis to GDS in about 9 minutes at 8 threads.

Supply straps
-------------

On layout 1 the router and LVS found VDD joined to VSS at four core supply pads. Each
pad's feed strap ran to its ring on a fixed top layer, and the other rail's stripes, which
continue past the inner ring to the outer one, crossed it on that layer. A first fix put the
VDD straps on the ring's own layer and gave two new shorts, on TopMetal1 at the west and east
VDD pads::

    violation type: Short
        srcs: net:VDD net:VSS
        bbox = (300.0000, 1196.0000) - (318.0000, 1226.0000) on Layer TopMetal1

The pads' VSS bus lies on the core side of their VDD bus and runs on TopMetal1 through every
pad and filler. The straps now take their layer from that and from the ring (VDD on
TopMetal2, VSS on the top layer that its side of the VDD ring leaves free), shift along the pad
pin until they clear the other rail by 5 um, and leave out the grid's own TopVia2 arrays,
whose overlap with the strap cuts gave 70 cut-spacing markers. The TopMetal stripes are
centred on the core, which keeps the last stripe at least 15 um from the ring (it stood 4.3 um
from the north ring and broke TM2.bR on layout 1).

Port pins
---------

Each port had a TopMetal2 terminal on its pad pin and another on its bond pad, which the
router's checker refused (DRT-0302) and sign-off counted as signal metal above Metal5. Each
port now has one pin on Metal5 over its pad's signal pin.

Core size and a scan hop
------------------------

The core was sized on the synthesized cell area, and scan and setup repair then took the
placed utilisation to 54.9% (layout 2). Sizing on 1.2 times the synthesized area gave a
2567 um die and 52.0% placed. On the first try of that floorplan one path failed setup by
0.92 ns at placement and 2.34 ns after the clock tree::

    Startpoint: u_core/u_clocks/u_reset_host/second_stage$_DFF_PN0_ (clocked by clk_host)
    Endpoint: u_core/u_clocks/u_reset_smp/second_stage$_DFF_PN0_ (clocked by clk_smp)
      0.000  100.306 v u_core/u_clocks/u_reset_smp/second_stage$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)
             -0.917   slack (VIOLATED)

The location-ordered chains now pass from the host reset synchroniser to the sample one. The
hop carries nothing in functional modes, and clk_host and clk_smp share no functional path, so
the functional constraints bound it by one core period as they bound the FIFO crossing.

Figures
-------

Flow timing after the ECO, all three modes at both corners in one session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1
     - Layout 2
     - Layout 3
   * - Die (um)
     - 2515
     - 2515
     - 2567
   * - Utilisation at placement
     - 55.3%
     - 54.9%
     - 52.0%
   * - Setup WNS, slow (ns)
     - +0.100
     - +0.161
     - +0.182
   * - Hold WNS, fast (ns)
     - +0.111
     - +0.111
     - +0.112
   * - Router markers after the ECO
     - 5 (supply)
     - 0
     - 0
   * - SRAM clock advance (ns)
     - 0.68 to 0.85
     - 0.75 to 0.82
     - 0.69 to 0.78

A clean clone of the committed revision rebuilt layout 3 with ``make signoff`` to a
byte-identical DEF. DRC, LVS and the other sign-off checks on layout 3 are in the record of
that run.
