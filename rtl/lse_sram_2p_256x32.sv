module lse_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] bist_din;
  logic        bist_write_men;
  logic        bist_read_men;
  logic        collar_clk;
  logic        read_pending;
  logic [1:0]  read_pattern;
  logic [31:0] captured;
  logic        compare_pending;
  logic [1:0]  compare_pattern;
  logic        mismatch;

  // BIST writes through port A, reads through port B
  assign bist_din = {16{bist_pattern}};
  assign bist_write_men = bist_men && bist_wen;
  assign bist_read_men = bist_men && bist_ren;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_write_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // collar
  lse_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (bist_en),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // The macro's read data reaches the compare register only in a BIST run, so that the frames read in function
  // leave its data pins still.
  logic [31:0] bist_read_data;
  assign bist_read_data = read_data & {32{bist_en}};

  // read data is registered before the compare, since the macro's
  // clock-to-output leaves no room for logic in front of a register
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pattern <= 2'b00;
      captured <= 32'd0;
      compare_pending <= 1'b0;
      compare_pattern <= 2'b00;
    end else begin
      // no BIST access here from address 256 up
      read_pending <= bist_check && bist_men;
      read_pattern <= bist_pattern;
      captured <= bist_read_data;
      compare_pending <= read_pending;
      compare_pattern <= read_pattern;
    end
  end

  assign mismatch = captured != {16{compare_pattern}};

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
  enables_off_in_bist: assert property (@(posedge clk) disable iff (!rst_n) !(bist_en && (write_enable || read_enable)));
  one_port_enabled: assert property (@(posedge clk) disable iff (!rst_n) !((write_enable || read_enable) && bist_men));

  // A wrapper held in reset belongs to an idle core, so no memory enable may be high.
  idle_in_reset: assert property (@(posedge clk) !rst_n |-> !(write_enable || read_enable || bist_write_men || bist_read_men))
    else $error("memory enabled while its wrapper is held in reset");

endmodule
