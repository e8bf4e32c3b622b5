Release 1.4 bench change (bench 1)
==================================

Release 1.4 opened the testbench, the cases and the model, and kept the RTL, the constraints and
the layout of release 1.3. This record gives the run times before and after, the profile that
showed their cause, the tests for the five mutant survivors, coverage and mutants, and the CI
step times. The review's release 1.4 section has a row for each item.

Run time
--------

Release 1.1 and 1.3 were timed on the same bench, one run at a time in a single thread: 42.7 s
against 148.4 s together, with the same simulated time. The simulator's own counters gave the
same number of evaluation passes for both (987,000 time steps, 1.68 million active and 1.13
million nonblocking passes in the workload run), so release 1.2 made each pass about three
times dearer and added none. A profile of the tap run on release 1.3 put the time here::

    15%  eval_triggers_vec__act__0..4   trigger masks of about 330 gated clocks
    20%  act_comb__TOP__*               clock-gate latches and their enable logic
    19%  eval_act__0..10                functions behind those triggers
    16%  nba_comb
     8%  act_sequent

Each clock gate's latch drives a clock, so its enable logic is evaluated in the active region at
every time step, on any clock edge and on every resume of a delayed bench process (for example
the 32 ``u_gate_floor`` latches built from ``update_q`` and the channel compare). The RTL and the
kit cell's model set that cost. The bench added time steps between the clock edges: the macro
model's two delayed output writes per read, a 5 ns board delay on the sample bus, a 6 ns one on
the host inputs, polls every 10 ns and a step after every TCK edge. Removing them cut the time
steps of the workload run from 987,000 to 553,000, the active passes to 1.24 million and the
nonblocking passes to 691,000.

The fix keeps every event on a clock edge. The macro model drives the inverted word from the read
edge to the next falling edge, which lies inside the datasheet's invalid window at 120 MHz, so a
register on either edge gets the same word as before and a macro clocked on the wrong edge is
still caught. Samples change at the sample clock's edge, host inputs at the first falling core
edge after ``host_clk`` rises (4.2 ns, inside the 13.5 ns budget), polls wait for core edges, and
the pad snapshot around Update runs only when the TAP enters an Update state. The state reads of
each pause go out back to back. No run, case or check was removed.

Wall time of each run in the sign-off command's bench check, eight at a time before and
eight at a time after, on a machine that also ran CI:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3, run signoff_11 (s)
     - Release 1.4, run signoff_12 (s)
   * - workload
     - 9.5
     - 7.0
   * - single
     - 10.6
     - 6.3
   * - host
     - 6.6
     - 5.1
   * - resets, default seed (release 1.3)
     - 10.9
     - became the seed 7 run
   * - resets, seed 8
     - 9.7
     - 8.4
   * - random start, seed 5 (release 1.3) and seed 6 (release 1.4)
     - 18.4
     - 15.2
   * - random start, seed 7, ``rst_n`` first (new)
     -
     - 0.3
   * - tap
     - 14.7
     - 10.5
   * - clocks
     - 17.2
     - 9.7
   * - errors
     - 11.2
     - 8.7
   * - stall
     - 14.9
     - 9.8
   * - positions
     - 12.5
     - 11.0
   * - restart
     - 9.8
     - 9.9
   * - all 12
     - 146.0
     - 101.7

The sign-off command notes 146 s in run signoff_11 and 101 s in run signoff_12. The positions run carries the new symbol checks. The restart run
reads faster but took about as long, because the machine also ran CI. Timed in pairs, one thread
each, the run-time changes alone took the 12 runs from 127.4 to 98.0 s (scratch builds, before
the new tests). The
rest is held by the clock edges themselves and by about 28 ms of simulated time, much of it the
restart case played again in the tap, clocks and random-start runs after a reset or a march, and
the stall case's 2.7 ms. Under 40 s would need about a third of that simulated time, that is
shorter cases for the replays, which this change did not make.

Survivors
---------

Each mutation was applied by hand to a copy of the RTL, and the run meant to catch it was played
on that copy.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - Result with the mutation
   * - ``regs.sv`` line 207, CRC_FAILS never counts
     - host run: a copy of a restart trail on channel 31, its payload turned by 180 degrees from
       sample 700, must count one CRC failure and never be sent
     - caught: "register 19 (channel 31 with its payload turned halfway) reads 0000, expected
       0001"
   * - ``mbist.sv`` line 202, BIST state bit 2 stuck in the MARCH compare
     - tap run (re-entry after finished, faulty and aborted marches), resets run (status reads)
     - passes; no output can change (review B2)
   * - ``demod_farrow.sv`` line 24, Farrow product bit 0
     - positions run, every symbol of three trails against the model
     - passes; bit 0 never reaches a kept bit (review B3). Bit 3 of the same product is caught
       ("STATE_WORD1 of address 5 reads 8df8, expected 8e00"), and so is the rotator without
       its rounding term ("STATE_WORD2 of address 5 reads a000, expected 7000")
   * - ``combiner.sv`` line 191, queue read pointer not reset
     - resets run (reset in mid-traffic), tap run (BIST in mid-traffic), random-start runs
     - passes; no output can change (review B4)
   * - ``history.sv`` line 277, burst step bit 2 stuck on the hold input
     - errors run (floors), restart run (state checks), resets run
     - passes; no output can change (review B5)

Demodulator
-----------

The positions run stops the sample clock 134 times and reads the loop-state words of the first
trails of channels 5 (QPSK, 122 symbols), 9 (8PSK, 55) and 10 (BPSK, 132): all twelve slices at a
trail's first pause, then the slices that a symbol changed, and the result word where each trail
ends. That is 2,609 reads, each compared bit for bit with ``model/mbrx/demod.py``, which was
written from the plan alone. All pass on the unchanged RTL. The model has 19 tests of its own
(``make model-test``: 70 passed, 1 expected failure). The positions run grew from 2.32 to 3.10 ms
of simulated time.

Random start
------------

The bench holds the design's assertions off until ``rst_n`` has been applied and released. Seed
6, which stopped at 4 ns before, passes, and so do the start with ``rst_n`` first over seeds 1 to
20 and all ones and the start with ``jtag_trst_n`` first over seeds 1, 2, 3, 5, 9, 10 and all
ones (scratch runs, not in the bench). An assertion added in a scratch copy to fire 2,000 cycles
after the reset still failed its run. The runs in the bench are seed 8 (both resets together),
seed 6 (``jtag_trst_n`` first) and seed 7 (``rst_n`` first), at 267 ns and 100 ns, the
specification's minimum lengths. The resets run from the default seed repeated the seed 8 run
from another start, and it is now the seed 7 run. That run ends after its two resets and their
checks, because every later step of the start with ``jtag_trst_n`` first begins with a reset of
its own and is made in full by the seed 6 run. The sign-off command starts its mutant runs from
all ones, so the seeds do not vary there.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff_11)
     - Release 1.4 (signoff_12)
   * - Lines covered
     - 98.6%
     - 98.7%
   * - Branches covered
     - 97.6%
     - 97.8%
   * - Mutants caught, all draw
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control draw
     - 18 of 20
     - 18 of 20

CI
--

Step times of ``.ci/run`` in a fresh clone with an empty HOME on four cores. Before is the CI run
of commit e1f7c6e, from its log and the times of its files; after is the CI run of commit
3e69ab6. Before, the steps ran one after the other; after, the model tests, the bench check and
the flow with its scripts run side by side once the cases are remade.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, e1f7c6e (min:s)
     - After, 3e69ab6 (min:s)
   * - Packages, model tests and cases
     - 1:25, one after the other
     - 0:17 for the packages and cases, then the model tests (1:03) beside the rest
   * - Bench check: lock, design, bench, coverage, mutants
     - 37:36 (bench 11:36, coverage 11:40, mutants 37:36, side by side inside the command)
     - 31:20 (bench 13:51, coverage 14:04, mutants 31:19)
   * - Synthesis, floorplan and placement
     - 0:41
     - 2:35, beside the bench check
   * - Floorplan and supply-source scripts
     - 0:06
     - 0:06
   * - Early sign-off on the placed design
     - 0:56
     - 2:45, beside the equivalence check
   * - Equivalence of the placed netlist
     - 0:49
     - 2:36
   * - Scan, reset, onset, correlator and pad-list scripts
     - 0:30
     - done by 3:01, beside the flow
   * - Whole ``.ci/run``
     - 42:02
     - 31:38

The bench check holds CI at 31:38, 11:38 over the aim. Inside it the mutant check builds its
instrumented bench in about 19 minutes, because the four cores are shared with the bench and
coverage builds and the flow, and then plays the mutants for 10:26. The flow and the own scripts
end within 5:44. Even with no run time at all the three builds alone would keep CI over 20
minutes on four cores, so the aim is not reached without dropping a check; listed.

Not checked
-----------

- A probe that ``jtag_tdo`` floats while ``jtag_trst_n`` is low read 0 in the sign-off
  command's simulator whenever the net was read through a variable or in a task. A four-state
  run of the RTL in the project's simulator showed the pad floating at every TCK edge in reset,
  and a direct comparison in an ``always`` block holds in both. The bench does not have that
  check yet.
- The survivor tests ran once each, by hand, in scratch copies. The mutant check of the release
  run draws the same mutants and gives the figures above.
