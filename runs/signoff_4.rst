Mutant closure sign-off run
===========================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 6b38e8f, from synthesis to
GDS and through every check with the release bars, then the project's own scripts. The RTL, the
constraints and the flow are those of release 1.0, and the fresh clone gave the same final DEF as
layout 5. Only the testbench, the model and the generated cases changed.

Cause and fix
-------------

Release 1.0 (signoff_3) caught 22 of 30 drawn mutants. The survivors changed values that the
bench never compared: a candidate's magnitudes, a flag decided by one LSB, a new trail's
estimates, the SNR and the BIST clock of one macro. We made them visible as follows:

- The bench's macro model now drives the inverted word on ``A_DOUT`` between the fast corner's
  clock-to-output time (1.85 ns, 2.3 ns for 512x64) and the slow corner's, where the datasheet
  leaves the output undefined. A macro clocked on the falling edge hands its BIST register that
  word, and the march fails.
- The restart run stops the sample clock half a frame after each onset event that the model
  predicts exactly, and reads the candidate word or the new loop state over the host port.
  ``restart.chk`` holds the expected slices: candidate magnitudes, bins and neighbours, the
  history, the zeroed accumulators, and the estimator's amplitude, frequency, phase and timing
  from a bit-exact model of its CORDIC and fraction arithmetic (``model/mbrx/estimator.py``).
- Channels 8 to 30 of the restart case carry probe windows in silence: bin components one or
  two LSB apart in size, so that the magnitude's size compare decides the peak, and level sums
  one LSB from the fraction test in every lane.
- The power-on start stops the sample clock after a channel 31 sample. The capture register
  holds the last sample over the init pass and the core takes it after READY, which before
  this change fell on channel 5 and moved that channel's words by one sample. Channel 31 is not
  checked. The interface now states this behaviour.

Locally, against the mutants of signoff_3, the tap run caught the BIST clock and the restart run
caught the level bit, the size compare and the CORDIC y. All 12 runs passed unmutated.

Verdict
-------

``SIGNOFF FAIL``, with 27 checks passed. The mutant check met both bars but failed its pending
item, because the row had to be taken off ``signoff/pending``, and the record check failed on two
figures that the bench change moved::

    FAIL  mutants      2 of 3 items passed, 3468 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            fail pending/*: nothing fails under the pending row asmara_mbrx:mutants: remove the row
    FAIL  record       17 of 19 items passed, 0 s
            fail bench_workload_start_ns: 5579, recorded as 5729 (within 115)
            fail power_mw: 79.54, recorded as 77.47 (within 1.55)

The control draw also caught the estimator's blocked-write compare (state_mem.sv:57) in the
restart run. Every other check passed as in signoff_3: setup +0.209 ns, hold +0.130 ns, DRC and
LVS clean, 24 of 24 gate-level runs, coverage 98.6% of lines and 97.6% of branches.

The workload's start moved 150 ns earlier with the new stop of the sample clock. The power rose
by 2.07 mW. The macro model's invalid window gives every read-data bit whose value does not
change two extra transitions in the workload's activity, which a real macro does not make, so
the figure now overestimates the SRAM output nets. We did not separate this from the moved
window. The drop stays at 0.46% on VDD and 0.39% on VSS, and the worst current-density segment
at 1.25 times is 52.0% (50.0% before).

Survivors
---------

- ``correlator.sv:166``, bit 60 of the newest word inverted on the hold path. The register is
  loaded in the last cycle of a burst and read once, at the evaluation a fixed number of cycles
  later, so the bit has toggled an even number of times whenever it is used. No run can see it.
- ``demod_farrow.sv:23`` and ``demod_rotator.sv:57``, the lowest bit of the Farrow product and
  of the rotator's symbol. The bench has no bit-exact model of the demodulator.
- ``demod_snr.sv:72``, bit 4 of the log difference. Commit 9b243d1 adds end watches to the
  restart run, which hold each trail's SNR to its sums, and catches it locally (signoff_5).
- Control: ``combiner.sv:183`` (the queue read flag without reset) and ``history.sv:226`` (a
  burst step counter bit stuck at 1).

Own scripts
-----------

Every own script passed and failed on its bad input::

    scan: 8 chains, 7763 flops, PASS
    reset_x: netlist: control outputs known after reset, PASS
    onset: LANES 16/20/24, worst 11 cycles, limit 12, PASS
    corr: LANES 16/20/24, limit 12, PASS
    current: 1114968 segments and vias, worst 52.0% of the DC limit at 1.25x (bar 70%), 0 pin connections at minimum width, PASS
    ir: VDD worst 6.93 mV, 0.578% at 1.25x (the specification's limit 2%)
    ir: VSS worst 5.85 mV, 0.487% at 1.25x (the specification's limit 2%)

What followed
-------------

The pending row was removed, and ``runs/signoff.csv`` was renewed by a run of bench and power
with ``--record`` on the same layout, since the command takes ``--record`` only in a run of its
own. The whole run was then repeated in a fresh clone (``signoff_5.rst``).
