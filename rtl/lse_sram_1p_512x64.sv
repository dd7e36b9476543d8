module lse_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,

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

  logic [63:0] bist_din;
  logic        collar_clk;
  logic        read_pending;
  logic [1:0]  read_pattern;
  logic [63:0] captured;
  logic        compare_pending;
  logic [1:0]  compare_pattern;
  logic        mismatch;

  assign bist_din = {32{bist_pattern}};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // collar
  lse_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (bist_en),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // read data is registered before the compare, since the macro's
  // clock-to-output leaves no room for logic in front of a register
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pattern <= 2'b00;
      captured <= 64'd0;
      compare_pending <= 1'b0;
      compare_pattern <= 2'b00;
    end else begin
      read_pending <= bist_check && bist_men;
      read_pattern <= bist_pattern;
      captured <= dout;
      compare_pending <= read_pending;
      compare_pattern <= read_pattern;
    end
  end

  assign mismatch = captured != {32{compare_pattern}};

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_pending && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // enable checks
  men_off_in_bist: assert property (@(posedge clk) disable iff (!rst_n) !(bist_en && men));
  one_port_enabled: assert property (@(posedge clk) disable iff (!rst_n) !(men && bist_men));
  men_with_access: assert property (@(posedge clk) disable iff (!rst_n) men |-> (wen || ren));

  // A wrapper held in reset belongs to an idle core, so no memory enable may be high.
  idle_in_reset: assert property (@(posedge clk) !rst_n |-> !(men || bist_men))
    else $error("memory enabled while its wrapper is held in reset");

endmodule
