First pass through routing and GDS
==================================

This pass took the placed chip through the clock tree, hold repair, routing on Metal1 to
Metal5, antenna repair, two scripted ECO rounds on the routed database, and the GDS merge with
the pad ring, bond pads, seal ring and fill (``make layout``). It decided the history macro
placement. Figures come from the flow's own timing (``report.tcl``, both corners and all three
modes in one session) unless a line names a sign-off run.

Floorplan change
----------------

On the first floorplan the four history macros stood in two columns 40 um apart. Global
routing overflowed by about 6,400 tracks in the gaps between the SRAM columns, where the
correlator band's buses leave northwards, and the router left 1,783 markers. Setup after the
ECO was 0.67 ns short (TNS -8.3 ns). We moved the columns against the west edge (10 um) and
left a 200 um gap between them, which carries the correlator's outputs north to the estimator
and the demodulator. The floorplan check still passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 40 um gap
     - 200 um gap
   * - Global-route overflow (tracks)
     - about 6,400
     - about 3,100
   * - Router markers after the ECO
     - 1,783
     - 5 (supply wires)
   * - Antenna nets
     - 9
     - 0
   * - Setup WNS, slow, after the ECO (ns)
     - -0.67
     - +0.100
   * - Hold WNS, worst scene (ns)
     - +0.111
     - +0.111

Timing on the wide gap, from the flow::

    routed mbist_slow setup  -0.947 ns tns   -30.808 ns, hold   0.132 ns
    final slow       setup   0.100 ns tns     0.000 ns, hold   0.311 ns tns     0.000 ns
    final fast       setup   4.784 ns tns     0.000 ns, hold   0.111 ns tns     0.000 ns
    final shift_slow setup   3.551 ns tns     0.000 ns, hold   0.311 ns tns     0.000 ns
    final sram clock advance 0.678 to 0.847 ns on a mean register arrival of 1.759 ns

The sign-off command's timing groups (``--only slack,electrical,clocks``) on an equal database
built in a scratch folder gave setup +0.150 ns and hold +0.110 ns in func, shift and mbist at
the slow, typical and fast corners, clock slew 71 ps at typical, and one electrical item:
``u_pad_jtag_tdo/pad`` carries 10.25 pF, the 10 pF board load plus the pad's own pin, beyond the
10 pF end of its delay tables.

What is still open
------------------

- The TopMetal feed straps that join each core supply pad to the ring cross stripes of the
  other rail at four places, which the router and LVS report as a VDD to VSS short.
- Each port has two TopMetal2 terminals (pad pin and bond pad), which the router's checker
  rejects and sign-off counts as routing above Metal5.
- Four 800 um density windows around the SRAM columns are at 24.4 to 24.9% against 25% on
  Metal2 and Metal3, and two TopMetal spacing markers stand beside the grid.
- The netlist checks (equivalence, structure, crossings, gate simulation), DRC and LVS were not
  run on this committed layout; the DRC and LVS items above come from an equal layout built in
  a scratch folder.

Sign-off run layout_1
---------------------

``signoff run --only slack,clocks,electrical,placement,macros,grid,routing,antenna,power,ir``
on the committed layout. slack, clocks, antenna, placement, macros and grid pass; the pending
rows for slack, clocks and antenna were removed. The workload run on the final netlist gave::

    power_mw 78.39 (internal 56.77, switching 21.60, clock 15.26, macros 11.39, pads 5.71)
    ir_drop_pct 0.575, ir_drop_mv 6.90 (limit 1.6% at the workload)

The project's current-density script on that run's currents, scaled by 1.25::

    current: 758432 segments and vias, worst 43.9% of the DC limit at 1.25x (bar 70%), PASS

The worst segment is a Metal1 rail at the west core edge. The script reads a cut layer's
limit per cut, as the kit states it (0.4 mA for a Via1 to Via4 cut); read per square micron
it would allow 14 uA a cut, less than a minimum Metal1 wire carries, which we take as not
meant. Routing and electrical stay open with the items listed above.
