module lse_frame_fifo (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // write side, driven from the ingress input register
  input  logic         write_enable,
  input  logic [127:0] write_data,
  output logic [8:0]   write_pointer,
  output logic         room,

  // read side
  input  logic         read_request,
  output logic [8:0]   read_pointer,
  output logic [127:0] read_data,

  // memory test
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  logic         unit_clk;
  logic         read_address_clk;
  logic         capture_clk;
  logic         busy;
  logic         read_enable;
  logic [7:0]   read_address;
  logic         capture_enable;
  logic [8:0]   level;
  logic [8:0]   write_pointer_next;
  logic [8:0]   read_pointer_next;
  logic [3:0][31:0] slice_write_data;
  logic [3:0][31:0] slice_read_data;
  logic [127:0] beat_read_data;

  assign level = write_pointer - read_pointer;

  // three beats can be in flight between the ready register and the write
  assign room = (level <= 9'd253);

  assign write_pointer_next = write_pointer + 9'(write_enable);
  assign read_pointer_next = read_pointer + 9'(read_request);

  // unit gate: the write enable is itself a register, so the first beat after idle is not lost
  lse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (write_enable | busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (write_pointer_next != read_pointer_next) | read_request | read_enable | capture_enable;
    end
  end

  // pointers and read pipeline
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_enable <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      read_enable <= read_request;
      capture_enable <= read_enable;
    end
  end

  // read address
  lse_clock_gate u_read_address_gate (
    .clk         (unit_clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= read_pointer[7:0];
    end
  end

  // byte slices: slice k holds bytes k, k+4, k+8 and k+12
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        slice_write_data[k][8*m +: 8] = write_data[8*(k + 4*m) +: 8];
        beat_read_data[8*(k + 4*m) +: 8] = slice_read_data[k][8*m +: 8];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    lse_sram_2p_256x32 u_sram (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable),
      .write_addr   (write_pointer[7:0]),
      .write_data   (slice_write_data[k]),
      .read_enable  (read_enable),
      .read_addr    (read_address),
      .read_data    (slice_read_data[k]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[k])
    );
  end

  // read capture beside the macro pins, no logic in front
  lse_clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= beat_read_data;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!core_rst_n) write_enable |-> level != 9'd256)
    else $error("frame fifo written when full");

  assert property (@(posedge clk) disable iff (!core_rst_n) read_request |-> level != 9'd0)
    else $error("frame fifo read when empty");

  assert property (@(posedge clk) disable iff (!core_rst_n) (write_enable | read_enable) |-> !bist_en)
    else $error("frame fifo accessed during memory test");

endmodule
