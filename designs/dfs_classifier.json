{
  "top": "dfs_classifier",
  "files": [
    "rtl/dfs_clock_gate.sv",
    "rtl/dfs_sram_128x64.sv",
    "rtl/cls_link_receiver.sv",
    "rtl/cls_scheduler.sv",
    "rtl/cls_confidence.sv",
    "rtl/cls_regs.sv",
    "rtl/dfs_classifier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfs_top_tb",
    "files": [
      "rtl/dfs_sync.sv",
      "rtl/dfs_sram_256x64.sv",
      "rtl/dfs_sram_256x32.sv",
      "rtl/slice_detect.sv",
      "rtl/slice_event_queue.sv",
      "rtl/slice_lookback.sv",
      "rtl/slice_dispatch.sv",
      "rtl/slice_hist_bank.sv",
      "rtl/slice_readout.sv",
      "rtl/slice_regs.sv",
      "rtl/dfs_slice.sv",
      "rtl/dfs_reset_sync.sv",
      "rtl/dfs_lane_capture.sv",
      "rtl/dfs_timestamp.sv",
      "rtl/dfs_report_merge.sv",
      "rtl/dfs_ring_node.sv",
      "rtl/dfs_top.sv",
      "tb/dfs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_classifier",
    "plusargs": [
      "+test=workload",
      "+test=binning",
      "+test=detect",
      "+test=retune",
      "+test=readout",
      "+test=scheduler",
      "+test=stall",
      "+test=expiry",
      "+test=registers +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_ring +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfs_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfs_classifier/config.mk",
    "sdc": [
      "constraints/dfs_classifier_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
