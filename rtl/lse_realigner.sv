module lse_realigner #(
  parameter  int HEADER_CONTEXTS = 8,
  localparam int CW = $clog2(HEADER_CONTEXTS)
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // frame fifo
  output logic             fifo_read,
  input  logic [8:0]       fifo_write_pointer,
  input  logic [8:0]       fifo_read_pointer,
  input  logic [127:0]     fifo_read_data,

  // header contexts
  input  logic             context_empty,
  output logic [CW-1:0]    fetch_index,
  input  logic             fetch_end_valid,
  input  logic [7:0]       fetch_end_position,
  input  logic             head_ready,
  input  logic             head_vlan,
  input  logic [3:0]       head_end_count,
  input  logic [1:0]       head_action,
  input  logic [2:0]       head_outcome,
  input  logic [3:0]       head_port,
  input  logic [2:0]       head_tc,
  input  logic [2:0]       head_skip,
  input  logic [1:0]       head_new_count,
  input  logic [1:0][31:0] head_new_entry,
  input  logic             head_ethertype_ipv4,
  input  logic             head_patch_exposed_ttl,
  input  logic [7:0]       head_exposed_ttl,
  input  logic             head_patch_ip,
  input  logic [7:0]       head_ip_ttl,
  input  logic [15:0]      head_ip_checksum,
  output logic             free_head,

  // egress
  output logic             beat_valid,
  output logic [127:0]     beat_data,
  output logic [15:0]      beat_keep,
  output logic             beat_last,
  output logic [3:0]       beat_port,
  output logic [2:0]       beat_tc,
  input  logic             beat_accept,

  output logic             event_outcome_valid,
  output logic [2:0]       event_outcome
);

  // six beats cover the three reads in flight, the two beats being composed and one of slack
  localparam int QUEUE_DEPTH = 6;
  localparam logic [CW-1:0] LAST_INDEX = CW'(HEADER_CONTEXTS - 1);

  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd2;

  logic             unit_clk;
  logic             previous_clk;

  // fifo reads in flight
  logic [2:0]       flight_valid;
  logic [2:0]       flight_last;
  logic             fetch_last;
  logic [3:0]       occupancy;

  // beat queue, entry 0 is the oldest
  logic [127:0]     queue_data [QUEUE_DEPTH];
  logic             queue_last [QUEUE_DEPTH];
  logic [3:0]       queue_count;
  logic [3:0]       queue_count_next;
  logic             arrive;
  logic [127:0]     previous;

  // frame state
  logic [1:0]       out_beat;
  logic             extra_pending;
  logic             started;

  // step decision
  logic             have_current;
  logic             have_next;
  logic             current_last;
  logic             next_last;
  logic             drop;
  logic             forward;
  logic             consume;
  logic             emit;
  logic             frame_done;
  logic signed [3:0] shift;
  logic signed [6:0] end_offset;
  logic             grows;
  logic             shrinks;

  // composition
  logic [7:0]       window [48];
  logic [4:0]       header_length;
  logic [4:0]       insert_end;
  logic [4:0]       position;
  logic [4:0]       offset;
  logic [1:0]       entry_byte;
  logic [7:0]       shifted [16];
  logic [3:0]       keep_last;

  // unit gate: every read and every step belongs to a frame that holds a context
  lse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!context_empty | event_outcome_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // fifo fetch
  assign occupancy = queue_count + 4'(flight_valid[0]) + 4'(flight_valid[1]) + 4'(flight_valid[2]);
  assign fifo_read = (fifo_write_pointer != fifo_read_pointer) & (occupancy < 4'(QUEUE_DEPTH));
  assign fetch_last = fetch_end_valid & (fifo_read_pointer[7:0] == fetch_end_position);

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_index <= '0;
      flight_valid <= '0;
      flight_last <= '0;
    end else begin
      if (fifo_read && fetch_last) begin
        if (fetch_index == LAST_INDEX) begin
          fetch_index <= '0;
        end else begin
          fetch_index <= fetch_index + 1'b1;
        end
      end
      flight_valid <= {flight_valid[1:0], fifo_read};
      flight_last <= {flight_last[1:0], fifo_read & fetch_last};
    end
  end

  assign arrive = flight_valid[2];

  // step decision
  assign have_current = (queue_count != 4'd0);
  assign have_next = (queue_count >= 4'd2);
  assign current_last = queue_last[0];
  assign next_last = queue_last[1];
  assign drop = (head_action == ACTION_DROP);
  assign forward = (head_action == ACTION_FORWARD);

  always_comb begin
    if (forward) begin
      shift = signed'(4'(head_new_count) - 4'(head_skip));
    end else begin
      shift = 4'sd0;
    end
  end

  // position of the last output byte relative to the last input beat
  assign end_offset = signed'(7'(head_end_count) + {shift[3], shift, 2'b00});
  assign shrinks = end_offset[6];
  assign grows = !end_offset[6] & (end_offset[5:4] != 2'b00);
  assign keep_last = end_offset[3:0];

  always_comb begin
    consume = 1'b0;
    emit = 1'b0;
    if (extra_pending) begin
      emit = beat_accept;
    end else if (head_ready && have_current) begin
      if (drop) begin
        consume = 1'b1;
      end else if (current_last && shrinks) begin
        consume = 1'b1;
      end else if ((current_last || have_next) && beat_accept) begin
        consume = 1'b1;
        emit = 1'b1;
      end
    end
  end

  assign frame_done = (extra_pending & emit) | (consume & current_last & (drop | !grows));
  assign free_head = frame_done;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_beat <= '0;
      extra_pending <= 1'b0;
      started <= 1'b0;
      event_outcome_valid <= 1'b0;
      event_outcome <= '0;
    end else begin
      event_outcome_valid <= consume & !started;
      event_outcome <= head_outcome;
      if (frame_done) begin
        out_beat <= '0;
        extra_pending <= 1'b0;
        started <= 1'b0;
      end else begin
        if (consume) begin
          started <= 1'b1;
        end
        if (emit && out_beat != 2'd2) begin
          out_beat <= out_beat + 1'b1;
        end
        if (consume && current_last && grows) begin
          extra_pending <= 1'b1;
        end
      end
    end
  end

  // beat queue
  assign queue_count_next = queue_count - 4'(consume) + 4'(arrive);

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;
    logic shift_in;
    logic load;
    logic [127:0] entry_data;
    logic entry_last;

    // An entry loads from the FIFO only on an arriving beat with the count at its place or one above, so the
    // FIFO's read data reaches its data pins only then; the beats bound for other entries leave it still.
    logic [127:0] fifo_data;
    assign fifo_data = fifo_read_data & {128{arrive & ((queue_count == 4'(i)) | (queue_count == 4'(i + 1)))}};

    if (i + 1 < QUEUE_DEPTH) begin : g_shift
      assign shift_in = (queue_count > 4'(i + 1));
      assign entry_data = shift_in ? queue_data[i+1] : fifo_data;
      assign entry_last = shift_in ? queue_last[i+1] : flight_last[2];
    end else begin : g_tail
      assign shift_in = 1'b0;
      assign entry_data = fifo_data;
      assign entry_last = flight_last[2];
    end

    always_comb begin
      if (consume) begin
        load = shift_in | (arrive & (queue_count == 4'(i + 1)));
      end else begin
        load = arrive & (queue_count == 4'(i));
      end
    end

    lse_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] stored_data;
    logic stored_last;

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stored_data <= '0;
        stored_last <= 1'b0;
      end else begin
        stored_data <= entry_data;
        stored_last <= entry_last;
      end
    end

    assign queue_data[i] = stored_data;
    assign queue_last[i] = stored_last;
  end

  // beat before the current one, for a stack that grows
  lse_clock_gate u_previous_gate (
    .clk         (unit_clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      previous <= '0;
    end else begin
      previous <= queue_data[0];
    end
  end

  // composition window: previous, current and next beat
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window[i] = previous[8*i +: 8];
      window[16+i] = queue_data[0][8*i +: 8];
      window[32+i] = queue_data[1][8*i +: 8];
    end
  end

  // a whole-label shift keeps every byte in its slice
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      case (shift)
        4'sd2:   shifted[j] = window[j+8];
        4'sd1:   shifted[j] = window[j+12];
        4'sd0:   shifted[j] = window[j+16];
        -4'sd1:  shifted[j] = window[j+20];
        -4'sd2:  shifted[j] = window[j+24];
        -4'sd3:  shifted[j] = window[j+28];
        default: shifted[j] = window[j+32];
      endcase
    end
  end

  assign header_length = head_vlan ? 5'd18 : 5'd14;
  assign insert_end = header_length + {1'b0, head_new_count, 2'b00};

  // header rewrite, all within the first two output beats
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      position = {out_beat[0], 4'(j)};
      offset = position - header_length;
      entry_byte = 2'd3 - offset[1:0];
      beat_data[8*j +: 8] = shifted[j];
      if (forward && out_beat != 2'd2) begin
        if (position < header_length - 5'd2) begin
          beat_data[8*j +: 8] = window[16+j];
        end else if (position < header_length) begin
          if (!head_ethertype_ipv4) begin
            beat_data[8*j +: 8] = window[16+j];
          end else if (position == header_length - 5'd2) begin
            beat_data[8*j +: 8] = 8'h08;
          end else begin
            beat_data[8*j +: 8] = 8'h00;
          end
        end else if (position < insert_end) begin
          beat_data[8*j +: 8] = head_new_entry[offset[2]][8*entry_byte +: 8];
        end
        if (head_patch_exposed_ttl && position == header_length + 5'd3) begin
          beat_data[8*j +: 8] = head_exposed_ttl;
        end
        if (head_patch_ip && position == header_length + 5'd8) begin
          beat_data[8*j +: 8] = head_ip_ttl;
        end
        if (head_patch_ip && position == header_length + 5'd10) begin
          beat_data[8*j +: 8] = head_ip_checksum[15:8];
        end
        if (head_patch_ip && position == header_length + 5'd11) begin
          beat_data[8*j +: 8] = head_ip_checksum[7:0];
        end
      end
    end
  end

  // output beat
  assign beat_valid = emit;
  assign beat_last = extra_pending | (current_last & !grows) | (!current_last & next_last & shrinks);
  assign beat_port = head_port;
  assign beat_tc = head_tc;

  always_comb begin
    beat_keep = 16'hffff;
    if (beat_last) begin
      for (int i = 0; i < 16; i++) begin
        beat_keep[i] = (4'(i) <= keep_last);
      end
    end
  end

endmodule
