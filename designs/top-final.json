{
  "top": "sentosa_dfe",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_synchronizer.sv",
    "rtl/lane/capture_sram.sv",
    "rtl/lane/dfe_lane.sv",
    "rtl/lane/lane_burst_counter.sv",
    "rtl/lane/lane_capture.sv",
    "rtl/lane/lane_cdr_filter.sv",
    "rtl/lane/lane_equalizer.sv",
    "rtl/lane/lane_error_slicer.sv",
    "rtl/lane/lane_ffe.sv",
    "rtl/lane/lane_final_select.sv",
    "rtl/lane/lane_phase_detector.sv",
    "rtl/lane/lane_precode_decoder.sv",
    "rtl/lane/lane_prefix_resolve.sv",
    "rtl/lane/lane_prelim_slicer.sv",
    "rtl/lane/lane_status.sv",
    "rtl/lane/lane_tail_cancel.sv",
    "rtl/lane/lane_tap1_bank.sv",
    "rtl/top/axi_clock_divider.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/capture_arbiter.sv",
    "rtl/top/lane_power_control.sv",
    "rtl/top/lane_registers.sv",
    "rtl/top/lms_engine.sv",
    "rtl/top/register_map.sv",
    "rtl/top/sentosa_dfe.sv"
  ],
  "inc": [],
  "defines": [
    "REVISION_FINAL"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9033,
      "target_ns": 0.9033
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "top_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=lane_disable",
      "+test=engine_abort",
      "+test=adapt",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi_phase",
      "+test=capture_collide",
      "+test=stress",
      "+test=adapt_all",
      "+test=hazards"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram7_64x256",
    "dfe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
