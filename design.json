{
  "top": "marabou_lse",
  "files": [
    "rtl/lse_clock_gate.sv",
    "rtl/lse_reset_sync.sv",
    "rtl/lse_sram_1p_512x64.sv",
    "rtl/lse_sram_2p_256x32.sv",
    "rtl/lse_table_bank.sv",
    "rtl/lse_lookup.sv",
    "rtl/lse_action.sv",
    "rtl/lse_context_store.sv",
    "rtl/lse_frame_fifo.sv",
    "rtl/lse_ingress.sv",
    "rtl/lse_realigner.sv",
    "rtl/lse_egress.sv",
    "rtl/lse_axil_stage.sv",
    "rtl/lse_regs.sv",
    "rtl/lse_mbist.sv",
    "rtl/marabou_lse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 14.28,
      "target_ns": 14.28
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marabou_lse_tb",
    "files": [
      "tb/lse_model_pkg.sv",
      "tb/lse_bench_pkg.sv",
      "tb/marabou_lse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=load25",
      "+test=functional",
      "+test=errors",
      "+test=backpressure",
      "+test=tables",
      "+test=resets",
      "+test=bist",
      "+test=gaps",
      "+test=exc_tc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lse_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
