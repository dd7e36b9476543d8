module lse_action #(
  parameter int HEADER_CONTEXTS = 8,
  localparam int CW = $clog2(HEADER_CONTEXTS)
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_ttl_pipe,
  input  logic [3:0]            cfg_exc_port,
  input  logic [2:0]            cfg_exc_tc,
  input  logic                  cfg_stack_exc,

  input  logic                  finish_stage_valid,
  input  logic                  finish_valid,
  input  logic                  finish_command,
  input  logic                  finish_write,
  input  logic [CW-1:0]         finish_index,
  input  logic [1:0]            finish_level,
  input  logic [7:0]            finish_new_ttl,
  input  logic [2:0]            finish_tc,
  input  logic                  finish_bottom,
  input  logic [2:0]            finish_outcome,
  input  logic [1:0]            finish_operation,
  input  logic [3:0]            finish_port,
  input  logic [19:0]           finish_label,
  input  logic [9:0]            finish_tunnel,
  input  logic [16:0]           finish_partial,
  input  logic [7:0]            finish_proto,

  input  logic [63:0]           table_wdata,
  output logic                  tunnel_ack,
  output logic [63:0]           tunnel_rdata,
  output logic                  action_busy,

  output logic                  result_write,
  output logic [CW-1:0]         result_index,
  output logic [1:0]            result_action,
  output logic [2:0]            result_outcome,
  output logic [3:0]            result_port,
  output logic [2:0]            result_tc,
  output logic [2:0]            result_skip,
  output logic [1:0]            result_new_count,
  output logic [1:0][31:0]      result_new_entry,
  output logic                  result_ethertype_ipv4,
  output logic                  result_patch_exposed_ttl,
  output logic [7:0]            result_exposed_ttl,
  output logic                  result_patch_ip,
  output logic [7:0]            result_ip_ttl,
  output logic [15:0]           result_ip_checksum,

  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic [1:0]            bist_pattern,
  input  logic                  bist_check,
  input  logic                  bist_clear,
  output logic [1:0]            bist_fail
);

  localparam logic [2:0] OUTCOME_FORWARDED = 3'd0;
  localparam logic [2:0] OUTCOME_MISS = 3'd1;
  localparam logic [2:0] OUTCOME_SHORT = 3'd6;
  localparam logic [2:0] OUTCOME_STACK_ERROR = 3'd7;

  localparam logic [1:0] OPERATION_SWAP = 2'd0;
  localparam logic [1:0] OPERATION_PUSH = 2'd1;
  localparam logic [1:0] OPERATION_PHP = 2'd3;

  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_EXCEPTION = 2'd1;
  localparam logic [1:0] ACTION_DROP = 2'd2;

  // clocks
  logic unit_clk;
  logic address_clk;
  logic read_stage_clk;
  logic result_stage_clk;
  logic unit_busy;


  // tunnel address stage
  logic          valid_d;
  logic [1:0]    access_d;
  logic          write_d;
  logic [8:0]    row_d;
  logic          command_d;
  logic [CW-1:0] index_d;
  logic [1:0]    level_d;
  logic [7:0]    new_ttl_d;
  logic [2:0]    tc_d;
  logic          bottom_d;
  logic [2:0]    outcome_d;
  logic [1:0]    operation_d;
  logic [3:0]    port_d;
  logic [19:0]   label_d;
  logic [16:0]   partial_d;
  logic [7:0]    proto_d;

  // tunnel read stage
  logic          valid_e;
  logic [1:0]    read_e;
  logic          command_e;
  logic [CW-1:0] index_e;
  logic [1:0]    level_e;
  logic [7:0]    new_ttl_e;
  logic [2:0]    tc_e;
  logic          bottom_e;
  logic [2:0]    outcome_e;
  logic [1:0]    operation_e;
  logic [3:0]    port_e;
  logic [19:0]   label_e;
  logic [16:0]   sum_e;

  // result stage
  logic          valid_f;
  logic [1:0]    select_f;
  logic          command_f;
  logic [CW-1:0] index_f;
  logic [1:0]    level_f;
  logic [7:0]    new_ttl_f;
  logic [2:0]    tc_f;
  logic          bottom_f;
  logic [2:0]    outcome_f;
  logic [1:0]    operation_f;
  logic [3:0]    port_f;
  logic [19:0]   label_f;
  logic [15:0]   checksum_f;

  // banks
  logic [1:0][63:0] bank_entry;

  // unit and stage gates
  assign unit_busy = finish_stage_valid || valid_d || valid_e || valid_f;

  lse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  lse_clock_gate u_address_gate (
    .clk         (unit_clk),
    .enable      (finish_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  lse_clock_gate u_read_stage_gate (
    .clk         (unit_clk),
    .enable      (valid_d),
    .test_enable (scan_en),
    .gated_clk   (read_stage_clk)
  );

  lse_clock_gate u_result_stage_gate (
    .clk         (unit_clk),
    .enable      (valid_e),
    .test_enable (scan_en),
    .gated_clk   (result_stage_clk)
  );

  // tunnel address
  logic       tunnel_needed;
  logic [1:0] access_next;

  assign tunnel_needed = finish_command || ((finish_outcome == OUTCOME_FORWARDED) && (finish_operation == OPERATION_PUSH));
  assign access_next = (finish_valid && tunnel_needed && !bist_en) ? (2'd1 << finish_tunnel[0]) : 2'd0;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_d <= 1'b0;
      access_d <= 2'd0;
    end else begin
      valid_d <= finish_valid;
      access_d <= access_next;
    end
  end

  always_ff @(posedge address_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_d <= 1'b0;
      row_d <= 9'd0;
      command_d <= 1'b0;
      index_d <= '0;
      level_d <= 2'd0;
      new_ttl_d <= 8'd0;
      tc_d <= 3'd0;
      bottom_d <= 1'b0;
      outcome_d <= 3'd0;
      operation_d <= 2'd0;
      port_d <= 4'd0;
      label_d <= 20'd0;
      partial_d <= 17'd0;
      proto_d <= 8'd0;
    end else begin
      write_d <= finish_command && finish_write;
      row_d <= finish_tunnel[9:1];
      command_d <= finish_command;
      index_d <= finish_index;
      level_d <= finish_level;
      new_ttl_d <= finish_new_ttl;
      tc_d <= finish_tc;
      bottom_d <= finish_bottom;
      outcome_d <= finish_outcome;
      operation_d <= finish_operation;
      port_d <= finish_port;
      label_d <= finish_label;
      partial_d <= finish_partial;
      proto_d <= finish_proto;
    end
  end

  // IPv4 checksum, HC' = ~(~HC + ~m + m') in one's-complement arithmetic
  // (RFC 1624, equation 3). Each end-around carry is added in the next
  // stage, which cannot carry out again.
  logic [16:0] sum_next;
  logic [15:0] checksum_next;

  assign sum_next = {1'b0, partial_d[15:0]} + {1'b0, new_ttl_d, proto_d} + {16'd0, partial_d[16]};
  assign checksum_next = ~(sum_e[15:0] + {15'd0, sum_e[16]});

  // tunnel read
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_e <= 1'b0;
      read_e <= 2'd0;
    end else begin
      valid_e <= valid_d;
      read_e <= write_d ? 2'd0 : access_d;
    end
  end

  always_ff @(posedge read_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_e <= 1'b0;
      index_e <= '0;
      level_e <= 2'd0;
      new_ttl_e <= 8'd0;
      tc_e <= 3'd0;
      bottom_e <= 1'b0;
      outcome_e <= 3'd0;
      operation_e <= 2'd0;
      port_e <= 4'd0;
      label_e <= 20'd0;
      sum_e <= 17'd0;
    end else begin
      command_e <= command_d;
      index_e <= index_d;
      level_e <= level_d;
      new_ttl_e <= new_ttl_d;
      tc_e <= tc_d;
      bottom_e <= bottom_d;
      outcome_e <= outcome_d;
      operation_e <= operation_d;
      port_e <= port_d;
      label_e <= label_d;
      sum_e <= sum_next;
    end
  end

  // result
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_f <= 1'b0;
    end else begin
      valid_f <= valid_e;
    end
  end

  always_ff @(posedge result_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_f <= 2'd0;
      command_f <= 1'b0;
      index_f <= '0;
      level_f <= 2'd0;
      new_ttl_f <= 8'd0;
      tc_f <= 3'd0;
      bottom_f <= 1'b0;
      outcome_f <= 3'd0;
      operation_f <= 2'd0;
      port_f <= 4'd0;
      label_f <= 20'd0;
      checksum_f <= 16'd0;
    end else begin
      select_f <= read_e;
      command_f <= command_e;
      index_f <= index_e;
      level_f <= level_e;
      new_ttl_f <= new_ttl_e;
      tc_f <= tc_e;
      bottom_f <= bottom_e;
      outcome_f <= outcome_e;
      operation_f <= operation_e;
      port_f <= port_e;
      label_f <= label_e;
      checksum_f <= checksum_next;
    end
  end

  logic [63:0] tunnel_entry;
  logic        push;
  logic [2:0]  outcome;
  logic        forward;
  logic        php;
  logic [31:0] swapped_entry;
  logic [31:0] pushed_entry;

  assign tunnel_entry = (bank_entry[0] & {64{select_f[0]}}) | (bank_entry[1] & {64{select_f[1]}});
  assign push = (operation_f == OPERATION_PUSH) && (outcome_f == OUTCOME_FORWARDED);
  assign outcome = (push && !tunnel_entry[63]) ? OUTCOME_MISS : outcome_f;
  assign forward = outcome == OUTCOME_FORWARDED;
  assign php = forward && (operation_f == OPERATION_PHP);
  assign swapped_entry = {label_f, tc_f, bottom_f, new_ttl_f};
  assign pushed_entry = {tunnel_entry[19:0], tunnel_entry[42:40], 1'b0, cfg_ttl_pipe ? tunnel_entry[39:32] : new_ttl_f};

  assign result_write = valid_f && !command_f;
  assign result_index = index_f;
  assign result_outcome = outcome;

  always_comb begin
    if (forward) begin
      result_action = ACTION_FORWARD;
    end else if ((outcome == OUTCOME_SHORT) || ((outcome == OUTCOME_STACK_ERROR) && !cfg_stack_exc)) begin
      result_action = ACTION_DROP;
    end else begin
      result_action = ACTION_EXCEPTION;
    end
  end

  always_comb begin
    if (!forward) begin
      result_port = cfg_exc_port;
      result_tc = cfg_exc_tc;
    end else if (push) begin
      result_port = tunnel_entry[51:48];
      result_tc = tunnel_entry[42:40];
    end else begin
      result_port = port_f;
      result_tc = tc_f;
    end
  end

  always_comb begin
    if (!forward) begin
      result_new_count = 2'd0;
    end else if (operation_f == OPERATION_SWAP) begin
      result_new_count = 2'd1;
    end else if (operation_f == OPERATION_PUSH) begin
      result_new_count = 2'd2;
    end else begin
      result_new_count = 2'd0;
    end
  end

  assign result_skip = forward ? ({1'b0, level_f} + 3'd1) : 3'd0;
  assign result_new_entry[0] = push ? pushed_entry : swapped_entry;
  assign result_new_entry[1] = swapped_entry;
  assign result_ethertype_ipv4 = php && bottom_f;
  assign result_patch_exposed_ttl = php && !bottom_f && !cfg_ttl_pipe;
  assign result_exposed_ttl = new_ttl_f;
  assign result_patch_ip = php && bottom_f && !cfg_ttl_pipe;
  assign result_ip_ttl = new_ttl_f;
  assign result_ip_checksum = checksum_f;

  // table command results
  assign tunnel_ack = valid_f && command_f;
  assign tunnel_rdata = tunnel_entry;
  assign action_busy = valid_d || valid_e || valid_f;

  // banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    lse_table_bank u_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .men            (access_d[bank]),
      .wen            (write_d),
      .addr           (row_d),
      .din            (table_wdata),
      .capture_enable (read_e[bank]),
      .entry          (bank_entry[bank]),
      .bist_en        (bist_en),
      .bist_men       (bist_men),
      .bist_wen       (bist_wen),
      .bist_ren       (bist_ren),
      .bist_addr      (bist_addr),
      .bist_pattern   (bist_pattern),
      .bist_check     (bist_check),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[bank])
    );
  end

  // checks
  one_bank_enabled: assert property (@(posedge clk) disable iff (!core_rst_n)
    access_d != 2'b11)
    else $error("both tunnel banks enabled");

  quiet_in_bist: assert property (@(posedge clk) disable iff (!core_rst_n)
    bist_en |-> (access_d == 2'd0))
    else $error("tunnel bank enabled during bist");

  bank_enabled_by_access: assert property (@(posedge clk) disable iff (!core_rst_n)
    (access_d != 2'd0) |-> valid_d)
    else $error("tunnel bank enabled without a read or command");

endmodule
