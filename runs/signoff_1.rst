First whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of revision c532a4f: synthesis,
layout 3 to GDS (a DEF byte-identical to the working build), the sign-off command on every
check, and the project's own scripts on the routed netlist. The command took 93 minutes at
8 threads, the gate-level benches and DRC most of it, and wrote ``runs/signoff.csv``. The
clone has no lock folder beside it, so the lock check reads N/A there; in the working tree it
passes.

Verdict
-------

``SIGNOFF FAIL``: 22 checks passed, 3 failed, 3 were open on the pending list::

    PASS  bench        16 of 16 items passed, 1321 s
    PASS  coverage     3 of 3 items passed, 1646 s
    PASS  gatesim      22 of 22 items passed, 3679 s
    PASS  equiv        6 of 6 items passed, 1015 s
    PASS  routing      6 of 6 items passed, 1394 s
    PASS  slack        63 of 63 items passed, 2354 s
    FAIL  exceptions   2 of 3 items passed, 2881 s
    FAIL  sdc          25 of 31 items passed, 2881 s
    FAIL  lvs          27 of 28 items passed, 3389 s
    OPEN  mutants      1 of 2 items passed, 4295 s
    OPEN  drc          3 of 4 items passed, 5598 s
    OPEN  electrical   19 of 28 items passed, 2350 s

Every other check passed: design, size, structure, crossings, rtl, placement, macros, grid,
antenna, power, ir, parasitics, corners, constrained, clocks and goals. The gate-level runs
include the TAP and the full memory BIST march on the final netlist, from three random starts
and from all ones.

Main figures: setup +0.256 ns, hold +0.111 ns (func, fast), 79.2 mW on the workload, static
drop 0.42% (5.0 mV) against 1.6%, coverage 98.3% of lines and 96.5% of branches, mutants 19
of 30 and 14 of 20, clock slew 66 ps, 51,941 cells at synthesis, 2 DRC markers.

The own scripts, run by the same make call, all passed, and each failed as it should on its
bad input: floorplan and keep-out (52.0%), scan shift through all 8 chains of the routed
netlist, control outputs known after reset in RTL and netlist, onset latency 11 cycles at 16
lanes (10 and 9 at 20 and 24), the correlator against the model, and current density::

    current: 770513 segments and vias, worst 41.3% of the DC limit at 1.25x (bar 70%), 18498 pin connections at minimum width, PASS

Failures and what followed
--------------------------

- sdc. Pads are held to the clock's pin edge, and the sample bus, JTAG and shift-mode tester
  budgets counted from the mean arrival at the registers::

      fail input_delay/func: jtag_tdi, jtag_tms: [1.935, 41.94] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 40)

  Those budgets now count from the clock's pin edge (layout 4). The host port keeps its
  forwarded clock.
- exceptions. The clk_smp to clk_host scan-hop bounds matched no path and were dropped.
- lvs. Only the stale pending row failed, because LVS now passes; the row was removed.
- drc. Two Metal2 windows of 800 um beside the fragment and history macros fell short::

      window_bbox_um    : (800.000,1200.000) - (1600.000,2000.000)
      ratio_percent     : 24.590

  Metal2 fill now starts with wider tiles and two more shifted passes.
- electrical. The TDO pad's 10.25 pF stays open (pending list).

Layout 4 and the ECO
--------------------

With the budgets on the pin edge, layout 4 routed clean with flow timing of +0.143 ns setup
and +0.114 ns hold, but the sign-off slack check (run timing_4) found 5 hold misses in shift at
the fast corner, worst -0.018 ns, on scan paths from the FIFO storage flops, which sit behind
the sample clock's test mux. The flow read those paths about 0.13 ns better than sign-off. The
ECO now repairs hold to 0.25 ns (about 9,900 hold buffers in its two rounds, setup unchanged),
which cleared them
and left one tester input, ``host_rx_data[0]`` into the receive register, at -0.009 ns, where
the flow saw no miss at all. The ECO puts one delay cell ahead of each receive-register bit.
On that database the sign-off slack check passes all 63 items, setup +0.221 ns and hold
+0.015 ns. The cause of the gap was found after this: the flow's sessions propagate clocks only as a side
effect of the port-budget helper that the constraints call, and since the shift constraints
count from the pin edge they no longer call it, so the flow timed shift mode with ideal
clocks after the tree. The fix is an explicit ``set_propagated_clock`` once the tree is built;
with it the wider ECO margin and the receive-register delay cells should no longer be needed.
It changes the layout, so it is left for the next pass and not made here.
