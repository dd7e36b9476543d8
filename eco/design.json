{
  "top": "marabou_lse",
  "files": [
    "build/eco2/source/rtl/lse_clock_gate.sv",
    "build/eco2/source/rtl/lse_reset_sync.sv",
    "build/eco2/source/rtl/lse_sram_1p_512x64.sv",
    "build/eco2/source/rtl/lse_sram_2p_256x32.sv",
    "build/eco2/source/rtl/lse_table_bank.sv",
    "build/eco2/source/rtl/lse_lookup.sv",
    "build/eco2/source/rtl/lse_action.sv",
    "build/eco2/source/rtl/lse_context_store.sv",
    "build/eco2/source/rtl/lse_frame_fifo.sv",
    "build/eco2/source/rtl/lse_ingress.sv",
    "build/eco2/source/rtl/lse_realigner.sv",
    "build/eco2/source/rtl/lse_egress.sv",
    "build/eco2/source/rtl/lse_axil_stage.sv",
    "build/eco2/source/rtl/lse_regs.sv",
    "build/eco2/source/rtl/lse_mbist.sv",
    "build/eco2/source/rtl/marabou_lse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 17.02,
      "target_ns": 17.02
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
      "build/eco2/source/tb/lse_model_pkg.sv",
      "build/eco2/source/tb/lse_bench_pkg.sv",
      "build/eco2/source/tb/marabou_lse_tb.sv"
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
  "model": "build/eco2/source/tb/lse_model_pkg.sv",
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
