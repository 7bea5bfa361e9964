{
  "top": "raglan_elr",
  "files": [
    "rtl/elr_pkg.sv",
    "rtl/elr_carrier_pkg.sv",
    "rtl/elr_sram_256x64.sv",
    "rtl/elr_sram_256x32.sv",
    "rtl/elr_clock_gate.sv",
    "rtl/elr_sync.sv",
    "rtl/elr_reset_sync.sv",
    "rtl/elr_reset_release.sv",
    "rtl/elr_fe_port.sv",
    "rtl/elr_notch_bank.sv",
    "rtl/elr_timebase.sv",
    "rtl/elr_interferer.sv",
    "rtl/elr_cross_rate.sv",
    "rtl/elr_stacker_slice.sv",
    "rtl/elr_corr_lane.sv",
    "rtl/elr_update_scheduler.sv",
    "rtl/elr_correlator.sv",
    "rtl/elr_loop_unit.sv",
    "rtl/elr_record_fifo.sv",
    "rtl/elr_regfile.sv",
    "rtl/elr_apb_slave.sv",
    "rtl/raglan_elr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "raglan_elr_tb",
    "files": ["model/elr_model_pkg.sv", "tb/elr_stimulus_pkg.sv", "tb/raglan_elr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=stations", "+test=reprogram", "+test=apb_reset", "+test=core_reset",
                 "+test=span_restart", "+test=apb_reset +pclk_ns=16.7", "+test=apb_reset +pclk_ns=18",
                 "+test=apb_reset +pclk_ns=21.3", "+test=workload +pclk_ns=16.7",
                 "+test=scan_bypass", "+test=in_flight"]
  },
  "spec": "doc/plan.rst",
  "model": "model/elr_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc", "constraints/capture.sdc"]},
  "goal": {"figure": "update_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
