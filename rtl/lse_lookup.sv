module lse_lookup #(
  parameter int HEADER_CONTEXTS = 8,
  localparam int CW = $clog2(HEADER_CONTEXTS)
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_ttl_pipe,

  input  logic                  lookup_valid,
  input  logic [CW-1:0]         lookup_index,
  input  logic [1:0]            lookup_kind,
  input  logic [3:0][31:0]      lookup_entry,
  input  logic [3:0]            lookup_entry_whole,
  output logic                  lookup_take,

  output logic [CW-1:0]         read_index,
  input  logic [3:0][31:0]      read_entry,
  input  logic [3:0]            read_entry_whole,
  input  logic                  read_ip_whole,
  input  logic [3:0]            read_ip_version,
  input  logic [7:0]            read_ip_ttl,
  input  logic [7:0]            read_ip_proto,
  input  logic [15:0]           read_ip_checksum,

  input  logic                  table_request,
  input  logic                  table_select,
  input  logic                  table_write,
  input  logic [11:0]           table_index,
  input  logic [63:0]           table_wdata,
  output logic                  table_ack,
  output logic [63:0]           table_rdata,

  output logic                  lookup_event,
  output logic                  idle,

  output logic                  finish_stage_valid,
  output logic                  finish_valid,
  output logic                  finish_command,
  output logic                  finish_write,
  output logic [CW-1:0]         finish_index,
  output logic [1:0]            finish_level,
  output logic [7:0]            finish_new_ttl,
  output logic [2:0]            finish_tc,
  output logic                  finish_bottom,
  output logic [2:0]            finish_outcome,
  output logic [1:0]            finish_operation,
  output logic [3:0]            finish_port,
  output logic [19:0]           finish_label,
  output logic [9:0]            finish_tunnel,
  output logic [16:0]           finish_partial,
  output logic [7:0]            finish_proto,

  input  logic                  tunnel_ack,
  input  logic [63:0]           tunnel_rdata,
  input  logic                  action_busy,

  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic [1:0]            bist_pattern,
  input  logic                  bist_check,
  input  logic                  bist_clear,
  output logic [7:0]            bist_fail
);

  localparam logic [2:0] OUTCOME_FORWARDED = 3'd0;
  localparam logic [2:0] OUTCOME_MISS = 3'd1;
  localparam logic [2:0] OUTCOME_TTL_EXPIRED = 3'd2;
  localparam logic [2:0] OUTCOME_LABEL_RANGE = 3'd3;
  localparam logic [2:0] OUTCOME_NON_MPLS = 3'd4;
  localparam logic [2:0] OUTCOME_NOT_IPV4 = 3'd5;
  localparam logic [2:0] OUTCOME_SHORT = 3'd6;
  localparam logic [2:0] OUTCOME_STACK_ERROR = 3'd7;

  localparam logic [1:0] OPERATION_POP = 2'd2;
  localparam logic [1:0] OPERATION_PHP = 2'd3;

  localparam logic [1:0] KIND_MPLS = 2'd0;
  localparam logic [1:0] KIND_SHORT = 2'd2;

  // clocks
  logic unit_clk;
  logic issue_clk;
  logic read_stage_clk;
  logic decode_stage_clk;
  logic unit_busy;


  // issue stage: the bank address register and the item that owns it
  logic          valid_a;
  logic [7:0]    access_a;
  logic          write_a;
  logic [8:0]    row_a;
  logic [CW-1:0] index_a;
  logic [1:0]    level_a;
  logic [7:0]    ttl_a;
  logic          command_a;
  logic          tunnel_command_a;
  logic          decided_a;
  logic [2:0]    outcome_a;

  // read stage
  logic          valid_b;
  logic [7:0]    read_b;
  logic [CW-1:0] index_b;
  logic [1:0]    level_b;
  logic [7:0]    ttl_b;
  logic          command_b;
  logic          tunnel_command_b;
  logic          decided_b;
  logic [2:0]    outcome_b;

  // decode stage
  logic          valid_c;
  logic [7:0]    select_c;
  logic [CW-1:0] index_c;
  logic [1:0]    level_c;
  logic          command_c;
  logic          tunnel_command_c;
  logic          decided_c;
  logic [2:0]    outcome_c;
  logic [2:0]    tc_c;
  logic          bottom_c;
  logic          stack_error_c;
  logic          may_reissue_c;
  logic [2:0]    next_outcome_c;
  logic [8:0]    next_row_c;
  logic [7:0]    next_access_c;
  logic [7:0]    next_ttl_c;
  logic [2:0]    php_outcome_c;
  logic [7:0]    new_ttl_c;
  logic [16:0]   partial_c;
  logic [7:0]    proto_c;

  // slot control
  logic command_busy;
  logic command_turn;

  // banks
  logic [7:0][63:0] bank_entry;

  // unit and stage gates
  assign unit_busy = valid_a || valid_b || valid_c || lookup_valid || table_request;

  lse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  lse_clock_gate u_issue_gate (
    .clk         (unit_clk),
    .enable      (valid_c || lookup_valid || table_request),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  lse_clock_gate u_read_stage_gate (
    .clk         (unit_clk),
    .enable      (valid_a),
    .test_enable (scan_en),
    .gated_clk   (read_stage_clk)
  );

  lse_clock_gate u_decode_stage_gate (
    .clk         (unit_clk),
    .enable      (valid_b),
    .test_enable (scan_en),
    .gated_clk   (decode_stage_clk)
  );

  // entry read two cycles ago

  logic [63:0] entry;
  logic        entry_valid;
  logic [1:0]  entry_operation;
  logic        reissue;

  always_comb begin
    entry = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      entry = entry | (bank_entry[bank] & {64{select_c[bank]}});
    end
  end

  assign entry_valid = entry[63];
  assign entry_operation = entry[62:61];

  // A pop goes round again only when the next label may be looked up,
  // which is known before the entry arrives.
  assign reissue = may_reissue_c && entry_valid && (entry_operation == OPERATION_POP);

  // handover to the action unit
  assign finish_stage_valid = valid_c;
  assign finish_valid = valid_c && !command_c && !reissue;
  assign finish_command = tunnel_command_c;
  assign finish_write = table_write;
  assign finish_index = index_c;
  assign finish_level = level_c;
  assign finish_new_ttl = new_ttl_c;
  assign finish_tc = tc_c;
  assign finish_bottom = bottom_c;
  assign finish_operation = entry_operation;
  assign finish_port = entry[60:57];
  assign finish_label = entry[19:0];
  assign finish_partial = partial_c;
  assign finish_proto = proto_c;
  assign finish_tunnel = tunnel_command_c ? table_index[9:0] : entry[41:32];

  always_comb begin
    if (decided_c) begin
      finish_outcome = outcome_c;
    end else if (!entry_valid) begin
      finish_outcome = OUTCOME_MISS;
    end else if (entry_operation == OPERATION_POP) begin
      finish_outcome = stack_error_c ? OUTCOME_STACK_ERROR : next_outcome_c;
    end else if ((entry_operation == OPERATION_PHP) && bottom_c) begin
      finish_outcome = php_outcome_c;
    end else begin
      finish_outcome = OUTCOME_FORWARDED;
    end
  end

  // table command results
  assign table_ack = (valid_c && command_c) || tunnel_ack;
  assign table_rdata = (valid_c && command_c) ? entry : tunnel_rdata;

  // slot assignment
  //
  // A returning chain always keeps its slot. A free slot goes to a new
  // frame before a table command, except that a command passed over once
  // by a frame takes the next free slot. A chain makes at most four
  // lookups, so each of the three slots is free at least once in twelve
  // cycles, and a command waits for at most two free slots. Nothing new
  // is taken while bist_en is high, and because the bank enables are
  // registered they stay low in the guard cycle after it falls.

  logic        command_ready;
  logic        command_first;
  logic        new_item;
  logic        take_command;
  logic        take_frame;

  logic [19:0] frame_label;
  logic [7:0]  frame_ttl;
  logic [2:0]  frame_outcome;
  logic        frame_decided;
  logic [7:0]  frame_access;
  logic [7:0]  command_access;
  logic [7:0]  new_access;

  assign command_ready = table_request && !command_busy && !bist_en;
  assign command_first = command_ready && (!lookup_valid || command_turn);
  assign new_item = command_first || (lookup_valid && !bist_en);
  assign take_command = !reissue && command_first;
  assign take_frame = !reissue && new_item && !command_first;
  assign lookup_take = take_frame;

  // first label of a new frame
  assign frame_label = lookup_entry[0][31:12];
  assign frame_ttl = lookup_entry[0][7:0];

  always_comb begin
    if (lookup_kind == KIND_SHORT) begin
      frame_outcome = OUTCOME_SHORT;
    end else if (lookup_kind != KIND_MPLS) begin
      frame_outcome = OUTCOME_NON_MPLS;
    end else if (!lookup_entry_whole[0]) begin
      frame_outcome = OUTCOME_SHORT;
    end else if (frame_label[19:12] != 8'd0) begin
      frame_outcome = OUTCOME_LABEL_RANGE;
    end else if (frame_ttl <= 8'd1) begin
      frame_outcome = OUTCOME_TTL_EXPIRED;
    end else begin
      frame_outcome = OUTCOME_FORWARDED;
    end
  end

  assign frame_decided = frame_outcome != OUTCOME_FORWARDED;
  assign frame_access = frame_decided ? 8'd0 : (8'd1 << frame_label[2:0]);
  assign command_access = table_select ? 8'd0 : (8'd1 << table_index[2:0]);

  always_comb begin
    if (command_first) begin
      new_access = command_access;
    end else if (new_item) begin
      new_access = frame_access;
    end else begin
      new_access = 8'd0;
    end
  end

  // issue stage
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_a <= 1'b0;
      access_a <= 8'd0;
      lookup_event <= 1'b0;
      command_busy <= 1'b0;
      command_turn <= 1'b0;
    end else begin
      valid_a <= reissue || new_item;
      access_a <= reissue ? next_access_c : new_access;
      lookup_event <= reissue || (take_frame && !frame_decided);
      if (take_command) begin
        command_busy <= 1'b1;
      end else if (table_ack) begin
        command_busy <= 1'b0;
      end
      if (take_command) begin
        command_turn <= 1'b0;
      end else if (take_frame && command_ready) begin
        command_turn <= 1'b1;
      end
    end
  end

  // The issue stage payload is loaded from the precomputed next address or
  // from the new item, so the decode only steers a two-way choice.
  always_ff @(posedge issue_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_a <= 1'b0;
      row_a <= 9'd0;
      index_a <= '0;
      level_a <= 2'd0;
      ttl_a <= 8'd0;
      command_a <= 1'b0;
      tunnel_command_a <= 1'b0;
      decided_a <= 1'b0;
      outcome_a <= 3'd0;
    end else if (reissue) begin
      write_a <= 1'b0;
      row_a <= next_row_c;
      index_a <= index_c;
      level_a <= level_c + 2'd1;
      ttl_a <= next_ttl_c;
      command_a <= 1'b0;
      tunnel_command_a <= 1'b0;
      decided_a <= 1'b0;
      outcome_a <= OUTCOME_FORWARDED;
    end else if (command_first) begin
      write_a <= table_write;
      row_a <= table_index[11:3];
      index_a <= '0;
      level_a <= 2'd0;
      ttl_a <= 8'd0;
      command_a <= !table_select;
      tunnel_command_a <= table_select;
      decided_a <= 1'b0;
      outcome_a <= OUTCOME_FORWARDED;
    end else begin
      write_a <= 1'b0;
      row_a <= frame_label[11:3];
      index_a <= lookup_index;
      level_a <= 2'd0;
      ttl_a <= frame_ttl;
      command_a <= 1'b0;
      tunnel_command_a <= 1'b0;
      decided_a <= frame_decided;
      outcome_a <= frame_outcome;
    end
  end

  // read stage

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_b <= 1'b0;
      read_b <= 8'd0;
    end else begin
      valid_b <= valid_a;
      read_b <= write_a ? 8'd0 : access_a;
    end
  end

  always_ff @(posedge read_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index_b <= '0;
      level_b <= 2'd0;
      ttl_b <= 8'd0;
      command_b <= 1'b0;
      tunnel_command_b <= 1'b0;
      decided_b <= 1'b0;
      outcome_b <= 3'd0;
    end else begin
      index_b <= index_a;
      level_b <= level_a;
      ttl_b <= ttl_a;
      command_b <= command_a;
      tunnel_command_b <= tunnel_command_a;
      decided_b <= decided_a;
      outcome_b <= outcome_a;
    end
  end

  // next label of the chain, from the context store while the bank reads
  logic [1:0]  next_level;
  logic [31:0] current_entry;
  logic [31:0] next_entry;
  logic [7:0]  next_ttl;
  logic [2:0]  next_outcome;
  logic [2:0]  php_outcome;

  logic        stack_error;
  logic        lookup_b;

  assign read_index = index_b;
  assign stack_error = current_entry[8] || (level_b == 2'd3);
  assign lookup_b = valid_b && !command_b && !tunnel_command_b && !decided_b;
  assign next_level = level_b + 2'd1;
  assign current_entry = read_entry[level_b];
  assign next_entry = read_entry[next_level];
  assign next_ttl = cfg_ttl_pipe ? next_entry[7:0] : ttl_b;

  always_comb begin
    if (!read_entry_whole[next_level]) begin
      next_outcome = OUTCOME_SHORT;
    end else if (next_entry[31:24] != 8'd0) begin
      next_outcome = OUTCOME_LABEL_RANGE;
    end else if (next_ttl <= 8'd1) begin
      next_outcome = OUTCOME_TTL_EXPIRED;
    end else begin
      next_outcome = OUTCOME_FORWARDED;
    end
  end

  always_comb begin
    if (!read_ip_whole) begin
      php_outcome = OUTCOME_SHORT;
    end else if (read_ip_version != 4'd4) begin
      php_outcome = OUTCOME_NOT_IPV4;
    end else begin
      php_outcome = OUTCOME_FORWARDED;
    end
  end

  // First step of the IPv4 checksum update, ~HC + ~m with its carry kept.
  // The action unit folds the carry and adds m' in later stages, one carry
  // chain per cycle.
  logic [16:0] partial_next;

  assign partial_next = {1'b0, ~read_ip_checksum} + {1'b0, ~read_ip_ttl, ~read_ip_proto};

  // decode stage

  // may_reissue_c is on the unit clock, so it clears with valid_c
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_c <= 1'b0;
      may_reissue_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
      may_reissue_c <= lookup_b && !stack_error && (next_outcome == OUTCOME_FORWARDED);
    end
  end

  always_ff @(posedge decode_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_c <= 8'd0;
      index_c <= '0;
      level_c <= 2'd0;
      command_c <= 1'b0;
      tunnel_command_c <= 1'b0;
      decided_c <= 1'b0;
      outcome_c <= 3'd0;
      tc_c <= 3'd0;
      bottom_c <= 1'b0;
      stack_error_c <= 1'b0;
      next_outcome_c <= 3'd0;
      next_row_c <= 9'd0;
      next_access_c <= 8'd0;
      next_ttl_c <= 8'd0;
      php_outcome_c <= 3'd0;
      new_ttl_c <= 8'd0;
      partial_c <= 17'd0;
      proto_c <= 8'd0;
    end else begin
      select_c <= read_b;
      index_c <= index_b;
      level_c <= level_b;
      command_c <= command_b;
      tunnel_command_c <= tunnel_command_b;
      decided_c <= decided_b;
      outcome_c <= outcome_b;
      tc_c <= current_entry[11:9];
      bottom_c <= current_entry[8];
      stack_error_c <= stack_error;
      next_outcome_c <= next_outcome;
      next_row_c <= next_entry[23:15];
      next_access_c <= 8'd1 << next_entry[14:12];
      next_ttl_c <= next_ttl;
      php_outcome_c <= php_outcome;
      new_ttl_c <= ttl_b - 8'd1;
      partial_c <= partial_next;
      proto_c <= read_ip_proto;
    end
  end

  // banks

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    lse_table_bank u_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .men            (access_a[bank]),
      .wen            (write_a),
      .addr           (row_a),
      .din            (table_wdata),
      .capture_enable (read_b[bank]),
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

  assign idle = !(valid_a || valid_b || valid_c || command_busy || table_request || action_busy);

  // checks

  one_bank_enabled: assert property (@(posedge clk) disable iff (!core_rst_n)
    (access_a & (access_a - 8'd1)) == 8'd0)
    else $error("more than one incoming-label bank enabled");

  bank_enabled_by_access: assert property (@(posedge clk) disable iff (!core_rst_n)
    (access_a != 8'd0) |-> (valid_a && !tunnel_command_a && !decided_a))
    else $error("incoming-label bank enabled without a lookup or command");

  command_bank: assert property (@(posedge clk) disable iff (!core_rst_n)
    (valid_a && command_a) |-> (access_a == (8'd1 << table_index[2:0])))
    else $error("table command enabled the wrong bank");

  quiet_in_bist: assert property (@(posedge clk) disable iff (!core_rst_n)
    bist_en |-> (access_a == 8'd0))
    else $error("incoming-label bank enabled during bist");

  request_dropped: assert property (@(posedge clk) disable iff (!core_rst_n)
    table_ack |=> !table_request)
    else $error("table request held after its acknowledge");

endmodule
