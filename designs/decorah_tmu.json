{
  "top": "decorah_tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/chan_input.sv",
    "rtl/bubble_filter.sv",
    "rtl/edge_encoder.sv",
    "rtl/expect_table.sv",
    "rtl/window_regs.sv",
    "rtl/edge_grader.sv",
    "rtl/hist_bank.sv",
    "rtl/fail_flags.sv",
    "rtl/record_builder.sv",
    "rtl/ring_node.sv",
    "rtl/chan_regs.sv",
    "rtl/bist_collar.sv",
    "rtl/record_merge.sv",
    "rtl/return_buffer.sv",
    "rtl/return_output.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/top_regs.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_edge_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/tmu_channel.sv",
    "rtl/decorah_tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "decorah_tmu_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/tmu_ref_pkg.sv",
      "tb/decorah_tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=timing_sets",
      "+test=boundary",
      "+test=histogram",
      "+test=ready_drops",
      "+test=backpressure",
      "+test=stall_drop",
      "+test=ring",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_stuck"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tmu_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "tmu_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/decorah_tmu/config.mk",
    "sdc": [
      "constraints/decorah_tmu_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
