module lse_regs (
  input  logic        clk,
  input  logic        s_axil_aclk,
  input  logic        core_rst_n,
  input  logic        port_rst_n,
  input  logic        axil_rst_n,
  input  logic        axil_stop_n,
  input  logic        axil_stop_clk_n,
  input  logic        core_stop_n,
  input  logic        scan_en,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        cfg_fwd_en,
  output logic        cfg_ttl_pipe,
  output logic [3:0]  cfg_exc_port,
  output logic [2:0]  cfg_exc_tc,
  output logic        cfg_stack_exc,

  output logic        table_request,
  output logic        table_select,
  output logic        table_write,
  output logic [11:0] table_index,
  output logic [63:0] table_wdata,
  input  logic        table_ack,
  input  logic [63:0] table_rdata,
  output logic        table_busy,

  output logic        bist_request,
  input  logic        bist_pending,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [13:0] bist_result,

  input  logic        core_busy,

  input  logic        event_frame_in,
  input  logic        event_frame_out,
  input  logic        event_aborted,
  input  logic        event_lookup,
  input  logic        event_outcome_valid,
  input  logic [2:0]  event_outcome
);

  localparam logic [13:0] ADDRESS_ID = 14'h0000;
  localparam logic [13:0] ADDRESS_CONTROL = 14'h0001;
  localparam logic [13:0] ADDRESS_STATUS = 14'h0002;
  localparam logic [13:0] ADDRESS_BIST_CTRL = 14'h0003;
  localparam logic [13:0] ADDRESS_BIST_RESULT = 14'h0004;
  localparam logic [13:0] ADDRESS_TABLE_CMD = 14'h0008;
  localparam logic [13:0] ADDRESS_TABLE_DATA_LO = 14'h0009;
  localparam logic [13:0] ADDRESS_TABLE_DATA_HI = 14'h000A;
  localparam logic [13:0] COUNTER_BASE = 14'h0010;
  localparam int          COUNTERS = 12;
  localparam logic [31:0] ID_VALUE = 32'h4C53_4501;

  logic                      request_toggle;
  logic                      request_write;
  logic [13:0]               request_address;
  logic [31:0]               request_wdata;
  logic                      acknowledge_toggle;
  logic [31:0]               response_rdata;
  logic                      request_seen;
  logic                      access;
  logic                      handshake_clear;
  logic                      write_access;
  logic                      bist_active;
  logic                      control_write;
  logic                      start_write;
  logic                      table_cmd_write;
  logic                      table_data_lo_write;
  logic                      table_data_hi_write;
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][31:0] counter_value;
  logic [31:0]               read_value;
  logic                      busy;
  logic                      register_clk;
  logic                      access_clk;

  // protocol stage on the register clock
  lse_axil_stage u_axil_stage (
    .s_axil_aclk        (s_axil_aclk),
    .axil_rst_n         (axil_rst_n),
    .axil_stop_n        (axil_stop_n),
    .core_stop_n        (core_stop_n),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_seen       (request_seen),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata)
  );

  // access decode
  // From the register stage's stop, seen on clk, the core ignores the handshake and holds its own toggles at zero,
  // so that it reads no handshake or request register while the register interface reset clears them, and both
  // sides are at zero when it ends.
  assign access = request_toggle != request_seen && axil_stop_clk_n;
  assign handshake_clear = !axil_stop_clk_n && (request_seen || acknowledge_toggle);
  assign write_access = access && request_write;
  assign bist_active = bist_pending || bist_running;
  assign control_write = write_access && request_address == ADDRESS_CONTROL;
  assign start_write = write_access && request_address == ADDRESS_BIST_CTRL && request_wdata[0];
  assign table_cmd_write = write_access && request_address == ADDRESS_TABLE_CMD;
  assign table_data_lo_write = write_access && request_address == ADDRESS_TABLE_DATA_LO;
  assign table_data_hi_write = write_access && request_address == ADDRESS_TABLE_DATA_HI;

  // counter events
  assign counter_event[0] = event_frame_in;
  assign counter_event[1] = event_frame_out;
  for (genvar outcome = 0; outcome < 8; outcome++) begin : g_outcome_event
    assign counter_event[2 + outcome] = event_outcome_valid && event_outcome == outcome;
  end
  assign counter_event[10] = event_aborted;
  assign counter_event[11] = event_lookup;

  // clock gates
  assign busy = access || handshake_clear || table_request || bist_request || (|counter_event);

  lse_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  lse_clock_gate u_access_gate (
    .clk         (register_clk),
    .enable      (access || handshake_clear || table_ack || bist_request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // handshake on the core clock
  // only both resets together clear it at once; the core side keeps it through a core reset alone
  always_ff @(posedge access_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (!axil_stop_clk_n) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (access) begin
      request_seen <= request_toggle;
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_rdata <= 32'd0;
    end else if (access) begin
      response_rdata <= read_value;
    end
  end

  // configuration
  // a CONTROL write that sets FWD_EN during BIST is dropped whole
  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_fwd_en <= 1'b0;
      cfg_ttl_pipe <= 1'b0;
      cfg_exc_port <= 4'd0;
      cfg_exc_tc <= 3'd0;
      cfg_stack_exc <= 1'b0;
    end else if (start_write) begin
      cfg_fwd_en <= 1'b0;
    end else if (control_write && !(request_wdata[0] && bist_active)) begin
      cfg_fwd_en <= request_wdata[0];
      cfg_ttl_pipe <= request_wdata[1];
      cfg_exc_port <= request_wdata[7:4];
      cfg_exc_tc <= request_wdata[10:8];
      cfg_stack_exc <= request_wdata[2];
    end
  end

  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= start_write && !bist_active;
    end
  end

  // table command
  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_request <= 1'b0;
      table_select <= 1'b0;
      table_write <= 1'b0;
      table_index <= 12'd0;
    end else if (table_ack) begin
      table_request <= 1'b0;
    end else if (table_cmd_write && !table_request && !bist_active) begin
      table_request <= 1'b1;
      table_select <= request_wdata[16];
      table_write <= request_wdata[17];
      table_index <= request_wdata[11:0];
    end
  end

  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_wdata <= 64'd0;
    end else if (table_ack && !table_write) begin
      table_wdata <= table_rdata;
    end else if (!table_request && !bist_active) begin
      if (table_data_lo_write) begin
        table_wdata[31:0] <= request_wdata;
      end
      if (table_data_hi_write) begin
        table_wdata[63:32] <= request_wdata;
      end
    end
  end

  assign table_busy = table_request;

  // counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic       count_clk;
    logic [31:0] count;

    lse_clock_gate u_count_gate (
      .clk         (register_clk),
      .enable      (counter_event[index]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[index] = count;
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (request_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {21'd0, cfg_exc_tc, cfg_exc_port, 1'b0, cfg_stack_exc, cfg_ttl_pipe, cfg_fwd_en};
      ADDRESS_STATUS: read_value = {26'd0, bist_fail, bist_done, bist_running, bist_pending, table_request, core_busy};
      ADDRESS_BIST_RESULT: read_value = {18'd0, bist_result};
      ADDRESS_TABLE_CMD: read_value = {table_request, 13'd0, table_write, table_select, 4'd0, table_index};
      ADDRESS_TABLE_DATA_LO: read_value = table_wdata[31:0];
      ADDRESS_TABLE_DATA_HI: read_value = table_wdata[63:32];
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (request_address == COUNTER_BASE + 14'(index)) begin
            read_value = counter_value[index];
          end
        end
      end
    endcase
  end

endmodule
