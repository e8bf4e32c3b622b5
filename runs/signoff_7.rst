Gated layout and its record run
===============================

Layout 7 is ``make layout`` at 8 threads on the RTL of commit 84a6694 and the constraints of
commit 662f871. The RTL keeps the FIFO words and the rotator products on their free clocks
(``signoff_6.rst``), and the constraints drop the scan-hop exception, which leaves the final DEF
as it was without the change.
Run signoff 7 is the sign-off command on it without the release bars, with ``--record``, which
wrote ``runs/signoff.csv``. It gave ``SIGNOFF PASS`` with 28 checks passed::

    PASS  rtl          7 of 7 items passed, 1991 s
    PASS  exceptions   3 of 3 items passed, 934 s
    PASS  power        5 of 5 items passed, 1893 s
            total: 54.77 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed, 2282 s
            drop/VDD: 0.33475 % (at most 1.6), 4.02 mV
            drop/VSS: 0.28183 % (at most 1.6), 3.38 mV
    PASS  mutants      2 of 2 items passed, 2790 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS asmara_mbrx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make check-current`` on its currents: 1,045,205 segments and vias, worst 25.3% of the DC limit
at 1.25 times the workload (release 1.1: 52.0%).

Power by group and by unit
--------------------------

Release 1.1 is taken from its run signoff 5, whose per-instance table counted the flops with a load
enable apart. Release 1.2 is ``scripts/power_groups.py`` on the per-instance table of run signoff 7
and the final netlist of layout 7, with the flops behind a clock gate apart.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1 instances
     - 1.1 (mW)
     - 1.2 instances
     - 1.2 (mW)
   * - flops with a load enable (1.1), flops behind a gate (1.2)
     - 6,249
     - 28.67
     - 5,133
     - 5.32
   * - other flops
     - 1,671
     - 9.37
     - 2,787
     - 13.29
   * - clock gates
     - 0
     - 0
     - 321
     - 0.66
   * - clock tree buffers
     - 1,361
     - 15.19
     - 2,484
     - 10.41
   * - SRAM macros
     - 9
     - 11.47
     - 9
     - 11.47
   * - other standard cells
     - 52,244
     - 9.05
     - 42,174
     - 7.89
   * - pads and bond pads
     - 132
     - 5.70
     - 132
     - 5.70
   * - total
     -
     - 79.54
     -
     - 54.77

The other flops of release 1.2 include about 1,100 with a load enable (6,249 less 5,133) that keep
it, for the reasons in the plan's section "Clock gating". The tree has more buffers, because each gate drives its own branch, and
draws 4.8 mW less, because the branches behind a closed gate stand still.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1 enabled flops
     - 1.1 (mW)
     - 1.2 gated flops
     - 1.2 (mW)
     - 1.2 other flops
     - 1.2 (mW)
   * - correlator and history
     - 1,775
     - 8.66
     - 1,746
     - 2.88
     - 669
     - 4.53
   * - combiner
     - 1,440
     - 6.60
     - 996
     - 0.04
     - 1,034
     - 4.74
   * - estimator
     - 1,134
     - 5.37
     - 987
     - 0.16
     - 150
     - 0.69
   * - demodulator
     - 1,047
     - 5.28
     - 960
     - 2.16
     - 90
     - 0.49
   * - registers
     - 283
     - 1.42
     - 272
     - 0.01
     - 59
     - 0.30
   * - other units
     - 570
     - 1.34
     - 172
     - 0.08
     - 785
     - 2.54

Gates and enables
-----------------

321 gates clock 5,133 of the 7,920 flops: 317 gates on ``clk_core``, 3 on ``clk_host`` and 1 on
``clk_smp``. The smallest bank has 4 flops. ``scripts/enable_duty.py`` on the workload window
(5,579 to 1,669,587 ns in its own build of the bench) gives a flop-weighted duty of 0.110. The
large banks are in the plan's section "Clock gating"; the duties of all 321 gates are in the
script's ``duty.tsv``.

Area and utilisation
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells after synthesis
     - 51,941
     - 41,754
   * - Cell area at sign-off (um2, without the macros)
     - 995,178
     - 925,890
   * - Placed utilisation (floorplan check)
     - 52.0%
     - 49.8%
   * - Wire length (um)
     - 3,714,700
     - 3,564,500

Clock tree
----------

From ``final_clock_gates.rpt`` of layout 7: clock arrival in ns, late at the slow corner and early
at the fast corner, for the rising-edge registers, the gates and the macros of each clock::

    clock      sinks  count   slow min/mean/max       fast min/mean/max
    clk_core   free    2339   1.148 1.959 2.080      0.467 0.779 0.843
    clk_core   gate     317   1.221 1.547 1.702      0.503 0.630 0.678
    clk_core   gated   5107   1.880 1.965 2.175      0.748 0.782 0.875
    clk_core   macro      9   1.055 1.152 1.228      0.428 0.471 0.513
    clk_host   free      64   2.419 2.427 2.446      0.769 0.773 0.778
    clk_host   gate       3   2.100 2.101 2.101      0.648 0.649 0.649
    clk_host   gated     22   2.439 2.447 2.463      0.775 0.776 0.780
    clk_smp    free     241   1.905 1.914 1.920      0.442 0.444 0.448
    clk_smp    gate       1   1.596 1.596 1.596      0.324 0.324 0.324
    clk_smp    gated      4   1.902 1.902 1.903      0.439 0.439 0.439
    clk_tck    free     122   1.602 1.659 1.835      0.659 0.676 0.727

The gated registers of ``clk_core`` lie within 1.88 to 2.18 ns at the slow corner, and their mean
(1.965 ns) is that of the free ones (1.959 ns). The gates sit 0.42 ns ahead of them on average. The lowest free arrivals
were not traced to their registers here.

Worst paths
-----------

From ``final_paths_<scene>.rpt`` of layout 7, on the flow's extracted parasitics (sign-off gave
+0.459 ns setup and +0.109 ns hold over every mode and corner)::

    func, slow   setup   u_core/u_host/u_tx/host_tx_data[3]/D +0.11, host_tx_data[4]/D +0.13, host_tx_data[6]/D +0.13
                 hold    u_tap/g_status_sync[4].u_sync/q/D +0.33, g_status_sync[0] +0.34, history macro 0 A_ADDR[5] +0.35
                 gating  u_core/u_estimator/g_peak[12].u_gate_peak +1.05, g_peak[10] +1.15, g_peak[26] +1.16
                 gating hold  u_core/u_state_mem/u_gate_init +0.73, u_floor/u_gate_threshold +0.82, g_event_counter[3] +0.84
    func, fast   hold    u_tap/g_status_sync[0].u_sync/q/D +0.11, g_status_sync[4] +0.11, g_status_sync[11] +0.12
                 gating hold  u_core/u_state_mem/u_gate_init +0.26, u_floor/u_gate_threshold +0.28, u_host/g_packet_entry[2] +0.30
    shift, slow  setup   jtag_tdo +1.60, u_mbist/u_select_sync/first_stage/D +7.73, u_start_sync/first_stage/D +7.75
                 gating  u_floor/g_floor[21] +20.62, g_floor[19] +20.64, g_floor[16] +20.68
    shift, fast  hold    as func, fast; gating hold as func, fast
    mbist        as func at both corners

In the flow the worst setup path is the host transmit data, which takes ``host_tx_ready`` from
its pad with the 13.5 ns input budget. Sign-off, which counts the port budgets from the pin edge,
gives that path more, and its worst setup path is the correlator accumulators' again, now behind
their gates::

    setup/func/slow_1p08V_125C 0.45865 ns (at least 0), u_core/u_onset/u_correlator/lane_use_q[1]$_DFF_P_/Q
        to u_core/u_onset/u_correlator/g_phase[0].u_accumulate/bin_im[41]$_DFF_P_/D
    hold/func/fast_1p32V_m40C 0.10944 ns (at least 0), u_tap/g_status_sync[4].u_sync/first_stage$_DFF_PN0_/Q
        to u_tap/g_status_sync[4].u_sync/q$_DFF_PN0_/D

That path had +0.209 ns in release 1.1 and gains 0.25 ns without the enable mux in front of the
accumulators. The estimator's peak gates take the latest enables, a 32-to-1 selection and a
compare, and keep a nanosecond.

Mutants
-------

The draw follows the RTL. It caught 27 of 30 (bar 26) and 18 of 20 in control logic (bar 14).
The survivors are an event counter's increment constant (``regs.sv:207``), a BIST state compare
(``mbist.sv:202``), the Farrow product's lowest bit, and in the control draw the queue read flag
without reset and a burst step counter bit. The bench is locked for this release, so none of them
got a better test.
