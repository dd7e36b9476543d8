module lse_axil_stage (
  input  logic        s_axil_aclk,
  input  logic        axil_rst_n,
  input  logic        axil_stop_n,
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

  output logic        request_toggle,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        request_seen,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata
);

  logic        core_stopped;
  logic        take_write;
  logic        take_read;
  logic        waiting;
  logic        idle;
  logic        write_transfer;
  logic        read_transfer;
  logic        acknowledged;
  logic        answer;
  logic        acknowledge_seen;
  logic        response_error;
  logic        request_clk;
  logic        response_clk;

  assign idle = !take_write && !take_read && !waiting && !s_axil_bvalid && !s_axil_rvalid;
  assign write_transfer = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign read_transfer = s_axil_arready && s_axil_arvalid;
  assign acknowledged = acknowledge_toggle != acknowledge_seen;
  assign answer = waiting && (core_stopped || acknowledged);

  // core stop, sampled at the register clock
  // core_stop_n falls two core cycles before the core is cleared, so this edge comes no later than the last
  // edge before the core reset, and the readies are low from the next register edge on
  always_ff @(posedge s_axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      core_stopped <= 1'b0;
    end else begin
      core_stopped <= !core_stop_n;
    end
  end

  // access control
  // a write is taken first whenever either of its channels is valid
  always_ff @(posedge s_axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      take_write <= 1'b0;
      take_read <= 1'b0;
      waiting <= 1'b0;
    end else begin
      take_write <= idle && !core_stopped && axil_stop_n && s_axil_awvalid && s_axil_wvalid;
      take_read <= idle && !core_stopped && axil_stop_n && s_axil_arvalid && !s_axil_awvalid && !s_axil_wvalid;
      if (write_transfer || read_transfer) begin
        waiting <= 1'b1;
      end else if (answer) begin
        waiting <= 1'b0;
      end
    end
  end

  // responses
  // a response not taken by the edge after the register interface reset's stop is dropped
  always_ff @(posedge s_axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else if (!axil_stop_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      if (answer && request_write) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (answer && !request_write) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // from the register interface reset's stop no access transfers, and the stage is cleared two edges later
  assign s_axil_awready = take_write && !core_stopped && axil_stop_n;
  assign s_axil_wready = take_write && !core_stopped && axil_stop_n;
  assign s_axil_arready = take_read && !core_stopped && axil_stop_n;
  assign s_axil_bresp = {response_error, 1'b0};
  assign s_axil_rresp = {response_error, 1'b0};

  // toggle handshake
  // The core side keeps its toggles through a core reset alone, so while the core is stopped this side takes
  // their values and the two sides are in step at the release.
  always_ff @(posedge s_axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else if (core_stopped) begin
      request_toggle <= request_seen;
      acknowledge_seen <= acknowledge_toggle;
    end else begin
      if (write_transfer || read_transfer) begin
        request_toggle <= !request_toggle;
      end
      if (answer) begin
        acknowledge_seen <= acknowledge_toggle;
      end
    end
  end

  // request registers
  lse_clock_gate u_request_gate (
    .clk         (s_axil_aclk),
    .enable      (write_transfer || read_transfer),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      request_write <= 1'b0;
      request_address <= 14'd0;
      request_wdata <= 32'd0;
    end else begin
      request_write <= take_write;
      request_address <= take_write ? s_axil_awaddr[15:2] : s_axil_araddr[15:2];
      request_wdata <= s_axil_wdata;
    end
  end

  // response registers
  lse_clock_gate u_response_gate (
    .clk         (s_axil_aclk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // an access cut by a core reset is answered with SLVERR and read data 0
  always_ff @(posedge response_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      response_error <= 1'b0;
      s_axil_rdata <= 32'd0;
    end else begin
      response_error <= core_stopped;
      s_axil_rdata <= core_stopped ? 32'd0 : response_rdata;
    end
  end

endmodule
