First clock-gated layout and sign-off run
=========================================

Release 1.1 drew 79.54 mW on the workload (run signoff 5), and 6,249 of its 7,920 flops had a load
enable that synthesis built as a feedback mux. Commit 20bd648 clocks every bank of four or more
flops that shares a load enable on a rising core, sample or host edge through ``clock_gate``. The
bench is unchanged. Before it passed, two faults of the change itself were found and fixed in the
RTL (review rows G6 and G7):

- Gated flops with an asynchronous reset stayed unreset in simulation when the reset synchroniser
  started low, so it never fell. The resets run with seed 8 sent a packet that failed its CRC
  1.3 us after reset. Gates in front of reset flops now also open while reset is low.
- The host response fields were gated on an enable from the core side. The gate's latch took it
  one host edge after the registers did, and the host run read 20 responses carrying the previous
  address (``read of 40 answered for 24``). The host transmit side is back on its free clock.

Layout 6 is ``make layout`` at 8 threads on that commit, and run signoff 6 is the sign-off command
on it without the release bars.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff 5)
     - Layout 6 (signoff 6)
   * - Cells after synthesis
     - 51,941
     - 41,092
   * - Cell area (um2, without the macros)
     - 995,178
     - 928,588
   * - Placed utilisation (floorplan check)
     - 52.0%
     - 49.7%
   * - Setup slack, slow corner, extracted
     - +0.209 ns
     - +0.608 ns
   * - Hold slack, fast corner
     - +0.130 ns
     - +0.112 ns
   * - Workload power
     - 79.54 mW
     - 53.98 mW
   * - Static drop at the workload
     - 0.46%
     - 0.30%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20

Coverage stayed at 98.6% of lines and 97.6% of branches, and equivalence, crossings, gatesim,
slack, electrical, power, IR drop and the goals passed.

Failures
--------

::

    ERROR drc          0 of 1 items passed, 28 s
            error run: files.gds: there is no file build/asmara_mbrx/final.gds
    ERROR rtl          0 of 1 items passed, 613 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    FAIL  exceptions   2 of 3 items passed, 1239 s
            fail paths: 2 of 29 exceptions match no path in any mode: set_max_delay at
            constraints/func.sdc:65, set_false_path at constraints/func.sdc:66
    FAIL  record       13 of 19 items passed, 0 s

- DRC and LVS: the run was started while the GDS of the same layout was still being written.
  ``--only drc,lvs`` on the finished GDS passed both (DRC 3 of 3, LVS 27 of 27).
- rtl: the FIFO words were gated word by word from one array, which the check's reading of the
  RTL turns into a memory with eight write clocks that it cannot map (review row G8). The words
  are back on one write process on the free sample clock (commit 84a6694).
- exceptions: the chains of the gated layout no longer hop from a ``clk_host`` flop to a
  ``clk_smp`` flop, so the hop's two exceptions matched nothing (review row G9). They are removed.
- record: power, cell area, setup slack, cell count, wire length and the excepted endpoints moved
  by more than 2%. Run signoff 7 records the figures of the final gated layout.

The main draw, which follows the RTL, caught 26 of 30, exactly the bar. Its survivors are an event
counter's increment constant, a BIST state compare, a correlator lane sum bit and the Farrow
product's lowest bit. The bench is locked for this release, so they are listed and not
answered.

The enable duty of each gate, measured on the workload of this RTL, showed the rotator's products
enabled in every cycle (duty 1.000). That gate saved nothing and is removed in commit 84a6694.
