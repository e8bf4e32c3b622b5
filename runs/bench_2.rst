Shorter replays in the bench runs (bench 2)
===========================================

The bench played the restart case again after resets, marches and clock changes, only to show
that traffic and whole packets come out right afterwards or to have a packet frame on the host
port when a reset or a BIST entry must cut one. A new case, ``short``, now serves those replays.
It has four 8PSK trails from fragment start 0 on channels 0, 9, 18 and 27 (one at each word
phase), 32 noise samples ahead of them, and 664 samples per channel against restart's 1100.
A trail of 144 symbols is the shortest that completes a packet. The RTL, the constraints and the
layout of release 1.3 stay.

Run time
--------

Simulated time is exact. Wall time is from the sign-off command's bench check, eight runs at a
time, and varies by 20 to 40% with the machine's load, so the side-by-side column gives the old
and new bench of each run played at the same time (two rounds, four runs at a time).

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (ms)
     - Simulated after (ms)
     - Wall, bench check before and after (s)
     - Wall, side by side, before and after (s)
   * - tap
     - 2.932
     - 2.043
     - 9.8, 7.0
     - 10.5 and 14.3, 7.4 and 10.1
   * - clocks
     - 3.040
     - 2.110
     - 11.3, 8.1
     - 13.1 and 11.1, 9.5 and 8.6
   * - resets, seed 8
     - 2.302
     - 1.473
     - 8.8, 4.9
     - 6.7 and 8.8, 5.0 and 4.7
   * - random start, seed 6
     - 3.706
     - 2.455
     - 14.3, 7.7
     - 11.4 and 13.4, 6.8 and 8.2
   * - random start, seed 7
     - 0.048
     - 0.048
     - 0.3, 0.2
     - 0.2 and 0.2, 0.2 and 0.2
   * - the seven other runs
     - 15.04
     - 15.04
     - 58.6, 48.1
     - 56.8 and 53.1, 50.0 and 50.7
   * - all 12
     - 27.06
     - 23.17
     - 103, 76
     - 98.7 and 100.9, 78.8 and 82.5

Both bench-check columns come from ``--only design,bench`` runs in a scratch build on the same
RTL. In the release run signoff_13, which shared the machine with CI, the sign-off command notes
90 s for the 12 runs (signoff_12: 101 s, also beside CI).

The seven runs that play their own cases (positions 3.10 ms, stall 2.73 ms, errors 2.30 ms,
restart 1.87 ms, single 1.87 ms, workload 1.73 ms, host 1.44 ms) now hold 15.0 of the 23.2 ms.
Each plays the trails that its checks are about, from a floor that must settle first, so none
was shortened. Under 40 s would need about 10 ms in all at the present speed.

A profile of the single run on the new bench still puts most of the time in the simulator's
trigger evaluation and the active-region logic of the gated clocks (``eval_triggers_vec__act``
about 17%, ``act_comb`` and ``eval_act`` most of the rest). To test that cause directly, the
clock-gate wrapper was given a falling-edge register in place of the kit's latch behind a
switch that only the simulator reads. Synthesis gave the same netlist byte for byte, every run
passed, and the 12 runs took 91.7 s of processor time against 115.6 s, played side by side.
The sign-off command's design check refuses code that one tool reads and another does not
(``rtl/tool_switches``), so the change was withdrawn and the gain is not in the bench.

What the changed runs still measure
-----------------------------------

Every check of these runs stays, with the same condition. The bench now waits for per-channel
sample 360, after every trail's header, or 620, just before the packets complete.

- tap: the march still starts while a packet frame is part way out, with a write held on the
  bus through BIST. Afterwards all four packets are checked against ``short.pkt``, with the sent
  count and the counters.
- clocks: at -200 and +200 ppm the processed and dropped samples must still add up to the
  driven ones within 2, and the drops must equal driven x ppm within 2. The count now runs on
  through the wait for the packets, so that +200 ppm drives 22,806 samples and drops 5 (before:
  35,256 and 7). A DROPPED counter that stays at 0 still fails, and so do 3 uncounted drops.
  A packet may be lost only to a drop while the case plays.
- resets, seed 8: ``rst_n`` alone at sample 360 still finds channel 0 in its payload, and after
  ``jtag_trst_n`` alone all four packets and the counters are checked.
- random start, seed 6: the reset now cuts a packet frame after 5 bytes (before: 16), inside
  the 5 to 30 bytes that the check asks for. Both resets together still need an open trail, and
  the case is then played again with every packet checked.

These steps need traffic, whole packets afterwards, or a frame on the port at the moment of the
event, and the short case gives all three. The case generator runs the model's onset and
demodulator on every trail from the floor's reset value and from a floor of 0, each with 0 to 3
zero samples ahead, and stops unless each trail opens once on its main peak, passes its header
and decides every position. The replays no longer carry restart's partial-preamble restarts,
failed headers and eight QPSK packets, which they never checked. The restart and host runs
still play the restart case.

TDO in TAP reset
----------------

The bench checks at every core clock edge that ``jtag_tdo`` floats while ``jtag_trst_n`` is low.
The random start that begins with the TAP reset (seed 6) turned its checks on only after that
reset's release, so its first pulse was not judged. The checks now start 1 ns after
``jtag_trst_n`` falls. With a scratch copy of the RTL whose TDO pad stays enabled in TAP reset,
all 12 runs fail, ten of them with::

    29.2 ns ERROR: jtag_tdo driven during jtag_trst_n

and the seed 6 run at 129.2 ns, inside its first pulse. The old bench failed that run only at
58,451.8 ns, at a later pulse. The earlier probe that read 0 (review row B12) read the net
through a variable, and this check compares the net with z directly.

Coverage and mutants
--------------------

Run signoff_13 gives the same figures as signoff_12: 2,168 of 2,196 lines (98.7%) and 978 of
1,000 branches (97.8%), and mutants 28 of 30 and 18 of 20 with the same four survivors. The
same mutants are drawn and each has the same verdict, except that 17 of them are now caught by
the resets run, which comes before the host run in the order of play, and one control mutant
(number 94) hangs the resets run where the host run caught it before. A hung run counts as
caught.

CI
--

Step times of ``.ci/run`` in a fresh clone with an empty HOME on four cores, each beside a
release run on the other cores. Before is commit c7e913f; after is commit 4df400a with the short
replays (31:41), then the same with the flow, its scripts and the model tests run at a lower
priority (``nice``) beside the bench check (28:29).

.. list-table::
   :header-rows: 1

   * - Step
     - c7e913f (min:s)
     - 4df400a, lower priority for the rest (min:s)
   * - Packages and cases
     - 0:17
     - 0:17
   * - Bench built (coverage beside it)
     - 10:36
     - 9:49
   * - Mutant bench built
     - 19:00
     - 18:17
   * - Mutant runs and proofs after that build
     - 12:47
     - 9:54
   * - Bench check in all
     - 31:47
     - 28:11
   * - Flow through placement, early sign-off and equivalence, and the own scripts, beside the
       bench check
     - done by 5:10
     - done by 7:16
   * - Whole ``.ci/run``
     - 32:06
     - 28:29

The mutant check holds CI. Its bench is built from the mutated netlist, which takes about 18
minutes on four cores shared with the other two builds, and only then can its runs start. The
whole CI used 84 minutes of processor time, so even a perfect packing on four cores would take
21 minutes. The aim of 20 minutes is not reached without dropping a check; listed.

Not checked
-----------

- The gate-level check plays the runs again on the netlist. Its time was not measured apart
  from the release run.
- The side-by-side times were taken on a machine that ran other work, and they scatter by about
  20%.
