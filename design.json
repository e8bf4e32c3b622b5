{
  "top": "asmara_mbrx",
  "files": [
    "rtl/mbrx_pkg.sv",
    "rtl/demod_pkg.sv",
    "rtl/asmara_core.sv",
    "rtl/asmara_mbrx.sv",
    "rtl/boundary_scan.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clocks.sv",
    "rtl/combiner.sv",
    "rtl/combiner_check.sv",
    "rtl/combiner_merge.sv",
    "rtl/combiner_pick.sv",
    "rtl/combiner_readout.sv",
    "rtl/cordic_vector.sv",
    "rtl/corr_accumulate.sv",
    "rtl/corr_floor.sv",
    "rtl/corr_lanes.sv",
    "rtl/corr_magnitude.sv",
    "rtl/correlator.sv",
    "rtl/crc16.sv",
    "rtl/demod.sv",
    "rtl/demod_farrow.sv",
    "rtl/demod_rotator.sv",
    "rtl/demod_sincos.sv",
    "rtl/demod_snr.sv",
    "rtl/estimator.sv",
    "rtl/estimator_fraction.sv",
    "rtl/header_check.sv",
    "rtl/history.sv",
    "rtl/host_port.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/mbist.sv",
    "rtl/onset_detector.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_in.sv",
    "rtl/slot_timer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_bist_port.sv",
    "rtl/state_mem.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asmara_mbrx_tb",
    "files": [
      "tb/asmara_mbrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.smp",
      "tests/cases/*.pkt",
      "tests/cases/*.reg",
      "tests/cases/*.chk"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=host",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets_random +verilator+rand+reset+2 +verilator+seed+7 +start=core_first",
      "+test=tap",
      "+test=clocks",
      "+test=errors",
      "+test=stall",
      "+test=positions",
      "+test=restart",
      "+test=resets_random +verilator+rand+reset+2 +verilator+seed+6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mbrx/correlator.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_ksps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
