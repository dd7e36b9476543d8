module lse_mbist (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        bist_request,
  input  logic        drained,
  output logic        pending,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [13:0] result,

  output logic        bist_en,
  output logic        bist_men_1p,
  output logic        bist_men_2p,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_check,
  output logic        bist_clear,
  input  logic [13:0] bist_fail
);

  typedef enum logic [1:0] {
    PHASE_ENTER,
    PHASE_MARCH,
    PHASE_FLUSH,
    PHASE_LEAVE
  } phase_t;

  // data background and its complement
  localparam logic [1:0] PATTERN_ZERO = 2'b01;
  localparam logic [1:0] PATTERN_ONE = 2'b10;
  localparam logic [8:0] ADDRESS_LAST = 9'd511;

  logic       unit_clk;
  logic       start;
  phase_t     phase;
  logic [2:0] element;
  logic       second_op;
  logic       flush_count;
  logic       two_ops;
  logic       descending;
  logic       element_end;
  phase_t     next_phase;
  logic [2:0] next_element;
  logic       next_second_op;
  logic [8:0] next_address;
  logic       next_marching;
  logic       next_write;
  logic       next_one;
  logic       bist_men_any;

  lse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (bist_request || pending || running),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  assign start = pending && drained;

  // request and status
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      result <= 14'd0;
    end else if (bist_request && !pending && !running) begin
      pending <= 1'b1;
      done <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
      running <= 1'b1;
    end else if (running && phase == PHASE_LEAVE) begin
      running <= 1'b0;
      done <= 1'b1;
      fail <= |bist_fail;
      result <= bist_fail;
    end
  end

  // march C- elements
  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign element_end = descending ? bist_addr == 9'd0 : bist_addr == ADDRESS_LAST;

  always_comb begin
    next_phase = phase;
    next_element = element;
    next_second_op = 1'b0;
    next_address = bist_addr;
    case (phase)
      PHASE_ENTER: begin
        next_phase = PHASE_MARCH;
        next_element = 3'd0;
        next_address = 9'd0;
      end
      PHASE_MARCH: begin
        if (two_ops && !second_op) begin
          next_second_op = 1'b1;
        end else if (!element_end) begin
          next_address = descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
        end else if (element == 3'd5) begin
          next_phase = PHASE_FLUSH;
        end else begin
          next_element = element + 3'd1;
          next_address = element == 3'd2 || element == 3'd3 ? ADDRESS_LAST : 9'd0;
        end
      end
      PHASE_FLUSH: begin
        if (flush_count) begin
          next_phase = PHASE_LEAVE;
        end
      end
      default: begin
        next_phase = PHASE_ENTER;
      end
    endcase
  end

  // operation of the next cycle
  always_comb begin
    next_marching = running && next_phase == PHASE_MARCH;
    next_write = next_element == 3'd0 || next_second_op;
    case (next_element)
      3'd1, 3'd3: next_one = next_second_op;
      3'd2, 3'd4: next_one = !next_second_op;
      default: next_one = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_ENTER;
      element <= 3'd0;
      second_op <= 1'b0;
      flush_count <= 1'b0;
    end else if (running) begin
      phase <= next_phase;
      element <= next_element;
      second_op <= next_second_op;
      flush_count <= phase == PHASE_FLUSH;
    end
  end

  // BIST bus, all from registers
  // bist_en falls two cycles after the last access, so that the collars
  // finish their last compare with their clocks still running
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      bist_men_1p <= 1'b0;
      bist_men_2p <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_check <= 1'b0;
      bist_addr <= 9'd0;
      bist_pattern <= PATTERN_ZERO;
    end else begin
      bist_en <= start || (running && next_phase != PHASE_LEAVE && phase != PHASE_LEAVE);
      bist_clear <= start;
      bist_men_1p <= next_marching;
      bist_men_2p <= next_marching && !next_address[8];
      bist_wen <= next_marching && next_write;
      bist_ren <= next_marching && !next_write;
      bist_check <= next_marching && !next_write;
      bist_addr <= next_address;
      bist_pattern <= next_one ? PATTERN_ONE : PATTERN_ZERO;
    end
  end

  // guard cycles
  assign bist_men_any = bist_men_1p || bist_men_2p;

  access_inside_enable: assert property (@(posedge clk) disable iff (!core_rst_n) !bist_en |-> !bist_men_any);
  guard_after_rise: assert property (@(posedge clk) disable iff (!core_rst_n) !bist_en |=> !bist_men_any);
  guard_before_fall: assert property (@(posedge clk) disable iff (!core_rst_n) bist_men_any |=> bist_en);
  rise_when_drained: assert property (@(posedge clk) disable iff (!core_rst_n) (!bist_en && !drained) |=> !bist_en);
  running_after_fall: assert property (@(posedge clk) disable iff (!core_rst_n) bist_en |=> running);

endmodule
