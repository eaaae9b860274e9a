{
  "top": "decorah_tmu",
  "files": [
    "build/decorah_tmu_eco1/src/rtl/tmu_pkg.sv",
    "build/decorah_tmu_eco1/src/rtl/chan_input.sv",
    "build/decorah_tmu_eco1/src/rtl/bubble_filter.sv",
    "build/decorah_tmu_eco1/src/rtl/edge_encoder.sv",
    "build/decorah_tmu_eco1/src/rtl/expect_table.sv",
    "build/decorah_tmu_eco1/src/rtl/window_regs.sv",
    "build/decorah_tmu_eco1/src/rtl/edge_grader.sv",
    "build/decorah_tmu_eco1/src/rtl/hist_bank.sv",
    "build/decorah_tmu_eco1/src/rtl/fail_flags.sv",
    "build/decorah_tmu_eco1/src/rtl/record_builder.sv",
    "build/decorah_tmu_eco1/src/rtl/ring_node.sv",
    "build/decorah_tmu_eco1/src/rtl/chan_regs.sv",
    "build/decorah_tmu_eco1/src/rtl/bist_collar.sv",
    "build/decorah_tmu_eco1/src/rtl/record_merge.sv",
    "build/decorah_tmu_eco1/src/rtl/return_buffer.sv",
    "build/decorah_tmu_eco1/src/rtl/return_output.sv",
    "build/decorah_tmu_eco1/src/rtl/mbist_ctrl.sv",
    "build/decorah_tmu_eco1/src/rtl/top_regs.sv",
    "build/decorah_tmu_eco1/src/rtl/sram_2p_256x32.sv",
    "build/decorah_tmu_eco1/src/rtl/sram_1p_256x48.sv",
    "build/decorah_tmu_eco1/src/rtl/clock_gate.sv",
    "build/decorah_tmu_eco1/src/rtl/sync_2ff.sv",
    "build/decorah_tmu_eco1/src/rtl/reset_sync.sv",
    "build/decorah_tmu_eco1/src/rtl/sram_1p_256x64.sv",
    "build/decorah_tmu_eco1/src/rtl/tmu_channel.sv",
    "build/decorah_tmu_eco1/src/rtl/decorah_tmu.sv"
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
      "build/decorah_tmu_eco1/src/tb/sram_fault_pkg.sv",
      "build/decorah_tmu_eco1/src/tb/tmu_ref_pkg.sv",
      "build/decorah_tmu_eco1/src/tb/decorah_tmu_tb.sv"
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
    "config": "flow/decorah_tmu_eco1/config.mk",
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
