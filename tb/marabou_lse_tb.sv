module marabou_lse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lse_model_pkg::*;
  import lse_bench_pkg::*;

  localparam int AXIL_TIMEOUT = 400;
  localparam int BIST_CYCLES = 5124;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROPS  = 2;
  localparam int READY_STALL  = 3;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axil_aclk = 1'b0;
  logic         s_axil_aresetn = 1'b1;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [3:0]   m_axis_tdest;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tready = 1'b0;

  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  marabou_lse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  lse_model      model = new();
  string         test_name = "workload";
  real           period_ns = 8.51;
  longint        cycle = 0;
  longint        max_cycles = 40000;
  bit            failed = 1'b0;
  bit            checks_on = 1'b0;
  bit            parser_in_reset = 1'b0;
  bit            input_hold = 1'b1;
  int            aclk_phase = 0;
  bit            aclk_skip = 1'b0;

  // stream driver
  tx_frame       tx_queue[$];
  tx_frame       tx_current = null;
  int            tx_beat = 0;
  int            tx_beats = 0;
  int            tx_wait = 0;
  bit            tx_presenting = 1'b0;
  bit            driver_mid_frame = 1'b0;
  longint        driver_last_cycle = -1;
  int            beat_gap_max = 0;
  int            frame_gap_min = 0;
  int            frame_gap_max = 0;
  int            frames_accepted = 0;
  int            frames_since_reset = 0;

  // output sink and scoreboard
  int            ready_mode = READY_ALWAYS;
  int            ready_percent = 100;
  expected_frame expected[$];
  octet_t        rx_data[$];
  bit            rx_active = 1'b0;
  int            rx_beats = 0;
  bit [3:0]      rx_dest = '0;
  bit [2:0]      rx_class = '0;
  bit            abort_expected = 1'b0;
  bit            output_quiet = 1'b0;
  bit            output_free_before = 1'b1;
  bit            stopped_before = 1'b0;
  bit            output_open = 1'b0;
  bit            close_due = 1'b0;
  int            aborts_pending = 0;
  longint        abort_count_cycle = 0;
  longint        closing_edge = -1;
  bit            reset_held_last = 1'b0;
  bit            reset_closed = 1'b0;
  bit            held_leaving = 1'b0;
  int            early_input_beats = 0;
  int            early_output_beats = 0;
  longint        held_left_cycle = -1;
  bit            held_counted = 1'b0;
  int            frames_received = 0;
  int            aborts_seen = 0;
  bit            measure_latency = 1'b0;
  int            latency_worst = 0;
  longint        frame_end_cycles[$];

  // table-write window: frames in flight may see either entry
  bit            window_open = 1'b0;
  bit            window_tunnel = 1'b0;
  int            window_index = 0;
  bit [63:0]     window_value = '0;

  // CONTROL write window: frames in flight may take either configuration
  bit            window_control = 1'b0;
  int            window_old = 0;
  int            window_new = 0;

  // register master
  bit            axil_lock = 1'b0;
  bit            request_valid = 1'b0;
  bit            request_done = 1'b0;
  bit            request_write = 1'b0;
  bit [15:0]     request_address = '0;
  bit [31:0]     request_value = '0;
  longint        request_start = -1;
  bit            request_window = 1'b0;
  bit [31:0]     reply_data = '0;
  bit [1:0]      reply_response = '0;
  bit            reply_dropped = 1'b0;
  int            master_state = 0;
  int            master_waited = 0;
  int            axil_phase = 0;
  bit            axil_is_write = 1'b0;
  bit            axil_cut = 1'b0;
  int            writes_open = 0;
  int            reads_open = 0;
  int            accesses_done = 0;
  bit            response_ready_held = 1'b0;
  bit            response_seen = 1'b0;
  longint        access_taken_cycle = -1;
  longint        access_stop_cycle = -1;
  longint        access_answer_cycle = -1;

  // traffic feeder
  bit            feed_workload = 1'b0;
  int            feed_length = 64;
  int            feed_flow = 0;

  bit [19:0]     swap_labels[$];
  bit [19:0]     push_labels[$];
  bit [19:0]     pop_labels[$];
  bit [19:0]     php_labels[$];

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %s)", reason, cycle, test_name);
    end
    $finish;
  endfunction

  // clocks: s_axil_aclk rises on every other rising edge of clk, from the first one or, with +aclk_phase=1, the second
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("aclk_phase=%d", aclk_phase));
    aclk_skip = aclk_phase % 2 == 1;
    forever begin
      #(period_ns * 0.5ns);
      if (aclk_skip) aclk_skip = 1'b0;
      else s_axil_aclk = ~s_axil_aclk;
      clk = 1'b1;
      #(period_ns * 0.5ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles) fail("watchdog: the run did not finish");
  end

  // core reset edges
  // The resets are sampled at every clk edge into a ring of sixteen, and other processes read only the entries of
  // earlier edges, so that none of them races the sampling at the same edge.
  bit            rst_sampled [16];
  bit            alone_sampled [16];
  bit            both_sampled [16];
  longint        fall_cycle = -1;
  longint        rise_cycle = -1;

  initial begin
    foreach (rst_sampled[i]) begin
      rst_sampled[i] = 1'b1;
      alone_sampled[i] = 1'b0;
      both_sampled[i] = 1'b0;
    end
  end

  always @(negedge rst_n) fall_cycle = cycle;
  always @(posedge rst_n) rise_cycle = cycle;

  // the ring entry of the clk edge 'ago' edges before this one, unsigned whatever the sign of the difference
  function automatic int ring_index(int ago);
    longint at = cycle - longint'(ago);
    return int'(at[3:0]);
  endfunction

  always @(posedge clk) begin
    rst_sampled[ring_index(0)] = rst_n;
    alone_sampled[ring_index(0)] = !rst_n && s_axil_aresetn;
    both_sampled[ring_index(0)] = !rst_n && !s_axil_aresetn;
  end

  // at a clk edge, the sample taken 'ago' edges before it
  function automatic bit rst_before(int ago);
    return rst_sampled[ring_index(ago)];
  endfunction

  function automatic bit alone_before(int ago);
    return alone_sampled[ring_index(ago)];
  endfunction

  function automatic bit both_low_within(int edges);
    if (!rst_n && !s_axil_aresetn) return 1'b1;
    for (int ago = 1; ago <= edges; ago++) begin
      if (both_sampled[ring_index(ago)]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // from edge 5 of a core reset through edge 4 of its release, and at once when both resets are low
  function automatic bit core_in_reset();
    return !rst_before(4) || both_low_within(3);
  endfunction

  // s_axis_tready low, and no core beat into the output register, from edge 4 of a core reset through edge 4 of
  // its release
  function automatic bit ports_stopped();
    return !rst_before(3) || core_in_reset();
  endfunction

  // At a register edge of a core reset alone: the stop edge is the first at or after edge 3, and no access is
  // taken after it up to the second register edge after the start edge, the first at or after edge 3 of the release.
  function automatic bit register_stop_edge();
    return alone_before(2) && rst_before(4);
  endfunction

  function automatic bit register_stage_stopped();
    return alone_before(4) || alone_before(5) || alone_before(6);
  endfunction

  // numbers of this clk edge from the last fall and the last rise of rst_n
  function automatic longint reset_edge();
    return cycle - fall_cycle + 1;
  endfunction

  function automatic longint release_edge();
    return cycle - rise_cycle + 1;
  endfunction

  // stream driver
  function automatic int gap_before(tx_frame frame, int beat);
    if (beat < frame.gaps.size()) return frame.gaps[beat];
    if (beat == 0) return $urandom_range(frame_gap_min, frame_gap_max);
    return $urandom_range(0, beat_gap_max);
  endfunction

  task automatic present_beat(tx_frame frame, int beat, int beats);
    logic [127:0] data = '0;
    logic [15:0]  keep = '0;
    for (int i = 0; i < 16; i++) begin
      if (16 * beat + i < frame.data.size()) begin
        data[8 * i +: 8] = frame.data[16 * beat + i];
        keep[i] = 1'b1;
      end
    end
    s_axis_tdata <= data;
    s_axis_tkeep <= keep;
    s_axis_tlast <= (beat == beats - 1);
    s_axis_tvalid <= 1'b1;
  endtask

  function automatic lse_result window_alternative(octet_t data[$], bit pipe, bit [3:0] exc_port, bit [2:0] exc_tc,
                                                   bit stack_exc);
    lse_result result;
    bit [63:0] kept;
    if (window_control) begin
      result = model.process_with(data, window_value[1], window_value[7:4], window_value[10:8], window_value[2]);
    end else if (window_tunnel) begin
      kept = model.tunnel_table[window_index];
      model.tunnel_table[window_index] = window_value;
      result = model.process_with(data, pipe, exc_port, exc_tc, stack_exc);
      model.tunnel_table[window_index] = kept;
    end else begin
      kept = model.ilm_table[window_index];
      model.ilm_table[window_index] = window_value;
      result = model.process_with(data, pipe, exc_port, exc_tc, stack_exc);
      model.ilm_table[window_index] = kept;
    end
    return result;
  endfunction

  function automatic void expect_frame(tx_frame frame, lse_result result, lse_result other);
    expected_frame record = new();
    record.result = result;
    record.other = other;
    record.input_data = frame.data;
    record.ttl_pipe = model.ttl_pipe;
    record.exc_port = model.exc_port;
    record.exc_tc = model.exc_tc;
    record.stack_exc = model.stack_exc;
    record.accept_cycle = cycle;
    record.number = frames_accepted;
    record.name = frame.name;
    expected.push_back(record);
  endfunction

  // In a CONTROL window a stack error may leave under one configuration and be dropped under the other.
  function automatic void frame_accepted(tx_frame frame);
    lse_result result = model.process(frame.data);
    lse_result other = null;
    if (input_hold) fail($sformatf("first beat of %s accepted while FWD_EN is 0", frame.name));
    if (result.unloaded_read) fail($sformatf("bench: %s reads a table entry that was not loaded", frame.name));
    if (result.unspecified) fail($sformatf("bench: %s has no specified outcome", frame.name));
    model.account(result);
    frames_accepted++;
    frames_since_reset++;
    if (window_open) begin
      other = window_alternative(frame.data, model.ttl_pipe, model.exc_port, model.exc_tc, model.stack_exc);
      if (other.outcome != result.outcome || other.lookups != result.lookups) fail("bench: window changes the outcome");
      if (result.leaves || other.leaves) expect_frame(frame, result, other);
    end else if (result.leaves) begin
      expect_frame(frame, result, null);
    end
  endfunction

  // a frame still undecided when CONTROL changes takes the new configuration
  function automatic void decide_again(tx_frame frame);
    lse_result result = model.process(frame.data);
    if (expected.size() > 0 && expected[$].input_data == frame.data) void'(expected.pop_back());
    if (result.leaves) expect_frame(frame, result, null);
  endfunction

  always @(posedge clk) begin
    if (checks_on && ports_stopped() && s_axis_tready)
      fail($sformatf("s_axis_tready high at edge %0d of a core reset or edge %0d of its release", reset_edge(), release_edge()));

    if (parser_in_reset) begin
      tx_current = null;
      tx_presenting = 1'b0;
      driver_mid_frame = 1'b0;
      s_axis_tvalid <= 1'b0;
    end else begin
      if (tx_presenting && s_axis_tready) begin
        if (!rst_n && s_axil_aresetn && reset_edge() <= 3) early_input_beats++;
        tx_presenting = 1'b0;
        if (tx_beat == 0) begin
          frame_accepted(tx_current);
          driver_mid_frame = 1'b1;
        end
        tx_beat++;
        if (tx_beat == tx_beats) begin
          tx_current = null;
          driver_mid_frame = 1'b0;
          driver_last_cycle = cycle;
        end else begin
          tx_wait = gap_before(tx_current, tx_beat);
        end
      end

      if (tx_current == null && tx_queue.size() > 0) begin
        tx_current = tx_queue.pop_front();
        tx_beat = 0;
        tx_beats = (tx_current.data.size() + 15) / 16;
        tx_wait = gap_before(tx_current, 0);
      end

      if (tx_current != null && !tx_presenting) begin
        if (tx_wait == 0) begin
          present_beat(tx_current, tx_beat, tx_beats);
          tx_presenting = 1'b1;
        end else begin
          tx_wait--;
          s_axis_tvalid <= 1'b0;
        end
      end else if (tx_current == null) begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // output sink
  function automatic bit same_frame(lse_result result, octet_t data[$], bit [3:0] dest, bit [2:0] traffic_class);
    if (result == null) return 1'b0;
    if (!result.leaves) return 1'b0;
    return result.data == data && result.port == dest && result.traffic_class == traffic_class;
  endfunction

  function automatic void frame_left(bit [3:0] dest, bit [2:0] traffic_class);
    expected_frame record;
    if (expected.size() == 0) fail($sformatf("output frame that no input explains: %s", frame_text(rx_data)));
    record = expected.pop_front();
    if (!same_frame(record.result, rx_data, dest, traffic_class) && !same_frame(record.other, rx_data, dest, traffic_class)) begin
      $display("frame %0d (%s), input:    %s", record.number, record.name, frame_text(record.input_data));
      $display("expected port %0d class %0d: %s", record.result.port, record.result.traffic_class, frame_text(record.result.data));
      if (record.other != null) $display("or port %0d class %0d:       %s", record.other.port, record.other.traffic_class, frame_text(record.other.data));
      $display("received port %0d class %0d: %s", dest, traffic_class, frame_text(rx_data));
      fail($sformatf("output frame %0d differs from the model", record.number));
    end
    if (record.other != null && record.other.traffic_class != record.result.traffic_class) begin
      if (same_frame(record.result, rx_data, dest, traffic_class)) window_old++;
      else window_new++;
    end
    if (!core_in_reset()) model.count[COUNT_FRAMES_OUT]++;
    if (held_leaving) begin
      held_leaving = 1'b0;
      held_left_cycle = cycle;
      held_counted = !core_in_reset();
    end
    frames_received++;
    frame_end_cycles.push_back(cycle);
  endfunction

  // The output register is judged one edge late: the beat on the port now was loaded at the last edge if the
  // register was free then. Up to edge 3 of a core reset it takes beats as usual. From edge 4 it takes only the
  // closing beat of a frame still open, at the first edge at which it is free, until the core runs again.
  always @(posedge clk) begin
    int latency;
    bit stopped;
    stopped = ports_stopped();
    if (checks_on && (rst_n || s_axil_aresetn)) begin
      if (output_quiet && m_axis_tvalid) fail("m_axis valid while no frame can be in the block");

      if (output_free_before && m_axis_tvalid) begin
        if (close_due) begin
          if (!m_axis_tlast || !m_axis_tuser[3] || m_axis_tkeep != 16'h0001)
            fail("frame cut by a core reset not closed at the first edge from edge 4 at which the output register was free");
          close_due = 1'b0;
          output_open = 1'b0;
          closing_edge = reset_edge() - 1;
        end else if (stopped_before) begin
          fail("m_axis beat loaded while the core is stopped, with no frame to close");
        end else begin
          if (m_axis_tlast && m_axis_tuser[3])
            fail($sformatf("closing beat loaded at edge %0d after the last fall of rst_n, with no frame to close then", reset_edge() - 1));
          if (!rst_before(1) && reset_edge() <= 4) early_output_beats++;
          output_open = !m_axis_tlast;
        end
      end else if (output_free_before && close_due) begin
        fail("frame cut by a core reset not closed at the first edge from edge 4 at which the output register was free");
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (!rx_active) begin
          rx_active = 1'b1;
          rx_beats = 0;
          rx_data.delete();
          rx_dest = m_axis_tdest;
          rx_class = m_axis_tuser[2:0];
          if (measure_latency && expected.size() > 0) begin
            latency = int'(cycle - expected[0].accept_cycle);
            if (latency > latency_worst) latency_worst = latency;
          end
        end else if (m_axis_tdest != rx_dest || m_axis_tuser[2:0] != rx_class) begin
          fail("m_axis_tdest or m_axis_tuser[2:0] changed within a frame");
        end
        rx_beats++;

        if (m_axis_tlast && m_axis_tuser[3]) begin
          if (!abort_expected) fail("abort on a frame that no core reset cut");
          if (m_axis_tkeep != 16'h0001) fail("closing beat of an aborted frame has TKEEP other than 0x0001");
          if (rx_beats == 1) fail("aborted frame has no beat before its closing beat");
          abort_expected = 1'b0;
          aborts_seen++;
          aborts_pending++;
          abort_count_cycle = cycle + 1;
          rx_active = 1'b0;
        end else begin
          if (m_axis_tlast && abort_expected) fail("frame cut by a core reset ends without abort");
          for (int i = 0; i < 16; i++) begin
            if (m_axis_tkeep[i]) rx_data.push_back(m_axis_tdata[8 * i +: 8]);
          end
          if (m_axis_tlast) begin
            rx_active = 1'b0;
            frame_left(rx_dest, rx_class);
          end
        end
      end

      // ABORTED counts a closing beat at edge 5 of the release, or at the edge after its transfer if that is later,
      // and at edge 5 it waits for the next release if rst_n was sampled low again at edge 2
      if (aborts_pending > 0 && cycle >= abort_count_cycle && !core_in_reset()
          && !(rst_before(4) && !rst_before(5) && !rst_before(3))) begin
        model.count[COUNT_ABORTED] += aborts_pending;
        aborts_pending = 0;
      end

      // the core is cleared after edge 4
      if (!rst_before(3) && rst_before(4)) core_cleared();
    end
    output_free_before = !m_axis_tvalid || m_axis_tready;
    stopped_before = stopped;

    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_RANDOM: m_axis_tready <= ($urandom_range(0, 99) < ready_percent);
      READY_DROPS:  m_axis_tready <= !m_axis_tready || ($urandom_range(0, 99) >= 12);
      default:      m_axis_tready <= 1'b0;
    endcase
  end

  // stream assertions
  wire stream_checks = checks_on && (rst_n || s_axil_aresetn);

  property output_held;
    @(posedge clk) disable iff (!stream_checks)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tkeep)
                                          && $stable(m_axis_tlast) && $stable(m_axis_tdest) && $stable(m_axis_tuser);
  endproperty

  property middle_beat_full;
    @(posedge clk) disable iff (!stream_checks)
      m_axis_tvalid && !m_axis_tlast |-> m_axis_tkeep == 16'hFFFF;
  endproperty

  property last_beat_contiguous;
    @(posedge clk) disable iff (!stream_checks)
      m_axis_tvalid && m_axis_tlast |-> m_axis_tkeep != 16'h0000 && (m_axis_tkeep & (m_axis_tkeep + 16'd1)) == 16'h0000;
  endproperty

  assert property (output_held) else fail("m_axis changed or dropped TVALID under back-pressure");
  assert property (middle_beat_full) else fail("m_axis beat before TLAST without all TKEEP bits");
  assert property (last_beat_contiguous) else fail("m_axis TLAST beat with TKEEP not contiguous from byte 0");

  // register interface assertions
  wire register_checks = checks_on && s_axil_aresetn;

  property write_response_held;
    @(posedge s_axil_aclk) disable iff (!register_checks)
      s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp);
  endproperty

  property read_response_held;
    @(posedge s_axil_aclk) disable iff (!register_checks)
      s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rresp) && $stable(s_axil_rdata);
  endproperty

  property address_and_data_together;
    @(posedge s_axil_aclk) disable iff (!register_checks)
      (s_axil_awvalid && s_axil_awready) == (s_axil_wvalid && s_axil_wready);
  endproperty

  assert property (write_response_held) else fail("BVALID or BRESP changed before BREADY");
  assert property (read_response_held) else fail("RVALID, RRESP or RDATA changed before RREADY");
  assert property (address_and_data_together) else fail("AWREADY and WREADY not raised together");

  // register interface reset edges
  // Every rising edge of s_axil_aclk is counted here, and the pins seen at it are kept for the processes that drive
  // the register pins directly, which read them between clk edges. A register interface reset counts as alone
  // while rst_n is high at every register edge from its fall on.
  longint        register_edges = 0;
  longint        register_fall_edge = -1;
  longint        register_rise_edge = -1;
  bit            register_sampled = 1'b1;
  bit            register_alone = 1'b0;
  bit            edge_reset_low = 1'b0;
  bit            edge_write_transfer = 1'b0;
  bit            edge_read_transfer = 1'b0;
  bit            edge_bvalid = 1'b0;
  bit            edge_bready = 1'b0;
  bit [1:0]      edge_bresp = '0;
  bit            edge_rvalid = 1'b0;
  bit            edge_rready = 1'b0;
  bit [1:0]      edge_rresp = '0;
  bit [31:0]     edge_rdata = '0;

  // between clk edges: the number of the last register edge from the fall of the last register interface reset,
  // and from its release (0 before it)
  function automatic longint register_reset_number();
    return register_edges - register_fall_edge + 1;
  endfunction

  function automatic longint register_release_number();
    return register_rise_edge > register_fall_edge ? register_edges - register_rise_edge + 1 : 0;
  endfunction

  function automatic string register_edge_text(longint reset_number, longint release_number);
    if (release_number > 0) return $sformatf("edge %0d of the release of a register interface reset", release_number);
    return $sformatf("edge %0d of a register interface reset", reset_number);
  endfunction

  always @(posedge s_axil_aclk) begin
    longint reset_number;
    longint release_number;
    bit     window;
    bit     write_transfer;
    bit     read_transfer;
    register_edges++;
    if (!s_axil_aresetn && register_sampled) begin
      register_fall_edge = register_edges;
      register_alone = rst_n;
    end
    if (s_axil_aresetn && !register_sampled) register_rise_edge = register_edges;
    register_sampled = s_axil_aresetn;
    if (!rst_n) register_alone = 1'b0;

    // From edge 3 of a register interface reset alone to edge 5 of its release no access transfers, responses not
    // taken are held to edge 3, and none is seen after it until an access transfers again.
    reset_number = register_reset_number();
    release_number = register_release_number();
    window = checks_on && register_alone && register_fall_edge > 0 && release_number <= 7;
    write_transfer = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    read_transfer = s_axil_arvalid && s_axil_arready;
    if (window) begin
      if (reset_number >= 3 && release_number <= 5 && (write_transfer || read_transfer))
        fail($sformatf("%s transferred at %s, after the stop at edge 2", write_transfer ? "write" : "read",
                       register_edge_text(reset_number, release_number)));
      if (reset_number <= 3 && edge_bvalid && !edge_bready && !(s_axil_bvalid && s_axil_bresp == edge_bresp))
        fail($sformatf("BVALID or BRESP changed with BREADY low at %s, before the fall at edge 3", register_edge_text(reset_number, 0)));
      if (reset_number <= 3 && edge_rvalid && !edge_rready
          && !(s_axil_rvalid && s_axil_rresp == edge_rresp && s_axil_rdata == edge_rdata))
        fail($sformatf("RVALID, RRESP or RDATA changed with RREADY low at %s, before the fall at edge 3", register_edge_text(reset_number, 0)));
      if (reset_number >= 4 && release_number <= 5 && (s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("%s high at %s, after its fall at edge 3", s_axil_bvalid ? "BVALID" : "RVALID",
                       register_edge_text(reset_number, release_number)));
    end

    edge_reset_low = !s_axil_aresetn;
    edge_write_transfer = write_transfer;
    edge_read_transfer = read_transfer;
    edge_bvalid = s_axil_bvalid;
    edge_bready = s_axil_bready;
    edge_bresp = s_axil_bresp;
    edge_rvalid = s_axil_rvalid;
    edge_rready = s_axil_rready;
    edge_rresp = s_axil_rresp;
    edge_rdata = s_axil_rdata;

    // both resets together drop every access at once, and a register interface reset alone drops at edge 3 the
    // responses not taken by then
    if (!s_axil_aresetn && !register_alone) begin
      writes_open = 0;
      reads_open = 0;
    end else if (window && reset_number >= 4 && release_number <= 5) begin
      writes_open = 0;
      reads_open = 0;
    end else if (checks_on) begin
      if (register_stage_stopped() && s_axil_awvalid && s_axil_awready)
        fail($sformatf("write taken at edge %0d of a core reset or edge %0d of its release, after the stop edge", reset_edge(), release_edge()));
      if (register_stage_stopped() && s_axil_arvalid && s_axil_arready)
        fail($sformatf("read taken at edge %0d of a core reset or edge %0d of its release, after the stop edge", reset_edge(), release_edge()));
      if (s_axil_bvalid && writes_open == 0) fail("write response with no write open");
      if (s_axil_rvalid && reads_open == 0) fail("read response with no read open");
      if (s_axil_awvalid && s_axil_awready) writes_open++;
      if (s_axil_arvalid && s_axil_arready) reads_open++;
      if (s_axil_bvalid && s_axil_bready) writes_open--;
      if (s_axil_rvalid && s_axil_rready) reads_open--;
      if (writes_open + reads_open > 1) fail("more than one register access open");
    end
  end

  // register master
  task automatic open_window();
    foreach (expected[i]) begin
      // a frame already leaving keeps the CONTROL fields it was decided with
      if (!(window_control && i == 0 && rx_active))
        expected[i].other = window_alternative(expected[i].input_data, expected[i].ttl_pipe, expected[i].exc_port, expected[i].exc_tc,
                                               expected[i].stack_exc);
    end
    window_open = 1'b1;
  endtask

  // one access at a time, carried out by the master process below
  task automatic axil_access(input bit write, input bit [15:0] address, input bit [31:0] value,
                             output bit [31:0] data, output bit [1:0] response, output bit dropped,
                             input longint start_cycle = -1, input bit window = 1'b0);
    while (axil_lock) @(negedge clk);
    axil_lock = 1'b1;
    request_write = write;
    request_address = address;
    request_value = value;
    request_start = start_cycle;
    request_window = window;
    request_valid = 1'b1;
    wait (request_done);
    data = reply_data;
    response = reply_response;
    dropped = reply_dropped;
    request_valid = 1'b0;
    wait (!request_done);
    axil_lock = 1'b0;
  endtask

  // The response is judged when RVALID or BVALID is first seen, one register cycle after the edge that answered.
  // An access taken by the stop edge is answered OKAY if that edge answered it, and else SLVERR (read data 0) at
  // the next register edge.
  function automatic void judge_response();
    bit [1:0]  response = request_write ? s_axil_bresp : s_axil_rresp;
    bit        cut = access_stop_cycle >= 0 && access_answer_cycle > access_stop_cycle;
    if (cut && access_answer_cycle != access_stop_cycle + 2)
      fail($sformatf("register access to 0x%04x cut by a core reset answered %0d cycles after the stop edge", request_address,
                     access_answer_cycle - access_stop_cycle));
    if (cut && response != 2'b10)
      fail($sformatf("register access to 0x%04x cut by a core reset answered %0d, not SLVERR", request_address, response));
    if (cut && !request_write && s_axil_rdata != 32'd0) fail("read cut by a core reset returned data other than 0");
    if (!cut && response != 2'b00) fail($sformatf("register access to 0x%04x answered %0d, not OKAY", request_address, response));
    axil_cut = cut;
  endfunction

  // the master samples like a flop on the clk edges that are also s_axil_aclk rising edges
  always @(posedge clk) begin
    bit register_edge;
    bit taken;
    bit answered;
    register_edge = s_axil_aclk;

    if (master_state >= 2 && !s_axil_aresetn) begin
      reply_dropped = 1'b1;
      master_state = 4;
    end

    case (master_state)
      0: begin
        if (request_valid && !request_done) begin
          reply_data = '0;
          reply_response = 2'b00;
          reply_dropped = 1'b0;
          axil_cut = 1'b0;
          axil_is_write = request_write;
          master_state = 1;
        end
      end

      2: begin
        if (register_edge) begin
          taken = request_write ? (s_axil_awvalid && s_axil_awready && s_axil_wready) : (s_axil_arvalid && s_axil_arready);
          if (taken) begin
            s_axil_awvalid <= 1'b0;
            s_axil_wvalid <= 1'b0;
            s_axil_arvalid <= 1'b0;
            axil_phase = 2;
            access_taken_cycle = cycle;
            access_stop_cycle = -1;
            access_answer_cycle = -1;
            response_seen = 1'b0;
            if (request_window) open_window();
            master_waited = 0;
            master_state = 3;
          end else if (++master_waited > AXIL_TIMEOUT) begin
            fail($sformatf("register access to 0x%04x never taken", request_address));
          end
        end
      end

      3: begin
        if (register_edge) begin
          if (!response_seen && (request_write ? s_axil_bvalid : s_axil_rvalid)) begin
            response_seen = 1'b1;
            access_answer_cycle = cycle - 2;
            judge_response();
          end
          if (!response_seen && access_stop_cycle >= 0 && cycle - access_stop_cycle >= 4)
            fail($sformatf("register access to 0x%04x taken by the stop edge of a core reset and not answered at the next register edge",
                           request_address));
          answered = 1'b0;
          if (request_write && s_axil_bvalid && s_axil_bready) begin
            reply_response = s_axil_bresp;
            answered = 1'b1;
          end
          if (!request_write && s_axil_rvalid && s_axil_rready) begin
            reply_response = s_axil_rresp;
            reply_data = s_axil_rdata;
            answered = 1'b1;
          end
          if (answered) master_state = 4;
          else if (++master_waited > AXIL_TIMEOUT) fail($sformatf("register access to 0x%04x never answered", request_address));
        end
      end

      default: ;
    endcase

    // a start cycle presents the access on that clk edge, whatever the phase of s_axil_aclk
    if (master_state == 1 && s_axil_aresetn && (request_start >= 0 ? cycle >= request_start : register_edge)) begin
      if (request_write) begin
        s_axil_awaddr <= request_address;
        s_axil_awvalid <= 1'b1;
        s_axil_wdata <= request_value;
        s_axil_wstrb <= 4'hF;
        s_axil_wvalid <= 1'b1;
      end else begin
        s_axil_araddr <= request_address;
        s_axil_arvalid <= 1'b1;
      end
      axil_phase = 1;
      master_waited = 0;
      master_state = 2;
    end

    // an access taken by the stop edge and not answered at it is cut
    if (master_state == 3 && register_edge && !response_seen && register_stop_edge()) access_stop_cycle = cycle;

    if (master_state == 3 && register_edge) begin
      if (request_write) s_axil_bready <= response_ready_held || ($urandom_range(0, 3) != 0);
      else s_axil_rready <= response_ready_held || ($urandom_range(0, 3) != 0);
    end

    if (master_state == 4) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      if (!reply_dropped) accesses_done++;
      axil_phase = 0;
      request_done = 1'b1;
      master_state = 5;
    end else if (master_state == 5 && !request_valid) begin
      request_done = 1'b0;
      master_state = 0;
    end
  end

  // OKAY, or SLVERR with read data 0 when a core reset cut the access
  task automatic checked_access(input bit write, input bit [15:0] address, input bit [31:0] value, output bit [31:0] data,
                                input longint start_cycle = -1, input bit window = 1'b0);
    bit [1:0] response;
    bit       dropped;
    axil_access(write, address, value, data, response, dropped, start_cycle, window);
    if (dropped) fail($sformatf("register access to 0x%04x dropped with no register reset", address));
    if (axil_cut) begin
      if (response != 2'b10) fail($sformatf("access to 0x%04x cut by a core reset answered %0d, not SLVERR", address, response));
      if (!write && data != 32'd0) fail("read cut by a core reset returned data other than 0");
    end else if (response != 2'b00) begin
      fail($sformatf("access to 0x%04x answered %0d, not OKAY", address, response));
    end
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] value, input longint start_cycle = -1);
    bit [31:0] data;
    checked_access(1'b1, address, value, data, start_cycle);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data, input longint start_cycle = -1);
    checked_access(1'b0, address, 32'd0, data, start_cycle);
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] value, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) fail($sformatf("register 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", address, data, value, mask));
  endtask

  task automatic set_control(input bit [31:0] value);
    if (value[0]) input_hold = 1'b0;
    model.set_control(value);
    reg_write(REG_CONTROL, value);
    if (!value[0]) input_hold = 1'b1;
  endtask

  task automatic wait_table_idle();
    bit [31:0] data;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_TABLE_CMD, data);
      if (!data[31]) return;
    end
    fail("TABLE_CMD stays BUSY");
  endtask

  function automatic bit [31:0] table_command(bit tunnel, bit write, int index);
    return {14'd0, write, tunnel, 4'd0, 12'(index)};
  endfunction

  task automatic table_write(input bit tunnel, input int index, input bit [63:0] value, input longint start_cycle = -1);
    reg_write(REG_TABLE_DATA_LO, value[31:0], start_cycle);
    reg_write(REG_TABLE_DATA_HI, value[63:32]);
    reg_write(REG_TABLE_CMD, table_command(tunnel, 1'b1, index));
    wait_table_idle();
    if (tunnel) model.write_tunnel(index, value);
    else model.write_ilm(index, value);
  endtask

  task automatic table_read(input bit tunnel, input int index, output bit [63:0] value, input longint start_cycle = -1);
    bit [31:0] data;
    reg_write(REG_TABLE_CMD, table_command(tunnel, 1'b0, index), start_cycle);
    wait_table_idle();
    reg_read(REG_TABLE_DATA_LO, data);
    value[31:0] = data;
    reg_read(REG_TABLE_DATA_HI, data);
    value[63:32] = data;
  endtask

  task automatic table_check(input bit tunnel, input int index, input longint start_cycle = -1);
    bit [63:0] value;
    bit [63:0] wanted;
    table_read(tunnel, index, value, start_cycle);
    wanted = tunnel ? model.tunnel_table[index] : model.ilm_table[index];
    if (value != wanted) fail($sformatf("%s entry %0d reads back 0x%016x, expected 0x%016x", tunnel ? "tunnel" : "incoming-label", index, value, wanted));
  endtask

  task automatic check_counters();
    bit [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_COUNTERS + 16'(4 * i), data);
      if (data != model.count[i]) fail($sformatf("counter %s reads %0d, model %0d", counter_name(i), data, model.count[i]));
    end
  endtask

  // resets
  // Every reset changes between clock edges. The bench side of a core reset alone follows the edges of the
  // core: the model is cleared after edge 4, by core_cleared below.
  task automatic core_reset_begin(bit now = 1'b0);
    if (!now) @(negedge clk);
    rst_n = 1'b0;
    closing_edge = -1;
  endtask

  // A frame open on the output from edge 3 is closed once, and a TLAST beat held under back-pressure stays, so
  // its frame still leaves whole.
  function automatic void core_cleared();
    expected_frame held_frame = null;
    model.core_reset();
    frames_since_reset = 0;
    input_hold = 1'b1;
    reset_held_last = m_axis_tvalid && !m_axis_tready && m_axis_tlast && !m_axis_tuser[3];
    reset_closed = output_open && !close_due;
    if (reset_closed) begin
      close_due = 1'b1;
      abort_expected = 1'b1;
    end
    held_leaving = reset_held_last;
    if (reset_held_last && expected.size() > 0) held_frame = expected[0];
    expected.delete();
    if (held_frame != null) expected.push_back(held_frame);
  endfunction

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic register_reset_begin();
    @(negedge clk);
    s_axil_aresetn = 1'b0;
  endtask

  // released just before a rising edge of s_axil_aclk, so an access can be presented in the first cycle
  task automatic register_reset_end();
    do @(negedge clk); while (s_axil_aclk);
    s_axil_aresetn = 1'b1;
  endtask

  task automatic full_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    parser_in_reset = 1'b1;
    model.core_reset();
    frames_since_reset = 0;
    input_hold = 1'b1;
    abort_expected = 1'b0;
    output_open = 1'b0;
    close_due = 1'b0;
    aborts_pending = 0;
    expected.delete();
    rx_active = 1'b0;
    tx_queue.delete();
  endtask

  task automatic full_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    parser_in_reset = 1'b0;
  endtask

  // traffic tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drain(int limit = 20000);
    longint start = cycle;
    while (tx_queue.size() > 0 || tx_current != null || expected.size() > 0 || rx_active) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("%0d frames did not leave", expected.size()));
    end
    wait_cycles(30);
  endtask

  task automatic wait_block_idle();
    bit [31:0] data;
    for (int i = 0; i < 50; i++) begin
      reg_read(REG_STATUS, data);
      if (!data[0]) return;
    end
    fail("STATUS.BUSY stays set with no frame left to leave");
  endtask

  task automatic send(tx_frame frame);
    tx_queue.push_back(frame);
  endtask

  always @(posedge clk) begin
    if (feed_workload && tx_queue.size() < 4) begin
      send(workload_frame(feed_flow, feed_length));
      feed_flow = (feed_flow + 1) % 8;
    end
  end

  task automatic load_workload_tables();
    for (int flow = 0; flow < 8; flow++) begin
      for (int position = 0; position < 3; position++) table_write(1'b0, workload_label(flow, position), workload_ilm(flow, position));
      table_write(1'b1, workload_tunnel(flow), workload_tunnel_entry(flow));
    end
  endtask

  task automatic load_functional_tables();
    for (int i = 0; i < 8; i++) begin
      swap_labels.push_back(20'(256 + 9 * i));
      push_labels.push_back(20'(512 + 9 * i));
      pop_labels.push_back(20'(768 + 9 * i));
      php_labels.push_back(20'(1024 + 9 * i));
      table_write(1'b0, 256 + 9 * i, ilm_entry(1'b1, OP_SWAP, 4'(i + 2), 10'd0, 20'($urandom())));
      table_write(1'b0, 512 + 9 * i, ilm_entry(1'b1, OP_PUSH, 4'd0, 10'(i == 7 ? 1023 : 100 + i), 20'($urandom())));
      table_write(1'b0, 768 + 9 * i, ilm_entry(1'b1, OP_POP, 4'd0, 10'd0, 20'd0));
      table_write(1'b0, 1024 + 9 * i, ilm_entry(1'b1, OP_PHP, 4'(3 * i + 1), 10'd0, 20'd0));
      table_write(1'b1, i == 7 ? 1023 : 100 + i, tunnel_entry(1'b1, 4'(15 - 2 * i), 3'(i), 8'($urandom_range(0, 255)), 20'($urandom())));
    end

    // edge labels
    swap_labels.push_back(20'd4095);
    pop_labels.push_back(20'd0);
    table_write(1'b0, 4095, ilm_entry(1'b1, OP_SWAP, 4'd15, 10'd0, 20'hFFFFF));
    table_write(1'b0, 0, ilm_entry(1'b1, OP_POP, 4'd0, 10'd0, 20'd0));
  endtask

  function automatic bit [19:0] pick(bit [19:0] labels[$]);
    return labels[$urandom_range(0, labels.size() - 1)];
  endfunction

  // k-1 pops then the operation at label k, with 'below' more entries under it
  function automatic tx_frame chain_frame(bit [1:0] operation, int k, int below, bit vlan, int length, int checksum = -1);
    tx_frame   frame = new($sformatf("chain op %0d at %0d, %0d below, vlan %0d", operation, k, below, vlan));
    int        depth = k + below;
    bit [19:0] label;
    bit [7:0]  ttl;
    put_ethernet(frame.data, vlan, 16'h8847);
    for (int j = 1; j <= depth; j++) begin
      if (j < k) label = pick(pop_labels);
      else if (j > k) label = 20'($urandom());
      else if (operation == OP_SWAP) label = pick(swap_labels);
      else if (operation == OP_PUSH) label = pick(push_labels);
      else label = pick(php_labels);
      ttl = (j <= k) ? 8'($urandom_range(2, 255)) : 8'($urandom_range(0, 255));
      put_word(frame.data, label_entry(label, 3'($urandom()), j == depth, ttl));
    end
    if (below == 0 || $urandom_range(0, 1) == 1) begin
      put_ipv4(frame.data, 8'($urandom()), 8'($urandom()), checksum >= 0 ? 16'(checksum) : 16'($urandom()));
    end
    pad_to(frame.data, length);
    return frame;
  endfunction

  function automatic tx_frame random_chain_frame(int length);
    bit [1:0] operation = 2'($urandom_range(0, 3));
    int       k = $urandom_range(1, 4);
    int       below;
    if (operation == OP_POP) operation = OP_PHP;
    if (operation == OP_PHP && $urandom_range(0, 1) == 1) below = 0;
    else if (operation == OP_PHP) below = $urandom_range(1, k < 4 ? 6 - k : 2);
    else below = $urandom_range(0, 6 - k);
    return chain_frame(operation, k, below, 1'($urandom()), length);
  endfunction

  function automatic int random_length();
    case ($urandom_range(0, 3))
      0:       return $urandom_range(48, 64);
      1:       return $urandom_range(60, 128);
      default: return $urandom_range(64, 300);
    endcase
  endfunction

  // runs
  task automatic test_workload();
    real frame_cycles;
    int  first;
    int  last;
    load_workload_tables();
    set_control(32'h0000_0001);
    for (int i = 0; i < 640; i++) send(workload_frame(i % 8));
    wait_drain();
    first = 60;
    last = frame_end_cycles.size() - 60;
    if (last - first < 200) fail("workload window shorter than 200 frames");
    frame_cycles = real'(frame_end_cycles[last] - frame_end_cycles[first]) / real'(last - first);
    $display("FIGURE frame_cycles %0.2f", frame_cycles);
    if (frame_cycles > 4.005) fail($sformatf("workload takes %0.2f cycles per frame, more than 4", frame_cycles));
  endtask

  task automatic test_latency();
    load_workload_tables();
    set_control(32'h0000_0001);
    measure_latency = 1'b1;
    for (int i = 0; i < 16; i++) begin
      send(workload_frame(i % 8, i < 8 ? 64 : $urandom_range(64, 200)));
      wait_drain();
    end
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 20) fail($sformatf("latency %0d cycles, more than 20", latency_worst));
  endtask

  task automatic test_idle();
    load_workload_tables();
    set_control(32'h0000_0001);
    wait_cycles(600);
    send(workload_frame(0));
    wait_drain();
    wait_cycles(600);
    send(workload_frame(5, 100));
    wait_drain();

    // a frame held while the input is closed goes in the first cycle s_axis_tready is high
    set_control(32'h0000_0000);
    wait_cycles(300);
    send(workload_frame(3));
    wait_cycles(200);
    set_control(32'h0000_0001);
    wait_drain();
    wait_cycles(400);
    for (int i = 0; i < 3; i++) send(workload_frame(i + 1));
    wait_drain();
  endtask

  task automatic test_load25();
    load_workload_tables();
    set_control(32'h0000_0001);
    frame_gap_min = 12;
    frame_gap_max = 12;
    for (int i = 0; i < 200; i++) send(workload_frame(i % 8));
    wait_drain();
  endtask

  task automatic test_functional();
    int lengths[4] = '{48, 5000, 1200, 300};
    int checksums[8] = '{16'h0000, 16'h0001, 16'hFFFF, 16'hFFFE, 16'h00FF, 16'hFF00, 16'h8000, 16'h7FFF};
    load_functional_tables();
    beat_gap_max = 1;
    frame_gap_max = 2;
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // uniform and pipe batches, switched while idle
    for (int batch = 0; batch < 4; batch++) begin
      set_control({24'd0, 4'(batch + 3), 2'd0, 1'(batch % 2), 1'b1});
      for (int i = 0; i < 70; i++) send(random_chain_frame(random_length()));
      foreach (checksums[i]) begin
        for (int k = 1; k <= 4; k++) send(chain_frame(OP_PHP, k, 0, 1'(i % 2), 64 + 7 * k, checksums[i]));
      end
      for (int depth = 1; depth <= 6; depth++) send(chain_frame(OP_SWAP, depth < 4 ? depth : 4, depth < 4 ? 0 : depth - 4, 1'(depth % 2), 96));
      wait_drain();
      wait_block_idle();
    end

    // frames longer than the FIFO and the shortest forwarded ones
    set_control(32'h0000_0001);
    foreach (lengths[i]) begin
      send(chain_frame(OP_SWAP, 1, 0, 1'b0, lengths[i]));
      send(chain_frame(OP_PUSH, 2, 1, 1'b1, lengths[i]));
    end
    send(chain_frame(OP_PHP, 1, 0, 1'b0, 14 + 4 + 12));
    send(chain_frame(OP_PHP, 4, 1, 1'b1, 18 + 20));
    send(chain_frame(OP_SWAP, 1, 0, 1'b0, 18));
    wait_drain(40000);
  endtask

  // a stack error over several beats, a frame cut before its first label, or one cut inside its second
  function automatic tx_frame dropped_frame(int kind, bit vlan);
    tx_frame frame = new("dropped");
    int      header = vlan ? 18 : 14;
    put_ethernet(frame.data, vlan, 16'h8847);
    put_word(frame.data, label_entry(20'd2002, 3'd1, kind % 3 == 0, 8'd40));
    put_word(frame.data, label_entry(20'd2005, 3'd1, 1'b1, 8'd40));
    case (kind % 3)
      0:       pad_to(frame.data, $urandom_range(40, 120));
      1:       cut_to(frame.data, $urandom_range(1, header + 3));
      default: cut_to(frame.data, header + $urandom_range(4, 7));
    endcase
    return frame;
  endfunction

  localparam int COUNT_STACK_ERROR = COUNT_OUTCOME + int'(OUTCOME_STACK_ERROR);
  localparam bit [15:0] REG_STACK_ERROR = REG_COUNTERS + 16'(4 * COUNT_STACK_ERROR);

  // A stack error offered on a fixed phase of s_axil_aclk, with a CONTROL write presented 'offset' cycles after it.
  // The register clock allows a write only on every other cycle, so an odd offset delays the frame by one cycle instead.
  task automatic decision_write(input int offset, input bit [31:0] value, output bit took_new);
    tx_frame frame = pop_chain_frame(20'd2002, 64);
    int      received = frames_received;
    longint  start;
    frame.gaps = '{offset % 2, 0, 0, 0};
    window_control = 1'b1;
    window_value = {32'd0, value};
    window_open = 1'b1;
    do @(negedge clk); while (!s_axil_aclk);
    start = cycle + offset + offset % 2;
    send(frame);
    reg_write(REG_CONTROL, value, start);
    model.set_control(value);
    window_open = 1'b0;
    window_control = 1'b0;
    wait_block_idle();
    if (frames_received != received) begin
      took_new = rx_dest == value[7:4];
    end else begin
      took_new = !value[2];
      if (expected.size() > 1) fail("bench: frames left over before the decision sweep");
      expected.delete();
    end
  endtask

  task automatic test_errors();
    tx_frame   frame;
    int        header;
    bit [31:0] counted;
    bit [31:0] settings[2];
    bit        took_new;
    int        late[2];
    int        last_new[2];
    table_write(1'b0, 2000, ilm_entry(1'b0, OP_SWAP, 4'd1, 10'd0, 20'd7));
    table_write(1'b0, 2001, ilm_entry(1'b1, OP_PUSH, 4'd0, 10'd900, 20'd8));
    table_write(1'b1, 900, tunnel_entry(1'b0, 4'd2, 3'd3, 8'd4, 20'd9));
    table_write(1'b0, 2002, ilm_entry(1'b1, OP_POP, 4'd0, 10'd0, 20'd0));
    table_write(1'b0, 2005, ilm_entry(1'b1, OP_SWAP, 4'd6, 10'd0, 20'hABCDE));
    table_write(1'b0, 2006, ilm_entry(1'b1, OP_PHP, 4'd7, 10'd0, 20'd0));
    pop_labels.push_back(20'd2002);
    swap_labels.push_back(20'd2005);
    php_labels.push_back(20'd2006);
    set_control(32'h0000_00B1);
    frame_gap_max = 3;
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // the second pass also sets STACK_EXC and an exception class, so its stack errors leave and its short frames do not
    for (int pipe = 0; pipe < 2; pipe++) begin
      set_control(control_value(3'(5 * pipe), 4'hB - 4'(pipe), 1'(pipe), 1'b1, 1'(pipe)));
      reg_expect(REG_CONTROL, model.control_word());
      for (int vlan = 0; vlan < 2; vlan++) begin
        header = vlan ? 18 : 14;

        // miss: invalid entry at label 1 and after a pop, invalid tunnel entry
        frame = new("miss at label 1");
        put_ethernet(frame.data, 1'(vlan), 16'h8847);
        put_word(frame.data, label_entry(20'd2000, 3'd1, 1'b1, 8'd9));
        pad_to(frame.data, 70);
        send(frame);
        frame = new("miss at label 2");
        put_ethernet(frame.data, 1'(vlan), 16'h8847);
        put_word(frame.data, label_entry(20'd2002, 3'd1, 1'b0, 8'd9));
        put_word(frame.data, label_entry(20'd2000, 3'd2, 1'b1, 8'd9));
        pad_to(frame.data, 90);
        send(frame);
        frame = new("invalid tunnel entry");
        put_ethernet(frame.data, 1'(vlan), 16'h8847);
        put_word(frame.data, label_entry(20'd2001, 3'd4, 1'b1, 8'd30));
        pad_to(frame.data, 64);
        send(frame);

        // TTL expiry at label 1, and at label 2 where the pipe model reads it
        for (int ttl = 0; ttl < 2; ttl++) begin
          frame = new($sformatf("TTL %0d at label 1", ttl));
          put_ethernet(frame.data, 1'(vlan), 16'h8847);
          put_word(frame.data, label_entry(20'd2005, 3'd1, 1'b1, 8'(ttl)));
          pad_to(frame.data, 64);
          send(frame);
          frame = new($sformatf("TTL %0d at label 2", ttl));
          put_ethernet(frame.data, 1'(vlan), 16'h8847);
          put_word(frame.data, label_entry(20'd2002, 3'd1, 1'b0, 8'd40));
          put_word(frame.data, label_entry(20'd2005, 3'd1, 1'b1, 8'(ttl)));
          pad_to(frame.data, 64);
          send(frame);
        end

        // labels of 4,096 and above
        for (int i = 0; i < 3; i++) begin
          frame = new("label range");
          put_ethernet(frame.data, 1'(vlan), 16'h8847);
          if (i == 2) put_word(frame.data, label_entry(20'd2002, 3'd0, 1'b0, 8'd40));
          put_word(frame.data, label_entry(i == 1 ? 20'hFFFFF : 20'd4096, 3'd2, 1'b1, 8'd40));
          pad_to(frame.data, 64);
          send(frame);
        end

        // non-MPLS: IPv4, IPv6, ARP, MPLS multicast, and a second tag
        frame = new("IPv4");
        put_ethernet(frame.data, 1'(vlan), 16'h0800);
        put_ipv4(frame.data, 8'd64, 8'd6, 16'h1234);
        pad_to(frame.data, 60);
        send(frame);
        frame = new("IPv6");
        put_ethernet(frame.data, 1'(vlan), 16'h86DD);
        put_ipv6_start(frame.data);
        pad_to(frame.data, 78);
        send(frame);
        frame = new("ARP");
        put_ethernet(frame.data, 1'(vlan), 16'h0806);
        pad_to(frame.data, 42);
        send(frame);
        frame = new("MPLS multicast");
        put_ethernet(frame.data, 1'(vlan), 16'h8848);
        put_word(frame.data, label_entry(20'd2005, 3'd1, 1'b1, 8'd40));
        pad_to(frame.data, 64);
        send(frame);
        frame = new("double tag");
        put_ethernet(frame.data, 1'b1, 16'h8100);
        put_half(frame.data, 16'h0123);
        put_half(frame.data, 16'h8847);
        put_word(frame.data, label_entry(20'd2005, 3'd1, 1'b1, 8'd40));
        pad_to(frame.data, 64);
        send(frame);
        frame = new("non-MPLS shortest");
        put_ethernet(frame.data, 1'(vlan), 16'h0806);
        send(frame);

        // not IPv4 under a penultimate-hop pop of the bottom label
        for (int version = 0; version < 2; version++) begin
          frame = new("not IPv4");
          put_ethernet(frame.data, 1'(vlan), 16'h8847);
          put_word(frame.data, label_entry(20'd2002, 3'd1, 1'b0, 8'd40));
          put_word(frame.data, label_entry(20'd2006, 3'd1, 1'b1, 8'd40));
          if (version == 0) put_ipv6_start(frame.data);
          else put_word(frame.data, 32'h5500_0000);
          pad_to(frame.data, 80);
          send(frame);
        end

        // stack errors: pop on the bottom label, pop on label 4
        frame = new("pop on the bottom label");
        put_ethernet(frame.data, 1'(vlan), 16'h8847);
        put_word(frame.data, label_entry(20'd2002, 3'd1, 1'b0, 8'd40));
        put_word(frame.data, label_entry(20'd2002, 3'd1, 1'b1, 8'd40));
        pad_to(frame.data, 64);
        send(frame);
        frame = new("pop on label 4");
        put_ethernet(frame.data, 1'(vlan), 16'h8847);
        for (int j = 1; j <= 5; j++) put_word(frame.data, label_entry(j < 5 ? 20'd2002 : 20'd2005, 3'd1, j == 5, 8'd40));
        pad_to(frame.data, 80);
        send(frame);

        // short frames
        for (int length = 1; length < header; length++) begin
          frame = new($sformatf("short, %0d bytes", length));
          put_ethernet(frame.data, 1'(vlan), 16'h8847);
          cut_to(frame.data, length);
          send(frame);
        end
        for (int length = header; length < header + 4; length++) begin
          frame = new($sformatf("label 1 cut, %0d bytes", length));
          put_ethernet(frame.data, 1'(vlan), 16'h8847);
          put_word(frame.data, label_entry(20'd2005, 3'd1, 1'b1, 8'd40));
          cut_to(frame.data, length);
          send(frame);
        end
        for (int length = header + 4; length < header + 8; length++) begin
          frame = new($sformatf("label 2 cut, %0d bytes", length));
          put_ethernet(frame.data, 1'(vlan), 16'h8847);
          put_word(frame.data, label_entry(20'd2002, 3'd1, 1'b0, 8'd40));
          put_word(frame.data, label_entry(20'd2005, 3'd1, 1'b1, 8'd40));
          cut_to(frame.data, length);
          send(frame);
        end
        for (int length = header + 8; length < header + 8 + 12; length++) begin
          frame = new($sformatf("IPv4 header cut, %0d bytes", length));
          put_ethernet(frame.data, 1'(vlan), 16'h8847);
          put_word(frame.data, label_entry(20'd2002, 3'd1, 1'b0, 8'd40));
          put_word(frame.data, label_entry(20'd2006, 3'd1, 1'b1, 8'd40));
          put_ipv4(frame.data, 8'd20, 8'd17, 16'hBEEF);
          cut_to(frame.data, length);
          send(frame);
        end

        // a good frame after the errors keeps the order checked
        send(chain_frame(OP_SWAP, 1, 0, 1'(vlan), 64));
      end
      wait_drain();
      check_counters();
    end
    for (int length = 14; length < 18; length++) begin
      frame = new($sformatf("tag cut, %0d bytes", length));
      put_ethernet(frame.data, 1'b1, 16'h8847);
      cut_to(frame.data, length);
      send(frame);
    end
    wait_drain();

    // dropped frames with no gap before frames that shift their data, behind a stalled or a slow output
    table_write(1'b0, 2003, ilm_entry(1'b1, OP_PUSH, 4'd0, 10'd901, 20'h2468A));
    table_write(1'b1, 901, tunnel_entry(1'b1, 4'd9, 3'd5, 8'd77, 20'h13579));
    push_labels.push_back(20'd2003);
    beat_gap_max = 0;
    frame_gap_max = 0;
    for (int round = 0; round < 6; round++) begin
      set_control(control_value(3'(round), 4'hB, 1'(round % 2), 1'b1, round % 3 == 2));
      ready_mode = round < 2 ? READY_STALL : READY_RANDOM;
      ready_percent = 10 * round;
      for (int i = 0; i < 9; i++) begin
        case ((i + round) % 3)
          0:       send(chain_frame(OP_PUSH, 1, $urandom_range(0, 2), 1'($urandom()), $urandom_range(20, 90)));
          1:       send(chain_frame(OP_PHP, $urandom_range(1, 3), 1, 1'($urandom()), $urandom_range(40, 90)));
          default: send(chain_frame(OP_PUSH, 2, 1, 1'($urandom()), $urandom_range(30, 90)));
        endcase
        send(dropped_frame(i + round, 1'($urandom())));
      end
      wait_cycles(150);
      ready_mode = READY_ALWAYS;
      wait_drain();
    end

    // STACK_EXC written while a stack error waits for its second beat: the frame takes the new value, and
    // STACK_ERROR, read after the write, shows that it was still undecided
    for (int turn = 0; turn < 2; turn++) begin
      set_control(control_value(3'd3, 4'd5, 1'b0, 1'b1, 1'(turn)));
      frame = pop_chain_frame(20'd2002, 96);
      frame.gaps = '{0, 120};
      send(frame);
      for (int i = 0; i < 100 && !(tx_current == frame && tx_beat == 1); i++) @(posedge clk);
      if (!(tx_current == frame && tx_beat == 1)) fail("bench: held frame not taken");
      set_control(control_value(3'd6, 4'd12, 1'b0, 1'b1, 1'(!turn)));
      reg_read(REG_STACK_ERROR, counted);
      if (counted != model.count[COUNT_STACK_ERROR] - 1) fail("stack error counted before its second beat arrived");
      if (!(tx_current == frame && tx_beat == 1)) fail("bench: held frame went on before the CONTROL write was answered");
      decide_again(frame);
      wait_drain();
      wait_block_idle();
    end

    // A stack error counted before the write was decided with the old value. With STACK_EXC set the stalled
    // output still holds it at the write.
    for (int turn = 0; turn < 2; turn++) begin
      set_control(control_value(3'd1, 4'd9, 1'b0, 1'b1, 1'(!turn)));
      ready_mode = READY_STALL;
      wait_cycles(2);
      send(pop_chain_frame(20'd2002, 200));
      wait_first_beat();
      counted = '0;
      for (int i = 0; i < 50 && counted != model.count[COUNT_STACK_ERROR]; i++) reg_read(REG_STACK_ERROR, counted);
      if (counted != model.count[COUNT_STACK_ERROR]) fail("stack error never counted");
      if (expected.size() != int'(model.stack_exc) || rx_active) fail("bench: counted frame left before the CONTROL write");
      set_control(control_value(3'd4, 4'd14, 1'b0, 1'b1, 1'(turn)));
      ready_mode = READY_ALWAYS;
      wait_drain();
    end

    // A write decides a frame whole when it lands by the decision cycle, and not at all after it. Along a sweep of
    // write times the outcome therefore changes once, and a frame never leaves with the other setting's port.
    // Each write swaps the two settings, so the sweep takes both directions in turn.
    settings[0] = control_value(3'd2, 4'd6, 1'b0, 1'b1, 1'b0);
    settings[1] = control_value(3'd7, 4'd13, 1'b0, 1'b1, 1'b1);
    set_control(settings[0]);
    late = '{0, 0};
    last_new = '{0, 0};
    for (int offset = 1; offset < 60 && (late[0] < 4 || late[1] < 4); offset++) begin
      for (int turn = 0; turn < 2; turn++) begin
        decision_write(offset, settings[1 - turn], took_new);
        if (took_new && late[turn] > 0)
          fail($sformatf("CONTROL write %0d cycles after a stack error decides it, an earlier one did not", offset));
        if (took_new) last_new[turn] = offset;
        else late[turn]++;
      end
    end
    for (int turn = 0; turn < 2; turn++) begin
      if (last_new[turn] == 0) fail("bench: the first CONTROL write of the sweep lands after the decision");
      if (late[turn] < 4) fail("bench: no CONTROL write of the sweep lands after the decision");
      $display("STACK_EXC %0d to %0d: writes presented up to %0d cycles after the stack error decide it", turn, 1 - turn, last_new[turn]);
    end
  endtask

  task automatic test_backpressure();
    load_workload_tables();
    set_control(32'h0000_0001);
    ready_mode = READY_DROPS;
    for (int i = 0; i < 500; i++) send(workload_frame(i % 8));
    wait_drain();

    // long stalls with the input still pushing
    for (int i = 0; i < 160; i++) send(workload_frame(i % 8, i % 10 == 0 ? 400 : 64));
    for (int stall = 0; stall < 6; stall++) begin
      ready_mode = READY_STALL;
      wait_cycles($urandom_range(60, 300));
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      wait_cycles($urandom_range(20, 80));
    end
    ready_mode = READY_ALWAYS;
    wait_drain();
  endtask

  task automatic table_accesses(int base_step);
    for (int step = 0; step < 8; step++) begin
      longint start = cycle + 40 + (step + base_step) % 16;
      int     flow = step % 8;
      case (step % 3)
        0: table_check(1'b0, workload_label(flow, 2), start);
        1: table_write(1'b1, workload_tunnel(flow), model.tunnel_table[workload_tunnel(flow)], start);
        default: table_check(1'b1, workload_tunnel(flow), start);
      endcase
      table_check(1'b0, workload_label(flow, (step + 1) % 3));
    end
  endtask

  task automatic change_entry(bit tunnel, int index, bit [63:0] value);
    bit [31:0] data;
    reg_write(REG_TABLE_DATA_LO, value[31:0]);
    reg_write(REG_TABLE_DATA_HI, value[63:32]);
    window_tunnel = tunnel;
    window_index = index;
    window_value = value;
    checked_access(1'b1, REG_TABLE_CMD, table_command(tunnel, 1'b1, index), data, -1, 1'b1);
    if (tunnel) model.write_tunnel(index, value);
    else model.write_ilm(index, value);
    window_open = 1'b0;
    wait_table_idle();
  endtask

  // frames in flight may take the old or the new configuration, later ones the new
  task automatic change_control(bit [31:0] value);
    bit [31:0] data;
    window_control = 1'b1;
    window_value = {32'd0, value};
    checked_access(1'b1, REG_CONTROL, value, data, -1, 1'b1);
    model.set_control(value);
    window_open = 1'b0;
    window_control = 1'b0;
  endtask

  task automatic test_tables();
    bit [63:0] entry;
    load_workload_tables();
    set_control(32'h0000_0001);

    // full load
    feed_workload = 1'b1;
    wait_cycles(100);
    for (int pass = 0; pass < 2; pass++) table_accesses(8 * pass);

    // an entry in use changes: frames in flight may see either, later ones the new entry
    entry = workload_ilm(3, 2);
    entry[19:0] = 20'hCAFE0;
    change_entry(1'b0, workload_label(3, 2), entry);
    wait_cycles(200);
    entry = workload_tunnel_entry(5);
    entry[19:0] = 20'h7EA05;
    entry[51:48] = 4'd12;
    change_entry(1'b1, workload_tunnel(5), entry);
    wait_cycles(200);

    // 25% load
    feed_workload = 1'b0;
    wait_drain();
    frame_gap_min = 12;
    frame_gap_max = 12;
    feed_workload = 1'b1;
    wait_cycles(100);
    for (int pass = 0; pass < 2; pass++) table_accesses(8 * pass + 1);
    feed_workload = 1'b0;
    wait_drain();
  endtask

  task automatic count_accesses_to(int parity);
    bit [31:0] data;
    if (accesses_done % 2 != parity) reg_read(REG_ID, data);
  endtask

  task automatic wait_mid_frames();
    for (int i = 0; i < 5000; i++) begin
      @(posedge clk);
      if (driver_mid_frame && tx_beats - tx_beat > 3 && rx_active && expected.size() > 0) begin
        if ((expected[0].result.data.size() + 15) / 16 - rx_beats > 4) return;
      end
    end
    fail("no moment with both streams in mid-frame");
  endtask

  task automatic after_core_reset();
    bit [31:0] data;

    // an access presented in the first cycle after the release completes
    reg_expect(REG_ID, ID_VALUE);
    for (int i = 0; i < 200 && abort_expected; i++) @(posedge clk);
    if (abort_expected) fail("output frame cut by the core reset was not closed");
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_TABLE_CMD, 32'd0);
    reg_expect(REG_STATUS, 32'd0, 32'h0000_003E);
    check_counters();
    table_check(1'b0, workload_label(1, 0));
    table_check(1'b0, workload_label(6, 2));
    table_check(1'b1, workload_tunnel(4));

    // FWD_EN 0 holds the input
    wait_cycles(100);
    set_control(32'h0000_0055);
  endtask

  // label 1 popped, then label 2 swapped or popped at the penultimate hop
  function automatic tx_frame pop_chain_frame(bit [19:0] second_label, int length);
    tx_frame frame = new($sformatf("pop, then label %0d", second_label));
    put_ethernet(frame.data, 1'b0, 16'h8847);
    put_word(frame.data, label_entry(20'd2002, 3'($urandom()), 1'b0, 8'($urandom_range(2, 255))));
    put_word(frame.data, label_entry(second_label, 3'($urandom()), 1'b1, 8'($urandom_range(2, 255))));
    put_ipv4(frame.data, 8'($urandom()), 8'($urandom()), 16'($urandom()));
    pad_to(frame.data, length);
    return frame;
  endfunction

  // returns at the falling edge after the first beat of the next frame transfers
  task automatic wait_first_beat();
    int taken = frames_accepted;
    for (int i = 0; i < 5000 && frames_accepted == taken; i++) @(negedge clk);
    if (frames_accepted == taken) fail("bench: no frame taken");
  endtask

  task automatic wait_first_output_beat();
    for (int i = 0; i < 5000 && !rx_active; i++) @(negedge clk);
    if (!rx_active) fail("bench: no frame leaves");
  endtask

  // frames that shift their data by whole labels, checked after a core reset
  task automatic send_after_reset(int frames);
    for (int i = 0; i < frames; i++) begin
      case (i % 4)
        0:       send(workload_frame(i % 8, 64 + 37 * i));
        1:       send(pop_chain_frame(20'd2006, 48 + 16 * i));
        2:       send(pop_chain_frame(20'd2005, 40 + 9 * i));
        default: send(workload_frame(i % 8));
      endcase
    end
  endtask

  // edges of a core reset alone
  localparam int SWEEP_READY  = 0;
  localparam int SWEEP_RANDOM = 1;
  localparam int SWEEP_SKID   = 2;
  localparam int SWEEP_HELD   = 3;

  function automatic string sweep_name(int variant);
    case (variant)
      SWEEP_READY:  return "m_axis_tready high";
      SWEEP_RANDOM: return "random back-pressure";
      SWEEP_SKID:   return "output stalled, skid buffer full";
      default:      return "TLAST beat held, skid buffer full";
    endcase
  endfunction

  // a clk edge, given by the cycle count at it, from the last fall or rise of rst_n
  function automatic string edge_text(longint edge_cycle);
    if (rise_cycle > fall_cycle && edge_cycle >= rise_cycle) return $sformatf("release edge %0d", edge_cycle - rise_cycle + 1);
    return $sformatf("reset edge %0d", edge_cycle - fall_cycle + 1);
  endfunction

  // m_axis_tready high from the next clk edge, called between edges
  task automatic resume_output();
    m_axis_tready = 1'b1;
    ready_mode = READY_ALWAYS;
  endtask

  // the output holds a beat, a TLAST beat if 'last', with m_axis_tready low from the next edge
  task automatic stall_output(bit last);
    for (int i = 0; i < 5000; i++) begin
      @(negedge clk);
      if (m_axis_tvalid && !m_axis_tuser[3] && (last ? m_axis_tlast : rx_active && rx_beats == 2 && !m_axis_tlast)) break;
    end
    if (!m_axis_tvalid || m_axis_tuser[3] || m_axis_tlast != last) fail("bench: no output beat to stall on");
    m_axis_tready = 1'b0;
    ready_mode = READY_STALL;
  endtask

  // One core reset alone around a register access. The access is presented at register edge P, and rst_n falls a
  // quarter of a clk period after edge P+offset, or three quarters with 'late', and rises after edge 8 of the reset.
  // A stalled output is released 'resume' clk edges after P, or never with -1.
  task automatic reset_around_access(input bit write, input bit [15:0] address, input bit [31:0] value, input int offset, input bit late,
                                     input int resume, output longint present_cycle);
    bit [31:0] data;
    longint    start;
    do @(negedge clk); while (!s_axil_aclk);
    start = cycle;
    present_cycle = start + 5;
    fork
      begin
        checked_access(write, address, value, data, present_cycle);
        if (!write && address == REG_ID && !axil_cut && data != ID_VALUE) fail($sformatf("read of ID across a core reset returned 0x%08x", data));
      end
      begin
        repeat (6 + offset) @(posedge clk);
        #(period_ns * (late ? 0.75ns : 0.25ns));
        core_reset_begin(1'b1);
        repeat (8) @(posedge clk);
        core_reset_end();
      end
      if (resume >= 0) begin
        while (cycle < present_cycle + resume) @(negedge clk);
        resume_output();
      end
    join
  endtask

  // the access of reset_around_access, in words, before the next reset moves the marks
  function automatic string access_text(bit write);
    string text = $sformatf("%s taken at %s, answered %s at %s", write ? "write" : "read", edge_text(access_taken_cycle),
                            axil_cut ? "SLVERR" : "OKAY", edge_text(access_answer_cycle));
    if (axil_cut) text = {text, $sformatf(", stop edge reset edge %0d", access_stop_cycle - fall_cycle + 1)};
    return text;
  endfunction

  function automatic string fall_text(int offset, bit late);
    return $sformatf("%s cycle after edge P%s%0d", late ? "3/4" : "1/4", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic string output_text();
    if (reset_closed) return $sformatf("closing beat loaded at %s", edge_text(closing_edge + fall_cycle - 1));
    if (reset_held_last) return $sformatf("TLAST beat held whole, taken at %s, %s in FRAMES_OUT", edge_text(held_left_cycle),
                                          held_counted ? "counted" : "not counted");
    return "no frame open";
  endfunction

  // Accesses presented around the fall: offered after the stop edge, offered before it and taken at it, and taken at
  // the register edge after the one that raised the ready while rst_n falls in the first or the second clk period.
  task automatic accesses_across_core_reset(output int outcomes[4]);
    longint present_cycle;
    outcomes = '{0, 0, 0, 0};
    feed_workload = 1'b0;
    wait_drain();
    response_ready_held = 1'b1;
    for (int offset = -4; offset <= 3; offset++) begin
      for (int point = 0; point < 4; point++) begin
        bit write = point / 2;
        bit late = point % 2;
        reset_around_access(write, write ? REG_TABLE_DATA_LO : REG_ID, 32'h5A5A_0000, offset, late, -1, present_cycle);
        $display("access reset, aclk phase %0d, fall %s: %s", aclk_phase, fall_text(offset, late), access_text(write));
        if (access_taken_cycle >= rise_cycle) outcomes[0]++;
        else if (axil_cut) outcomes[1]++;
        else outcomes[2]++;

        if (offset <= -3 && access_taken_cycle < rise_cycle) fail("access offered after the stop edge taken before the release");
        if (offset >= 0 && access_taken_cycle != present_cycle + 4)
          fail($sformatf("access presented at register edge P taken at %s, not at P+4 as without the reset", edge_text(access_taken_cycle)));
        if (offset >= 0 && offset <= 1 && !axil_cut) fail("access taken at the stop edge of a core reset not answered SLVERR");
        if (offset >= 2 && axil_cut)
          fail($sformatf("%s taken before the stop edge of a core reset not carried out and answered OKAY", write ? "write" : "read"));
        if (offset >= 2) outcomes[3]++;
        after_core_reset();
      end
    end
    response_ready_held = 1'b0;
  endtask

  // Falls over six successive clk edges in both halves of the clk period, with an output frame open or its TLAST
  // beat held, and an access around the fall.
  task automatic reset_sweep(input int variant, inout int outcomes[4]);
    longint present_cycle;
    bit     write;
    string  text;
    ready_mode = READY_ALWAYS;
    feed_length = variant == SWEEP_HELD ? 64 : 400;
    feed_workload = 1'b1;
    for (int point = 0; point < 12; point++) begin
      int offset = point / 2 - 2;
      bit late = point % 2;
      write = (point / 2 + variant) % 2;
      case (variant)
        SWEEP_READY: begin
          for (int i = 0; i < 5000 && !(rx_active && rx_beats == 2); i++) @(negedge clk);
        end
        SWEEP_RANDOM: begin
          ready_mode = READY_RANDOM;
          ready_percent = 50;
          for (int i = 0; i < 5000 && !(rx_active && rx_beats == 2); i++) @(negedge clk);
        end
        default: begin
          stall_output(variant == SWEEP_HELD);
          wait_cycles(8);
        end
      endcase
      reset_around_access(write, write ? REG_TABLE_DATA_LO : REG_ID, 32'hA5A5_0000, offset, late,
                          variant == SWEEP_HELD ? 14 : variant == SWEEP_SKID ? 13 : -1, present_cycle);
      text = access_text(write);
      if (variant == SWEEP_HELD ? !reset_held_last : !reset_closed) fail("bench: no output frame in the state the sweep needs at the core reset");
      if (access_taken_cycle >= rise_cycle) outcomes[0]++;
      else if (axil_cut) outcomes[1]++;
      else outcomes[2]++;
      after_core_reset();
      $display("reset sweep, aclk phase %0d, %s, fall %s: %s, %s", aclk_phase, sweep_name(variant), fall_text(offset, late),
               output_text(), text);
    end
    ready_mode = READY_ALWAYS;
    feed_workload = 1'b0;
    wait_drain();
  endtask

  // a TLAST beat held through a core reset and taken at edge 'taken' of the release
  task automatic held_frame_counted(int taken);
    bit [31:0] data;
    ready_mode = READY_ALWAYS;
    feed_length = 64;
    feed_workload = 1'b1;
    stall_output(1'b1);
    feed_workload = 1'b0;
    wait_cycles(8);
    core_reset_begin();
    repeat (8) @(posedge clk);
    core_reset_end();
    repeat (taken - 1) @(negedge clk);
    resume_output();
    wait_cycles(2);
    reg_read(REG_COUNTERS + 16'(4 * COUNT_FRAMES_OUT), data);
    $display("TLAST beat held through a core reset, taken at release edge %0d: FRAMES_OUT %0d", taken, data);
    if (data != model.count[COUNT_FRAMES_OUT])
      fail($sformatf("FRAMES_OUT reads %0d after a held frame left at release edge %0d, model %0d", data, taken, model.count[COUNT_FRAMES_OUT]));
    after_core_reset();
    wait_drain();
  endtask

  // a frame closed by a core reset, with rst_n falling again between edges 'again' and 'again' + 1 of the release
  task automatic abort_across_second_reset(int again);
    bit [31:0] data;
    ready_mode = READY_ALWAYS;
    feed_length = 300;
    feed_workload = 1'b1;
    for (int i = 0; i < 5000 && !(rx_active && rx_beats == 2); i++) @(negedge clk);
    core_reset_begin();
    repeat (8) @(posedge clk);
    core_reset_end();
    repeat (again) @(posedge clk);
    core_reset_begin();
    repeat (8) @(posedge clk);
    core_reset_end();
    reg_read(REG_COUNTERS + 16'(4 * COUNT_ABORTED), data);
    $display("frame closed by a core reset, rst_n low again after release edge %0d: ABORTED %0d", again, data);
    if (data != model.count[COUNT_ABORTED]) fail($sformatf("ABORTED reads %0d, model %0d", data, model.count[COUNT_ABORTED]));
    after_core_reset();
    feed_workload = 1'b0;
    wait_drain();
  endtask

  // A table write started around a core reset under full load, so that it can be busy when the core is cleared,
  // writes its entry whole or is dropped.
  task automatic table_command_across_core_reset();
    longint    present_cycle;
    bit [63:0] entry;
    bit [63:0] wanted;
    bit [63:0] kept;
    int        index;
    bit        tunnel;
    bit        cut;
    table_write(1'b0, 3001, ilm_entry(1'b1, OP_SWAP, 4'd3, 10'd0, 20'h30001));
    table_write(1'b1, 1001, tunnel_entry(1'b1, 4'd5, 3'd2, 8'd9, 20'h10001));
    ready_mode = READY_ALWAYS;
    feed_length = 64;
    feed_workload = 1'b1;
    for (int point = 0; point < 8; point++) begin
      tunnel = (point / 2) % 2;
      index = tunnel ? 1001 : 3001;
      kept = tunnel ? model.tunnel_table[index] : model.ilm_table[index];
      wanted = tunnel ? tunnel_entry(1'b1, 4'(point), 3'(point), 8'(point + 40), 20'(32'hA0000 + point))
                      : ilm_entry(1'b1, OP_SWAP, 4'(point), 10'd0, 20'(32'hB0000 + point));
      reg_write(REG_TABLE_DATA_LO, wanted[31:0]);
      reg_write(REG_TABLE_DATA_HI, wanted[63:32]);
      reset_around_access(1'b1, REG_TABLE_CMD, table_command(tunnel, 1'b1, index), point, point % 2, -1, present_cycle);
      cut = axil_cut;
      after_core_reset();
      table_read(tunnel, index, entry);
      $display("table write across a core reset, aclk phase %0d, fall %s: TABLE_CMD write %s, %s entry %s", aclk_phase,
               fall_text(point, point % 2), cut ? "SLVERR" : "OKAY", tunnel ? "tunnel" : "incoming-label",
               entry == wanted ? "written" : entry == kept ? "kept" : "damaged");
      if (entry != wanted && entry != kept)
        fail($sformatf("%s entry %0d written across a core reset reads 0x%016x, neither 0x%016x nor 0x%016x", tunnel ? "tunnel" : "incoming-label",
                       index, entry, kept, wanted));
      if (tunnel) model.write_tunnel(index, entry);
      else model.write_ilm(index, entry);
    end
    feed_workload = 1'b0;
    wait_drain();
  endtask

  task automatic reset_edge_cases();
    int outcomes[4];
    accesses_across_core_reset(outcomes);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[3] == 0) fail("bench: the accesses around a core reset miss a case");
    outcomes = '{0, 0, 0, 0};
    early_input_beats = 0;
    early_output_beats = 0;
    for (int variant = SWEEP_READY; variant <= SWEEP_HELD; variant++) reset_sweep(variant, outcomes);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0) fail("bench: the reset sweep misses an access outcome");

    // both streams go on as usual up to edge 3
    $display("reset sweep, aclk phase %0d: %0d input beats taken and %0d output beats loaded at edges 1 to 3 of the core resets",
             aclk_phase, early_input_beats, early_output_beats);
    if (early_input_beats == 0) fail("no input beat taken at edges 1 to 3 of any core reset of the sweep");
    if (early_output_beats == 0) fail("no output beat loaded at edges 1 to 3 of any core reset of the sweep");
    for (int taken = 3; taken <= 6; taken++) held_frame_counted(taken);
    for (int again = 1; again <= 2; again++) abort_across_second_reset(again);
    table_command_across_core_reset();
  endtask

  // Both resets are held while s_axil_aclk skips one toggle, so that it rises on the other clk edges afterwards.
  task automatic shift_register_clock();
    full_reset_begin();
    wait_cycles(3);
    aclk_skip = 1'b1;
    wait_cycles(6);
    full_reset_end();
    aclk_phase = 1 - aclk_phase;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 32'd0);
    check_counters();
    set_control(32'h0000_0055);
  endtask

  // register interface resets alone
  bit            input_closed = 1'b0;
  bit [31:0]     stream_value = '0;
  int            stream_writes = 0;

  always @(posedge clk) begin
    if (checks_on && input_closed && s_axis_tready) fail("s_axis_tready high after a core reset that cut no frame, with FWD_EN 0");
  end

  // The register pins are driven here between clk edges, while the master's lock is held.
  task automatic pins_take();
    while (axil_lock) @(negedge clk);
    axil_lock = 1'b1;
  endtask

  task automatic pins_withdraw();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  task automatic pins_give();
    pins_withdraw();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    axil_lock = 1'b0;
  endtask

  task automatic pins_offer(bit write, bit [15:0] address, bit [31:0] value);
    if (write) begin
      s_axil_awaddr = address;
      s_axil_wdata = value;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end else begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
    end
  endtask

  // returns between the next rising edge of s_axil_aclk and the clk edge after it
  task automatic next_register_edge();
    longint seen = register_edges;
    do @(negedge clk); while (register_edges == seen);
  endtask

  task automatic pins_transfer(input bit write, input string what, output longint transfer_edge);
    int waited = 0;
    do begin
      next_register_edge();
      if (++waited > AXIL_TIMEOUT) fail($sformatf("%s never transferred", what));
    end while (!(write ? edge_write_transfer : edge_read_transfer));
    transfer_edge = register_edges;
    pins_withdraw();
  endtask

  task automatic pins_response(input bit write, input string what, output bit [31:0] data);
    int waited = 0;
    if (write) s_axil_bready = 1'b1;
    else s_axil_rready = 1'b1;
    do begin
      next_register_edge();
      if (++waited > AXIL_TIMEOUT) fail($sformatf("%s never answered", what));
    end while (!(write ? edge_bvalid && edge_bready : edge_rvalid && edge_rready));
    if ((write ? edge_bresp : edge_rresp) != 2'b00) fail($sformatf("%s answered %0d, not OKAY", what, write ? edge_bresp : edge_rresp));
    data = edge_rdata;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic pins_access(input bit write, input bit [15:0] address, input bit [31:0] value, input string what, output bit [31:0] data);
    longint transfer_edge;
    pins_offer(write, address, value);
    pins_transfer(write, what, transfer_edge);
    pins_response(write, what, data);
  endtask

  // An access offered with the release, or held from before it, transfers at edge 6 of the release or later, which
  // the register edge checks hold, and is answered once. The accesses after it must be answered in step.
  task automatic access_at_register_release(input bit write, input bit [15:0] address, input bit [31:0] value, input bit held,
                                            input bit [31:0] wanted, input string what);
    longint    transfer_edge;
    bit [31:0] data;
    bit [31:0] marker = 32'h7E57_0000 + 32'(stream_writes++);
    register_reset_end();
    if (!held) pins_offer(write, address, value);
    pins_transfer(write, what, transfer_edge);
    pins_response(write, what, data);
    $display("register reset, aclk phase %0d: %s transferred at release edge %0d", aclk_phase, what, transfer_edge - register_rise_edge + 1);
    if (!write && data != wanted) fail($sformatf("%s returned 0x%08x, not 0x%08x", what, data, wanted));

    pins_access(1'b1, REG_TABLE_DATA_LO, marker, "write of TABLE_DATA_LO after a register interface reset", data);
    pins_access(1'b0, REG_TABLE_DATA_LO, 32'd0, "read of TABLE_DATA_LO after a register interface reset", data);
    if (data != marker) fail($sformatf("TABLE_DATA_LO reads 0x%08x after a register interface reset and its write of 0x%08x", data, marker));
    pins_access(1'b0, REG_CONTROL, 32'd0, "read of CONTROL after a register interface reset", data);
    if (data != model.control_word())
      fail($sformatf("CONTROL reads 0x%08x after a register interface reset, expected 0x%08x", data, model.control_word()));
    repeat (8) next_register_edge();
  endtask

  // CONTROL is written as the first access after a register interface reset, a core reset alone follows with no
  // access after it, and then a register interface reset alone that falls just before a clk edge. The core must
  // not carry the CONTROL write out again, so CONTROL stays 0 and the input stays closed.
  task automatic control_across_register_reset(bit before_register_edge);
    register_reset_begin();
    wait_cycles(6);
    register_reset_end();
    wait_cycles(200);
    set_control(32'h0000_07F7);

    core_reset_begin();
    wait_cycles(6);
    input_closed = 1'b1;
    core_reset_end();
    wait_cycles(30);

    do @(posedge clk); while (s_axil_aclk == before_register_edge);
    #(period_ns * 0.9ns);
    s_axil_aresetn = 1'b0;
    wait_cycles(6);
    fork
      register_reset_end();
      reg_expect(REG_CONTROL, 32'd0);
    join
    wait_cycles(50);
    input_closed = 1'b0;
    set_control(32'h0000_0055);
  endtask

  // Edge 0 is the last register edge before the fall. Returns after edge 'last' of the reset, with the number of
  // the edge at which an offer made after edge 'offer_edge' transferred, or 0. An offer that has not transferred
  // by edge 'held' is withdrawn after it, and one that has not by edge 'last' stays up.
  task automatic offer_around_register_fall(input bit write, input bit [15:0] address, input bit [31:0] value, input int offer_edge,
                                            input int held, input int last, output int transfer_number);
    transfer_number = 0;
    for (int number = offer_edge; number < 0; number++) begin
      if (number == offer_edge) pins_offer(write, address, value);
      next_register_edge();
      if (write ? edge_write_transfer : edge_read_transfer) fail("bench: offer transferred before the register interface reset");
    end
    if (offer_edge == 0) pins_offer(write, address, value);
    s_axil_aresetn = 1'b0;
    for (int number = 1; number <= last; number++) begin
      next_register_edge();
      if (transfer_number == 0 && (write ? edge_write_transfer : edge_read_transfer)) begin
        transfer_number = number;
        pins_withdraw();
      end
      if (number == held) pins_withdraw();
      if (number == offer_edge) pins_offer(write, address, value);
    end
  endtask

  // Edges of a register interface reset alone, driven on the pins: a write response held to edge 3 and dropped, a
  // read response taken at edge 3, a write that transfers at edge 2, and one that would transfer at edge 3 and is
  // held to the release. Configuration, counters and tables are kept.
  task automatic register_reset_edges();
    longint    offered_edge;
    longint    transfer_edge;
    bit [31:0] data;
    bit [31:0] value;
    int        latency;
    int        transfer_number;
    pins_take();
    next_register_edge();

    // write response held with BREADY low
    value = 32'h5EED_0100 + 32'(aclk_phase);
    pins_offer(1'b1, REG_TABLE_DATA_HI, value);
    pins_transfer(1'b1, "write of TABLE_DATA_HI", transfer_edge);
    for (int i = 0; i < AXIL_TIMEOUT && !edge_bvalid; i++) next_register_edge();
    if (!edge_bvalid) fail("write of TABLE_DATA_HI never answered");
    s_axil_aresetn = 1'b0;
    repeat (4) next_register_edge();
    s_axil_bready = 1'b1;
    next_register_edge();
    s_axil_bready = 1'b0;
    access_at_register_release(1'b0, REG_TABLE_DATA_HI, 32'd0, 1'b0, value, "read of TABLE_DATA_HI offered with the release");

    // read response taken at edge 3
    pins_offer(1'b0, REG_ID, 32'd0);
    pins_transfer(1'b0, "read of ID", transfer_edge);
    for (int i = 0; i < AXIL_TIMEOUT && !edge_rvalid; i++) next_register_edge();
    if (!edge_rvalid) fail("read of ID never answered");
    s_axil_aresetn = 1'b0;
    repeat (2) next_register_edge();
    s_axil_rready = 1'b1;
    next_register_edge();
    s_axil_rready = 1'b0;
    if (!(edge_rvalid && edge_rready && edge_rresp == 2'b00 && edge_rdata == ID_VALUE))
      fail($sformatf("read of ID held to edge 3 of a register interface reset not taken there with OKAY and 0x%08x", ID_VALUE));
    repeat (2) next_register_edge();
    access_at_register_release(1'b0, REG_ID, 32'd0, 1'b0, ID_VALUE, "read of ID offered with the release");

    // the edges from an offer to its transfer without a reset
    pins_offer(1'b1, REG_TABLE_DATA_LO, 32'h5EED_0000);
    offered_edge = register_edges;
    pins_transfer(1'b1, "write of TABLE_DATA_LO", transfer_edge);
    pins_response(1'b1, "write of TABLE_DATA_LO", data);
    latency = int'(transfer_edge - offered_edge);

    // write that transfers at edge 2, carried out with its response dropped
    value = 32'h5EED_0200 + 32'(aclk_phase);
    s_axil_bready = 1'b1;
    offer_around_register_fall(1'b1, REG_TABLE_DATA_LO, value, 2 - latency, 2, 5, transfer_number);
    $display("register reset, aclk phase %0d: write offered %0d edges before edge 2 transferred at edge %0d", aclk_phase, latency, transfer_number);
    if (transfer_number != 2)
      fail($sformatf("write that transfers %0d register edges after its offer, offered for edge 2 of a register interface reset, %s", latency,
                     transfer_number == 0 ? "did not transfer" : $sformatf("transferred at edge %0d", transfer_number)));
    s_axil_bready = 1'b0;
    access_at_register_release(1'b0, REG_TABLE_DATA_LO, 32'd0, 1'b0, value, "read of TABLE_DATA_LO offered with the release");

    // write that would transfer at edge 3, refused and held to the release
    value = control_value(3'd2, 4'd9, 1'b0, 1'b1, 1'b1);
    offer_around_register_fall(1'b1, REG_CONTROL, value, 3 - latency, 0, 5, transfer_number);
    if (transfer_number != 0)
      fail($sformatf("CONTROL write offered for edge 3 of a register interface reset transferred at edge %0d", transfer_number));
    model.set_control(value);
    access_at_register_release(1'b1, REG_CONTROL, value, 1'b1, 32'd0, "CONTROL write held from edge 3 across the release");
    pins_give();

    check_counters();
    table_check(1'b0, workload_label(5, 1));
    table_check(1'b1, workload_tunnel(2));
    set_control(32'h0000_0055);
  endtask

  // A stream of writes of distinct values to TABLE_DATA_LO and reads of it, driven on the pins, with a register
  // interface reset alone that falls a quarter clk period plus 'offset' half periods after stream edge 'position' + 1.
  // Responses are taken from 2 * 'offset' register edges after the transfer. The stream does not stop for the reset,
  // but offers only reads from the fall to the first response after the release, and an offer stays up until it
  // transfers. Every read must return the value of the last write that transferred, and no response may come
  // while no access is open.
  task automatic register_reset_in_stream(input int position, input int offset, inout int outcomes[4]);
    bit        offered = 1'b0;
    bit        open = 1'b0;
    bit        write = 1'b0;
    bit        write_next = 1'b1;
    bit        fallen = 1'b0;
    bit        released = 1'b0;
    bit [31:0] value = '0;
    bit [31:0] expected = '0;
    bit [31:0] written = stream_value;
    bit [31:0] kept = '0;
    longint    transfer_edge = -1;
    longint    number;
    int        after_release = 0;
    int        edges = 0;
    string     text = "";
    pins_take();
    next_register_edge();
    fork
      begin
        repeat (position + 1) begin
          do @(posedge clk); while (!s_axil_aclk);
        end
        #(period_ns * (0.25 + 0.5 * offset) * 1ns);
        s_axil_aresetn = 1'b0;
        wait_cycles(6);
        register_reset_end();
      end
      begin
        while (after_release < 3) begin
          if (!offered && !open) begin
            write = fallen && after_release == 0 ? 1'b0 : write_next;
            write_next = !write;
            value = 32'hC0DE_0000 + 32'(stream_writes);
            if (write) stream_writes++;
            pins_offer(write, REG_TABLE_DATA_LO, value);
            offered = 1'b1;
          end

          next_register_edge();
          if (++edges > AXIL_TIMEOUT) fail("bench: register stream around a register interface reset did not finish");
          if (edge_reset_low) fallen = 1'b1;
          if (fallen && !edge_reset_low) released = 1'b1;
          number = register_reset_number();
          if (!open && (edge_bvalid || edge_rvalid))
            fail($sformatf("%s with no access open, at %s", edge_bvalid ? "BVALID" : "RVALID",
                           register_edge_text(number, register_release_number())));

          if (offered && (write ? edge_write_transfer : edge_read_transfer)) begin
            pins_withdraw();
            offered = 1'b0;
            open = 1'b1;
            transfer_edge = register_edges;
            if (write) written = value;
            else expected = written;
            if (fallen && !released) begin
              text = {text, $sformatf(", %s transferred at edge %0d", write ? "write" : "read", number)};
              if (write) outcomes[0]++;
            end
          end else if (offered && fallen && !released && number == 3) begin
            text = {text, $sformatf(", %s refused at edge 3", write ? "write" : "read")};
            outcomes[2]++;
          end else if (open && (write ? edge_bvalid && edge_bready : edge_rvalid && edge_rready)) begin
            if ((write ? edge_bresp : edge_rresp) != 2'b00)
              fail($sformatf("register stream %s answered %0d, not OKAY", write ? "write" : "read", write ? edge_bresp : edge_rresp));
            if (!write && edge_rdata != expected)
              fail($sformatf("TABLE_DATA_LO reads 0x%08x, the last write that transferred wrote 0x%08x", edge_rdata, expected));
            open = 1'b0;
            s_axil_bready = 1'b0;
            s_axil_rready = 1'b0;
            if (fallen && !released) begin
              text = {text, $sformatf(", response taken at edge %0d", number)};
              outcomes[3]++;
            end
            if (released && after_release == 0) kept = edge_rdata;
            if (released) after_release++;
          end else if (open && fallen && transfer_edge - register_fall_edge + 1 <= 2 && number >= 3) begin
            open = 1'b0;
            s_axil_bready = 1'b0;
            s_axil_rready = 1'b0;
            text = {text, $sformatf(", %s response dropped", write ? "write" : "read")};
            outcomes[1]++;
          end

          if (open && register_edges >= transfer_edge + 2 * offset) begin
            if (write) s_axil_bready = 1'b1;
            else s_axil_rready = 1'b1;
          end
        end
      end
    join
    pins_give();
    stream_value = written;
    $display("register reset in a register stream, aclk phase %0d, fall after stream edge %0d plus %0d/4 clk period%s,",
             aclk_phase, position + 1, 1 + 2 * offset, text, " TABLE_DATA_LO 0x%08x after the release", kept);
    wait_cycles(4);
  endtask

  task automatic register_reset_cases();
    int outcomes[4];
    for (int before_register = 0; before_register < 2; before_register++) control_across_register_reset(before_register);
    register_reset_edges();

    stream_value = 32'hC0DE_FFFF;
    reg_write(REG_TABLE_DATA_LO, stream_value);
    outcomes = '{0, 0, 0, 0};
    feed_length = 64;
    feed_workload = 1'b1;
    for (int position = 0; position < 8; position++) begin
      for (int offset = 0; offset < 4; offset++) register_reset_in_stream(position, offset, outcomes);
    end
    feed_workload = 1'b0;
    wait_drain();
    check_counters();
    $display("register resets in a register stream, aclk phase %0d: %0d writes transferred at edge 1 or 2, %0d responses dropped,",
             aclk_phase, outcomes[0], outcomes[1], " %0d offers refused at edge 3, %0d responses taken at edges 1 to 3", outcomes[2], outcomes[3]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0)
      fail("bench: the register interface resets in a register stream miss a case");
  endtask

  task automatic test_resets();
    tx_frame   frame;
    bit [31:0] data;
    bit [1:0]  response;
    bit        dropped;
    bit [63:0] entry;
    load_workload_tables();
    set_control(32'h0000_0055);
    feed_length = 300;
    beat_gap_max = 1;
    feed_workload = 1'b1;

    // core reset in mid-frame on both streams, after an odd number of accesses
    count_accesses_to(1);
    wait_mid_frames();
    core_reset_begin();
    wait_cycles(12);
    core_reset_end();
    after_core_reset();
    wait_cycles(300);

    // core reset at an input frame boundary, after an even number of accesses
    count_accesses_to(0);
    for (int i = 0; i < 5000; i++) begin
      @(negedge clk);
      if (driver_last_cycle == cycle - 1 && tx_current != null && tx_beat == 0) break;
    end
    core_reset_begin(1'b1);
    wait_cycles(7);
    core_reset_end();
    after_core_reset();
    wait_cycles(300);

    // core reset with the output held in mid-frame and the input stalled, after the context ring has wrapped twice
    feed_length = 64;
    for (int i = 0; i < 5000 && !(frames_since_reset >= 30 && rx_active && rx_beats == 2); i++) @(posedge clk);
    if (frames_since_reset < 30) fail("no output frame in progress after 30 frames");
    ready_mode = READY_STALL;
    wait_cycles(60);
    $display("core reset with the output stalled, s_axis_tready %0d, %0d frames since the last reset", s_axis_tready, frames_since_reset);
    core_reset_begin();
    wait_cycles(4);
    ready_mode = READY_ALWAYS;
    wait_cycles(8);
    core_reset_end();
    after_core_reset();
    wait_cycles(300);
    feed_length = 300;

    // core reset during a write and during a read: SLVERR, then a read presented in reset waits for the release
    fork
      reg_write(REG_TABLE_DATA_LO, 32'h1234_5678);
      begin
        wait (axil_phase == 2);
        core_reset_begin();
        wait_cycles(10);
        core_reset_end();
      end
    join
    after_core_reset();
    fork
      reg_read(REG_ID, data);
      begin
        wait (axil_phase == 2);
        core_reset_begin();
      end
    join
    if (!axil_cut && data != ID_VALUE) fail("read of ID answered before a core reset returned wrong data");
    fork
      reg_expect(REG_ID, ID_VALUE);
      begin
        wait_cycles(20);
        core_reset_end();
      end
    join
    after_core_reset();
    wait_cycles(200);

    // register reset alone in mid-traffic and during a table write
    table_write(1'b1, 1000, tunnel_entry(1'b1, 4'd1, 3'd1, 8'd1, 20'h11111));
    entry = tunnel_entry(1'b1, 4'd14, 3'd6, 8'd200, 20'hEEEEE);
    reg_write(REG_TABLE_DATA_LO, entry[31:0]);
    reg_write(REG_TABLE_DATA_HI, entry[63:32]);
    fork
      axil_access(1'b1, REG_TABLE_CMD, table_command(1'b1, 1'b1, 1000), data, response, dropped);
      begin
        wait (axil_phase == 2);
        register_reset_begin();
        wait_cycles(9);
        register_reset_end();
      end
    join
    reg_expect(REG_ID, ID_VALUE);
    wait_table_idle();
    table_read(1'b1, 1000, entry);
    if (entry != tunnel_entry(1'b1, 4'd1, 3'd1, 8'd1, 20'h11111) && entry != tunnel_entry(1'b1, 4'd14, 3'd6, 8'd200, 20'hEEEEE))
      fail($sformatf("tunnel entry written across a register reset reads 0x%016x", entry));
    model.write_tunnel(1000, entry);
    reg_expect(REG_CONTROL, 32'h0000_0055);
    wait_cycles(200);

    // register reset alone after an odd and after an even number of accesses, with an access in the first cycle
    for (int parity = 0; parity < 2; parity++) begin
      count_accesses_to(parity);
      register_reset_begin();
      wait_cycles(6 + parity);
      fork
        register_reset_end();
        reg_expect(REG_CONTROL, 32'h0000_0055);
      join
      reg_write(REG_TABLE_DATA_LO, 32'hA5A5_0000 + 32'(parity));
      reg_expect(REG_TABLE_DATA_LO, 32'hA5A5_0000 + 32'(parity));
      reg_expect(REG_ID, ID_VALUE);
    end
    wait_cycles(200);

    // both resets in mid-frame: the stream port stages reset too
    wait_mid_frames();
    full_reset_begin();
    wait_cycles(10);
    full_reset_end();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 32'd0);
    check_counters();
    table_check(1'b0, workload_label(2, 1));
    set_control(32'h0000_0055);
    wait_cycles(300);

    feed_workload = 1'b0;
    wait_drain();

    // core reset after the decode of a pop and before the lookup of the next label
    table_write(1'b0, 2002, ilm_entry(1'b1, OP_POP, 4'd0, 10'd0, 20'd0));
    table_write(1'b0, 2005, ilm_entry(1'b1, OP_SWAP, 4'd6, 10'd0, 20'hABCDE));
    table_write(1'b0, 2006, ilm_entry(1'b1, OP_PHP, 4'd7, 10'd0, 20'd0));
    beat_gap_max = 0;
    for (int variant = 0; variant < 2; variant++) begin
      send(pop_chain_frame(variant == 0 ? 20'd2005 : 20'd2006, 48));
      wait_first_beat();
      // the first lookup is decoded seven cycles after beat 0, so the reset falls before its reissue loads the address register
      repeat (6) @(negedge clk);
      core_reset_begin(1'b1);
      wait_cycles(6);
      core_reset_end();
      send(pop_chain_frame(variant == 0 ? 20'd2006 : 20'd2005, 48));
      send_after_reset(6);
      after_core_reset();
      wait_drain();
    end

    // core reset while the frame FIFO is read, with both streams in mid-frame
    send(pop_chain_frame(20'd2005, 600));
    wait_first_output_beat();
    // the realigner reads the FIFO in every cycle that the output takes a beat, so the read enable is 1 at the reset
    repeat (3) @(negedge clk);
    core_reset_begin(1'b1);
    wait_cycles(8);
    core_reset_end();
    send_after_reset(8);
    after_core_reset();
    wait_drain();

    // core reset while context 9 holds the end of its frame, then frames until context 9 is used again
    ready_mode = READY_STALL;
    send_after_reset((22 - frames_since_reset % 12) % 12);
    for (int i = 0; i < 5000 && !(frames_since_reset % 12 == 10 && tx_current == null); i++) @(negedge clk);
    if (frames_since_reset % 12 != 10) fail("bench: the frame in context 9 was not taken");
    // the end record is written in the cycle after the TLAST transfer, and the stalled output keeps the frame
    while (cycle < driver_last_cycle + 6) @(negedge clk);
    core_reset_begin(1'b1);
    wait_cycles(4);
    ready_mode = READY_ALWAYS;
    wait_cycles(8);
    core_reset_end();
    after_core_reset();
    send_after_reset(9);
    frame = pop_chain_frame(20'd2005, 333);
    frame.gaps = '{0, 0, 0, 0, 6, 6, 6, 6, 6, 6, 6};
    send(frame);
    send_after_reset(4);
    wait_drain();

    // a core reset in mid-traffic clears STACK_EXC, so stack errors after FWD_EN is set again are dropped
    set_control(control_value(3'd3, 4'd9, 1'b0, 1'b1, 1'b1));
    for (int i = 0; i < 3; i++) begin
      send(pop_chain_frame(20'd2002, 64 + 40 * i));
      send(pop_chain_frame(20'd2005, 400));
    end
    wait_mid_frames();
    core_reset_begin();
    wait_cycles(9);
    core_reset_end();
    reg_read(REG_CONTROL, data, cycle);
    if (data != 32'd0) fail($sformatf("CONTROL reads 0x%08x in the first cycle after a core reset", data));
    for (int i = 0; i < 200 && abort_expected; i++) @(posedge clk);
    if (abort_expected) fail("output frame cut by the core reset was not closed");
    check_counters();
    wait_cycles(50);
    set_control(control_value(3'd3, 4'd9, 1'b0, 1'b1));
    for (int i = 0; i < 3; i++) begin
      send(pop_chain_frame(20'd2002, 64 + 40 * i));
      send(pop_chain_frame(20'd2006, 100));
    end
    wait_drain();
    check_counters();

    // a register reset alone in mid-traffic keeps STACK_EXC, read back in the first cycle after it
    set_control(control_value(3'd4, 4'd10, 1'b1, 1'b1, 1'b1));
    for (int i = 0; i < 4; i++) begin
      send(pop_chain_frame(20'd2002, 48 + 32 * i));
      send(pop_chain_frame(20'd2005, 300));
    end
    wait_mid_frames();
    register_reset_begin();
    wait_cycles(7);
    fork
      register_reset_end();
      reg_expect(REG_CONTROL, model.control_word());
    join
    for (int i = 0; i < 3; i++) send(pop_chain_frame(20'd2002, 64 + 16 * i));
    wait_drain();
    reg_expect(REG_CONTROL, model.control_word());
    check_counters();

    // the edges of a core reset alone, with s_axil_aclk in each of its two phases
    set_control(32'h0000_0055);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) shift_register_clock();
      reset_edge_cases();
      register_reset_cases();
    end
  endtask

  // TABLE_CMD and the data registers keep their values while a BIST run is pending or running
  task automatic table_writes_ignored(input bit [31:0] command, input bit [63:0] data);
    reg_write(REG_TABLE_DATA_LO, ~data[31:0]);
    reg_write(REG_TABLE_DATA_HI, ~data[63:32]);
    reg_write(REG_TABLE_CMD, table_command(!command[16], 1'b1, ~command[11:0]));
    reg_expect(REG_TABLE_CMD, command, 32'h8003_0FFF);
    reg_expect(REG_TABLE_DATA_LO, data[31:0]);
    reg_expect(REG_TABLE_DATA_HI, data[63:32]);
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0012);
  endtask

  // Polls STATUS from the START write to BIST_DONE. Each read samples the register somewhere between its
  // call and its return, so the rise and the fall of BIST_RUNNING are bracketed by two reads each.
  task automatic bist_wait_done(input longint start_cycle, input bit [31:0] command, input bit [63:0] data,
                                output bit [31:0] status);
    longint read_start;
    longint previous_start = start_cycle;
    longint running_start = -1;
    longint rise_early = -1;
    longint rise_late = -1;
    longint fall_early = -1;
    longint fall_late = -1;
    longint shortest;
    longint longest;
    bit     poked = 1'b0;
    status = '0;
    for (int i = 0; i < 2000 && !status[4]; i++) begin
      read_start = cycle;
      reg_read(REG_STATUS, status);
      if (status[2] && status[3]) fail("STATUS shows BIST pending and running together");
      if (status[3] && rise_late < 0) begin
        rise_early = previous_start;
        rise_late = cycle;
        if (expected.size() > 0 || driver_mid_frame) fail("BIST runs before the block has drained");
        output_quiet = 1'b1;
      end
      if (!status[3] && rise_late >= 0 && fall_late < 0) begin
        fall_early = running_start;
        fall_late = cycle;
      end
      if (status[3]) running_start = read_start;
      previous_start = read_start;

      // a second START, FWD_EN and table writes while running
      if (status[3] && !poked) begin
        poked = 1'b1;
        reg_write(REG_CONTROL, 32'h0000_0021);
        reg_expect(REG_CONTROL, model.control_word());
        reg_write(REG_BIST_CTRL, 32'd1);
        table_writes_ignored(command, data);
      end
    end
    if (!status[4]) fail("BIST_DONE never set");
    if (rise_late < 0) fail("BIST_RUNNING never seen");
    if (fall_late < 0) fail("BIST_DONE set with no read between it and BIST_RUNNING");
    if (status[5] || status[3] || status[2]) fail($sformatf("STATUS after BIST reads 0x%02x", status[5:0]));
    reg_expect(REG_BIST_RESULT, 32'd0, 32'h0000_3FFF);

    // run length within the polling granularity, with one cycle either side for the sampling edge
    shortest = fall_early - rise_late - 1;
    longest = fall_late - rise_early + 1;
    $display("BIST_RUNNING for %0d to %0d cycles", shortest, longest);
    if (longest - shortest > 200) fail($sformatf("bench: STATUS polled every %0d cycles, too coarse for the run length", longest - shortest));
    if (shortest > BIST_CYCLES || longest < BIST_CYCLES)
      fail($sformatf("BIST_RUNNING set for %0d to %0d cycles, not %0d", shortest, longest, BIST_CYCLES));
  endtask

  task automatic bist_start(output longint start_cycle);
    start_cycle = cycle;
    reg_write(REG_BIST_CTRL, 32'd1);
    input_hold = 1'b1;
    model.fwd_en = 1'b0;
  endtask

  task automatic test_bist();
    bit [31:0] status;
    bit [31:0] command;
    bit [63:0] data;
    bit [31:0] value;
    bit [31:0] result;
    bit [31:0] control;
    longint    start_cycle;
    tx_frame   frame;
    load_workload_tables();
    set_control(32'h0000_0025);
    for (int i = 0; i < 40; i++) send(workload_frame(i % 8));
    frame = workload_frame(2, 4000);
    frame.gaps.push_back(0);
    for (int i = 1; i < 250; i++) frame.gaps.push_back(1);
    send(frame);
    for (int i = 0; i < 20; i++) send(workload_frame(i % 8));
    reg_read(REG_TABLE_CMD, command);
    reg_read(REG_TABLE_DATA_LO, data[31:0]);
    reg_read(REG_TABLE_DATA_HI, data[63:32]);
    for (int i = 0; i < 5000 && !(driver_mid_frame && tx_beats > 100 && tx_beat > 10); i++) @(posedge clk);

    // the request clears FWD_EN alone and waits for the frame in progress
    bist_start(start_cycle);
    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_001C);
    reg_expect(REG_CONTROL, 32'h0000_0024);
    reg_write(REG_CONTROL, 32'h0000_0021);
    reg_expect(REG_CONTROL, 32'h0000_0024);
    table_writes_ignored(command, data);
    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_001C);
    bist_wait_done(start_cycle, command, data, status);
    reg_expect(REG_CONTROL, 32'h0000_0024);

    // no table command was left to run after BIST
    reg_expect(REG_TABLE_CMD, command, 32'h8003_0FFF);
    reg_expect(REG_TABLE_DATA_LO, data[31:0]);
    reg_expect(REG_TABLE_DATA_HI, data[63:32]);

    // frames offered meanwhile are still held, then go once the tables are back
    wait_cycles(100);
    model.forget_tables();
    load_workload_tables();
    output_quiet = 1'b0;
    set_control(32'h0000_0025);
    for (int i = 0; i < 40; i++) send(workload_frame(i % 8));
    wait_drain();

    // a core reset cuts a run, and a run started after it is whole
    bist_start(start_cycle);
    for (int i = 0; i < 100 && !status[3]; i++) reg_read(REG_STATUS, status);
    if (!status[3]) fail("BIST_RUNNING never seen");
    output_quiet = 1'b1;
    wait_cycles(1500);
    core_reset_begin();
    wait_cycles(10);
    core_reset_end();
    reg_expect(REG_STATUS, 32'd0, 32'h0000_003F);
    reg_expect(REG_BIST_RESULT, 32'd0, 32'h0000_3FFF);
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_TABLE_CMD, 32'd0, 32'h8000_0000);
    check_counters();

    // a second cut with CONTROL fields set and a frame waiting at the input, read from the first cycle
    set_control(32'h0000_06A7);
    bist_start(start_cycle);
    reg_expect(REG_CONTROL, 32'h0000_06A6);
    // march element 4 runs from about 3,600 to 4,600 cycles after the start write, so the reset falls in a descending element
    while (cycle < start_cycle + 4000) @(negedge clk);
    send(workload_frame(6, 100));
    core_reset_begin(1'b1);
    wait_cycles(10);
    core_reset_end();
    reg_read(REG_STATUS, value, cycle);
    reg_read(REG_BIST_RESULT, result);
    reg_read(REG_CONTROL, control);
    $display("core reset during BIST: STATUS 0x%02x, BIST_RESULT 0x%04x, CONTROL 0x%08x, s_axis_tready %0d",
             value[5:0], result[13:0], control, s_axis_tready);
    if (value[5:0] != 6'd0 || result[13:0] != 14'd0 || control != 32'd0) fail("registers after a core reset during BIST are not at their reset values");
    reg_expect(REG_TABLE_CMD, 32'd0, 32'h8000_0000);
    check_counters();
    wait_cycles(100);
    reg_read(REG_TABLE_CMD, command);
    reg_read(REG_TABLE_DATA_LO, data[31:0]);
    reg_read(REG_TABLE_DATA_HI, data[63:32]);
    bist_start(start_cycle);
    bist_wait_done(start_cycle, command, data, status);
    reg_expect(REG_CONTROL, model.control_word());
    reg_expect(REG_TABLE_CMD, command, 32'h8003_0FFF);
    reg_expect(REG_TABLE_DATA_LO, data[31:0]);
    reg_expect(REG_TABLE_DATA_HI, data[63:32]);

    model.forget_tables();
    load_workload_tables();
    output_quiet = 1'b0;
    set_control(32'h0000_0001);
    for (int i = 0; i < 40; i++) send(workload_frame(i % 8));
    wait_drain();
  endtask

  task automatic test_gaps();
    tx_frame frame;
    load_functional_tables();
    set_control(32'h0000_0001);
    beat_gap_max = 4;
    frame_gap_max = 3;
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // beat 2 holds the checksum of a bottom-label pop and comes 30 cycles late
    for (int pipe = 0; pipe < 2; pipe++) begin
      set_control({30'd0, 1'(pipe), 1'b1});
      for (int vlan = 0; vlan < 2; vlan++) begin
        for (int k = 2; k <= 4; k++) begin
          frame = chain_frame(OP_PHP, k, 0, 1'(vlan), 90);
          frame.gaps = '{0, 0, 30};
          send(frame);
          frame = chain_frame(OP_PUSH, k, 6 - k, 1'(vlan), 120);
          frame.gaps = '{0, 1, 30, 5};
          send(frame);
        end
      end
      for (int i = 0; i < 60; i++) send(random_chain_frame(random_length()));
      wait_drain();
    end
  endtask

  localparam int EXCEPTION_KINDS = 6;

  function automatic string exception_name(int kind);
    case (kind)
      0:       return "non-MPLS";
      1:       return "label range";
      2:       return "TTL expired";
      3:       return "miss";
      4:       return "not IPv4";
      default: return "tunnel miss";
    endcase
  endfunction

  function automatic outcome_t exception_outcome(int kind);
    case (kind)
      0:       return OUTCOME_NON_MPLS;
      1:       return OUTCOME_LABEL_RANGE;
      2:       return OUTCOME_TTL_EXPIRED;
      4:       return OUTCOME_NOT_IPV4;
      default: return OUTCOME_MISS;
    endcase
  endfunction

  function automatic int outcome_index(int kind);
    return COUNT_OUTCOME + int'(exception_outcome(kind));
  endfunction

  // one frame sent unchanged to the exception port, optionally after a pop
  function automatic tx_frame exception_frame(int kind, bit vlan, int length);
    tx_frame   frame = new();
    lse_result result;
    bit        pop = (kind >= 3) && ($urandom_range(0, 1) == 1);
    frame.name = exception_name(kind);
    put_ethernet(frame.data, vlan, kind == 0 ? 16'h0800 : 16'h8847);
    if (pop) put_word(frame.data, label_entry(pick(pop_labels), 3'($urandom()), 1'b0, 8'($urandom_range(2, 255))));
    case (kind)
      0: ;
      1: put_word(frame.data, label_entry(20'($urandom_range(4096, 20'hFFFFF)), 3'($urandom()), 1'b1, 8'd40));
      2: put_word(frame.data, label_entry(pick(swap_labels), 3'($urandom()), 1'b1, 8'($urandom_range(0, 1))));
      3: put_word(frame.data, label_entry(20'd2000, 3'($urandom()), 1'b1, 8'($urandom_range(2, 255))));
      4: begin
        put_word(frame.data, label_entry(pick(php_labels), 3'($urandom()), 1'b1, 8'($urandom_range(2, 255))));
        put_ipv6_start(frame.data);
      end
      default: put_word(frame.data, label_entry(20'd2001, 3'($urandom()), 1'b1, 8'($urandom_range(2, 255))));
    endcase
    if (kind != 4) put_ipv4(frame.data, 8'($urandom()), 8'($urandom()), 16'($urandom()));
    pad_to(frame.data, length);

    // a tunnel miss reads a valid incoming-label entry, a plain miss an invalid one
    result = model.process(frame.data);
    if (result.outcome != exception_outcome(kind) || result.lookups != (kind < 3 ? 0 : 1 + int'(pop)))
      fail($sformatf("bench: %s frame has outcome %s after %0d lookups", frame.name, result.outcome.name(), result.lookups));
    return frame;
  endfunction

  function automatic tx_frame forwarded_frame(bit [1:0] operation, int length);
    int k = $urandom_range(1, 3);
    return chain_frame(operation, k, operation == OP_PHP ? $urandom_range(0, 1) : $urandom_range(0, 2), 1'($urandom()), length);
  endfunction

  function automatic bit [31:0] control_value(bit [2:0] exc_tc, bit [3:0] exc_port, bit pipe, bit enable, bit stack_exc = 1'b0);
    return {21'd0, exc_tc, exc_port, 1'b0, stack_exc, pipe, enable};
  endfunction

  task automatic send_mixed(int frames, int shortest, int longest);
    for (int i = 0; i < frames; i++) begin
      if (i % 2 == 0) send(exception_frame($urandom_range(0, EXCEPTION_KINDS - 1), 1'($urandom()), $urandom_range(shortest, longest)));
      else send(forwarded_frame(i % 6 == 1 ? OP_SWAP : i % 6 == 3 ? OP_PUSH : OP_PHP, $urandom_range(shortest, longest)));
    end
  endtask

  task automatic read_outcome_count(input int kind, output bit [31:0] data);
    reg_read(REG_COUNTERS + 16'(4 * outcome_index(kind)), data);
  endtask

  task automatic test_exc_tc();
    bit [2:0]  classes[6] = '{3'd3, 3'd6, 3'd1, 3'd7, 3'd5, 3'd4};
    bit [31:0] data;
    bit [31:0] counted;
    bit [2:0]  previous_class;
    bit [31:0] status;
    longint    start_cycle;
    int        last_number;
    tx_frame   frame;
    expected_frame record;

    // reset value, and read-back with the other fields
    reg_expect(REG_CONTROL, 32'd0);
    for (int value = 0; value < 8; value++) begin
      set_control(control_value(3'(value), 4'(15 - 2 * value), value[0], value[1], value[2]));
      reg_expect(REG_CONTROL, model.control_word());
    end
    set_control(control_value(3'd7, 4'd15, 1'b1, 1'b1, 1'b1));
    reg_expect(REG_CONTROL, 32'h0000_07F7);
    set_control(32'd0);

    load_functional_tables();
    table_write(1'b0, 2000, ilm_entry(1'b0, OP_SWAP, 4'd1, 10'd0, 20'd7));
    table_write(1'b0, 2001, ilm_entry(1'b1, OP_PUSH, 4'd0, 10'd900, 20'd8));
    table_write(1'b1, 900, tunnel_entry(1'b0, 4'd2, 3'd2, 8'd4, 20'd9));
    frame_gap_max = 2;
    beat_gap_max = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // every exception outcome and every forwarding operation, EXC_TC changed between batches
    foreach (classes[batch]) begin
      set_control(control_value(classes[batch], 4'(9 + batch), 1'(batch % 2), 1'b1));
      reg_expect(REG_CONTROL, model.control_word());
      for (int kind = 0; kind < EXCEPTION_KINDS; kind++) begin
        for (int vlan = 0; vlan < 2; vlan++) begin
          send(exception_frame(kind, 1'(vlan), $urandom_range(48, 160)));
          send(forwarded_frame(2'(kind % 3 == 0 ? OP_SWAP : kind % 3 == 1 ? OP_PUSH : OP_PHP), $urandom_range(48, 160)));
        end
      end
      wait_drain();
    end
    check_counters();

    // A frame held before its Ethertype cannot be decided, so it takes the value written meanwhile. Its
    // outcome counter, read after the write, shows that it was still undecided.
    ready_mode = READY_ALWAYS;
    for (int kind = 0; kind < EXCEPTION_KINDS; kind++) begin
      previous_class = model.exc_tc;
      frame = exception_frame(kind, 1'b1, 96);
      frame.gaps = '{0, 300};
      send(frame);
      for (int i = 0; i < 100 && !(tx_current == frame && tx_beat == 1); i++) @(posedge clk);
      if (!(tx_current == frame && tx_beat == 1)) fail("bench: held frame not taken");
      set_control(control_value(classes[(kind + 2) % 6], 4'(kind + 1), 1'b0, 1'b1));
      read_outcome_count(kind, counted);
      if (counted != model.count[outcome_index(kind)] - 1) fail($sformatf("%s frame counted before its Ethertype arrived", frame.name));
      if (!(tx_current == frame && tx_beat == 1)) fail("bench: held frame went on before the CONTROL write was answered");
      record = expected[$];
      record.result = model.process_with(record.input_data, record.ttl_pipe, model.exc_port, model.exc_tc, model.stack_exc);
      record.exc_port = model.exc_port;
      record.exc_tc = model.exc_tc;
      record.stack_exc = model.stack_exc;
      wait_drain();
      $display("%s frame held before its Ethertype, EXC_TC %0d to %0d: not yet counted after the write, left with class %0d",
               frame.name, previous_class, model.exc_tc, record.result.traffic_class);
    end

    // A frame counted in its outcome counter was decided before the write, so it keeps the old class,
    // although the stalled output still holds it.
    for (int kind = 0; kind < EXCEPTION_KINDS; kind++) begin
      ready_mode = READY_STALL;
      wait_cycles(2);
      previous_class = model.exc_tc;
      frame = exception_frame(kind, 1'($urandom()), 200);
      send(frame);
      counted = '0;
      for (int i = 0; i < 50 && counted != model.count[outcome_index(kind)]; i++) begin
        read_outcome_count(kind, counted);
      end
      if (counted != model.count[outcome_index(kind)]) fail($sformatf("%s frame never counted in its outcome counter", frame.name));
      if (expected.size() != 1 || rx_active) fail("bench: counted frame left before the CONTROL write");
      set_control(control_value(classes[(kind + 4) % 6], 4'(kind + 7), 1'b0, 1'b1));
      ready_mode = READY_ALWAYS;
      wait_drain();
      $display("%s frame on the stalled output, EXC_TC %0d to %0d: counted before the write, left with class %0d",
               frame.name, previous_class, model.exc_tc, previous_class);
    end

    // CONTROL rewritten under traffic: a frame in flight may take either class, and the bench counts which
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send_mixed(160, 48, 120);
    for (int step = 0; step < 12; step++) begin
      wait_cycles($urandom_range(10, 40));
      change_control(control_value(classes[step % 6], 4'(step + 2), 1'b0, 1'b1));
      last_number = frames_accepted;
      while (expected.size() > 0 && expected[0].number <= last_number) @(posedge clk);
    end
    wait_drain();
    $display("frames in flight across an EXC_TC write: %0d took the old class, %0d the new", window_old, window_new);
    if (window_old + window_new == 0) fail("bench: no exception frame in flight across an EXC_TC write");

    // core reset alone in mid-traffic, with a read in the first cycle after it
    set_control(control_value(3'd5, 4'd12, 1'b0, 1'b1, 1'b1));
    send_mixed(40, 200, 300);
    wait_mid_frames();
    core_reset_begin();
    wait_cycles(10);
    core_reset_end();
    reg_read(REG_CONTROL, data, cycle);
    if (data != 32'd0) fail($sformatf("CONTROL reads 0x%08x after a core reset", data));
    for (int i = 0; i < 200 && abort_expected; i++) @(posedge clk);
    if (abort_expected) fail("output frame cut by the core reset was not closed");
    check_counters();
    wait_cycles(100);
    set_control(control_value(3'd0, 4'd13, 1'b0, 1'b1));
    for (int kind = 0; kind < EXCEPTION_KINDS; kind++) send(exception_frame(kind, 1'($urandom()), 80));
    wait_drain();

    // register reset alone in mid-traffic, with a read in the first cycle after it
    set_control(control_value(3'd6, 4'd3, 1'b1, 1'b1, 1'b1));
    send_mixed(40, 200, 300);
    wait_mid_frames();
    register_reset_begin();
    wait_cycles(7);
    fork
      register_reset_end();
      reg_expect(REG_CONTROL, control_value(3'd6, 4'd3, 1'b1, 1'b1, 1'b1));
    join
    for (int kind = 0; kind < EXCEPTION_KINDS; kind++) send(exception_frame(kind, 1'($urandom()), 80));
    wait_drain();
    reg_expect(REG_CONTROL, control_value(3'd6, 4'd3, 1'b1, 1'b1, 1'b1));

    // a BIST request clears FWD_EN alone, and a write that sets FWD_EN meanwhile is ignored whole
    set_control(control_value(3'd5, 4'd10, 1'b1, 1'b1, 1'b1));
    bist_start(start_cycle);
    reg_expect(REG_CONTROL, model.control_word());
    reg_write(REG_CONTROL, control_value(3'd2, 4'd4, 1'b0, 1'b1));
    reg_expect(REG_CONTROL, model.control_word());
    set_control(control_value(3'd4, 4'd10, 1'b1, 1'b0));
    reg_expect(REG_CONTROL, model.control_word());
    status = '0;
    for (int i = 0; i < 1000 && !status[4]; i++) reg_read(REG_STATUS, status);
    if (!status[4]) fail("BIST_DONE never set");
    reg_expect(REG_CONTROL, model.control_word());
    model.forget_tables();
  endtask

  event tests_start;
  event tests_done;
  initial begin
    @(tests_start);
    if (test_name == "workload") begin
      test_workload();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "latency") begin
      test_latency();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "idle") begin
      test_idle();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "load25") begin
      test_load25();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "functional") begin
      test_functional();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "errors") begin
      test_errors();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "tables") begin
      test_tables();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "resets") begin
      test_resets();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "bist") begin
      test_bist();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "gaps") begin
      test_gaps();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "exc_tc") begin
      test_exc_tc();
      -> tests_done;
    end
  end

  // main sequence
  initial begin
    bit [31:0] data;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "functional", "errors", "gaps": max_cycles = 60000;
      "bist":                         max_cycles = 60000;
      "resets":                       max_cycles = 200000;
      default:                        max_cycles = 40000;
    endcase

    // Both resets start released, as after power-up, for long enough that every reset synchronizer's
    // output has risen from its random start; they then fall, so that each register behind a closed
    // clock gate sees its reset fall as an edge, as it sees the level in silicon.
    // The design's own assertions describe it only from its first reset on.
    $assertoff;
    repeat (4) @(negedge s_axil_aclk);
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    #1ps;
    $asserton;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    checks_on = 1'b1;
    wait_cycles(4);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 32'd0);

    -> tests_start;
    @(tests_done);

    wait_drain();
    wait_block_idle();
    check_counters();
    $display("frames accepted %0d, left %0d, aborted %0d", frames_accepted, frames_received, aborts_seen);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
