Layouts 16 and 17: the host port and BIST hold off shared clock edges
=====================================================================

Both layouts are the flow of release 1.5 at 8 threads, unchanged, on new RTL (``runs/bench_3.rst``).
Layout 16 is commit ac82d1b, whose RTL holds the host port's done flag and packet write pointer
off core edges that are also ``clk_host`` rising edges. Layout 17 is commit 82c213a, which also
releases the BIST hold off those edges and so adds one gate to the BIST controller. Synthesis gave
40,583 cells for both, against 40,592 in release 1.5. The assertions of 82c213a change no cell.

Layout 16 went through a whole sign-off run (preview, not recorded) in which every check passed
except the record check, whose wire and excepted endpoints moved from release 1.5's, and DRC and
LVS, which had started before the GDS was written and then passed in a run of their own. Its
figures below are from that run. Layout 17 is the released layout (runs signoff_17 and
signoff_18).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 15 (release 1.5)
     - Layout 16
     - Layout 17
   * - Setup, sign-off, worst over modes and corners (ns)
     - +0.711
     - +0.671
     - +0.666
   * - Hold, sign-off, fast (ns)
     - +0.067
     - +0.064
     - +0.066
   * - Setup, flow's final report, slow (ns)
     - +0.45 (host input)
     - +0.461 (host input)
     - +0.452 (host input)
   * - Wire at sign-off (um)
     - 3,435,440
     - 3,309,271
     - 3,284,260
   * - Mean ``clk_core`` register arrival, slow, flow's final report (ns)
     - 1.855
     - 1.935
     - 2.198
   * - ``clk_core`` tree: levels, mean level, cells, area (um2)
     - 8 to 17, 2,063 cells, 26,964
     - 7 to 15, mean 13.64, 2,039 cells, 27,076
     - 8 to 16, mean 14.50, 2,276 cells, 31,170
   * - Divider advance at the end of the flow (ns)
     - 0.834
     - 0.762
     - 0.794
   * - Hold cells (um2)
     - 11,062
     - 12,011
     - 12,648
   * - Workload power (mW)
     - 52.86
     - 53.14
     - 53.99

Clock tree of layout 17
-----------------------

The netlists of layouts 16 and 17 differ by one gate, but placement moved enough sinks that the
tree builder drew the top of the ``clk_core`` tree as a chain. Counted by the level in the
buffers' names, the first levels of the main tree have 1, 1, 2, 9 and 17 buffers in layout 16 and
1, 1, 1, 2 and 6 in layout 17, which reaches its leaves two levels deeper (528 leaf buffers
against 458). A clock path to the demodulator's ``stage3_state`` bank shows it: in layout 16 the
trunk climbs from the pad at (1256, 344) to (1336, 896) and turns west to the gate at about
(1000, 1100), with 8 buffers; in layout 17 it climbs to (1300, 1372), runs west to (819, 1278)
and comes back east to (1176, 972) before the same gate, with 10. The SRAM branches, which the
tree builds 0.8 ns early, came out 0.23 ns later (mean 1.424 against 1.192 ns at slow), and every
register followed them. The tree builder's options set no level count, and this was not
investigated further. Layout 17 keeps the deeper tree, and the README lists it.
