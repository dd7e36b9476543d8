module lse_sram_reset_check #(
  parameter int PINS = 2
) (
  input logic            clk,
  input logic [PINS-1:0] enables
);

  // The core reset is read from the bench, not from the design, so that the same check binds to the macros
  // of the RTL and of both netlists. A core held in reset is idle, and no memory enable may be high then.
  logic core_in_reset;

  assign core_in_reset = !marabou_lse_tb.rst_n;

  enabled_in_reset: assert property (@(posedge clk) core_in_reset |-> enables == '0)
    else $error("%m: SRAM enable high while the core is held in reset (enables %b)", $sampled(enables));

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist lse_sram_reset_check #(.PINS(2)) u_reset_check (
  .clk     (A_CLK),
  .enables ({A_MEN, A_BIST_MEN})
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist lse_sram_reset_check #(.PINS(4)) u_reset_check (
  .clk     (A_CLK),
  .enables ({A_MEN, B_MEN, A_BIST_MEN, B_BIST_MEN})
);
