=========================
asmara-mbrx design review
=========================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding below was worked as a
concrete case, held against the plan as written, and is fixed in the
specification. The last column names the run of the top-level testbench
(workload, single, host, resets, tap, clocks, errors, stall, positions,
restart, resets_random), the correlator unit test, a model test or a check of the flow that
covers the case. Results are kept in the run table.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the timing peak on sample 1 of the next word, an evaluation
       flags on phase 3 at 0.62 of the peak and the next one is ignored.
       The demodulator locks a symbol early and the header fails, for about
       60% of random arrivals at 3 times the threshold.
     - blocker
     - A flag is a candidate in the idle loop-state word, and the trail
       opens when the next evaluation does not exceed it. Phase 3 and the
       next phase 0 are neighbours. Two guard symbols precede the header.
     - correlator unit test at LANES 16 with the peak at every sample
       offset, single run with trails at random offsets
   * - 2
     - At 20 times the floor with ``K`` = 2, a window one symbol early
       reaches 2.5 times the floor and opens the trail early.
     - blocker
     - A phase also has to exceed a fraction (1/4) of its ``|I| + |Q|``
       sum.
     - single run with a trail 30 dB above the floor, restart run, model
       test of the sidelobes (``model/tests/test_preamble.py``)
   * - 3
     - A sample clock 100 ppm fast overflows the FIFO after about 3 ms, and
       each drop shifts up to 31 samples to the wrong channel. A slow clock
       leaves slots with no sample, which was undefined.
     - blocker
     - Channel number counted on the sample side and carried in the FIFO,
       slots only when a sample is present, sample clock locked to the core
       reference, each drop costs one sample of one channel and is counted.
     - clocks run (200 ppm fast and slow), resets run
   * - 4
     - A state-memory access lands within a cycle of an ``A_BIST_EN``
       change, and after BIST the macros hold march patterns while flops
       still mark trails open.
     - blocker
     - Functional domains in reset and memory enables low while BIST is
       selected, ``A_BIST_EN`` from a register with idle cycles on both
       sides, exit in the order march, ``A_BIST_EN``, reset.
     - tap run (BIST entry at every slot cycle in mid-traffic,
       ``jtag_trst_n`` in mid-march, traffic after exit)
   * - 5
     - The host stalls for 1 ms after channel 9 completes sequence 4. A
       new trail with sequence 5 clears the buffer, and the host reads
       partial data labelled 4.
     - major
     - Pending bit per channel, soft bits discarded and counted while
       pending, buffer cleared when the host has taken the packet.
     - stall run
   * - 6
     - A false onset's 16-symbol header passes 1 time in 32 and names a new
       sequence, clearing a half-combined packet in about 3% of such
       trails.
     - major
     - 24-symbol header with a 12-bit check, clear only after a passing
       check with lock held, clears counted.
     - errors run (false onsets, fading in the header)
   * - 7
     - 8PSK from fragment start 0 puts position 256 into word 0 of the
       next channel, which can then pass completeness without positions 0
       and 1.
     - major
     - Positions 256 and above are dropped.
     - positions run (8PSK from start 0, QPSK from an odd start)
   * - 8
     - Flag at T+27, estimate done at T+126 and a host read granted at
       T+127 push the state write past the demodulator's read at T+128.
     - major
     - Initial state written within 80 cycles of the confirming flag, and
       the estimator writes first in cycles 1 and 3.
     - assertion ``initial_state_deadline`` in the estimator, live in every
       run (17 to 19 cycles seen); it fired on a copy with a bound of 18
   * - 9
     - Evaluations come 12 cycles apart three times per 512 cycles, and a
       16-cycle estimator falls behind in a shower until its inputs are
       overwritten.
     - major
     - Estimator start interval of 12 cycles.
     - workload run with onsets on all 32 channels within one symbol, and
       assertion ``record_free`` in the estimator, live in every run; it
       fired on a copy with a 16-cycle start interval
   * - 10
     - Noise rises sixfold under an interferer, every evaluation flags,
       none updates the floor, and the threshold stays low.
     - major
     - Floor updated at every evaluation of a channel without an open
       trail, input clipped at the threshold, threshold recomputed every
       evaluation, both reset to full scale.
     - errors run (15 dB interferer step on one channel, ``K`` written in
       mid-traffic)
   * - 11
     - With 5 macros on a 32-word circle, a window from word 30 reads macros
       0, 1, 0, 1, 2 and needs two reads of one macro in a cycle.
     - major
     - Each circle is ``M * ceil(32/M)`` words.
     - correlator unit test at LANES 20 and 24
   * - 12
     - Standing history macros are 784 um tall, and three in a column do
       not fit a 1.8 mm core.
     - major
     - LANES set before the floorplan, macros with the pin edge horizontal,
       a third row facing a second band.
     - floorplan check in CI (orientation, channels between macros) and its
       test with one macro turned
   * - 13
     - The die size left out 140 um per side of bond pad and seal-ring
       offset.
     - major
     - Offset counted. The pad ring needs a die of 2515 um, and the core at
       52% after scan and repair needs 2567 um, which is the die.
     - floorplan check in CI (utilisation, pad edges)
   * - 14
     - With a Gardner detector the loop-state fields came to 224 bits.
     - major
     - Mueller-Muller timing, a 191-bit loop state with the header bits
       sharing the SNR sums, results at address ``32 + c``.
     - single run in 8PSK, width check at elaboration of the demodulator
   * - 15
     - Rotated macros put their Metal4 supply bars parallel to the Metal5
       stripes, which then cannot reach them.
     - major
     - Pin edge horizontal (R0 or MX), Metal5 stripes over the periphery
       and the array band.
     - supply and grid checks of the placement flow in CI, grid checks of
       sign-off
   * - 16
     - SRAM data and mask hold is 1.0 to 1.06 ns at the slow corner, not
       0.85 ns.
     - minor
     - Macros clocked about 0.8 ns early, hold padding for the rest.
     - hold at the slow and fast corners in sign-off

Second review
=============

All five cases are closed in the RTL and the constraints.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After silence the floor reaches zero. The threshold is then zero,
       the clipped input adds nothing, and the channel never recovers.
     - major
     - The THR_MIN register (0x04, reset 0x0040) gives the threshold a
       nonzero minimum, so a clipped input raises the floor by at least
       one LSB.
     - errors run (a silent channel, then noise and trails again)
   * - 2
     - A sidelobe of a partly received preamble opens a trail, and the real
       peak that follows is ignored.
     - major
     - The estimator implements the restart rule. Until the header passes,
       a flagged evaluation with a larger peak abandons the trail and
       becomes the candidate.
     - restart run
   * - 3
     - A new trail arrives on a pending channel and the host takes the
       packet in the middle of it. The rest of the trail would be added to
       a cleared buffer under the old sequence number.
     - major
     - The combiner implements the pending rule. The trail's soft bits are
       discarded to its end, and the buffer and sequence number stay
       unchanged.
     - stall run
   * - 4
     - Scan capture paths are not timed when shift mode is analysed with
       ``scan_en`` held at 1.
     - major
     - The shift-mode constraints (``constraints/shift.sdc``) set
       ``test_mode`` to 1 and leave ``scan_en`` free. Only ``clk_core`` and
       ``clk_tck`` are defined, so the muxed domains share ``clk_core`` and
       need no exception.
     - shift-mode timing in sign-off, not run yet
   * - 5
     - Loop state and fragment words in SRAM survive ``rst_n`` and BIST, so
       after a reset a channel can resume a stale trail or combine into a
       march pattern.
     - blocker
     - Init pass after every functional reset, BIST exit included, of 64
       cycles in the state memory and 513 in the fragment memory, in
       parallel, before samples are processed.
     - resets run

Checked and found sound
=======================

The plan review also checked these and found them sound: the 66-pad count,
the spacing of word completions and the write queue, the 11-edge onset
latency, the state-macro cycle split, fragment-buffer bandwidth in bursts,
host bandwidth, SRAM read slack at the pin and the static drop against its
budget.

Three items did not hold once the design was built:

- TDO was planned on a 4 mA tri-state pad, which is too slow for the
  40 ns budget into 10 pF at the slow corner. TDO now uses the 16 mA
  tri-state pad.
- The preamble's sidelobes cannot stay within 4/32 in every bin. An
  exhaustive search shows that no 32-symbol sequence goes below 7/32, which
  ``0x487785C9`` reaches. Partly filled windows of strong trails therefore
  pass the fraction test, and such trails open early and are corrected by
  the restart rule of the second review's case 2.
- The cell estimate of 32,000 was low. The first synthesis gives 51,745
  cells at LANES = 16, and every LANES setting lies above 32,000. The core
  grows to a side of 1886 um for 52% and sets the die at 2567 um, 52 um
  more than the pad ring needs.

Closure
=======

The runs after RTL freeze found these faults in the flow, the constraints and the bench. Each
is fixed at its cause, and the run records give the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - After the tree the flow timed shift mode with ideal clocks, because only the
       functional constraints propagated them. Sign-off read hold misses on scan paths, and the
       ECO needed a 0.25 ns margin and 11,175 hold buffers.
     - major
     - Every clock is propagated once the tree is built, in every mode. The ECO margin is
       0.1 ns, and the flow's hold lies within 6 ps of sign-off's.
     - layout 5, sign-off slack check
   * - C2
     - One 800 um Metal2 window held 24.49% against 25%. Fixed fill grids missed the short gaps
       between routed wires.
     - major
     - The narrow fill passes start a new grid at each free patch.
     - layout 5, sign-off DRC check
   * - C3
     - The 10 pF board load on TDO gave 10.25 pF at a tri-state pad whose tables end at 10 pF.
     - minor
     - TDO is specified and constrained for a 9 pF board load.
     - layout 5, sign-off electrical check
   * - C4
     - Mutants of low correlation bits, SNR figures, result words, the BIST failure bits, the
       test-mode host clock and the SRAM clock polarity survived, because the bench compared
       none of them.
     - major
     - The bench plants stuck cells in its own macro model and checks every BIST failure bit,
       and writes a register in test mode over the host clock mux. The macro model drives an
       invalid word on A_DOUT between the fast and slow corners' clock-to-output times, so a
       macro clocked on the wrong edge fails its march. The restart run stops the sample clock
       after onset events and reads candidate words and new loop states, which the model gives
       bit for bit, the estimator's arithmetic included, with probe windows one LSB from a
       flag decision or a size compare. The demodulator's arithmetic still has no bit-exact
       reference.
     - sign-off mutants check, 27 of 30 and 18 of 20 (run signoff 5); restart and tap runs
   * - C5
     - The core had no decoupling.
     - major
     - 1 nF of decap cells inserted before detailed routing where the VDD drop is worst.
     - layout 5, sign-off DRC and LVS checks
   * - C6
     - The row below the keep-out had its upper VDD rail cut inside the keep-out, so a cell
       placed east of its west side had no VDD.
     - major
     - That row ends at the keep-out's west side.
     - grid analysis in the route stage, sign-off grid check


Release 1.2: clock gating
=========================

Clock gating for workload power was reviewed against the requirements and the released design
before the RTL changed, working each case below through the plan. The cases marked "found in the
work" came up in the runs after that.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The floorplan check fails a core-limited die below 51%. Gating the enabled flops takes
       their muxes out (18.1 um2 each), and the placed design fills 49.8% of the fixed core.
     - blocker
     - The die stays, as the outline goal holds it. The check's lower bound is the setting
       ``UTILIZATION_FLOOR`` (48.5%), with its reason and the die that the specification's rule
       gives on the new area in the plan.
     - CI floorplan check, layout 7 (49.8%)
   * - G2
     - The onset detector's two unit benches connect it by name. A new test-enable port left
       open reads z, the gate's latch takes x, and the accumulators go x. The correlator check
       also loaded only the SRAM models.
     - major
     - The two benches tie the port to 0, and the correlator check loads the kit's cell models.
       Nothing else in them changed.
     - ``make check-corr`` and ``make check-onset-latency`` in CI (11 edges, unchanged)
   * - G3
     - With ``test_mode`` as the test enable every gate is open in test mode, and the clocks
       run writes THR_K in test mode with ``scan_en`` low. The host receiver's address register
       then loads on every edge and THR_K reads back wrong.
     - major
     - ``scan_en`` alone drives every test enable.
     - clocks run of the testbench
   * - G4
     - The boundary-scan update bank loads on the falling TCK edge under ``update``. Behind a
       rising-edge gate it gets no falling edge in Update-DR, while static timing passes.
     - major
     - Only rising-edge banks of ``clk_core``, ``clk_smp`` and ``clk_host`` are gated. The
       ``clk_tck`` domain is left out.
     - tap run, gate-level runs of the testbench on both netlists (sign-off gatesim)
   * - G5
     - The correlator accumulators capture the worst setup path of release 1.1 (+0.209 ns).
       Gating them moves their clock behind a gate, which lengthens the uncommon part of the
       launch and capture clocks under OCV.
     - major
     - The accumulators are gated on ``coef_valid_q``, a register with no logic in front of
       the gate, and lose their enable mux. Their path is still the chip's worst setup path in
       sign-off, at +0.459 ns against +0.209 ns in release 1.1.
     - sign-off slack check (run signoff 7)
   * - G6
     - Found in the work. A reset that is low from time zero has no falling edge, so in
       simulation asynchronously reset flops behind a closed gate stay unreset. The resets run
       with seed 8 sent a packet that failed its CRC 1.3 us after reset.
     - major
     - A gate in front of asynchronously reset flops also opens while reset is low. Mixed banks
       keep their reset flops on the free clock.
     - resets runs with random start states, sign-off gatesim from random starts
   * - G7
     - Found in the work. The host response fields load on an enable from the core side. In
       simulation a gate's latch takes it one host edge after the registers do, and the host run
       read responses carrying the previous address.
     - major
     - The response fields, and the host transmit registers that ``host_tx_ready`` enables from
       its pad, stay on the free host clock.
     - host run, sign-off port budgets
   * - G8
     - Found in the work. The FIFO words, gated word by word, read as a memory with eight write
       clocks, which the sign-off reading of the RTL cannot map to flops.
     - major
     - The FIFO words keep one write process on the free sample clock.
     - sign-off rtl check (failed in run signoff 6, passed in run signoff 7)
   * - G9
     - Found in the work. The scan chains of the gated layout no longer hop from a
       ``clk_host`` flop to a ``clk_smp`` flop, so that hop's two exceptions matched no path.
     - minor
     - The two lines are removed.
     - sign-off exceptions check

Release 1.3: cell area and the die at the specification's rule
==============================================================

Recovering cell area and setting the die again by the specification's rule was reviewed against
the requirements, the plan and the released scripts before the change. The cases marked "found in
the work" came up in the runs after that.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The sign-off configuration's twelve IR feed points are typed coordinates of the 2567 um
       die. On a smaller die the pads and straps move, and sources left behind fall off their
       nets, the four that feed around the keep-out among them.
     - blocker
     - The sources are the middles of the new floorplan's feed straps, printed by
       ``scripts/supply_sources.py``. In CI the same script fails when a source lies on no strap
       of its net and layer. On the 2515 um floorplan 11 of the 12 old sources fail it.
     - ``make check-sources`` and ``check-sources-fails`` in CI, sign-off ir check with twelve
       feeds (runs signoff 10 and 11)
   * - D2
     - Only the area at placement moves the die. Tree buffers, repair after the tree and the ECO
       rounds do not, and a driver downsized at placement comes back in the later repair.
     - major
     - The recovery is taken in synthesis: the constant, unread and equal registers that only
       ``set_keep_registers`` kept. Placed and final area are recorded by class. The flops and
       logic fall by 29,000 um2 at both stages. The final area falls by 19,412 um2 against
       29,645 um2 placed, because layout 12's tree is 0.35 ns deeper and its hold cells grew by
       6,700 um2 (D9).
     - area table of ``runs/layout_12.rst``
   * - D3
     - Buffers on paths with wide setup slack are mostly hold delay cells, which the placement
       stage, timing only the slow corner, cannot judge.
     - major
     - No delay or hold cell is removed. The recovery takes registers only.
     - sign-off hold at the fast corner in every mode (runs signoff 10 and 11)
   * - D4
     - The rule's core snaps to the site and row grid and the keep-out rounds out, so a die from
       the plain formula can fill just over 52%.
     - minor
     - The plan derives the die on the snapped core and the rounded keep-out, the die goal is
       2515 um squared, and the floorplan check takes the usable area from the DEF's rows and
       keep-out box.
     - CI floorplan check on layouts 11 and 12 (51.82%)
   * - D5
     - The combiner band below the keep-out and the open area above state macro 2 take the whole
       change of the core height, and the band falls from 224 to 179 um.
     - major
     - The congestion of both is read at global route. The combiner band has no congested
       region. The open area above state macro 2 has 82 (11 in layout 7), at most 7 tracks over,
       and detailed routing ends with no marker.
     - global route and detailed route of layout 12
   * - D6
     - Found in the work. Without ``set_keep_registers`` the top bit of each FIFO Gray pointer
       equals the binary pointer's and joins it, so the synchroniser would sample a register
       that the crossing list does not name.
     - major
     - The eight Gray pointer bits are kept by the synthesis register policy's list.
     - sign-off crossings check (runs signoff 9, 10 and 11)
   * - D7
     - Found in the work. The nine SRAM wrappers' BIST register stages are equal from reset on,
       so synthesis joins them into one stage that drives all nine macros across the die.
     - minor
     - Accepted: the shared stage meets the cycle in the mbist mode. Each wrapper keeps its own
       compare and fail flags, and the plan says so.
     - sign-off slack in the mbist mode, gate-level BIST run (runs signoff 10 and 11)
   * - D8
     - Found in the work. In layout 10 the tree builder buffered the divider flop's data loads as
       part of the host clock, so hold repair left the next scan flop at -0.44 ns at the slow
       corner.
     - major
     - The divider's data loads get their delay cell before the tree is built.
     - layouts 11 and 12 (hold +0.106 ns after the tree), sign-off hold
   * - D9
     - Found in the work. The tree builder realises the divider's 1.2 ns advance by deepening
       the core trunk. In layout 11 the divider flop stood 1.42 ns ahead of the mean in shift
       mode, over the sign-off limit of 1.2 ns on skew at port registers (run signoff 9), and the
       hold cells grew.
     - major
     - After the tree the divider's latency is unset and buffers go in front of its clock pin
       until its advance is at most 1.05 ns (0.977 ns, five buffers). The deeper trunk and its
       extra hold cells stay, and are listed.
     - sign-off clocks check (failed in run signoff 9, runs signoff 10 and 11), ``runs/layout_12.rst``
   * - D10
     - Found in the work. The placement stage's timing-driven repair adds 52,897 um2 of buffers
       (GPL-1013), which looked like waste.
     - minor
     - None. Without it (placement 2, on layout 6's netlist) the repair after placement added
       6,024 buffers and the placed area rose by 2,009 um2: the buffers serve the Liberty fanout
       limit of 8.
     - placement 2

Release 1.4: the bench, the model and CI
========================================

Release 1.4 opens the testbench, the cases and the model, and keeps the RTL, the constraints, the
flow and the layout of release 1.3. Each survivor of the mutant draw got a test written from the
specification or an argument that it changes no output. The demodulator is specified to the bit
in the plan (section "Arithmetic" under "Demodulator") and modelled in ``model/mbrx/demod.py``. The
test for each survivor was made by hand: the mutation applied to a copy of the RTL and the run
meant to catch it played on that copy.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Survivor ``regs.sv`` line 207: the increment of event counter 7 (CRC_FAILS) inverted to
       zero. No case completed a packet whose CRC fails, so every run read CRC_FAILS as 0.
     - major
     - The host run plays a copy of channel 0's restart trail on channel 31 with its payload
       turned by 180 degrees from sample 700. The packet completes, its CRC fails, it is never
       sent, and CRC_FAILS must read 1. With the mutation the run fails with "register 19
       (channel 31 with its payload turned halfway) reads 0000, expected 0001".
     - host run
   * - B2
     - Survivor ``mbist.sv`` line 202: bit 2 of the BIST state stuck at 1 in the compare with
       MARCH.
     - minor
     - None, it changes no output. The compare then also holds in HOLD, so ``command_check``
       follows ``read_op`` for the four HOLD cycles. That can only set a wrapper's fail flag,
       and HOLD reaches DRAIN, where the flags are read, only through CLEAR, whose four clear
       commands reset every flag. Tried without a catch: the tap run's re-entry after finished,
       faulty and aborted marches, and the resets run's status reads. Not counted as caught.
     - tap and resets runs (pass with the mutation)
   * - B3
     - Survivor ``demod_farrow.sv`` line 24: bit 0 of the Farrow product inverted.
     - minor
     - None, it changes no output. Each Farrow product is added to a term whose low bits are
       zero (``k1 << 5`` or ``b << 8``), and the shift that follows (by 3 or 7) drops bit 0,
       which therefore never carries into a kept bit. An exhaustive check of the plan's
       formulas confirms it. The new symbol check catches bit 3
       of the same product ("STATE_WORD1 of address 5 reads 8df8, expected 8e00") and the
       rotator without its rounding term. Not counted as caught.
     - positions run
   * - B4
     - Survivor ``combiner.sv`` line 191: the soft-bit queue's read pointer never reset.
     - minor
     - None, it changes no output. After a reset the stale pointer replays up to seven cleared
       queue entries in the first cycles of the init pass, which has the macros first. A stale
       word can land in a fragment buffer of channel 0 or 16, but the first passing header of
       every channel is a new sequence after reset, so each word starts from zero and untouched
       words are zeroed before the check. Tried without a catch: the resets run's reset in
       mid-traffic, the tap run's BIST in mid-traffic and the random-start runs. Not counted as
       caught.
     - resets, tap and random-start runs (pass with the mutation)
   * - B5
     - Survivor ``history.sv`` line 277: bit 2 of the read-burst step stuck at 1 on the hold
       input of its enable.
     - minor
     - None, it changes no output. Every burst ends at step 7, which has the bit set, so the
       only change is step 4 instead of 0 between reset and the first burst, while no read is
       valid. The next setup loads 0. Tried without a catch: the errors run's floors, the
       restart run's state checks and the resets run. Not counted as caught.
     - errors, restart and resets runs (pass with the mutation)
   * - B6
     - The plan gave the demodulator's pipeline and the soft-value rule, but not the
       interpolator, derotator, loops and soft values to the bit, so no test could compare them.
     - major
     - The plan specifies every step exactly, and the model follows it. The positions run
       stops the sample clock 134 times and compares the loop-state word of the first trails
       of channels 5 (QPSK, 122 symbols), 9 (8PSK, 55) and 10 (BPSK, 132) after every symbol,
       2,609 slice reads with every field. Soft values never reach the ports. They are held
       through the exact symbol they come from and through the packet bits, so a soft value
       with the right sign and the wrong size is not seen.
     - positions run, ``make model-test``
   * - B7
     - From random start seeds 6 and 7 the estimator's ``record_free`` assertion stopped the
       run at 4 ns, because its reset term starts high.
     - major
     - The bench holds the design's assertions off until ``rst_n`` has been applied and
       released, and never after. The random-start runs are seed 8 (both resets together),
       seed 6 (``jtag_trst_n`` first, then ``rst_n``) and seed 7 (``rst_n`` first, then
       ``jtag_trst_n``), each reset at the specification's minimum length (267 ns and 100 ns).
       A scratch assertion that fires after the reset still fails the run.
     - resets run (seed 8), random-start runs (seeds 6 and 7)
   * - B8
     - The 12 runs took 146 s in the release 1.3 run, against the 40 s that the sign-off
       command advises, and release 1.1 took 48 s on the same bench.
     - major
     - The cause is the 321 clock gates. Each gate's latch and enable logic drive a clock, so
       the simulator evaluates them at every time step. The bench's own steps between clock
       edges (the macro model's delayed outputs, the board delays of samples and host inputs,
       polls and a step after every TCK edge) are gone, and the state reads of a pause go
       back to back. The replays after resets, marches and clock changes play the short case
       (four 8PSK packets in 664 samples per channel) in place of the restart case, which takes
       the simulated time from 27.1 to 23.2 ms. A falling-edge register in place of the gate's
       latch, read by the simulator alone, gave another fifth, but the sign-off command's
       design check refuses code that one tool reads and another does not. The runs take 90 s
       in run signoff_13, held by the seven runs that play their own cases (15.0 ms); listed.
     - sign-off bench note (runs signoff_12 and signoff_13)
   * - B9
     - CI took 42 minutes on 4 cores against its aim of 20, 37.6 of them in the bench check.
     - major
     - The model tests, the bench check and the flow with its scripts run side by side once
       the cases are remade, and everything but the bench check runs at a lower priority.
       CI takes 28:29 on four cores, held by the mutant check, which builds its bench from the
       mutated netlist in about 18 minutes beside the other builds and then plays for 9:54.
       CI uses 84 minutes of processor time, over 21 minutes on four cores; listed.
     - CI of the release commit
   * - B10
     - Found in the work. The interface gave the restart of ``host_clk`` after ``rst_n`` as
       "about five" core cycles, which no test can hold.
     - minor
     - The interface gives 4 to 7 core cycles, and every run checks it and that ``host_clk``
       stays low through ``rst_n``.
     - every run
   * - B11
     - Found in the work. The interface left open how the decision bits are set, the result's
       position after a failed header or the last position, and what the word shows after a
       failed header, and the plan left the soft value's rounding open (it rounds down).
     - minor
     - The plan's "Arithmetic" gives each, and the interface points to it and gives the
       position after a failed header (25) and after the last position (256 to 258).
     - positions run
   * - B12
     - Found in the work. A probe that ``jtag_tdo`` floats while ``jtag_trst_n`` is low read 0
       after a falling TCK edge, while the TAP's output enable was already low.
     - minor
     - None in the RTL. A four-state run of the RTL in the project's simulator shows the pad
       floating at every TCK edge in reset, and the sign-off command's simulator reads the net
       as 0 unless it is compared with z directly, as the bench's own check does at every core
       clock edge in TAP reset. With a scratch RTL whose TDO pad stays enabled in TAP reset,
       every run fails on that check ("jtag_tdo driven during jtag_trst_n").
     - every run
   * - B13
     - Found in the work. The random start that begins with ``jtag_trst_n`` turned the bench's
       checks on only after that reset's release, so TDO was not judged during the first TAP
       reset of the run.
     - minor
     - The checks start 1 ns after ``jtag_trst_n`` falls. With the scratch RTL of row B12 the
       seed 6 run fails at 129.2 ns, inside that first reset, where it failed only at a later
       reset before.
     - random-start run, seed 6

Release 1.5: placement and clock tree
=====================================

The job for release 1.5 (find the causes of layout 12's wire growth, congestion and deeper clock
trunk, fix them there, and bring the setup slack back to 5% of the period) was reviewed against
the requirements, the plan and the released records before the change. Rows E1 to E5 are that
review's cases, and the rows marked "found in the work" came up in the runs of
``runs/layout_14.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - On the held 2515 um die the placed area may grow by 5,643 um2 before it fills 52% of the
       core outside the keep-out. A register copy or a pipeline stage that adds more fails the
       floorplan check, and a die regrown by the rule fails the die goal.
     - major
     - No change adds placed area. The RTL and the synthesis are unchanged, and the placed area
       is 848,749 um2 against 847,944 um2, 51.84% against 51.82%.
     - floorplan check and die goal in the release run (signoff 15)
   * - E2
     - A target density near the real fill cannot hold the correlator in its band, and its adder
       tree spills out.
     - major
     - The target stays 0.60, which the correlator band and the gap need (0.61 of their free
       rows). Lower density goes only to the two channels where the congestion map showed it,
       and only during global placement.
     - congestion by area and the worst correlator path at global route (``runs/layout_14.rst``)
   * - E3
     - The trim after the tree can only lower the divider's advance, never create it.
     - major
     - The tree builder is given 0.8 ns, what a shallow trunk realises, and the trim only caps
       it at 1.05 ns. The release layout realises 0.83 ns with no trim buffer.
     - realised advance and core-to-host hold cells in ``runs/layout_14.rst``, sign-off hold at
       the fast corner
   * - E4
     - The port-register skew limit is 0.5 ns of the mean for ``clk_core`` in func and mbist,
       1.2 ns in shift, 0.75 ns for ``clk_host`` and 1.0 ns for ``clk_smp``.
     - minor
     - The tree's skew bound is 0.25 ns.
     - sign-off clocks check (signoff 14 and 15)
   * - E5
     - The worst host path has no logic to split.
     - minor
     - The worst host paths of release 1.5 run from ``host_tx_ready`` into the transmitter. Their
       margin went to hold delay cells that shift mode asks for, since the tester's inputs count
       from the clock's pin edge there, and the repair had padded shared cells beyond the worst
       end's need. The ECO trims such cells on paths short of the setup aim.
     - host paths in the worst-path table of ``runs/layout_14.rst``
   * - E6
     - Found in the work. The netlist of layout 12 on the 2567 um die draws 4.67 million um of
       wire and 237 congested regions at global route, and that of layout 7 on the 2515 um die
       4.94 million um and 890. The smaller die, not the merged registers, moved the units: in
       layout 12 the combiner took 72,494 um2 of the demodulator band and the demodulator moved
       north of state macro 2.
     - major
     - The combiner and the host port are held in the east area during global placement.
     - run 13c and the release layout (``runs/layout_14.rst``)
   * - E7
     - Found in the work. On the 2515 um die the timing-driven second placement draws 4.92
       million um of global-route wire where a placement by wire length draws 4.63 million um,
       with the same floorplan and netlist.
     - major
     - Both passes go by wire length, and the repair after placement meets setup.
     - runs 13d and 13k
   * - E8
     - Found in the work. The merged BIST stage drives all nine macros from one register, but a
       copy per band would still be fed from the one controller, so the nets to the macros stay.
       The BIST nets drew 122,630 um in layout 7, which kept the copies, and 116,287 um in
       layout 12.
     - minor
     - None. The stage stays merged (row D7).
     - wire by net class in ``runs/layout_14.rst``
   * - E9
     - Found in the work. The chains are stitched by place, so a chain can pass from a host
       register to a sample register or back. The constraints bounded the sample clock's
       crossings with the core clock only, and the hop was timed as synchronous (-2.4 ns).
     - major
     - The bound of the sample FIFO crossing covers ``clk_host`` too. The path is idle with
       ``scan_en`` low, and in shift both ends run on ``clk_core``.
     - sign-off slack and sdc checks (signoff 14 and 15)
   * - E10
     - Found in the work. With a skew bound of 0.15 ns the tree builder padded the trunk with
       chains of buffers to balance the gated branches: a mean register arrival of 2.36 ns and
       36,925 um2 of tree on one placement.
     - major
     - A skew bound of 0.25 ns: 2.13 ns and 28,911 um2 on that placement, 1.86 ns on the
       release layout.
     - runs 13k and 13n, sign-off clocks check
   * - E11
     - Found in the work. Hold repair pads each end in turn. A delay cell that several ends share
       can stay longer than the worst of them needs, and on the host inputs, whose setup window
       is short, that left +0.26 ns of setup.
     - major
     - The ECO removes a delay cell from a path short of the setup aim when every path through
       it keeps the hold margin and 0.03 ns without it. Five cells went in the release layout.
     - release layout, sign-off slack at slow and fast in every mode
   * - E12
     - Found in the work. The 10 um strip between the west core edge and the west macro column
       carries the west pads' wires past the macros, which block Metal1 to Metal4, and holds 49
       of the release layout's 91 congested regions at the end of routing's global step.
     - minor
     - None. A 30 um strip (run 13q) cleared the strip, 125 regions to none against run 13o,
       but that placement's tree came out deeper (2.29 ns) and its setup slack +0.02 ns.
       Detailed routing ends with no marker.
     - release layout's congestion map, router markers
   * - E13
     - Found in the work. The router's antenna count left the lower layers' metal out of the
       cumulative ratio, so a Metal2 run into an SRAM address pin passed at a ratio of 211
       against the kit's 200, and the sign-off antenna check failed layout 14 on it.
     - major
     - The routing stage and the ECO count the lower layers' metal, as the kit's cumulative rule
       does. The routing stage then bridges 373 nets and adds 41 diodes.
     - sign-off antenna check (signoff 14 failed, 15 and 16)
