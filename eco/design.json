{
  "top": "raglan_elr",
  "files": [
    "build/eco/src/rtl/elr_pkg.sv",
    "build/eco/src/rtl/elr_carrier_pkg.sv",
    "build/eco/src/rtl/elr_sram_256x64.sv",
    "build/eco/src/rtl/elr_sram_256x32.sv",
    "build/eco/src/rtl/elr_clock_gate.sv",
    "build/eco/src/rtl/elr_sync.sv",
    "build/eco/src/rtl/elr_reset_sync.sv",
    "build/eco/src/rtl/elr_fe_port.sv",
    "build/eco/src/rtl/elr_notch_bank.sv",
    "build/eco/src/rtl/elr_timebase.sv",
    "build/eco/src/rtl/elr_interferer.sv",
    "build/eco/src/rtl/elr_cross_rate.sv",
    "build/eco/src/rtl/elr_stacker_slice.sv",
    "build/eco/src/rtl/elr_corr_lane.sv",
    "build/eco/src/rtl/elr_update_scheduler.sv",
    "build/eco/src/rtl/elr_correlator.sv",
    "build/eco/src/rtl/elr_loop_unit.sv",
    "build/eco/src/rtl/elr_record_fifo.sv",
    "build/eco/src/rtl/elr_regfile.sv",
    "build/eco/src/rtl/elr_apb_slave.sv",
    "build/eco/src/rtl/raglan_elr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raglan_elr_tb",
    "files": [
      "model/elr_model_pkg.sv",
      "tb/elr_stimulus_pkg.sv",
      "tb/raglan_elr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stations",
      "+test=reprogram",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=span_restart",
      "+test=apb_reset +pclk_ns=16.7",
      "+test=apb_reset +pclk_ns=18",
      "+test=apb_reset +pclk_ns=21.3",
      "+test=workload +pclk_ns=16.7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/elr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "update_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
