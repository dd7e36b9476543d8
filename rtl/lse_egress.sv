module lse_egress (
  input  logic         clk,
  input  logic         core_stop_n,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // from the realigner
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,
  input  logic [3:0]   beat_port,
  input  logic [2:0]   beat_tc,
  output logic         beat_accept,

  input  logic         ingress_busy,
  input  logic         context_empty,
  output logic         frame_busy,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  output logic [3:0]   m_axis_tdest,
  output logic [3:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  output logic         event_frame_out,
  output logic         event_aborted
);

  localparam int SKID_DEPTH = 4;

  logic         unit_clk;
  logic         output_clk;
  logic         busy;
  logic         busy_next;
  logic         core_released;
  logic         core_running;

  // skid buffer
  logic [127:0] skid_data [SKID_DEPTH];
  logic [15:0]  skid_keep [SKID_DEPTH];
  logic         skid_last [SKID_DEPTH];
  logic [3:0]   skid_port [SKID_DEPTH];
  logic [2:0]   skid_tc   [SKID_DEPTH];
  logic [1:0]   skid_head;
  logic [1:0]   skid_tail;
  logic [2:0]   skid_count;
  logic [2:0]   skid_count_next;
  logic         skid_ready;
  logic         skid_read;
  logic         skid_write;

  // output stage
  logic         output_free;
  logic         direct;
  logic         output_load;
  logic         output_valid_next;
  logic         frame_open;
  logic         abort_needed;
  logic         cut;
  logic         abort_load;
  logic         abort_sent;
  logic         transfer;

  assign transfer = m_axis_tvalid & m_axis_tready;

  // the register is held by m_axis_tready itself, not by a registered copy
  assign output_free = !m_axis_tvalid | m_axis_tready;

  // a frame cut by a core reset is closed by the port stage
  assign cut = abort_needed | (!core_running & frame_open);
  assign abort_load = output_free & cut;

  // the output register takes no beat from the core once it stops
  assign skid_ready = (skid_count != 3'd0);
  assign skid_read = output_free & !cut & core_running & skid_ready;
  assign direct = output_free & !cut & core_running & !skid_ready & beat_valid;
  assign skid_write = beat_valid & !direct;
  assign output_load = abort_load | skid_read | direct;
  assign output_valid_next = output_free ? output_load : 1'b1;

  assign skid_count_next = skid_count + 3'(skid_write) - 3'(skid_read);

  assign frame_busy = (core_running & (ingress_busy | !context_empty | skid_ready)) | m_axis_tvalid | cut;

  // unit gate, kept open by the port stage through a core reset
  assign busy_next = frame_busy | frame_open | abort_sent;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // core state as the port stage sees it, as in the ingress
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      core_released <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_released <= core_stop_n;
      core_running <= core_stop_n & core_released;
    end
  end

  lse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // skid control, registered stall toward the realigner
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      beat_accept <= 1'b0;
      event_frame_out <= 1'b0;
    end else begin
      if (skid_read) begin
        skid_head <= skid_head + 1'b1;
      end
      if (skid_write) begin
        skid_tail <= skid_tail + 1'b1;
      end
      skid_count <= skid_count_next;
      beat_accept <= (skid_count_next < 3'(SKID_DEPTH));
      event_frame_out <= transfer & m_axis_tlast & !m_axis_tuser[3];
    end
  end

  // A beat is written to the skid only when it cannot go straight out, which needs a beat in the output register,
  // a cut or a beat already in the skid. Only then, and only at the tail entry, does the beat reach an entry's data
  // pins, so that the beats that go straight out leave the four entries still.
  logic skid_may_write;
  assign skid_may_write = beat_valid & (m_axis_tvalid | cut | skid_ready);

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic entry_clk;
    logic [127:0] entry_data;

    assign entry_data = beat_data & {128{skid_may_write & (skid_tail == 2'(i))}};

    lse_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (skid_write & (skid_tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] stored_data;
    logic [15:0]  stored_keep;
    logic         stored_last;
    logic [3:0]   stored_port;
    logic [2:0]   stored_tc;

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stored_data <= '0;
        stored_keep <= '0;
        stored_last <= 1'b0;
        stored_port <= '0;
        stored_tc <= '0;
      end else begin
        stored_data <= entry_data;
        stored_keep <= beat_keep;
        stored_last <= beat_last;
        stored_port <= beat_port;
        stored_tc <= beat_tc;
      end
    end

    assign skid_data[i] = stored_data;
    assign skid_keep[i] = stored_keep;
    assign skid_last[i] = stored_last;
    assign skid_port[i] = stored_port;
    assign skid_tc[i] = stored_tc;
  end

  // output register and frame tracking, reset only with both resets
  always_ff @(posedge unit_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      m_axis_tvalid <= 1'b0;
      frame_open <= 1'b0;
      abort_needed <= 1'b0;
      abort_sent <= 1'b0;
    end else begin
      m_axis_tvalid <= output_valid_next;
      abort_needed <= cut & !abort_load;
      abort_sent <= (abort_sent & !core_running) | (transfer & m_axis_tuser[3]);
      if (abort_load) begin
        frame_open <= 1'b0;
      end else if (skid_read) begin
        frame_open <= !skid_last[skid_head];
      end else if (direct) begin
        frame_open <= !beat_last;
      end
    end
  end

  lse_clock_gate u_output_gate (
    .clk         (unit_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Each load names its cause, although the gate already restricts the clock to them, so that once the core stops
  // no data input of the register follows a core register that the reset is clearing.
  always_ff @(posedge output_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tdest <= '0;
      m_axis_tuser <= '0;
    end else if (abort_load) begin
      m_axis_tkeep <= 16'h0001;
      m_axis_tlast <= 1'b1;
      m_axis_tuser[3] <= 1'b1;
    end else if (skid_read) begin
      m_axis_tdata <= skid_data[skid_head];
      m_axis_tkeep <= skid_keep[skid_head];
      m_axis_tlast <= skid_last[skid_head];
      m_axis_tdest <= skid_port[skid_head];
      m_axis_tuser <= {1'b0, skid_tc[skid_head]};
    end else if (direct) begin
      m_axis_tdata <= beat_data;
      m_axis_tkeep <= beat_keep;
      m_axis_tlast <= beat_last;
      m_axis_tdest <= beat_port;
      m_axis_tuser <= {1'b0, beat_tc};
    end
  end

  assign event_aborted = abort_sent & core_running;

  // checks
  assert property (@(posedge clk) disable iff (!port_rst_n) (m_axis_tvalid && !m_axis_tready) |-> (!output_load && output_valid_next))
    else $error("m_axis changed while stalled");

  assert property (@(posedge clk) disable iff (!core_rst_n) skid_write |-> (skid_count != 3'(SKID_DEPTH)))
    else $error("egress skid buffer overflow");

endmodule
