{
  "top": "dfe_lane",
  "files": [
    "rtl/lane/dfe_lane.sv",
    "rtl/lane/capture_sram.sv",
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
    "rtl/lane/lane_tap1_bank.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=capture",
      "+test=capture_rearm",
      "+test=reset",
      "+test=saturate",
      "+test=saturate_hold",
      "+test=cdr_hold",
      "+test=exact",
      "+test=capture_gap",
      "+test=precode",
      "+test=bursts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/lane_func.sdc"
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
