module lse_table_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic        capture_enable,
  output logic [63:0] entry,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] dout;
  logic        capture_clk;

  lse_sram_1p_512x64 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .men          (men),
    .wen          (wen),
    .ren          (!wen),
    .addr         (addr),
    .din          (din),
    .dout         (dout),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // The capture gate takes the macro's own clock branch, so the capture
  // flops see the same insertion delay as the macro clock pin.
  lse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // read capture, nothing in front of it
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= 64'd0;
    end else begin
      entry <= dout;
    end
  end

endmodule
