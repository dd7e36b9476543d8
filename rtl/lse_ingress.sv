module lse_ingress #(
  parameter  int HEADER_CONTEXTS = 8,
  localparam int CW = $clog2(HEADER_CONTEXTS)
) (
  input  logic             clk,
  input  logic             core_stop_n,
  input  logic             core_rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic [127:0]     s_axis_tdata,
  input  logic [15:0]      s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  input  logic             cfg_fwd_en,
  output logic             event_frame_in,
  output logic             busy,

  // frame fifo
  output logic             fifo_write,
  output logic [127:0]     fifo_write_data,
  input  logic [7:0]       fifo_write_address,
  input  logic             fifo_room,

  // header contexts
  output logic             allocate,
  input  logic [CW-1:0]    allocate_index,
  input  logic [CW:0]      used_count,
  output logic             record_write,
  output logic [CW-1:0]    record_index,
  output logic [1:0]       record_kind,
  output logic             record_vlan,
  output logic [3:0][31:0] record_entry,
  output logic [3:0]       record_entry_whole,
  output logic             record_ip_whole,
  output logic [3:0]       record_ip_version,
  output logic [7:0]       record_ip_ttl,
  output logic [7:0]       record_ip_proto,
  output logic [15:0]      record_ip_checksum,
  output logic             end_write,
  output logic [CW-1:0]    end_index,
  output logic [7:0]       end_position,
  output logic [3:0]       end_count
);

  localparam int CONTEXTS = HEADER_CONTEXTS;

  logic             transfer;
  logic             input_clk;
  logic             unit_clk;
  logic             front_clk;
  logic             second_clk;

  // port stage, kept across a core reset
  logic             in_frame;
  logic             discard;
  logic             in_frame_next;
  logic             discard_next;

  logic             core_released;
  logic             core_running;
  logic             ready_next;
  logic [1:0]       pending_allocations;
  logic [CW:0]      free_contexts;
  logic             context_room;

  // input register
  logic [127:0]     beat_data;
  logic [15:0]      beat_keep;
  logic             beat_last;
  logic [1:0]       beat_index;
  logic [1:0]       frame_beat;
  logic             beat_valid;
  logic             beat_first;

  // first beats held for the header record
  logic [CW-1:0]    frame_index;
  logic [31:0]      front;
  logic [127:0]     second;
  logic [127:0]     beat_masked;
  logic [4:0]       beat_bytes;
  logic [5:0]       length;
  logic [7:0]       window [48];
  logic             tag_present;
  logic [15:0]      ethertype;
  logic [4:0]       header_length;
  logic [3:0]       bottom_found;
  logic [2:0]       bottom_position;
  logic [CW-1:0]    current_index;

  assign transfer = s_axis_tvalid & s_axis_tready;

  // frame boundaries at the port
  assign in_frame_next = transfer ? !s_axis_tlast : in_frame;
  assign discard_next = (discard | (!core_running & in_frame)) & !(transfer & s_axis_tlast);

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      discard <= discard_next;
    end
  end

  // core state as the port stage sees it
  // core_running falls one edge before the core is cleared and rises with its release, so the port stage never
  // reads a core register while the reset is changing it
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      core_released <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_released <= core_stop_n;
      core_running <= core_stop_n & core_released;
    end
  end

  // ready
  assign pending_allocations = {1'b0, beat_valid & beat_first} + {1'b0, transfer & !in_frame & !discard};
  assign free_contexts = (CW+1)'(CONTEXTS) - used_count;
  assign context_room = free_contexts > (CW+1)'(pending_allocations);

  assign ready_next = discard_next | (core_running & fifo_room & (in_frame_next | (cfg_fwd_en & context_room)));

  // ready falls one edge after the core stop and rises one edge after the core's release, so a beat, even one
  // that the port stage drops, transfers only at an edge at which the core runs
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next & core_stop_n & core_released;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer & !discard;
    end
  end

  // input register, clocked only by a transfer so that no gate waits for it
  lse_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_data <= '0;
      beat_keep <= '0;
      beat_last <= 1'b0;
      beat_index <= '0;
      frame_beat <= '0;
    end else begin
      beat_data <= s_axis_tdata;
      beat_keep <= s_axis_tkeep;
      beat_last <= s_axis_tlast;
      beat_index <= frame_beat;
      if (s_axis_tlast) begin
        frame_beat <= '0;
      end else if (frame_beat != 2'd3) begin
        frame_beat <= frame_beat + 1'b1;
      end
    end
  end

  assign beat_first = (beat_index == 2'd0);
  assign busy = beat_valid;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_masked[8*i +: 8] = beat_keep[i] ? beat_data[8*i +: 8] : 8'h00;
    end
  end

  // last beat byte count from the highest kept byte
  always_comb begin
    beat_bytes = 5'd1;
    for (int i = 1; i < 16; i++) begin
      if (beat_keep[i]) begin
        beat_bytes = 5'(i + 1);
      end
    end
  end

  // unit gate
  lse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_index <= '0;
    end else if (beat_first) begin
      frame_index <= allocate_index;
    end
  end

  lse_clock_gate u_front_gate (
    .clk         (unit_clk),
    .enable      (beat_valid & (beat_index == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      front <= '0;
    end else begin
      front <= beat_masked[127:96];
    end
  end

  // cleared at beat 0 so that a one-beat frame reads zeros there
  lse_clock_gate u_second_gate (
    .clk         (unit_clk),
    .enable      (beat_valid & (beat_index <= 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second <= '0;
    end else if (beat_index == 2'd1) begin
      second <= beat_masked;
    end else begin
      second <= '0;
    end
  end

  // first 48 bytes of the frame, zero beyond its end
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      window[i] = 8'h00;
    end
    if (beat_index == 2'd0) begin
      for (int i = 12; i < 16; i++) begin
        window[i] = beat_masked[8*i +: 8];
      end
    end else begin
      for (int i = 12; i < 16; i++) begin
        window[i] = front[8*(i-12) +: 8];
      end
      if (beat_index == 2'd1) begin
        for (int i = 0; i < 16; i++) begin
          window[16+i] = beat_masked[8*i +: 8];
        end
      end else begin
        for (int i = 0; i < 16; i++) begin
          window[16+i] = second[8*i +: 8];
          window[32+i] = beat_masked[8*i +: 8];
        end
      end
    end
  end

  always_comb begin
    if (!beat_last || beat_index == 2'd3) begin
      length = 6'd48;
    end else begin
      length = {beat_index, 4'b0000} + 6'(beat_bytes);
    end
  end

  // classification
  assign tag_present = ({window[12], window[13]} == 16'h8100);
  assign header_length = tag_present ? 5'd18 : 5'd14;
  assign ethertype = tag_present ? {window[16], window[17]} : {window[12], window[13]};

  always_comb begin
    if (length < 6'(header_length)) begin
      record_kind = 2'd2;
    end else if (ethertype == 16'h8847) begin
      record_kind = 2'd0;
    end else begin
      record_kind = 2'd1;
    end
  end

  // label stack entries
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      record_entry_whole[e] = (length >= 6'(header_length) + 6'(4*e + 4));
      if (!record_entry_whole[e]) begin
        record_entry[e] = '0;
      end else if (tag_present) begin
        record_entry[e] = {window[18+4*e], window[19+4*e], window[20+4*e], window[21+4*e]};
      end else begin
        record_entry[e] = {window[14+4*e], window[15+4*e], window[16+4*e], window[17+4*e]};
      end
    end
  end

  // bottom of stack among the four entries
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      bottom_found[e] = record_entry[e][8];
    end
    bottom_position = 3'(tag_present);
    if (bottom_found[0]) begin
      bottom_position = 3'(tag_present);
    end else if (bottom_found[1]) begin
      bottom_position = 3'(tag_present) + 3'd1;
    end else if (bottom_found[2]) begin
      bottom_position = 3'(tag_present) + 3'd2;
    end else if (bottom_found[3]) begin
      bottom_position = 3'(tag_present) + 3'd3;
    end
  end

  // first IPv4 bytes at P = 18 + 4 * bottom_position
  always_comb begin
    record_ip_whole = 1'b0;
    record_ip_version = '0;
    record_ip_ttl = '0;
    record_ip_proto = '0;
    record_ip_checksum = '0;
    if (bottom_found != 4'b0000) begin
      for (int q = 0; q < 5; q++) begin
        if (bottom_position == 3'(q)) begin
          record_ip_whole = (length >= 6'(30 + 4*q));
          record_ip_version = window[18+4*q][7:4];
          record_ip_ttl = window[26+4*q];
          record_ip_proto = window[27+4*q];
          record_ip_checksum = {window[28+4*q], window[29+4*q]};
        end
      end
    end
  end

  assign record_vlan = tag_present;

  // context writes
  assign current_index = beat_first ? allocate_index : frame_index;

  assign allocate = beat_valid & beat_first;
  assign event_frame_in = beat_valid & beat_first;

  assign record_write = beat_valid & ((beat_index == 2'd2) | (beat_last & (beat_index < 2'd2)));
  assign record_index = current_index;

  assign end_write = beat_valid & beat_last;
  assign end_index = current_index;
  assign end_position = fifo_write_address;
  assign end_count = 4'(beat_bytes - 5'd1);

  // fifo write straight from the input register
  assign fifo_write = beat_valid;
  assign fifo_write_data = beat_data;

endmodule
