module lse_context_store #(
  parameter  int HEADER_CONTEXTS = 8,
  localparam int CW = $clog2(HEADER_CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // ingress side
  input  logic                 allocate,
  output logic [CW-1:0]        allocate_index,
  output logic [CW:0]          used_count,
  input  logic                 record_write,
  input  logic [CW-1:0]        record_index,
  input  logic [1:0]           record_kind,
  input  logic                 record_vlan,
  input  logic [3:0][31:0]     record_entry,
  input  logic [3:0]           record_entry_whole,
  input  logic                 record_ip_whole,
  input  logic [3:0]           record_ip_version,
  input  logic [7:0]           record_ip_ttl,
  input  logic [7:0]           record_ip_proto,
  input  logic [15:0]          record_ip_checksum,
  input  logic                 end_write,
  input  logic [CW-1:0]        end_index,
  input  logic [7:0]           end_position,
  input  logic [3:0]           end_count,

  // lookup side
  output logic                 lookup_valid,
  output logic [CW-1:0]        lookup_index,
  output logic [1:0]           lookup_kind,
  output logic                 lookup_vlan,
  output logic [3:0][31:0]     lookup_entry,
  output logic [3:0]           lookup_entry_whole,
  output logic                 lookup_ip_whole,
  output logic [3:0]           lookup_ip_version,
  output logic [7:0]           lookup_ip_ttl,
  output logic [7:0]           lookup_ip_proto,
  output logic [15:0]          lookup_ip_checksum,
  input  logic                 lookup_take,
  input  logic [CW-1:0]        read_index,
  output logic [1:0]           read_kind,
  output logic                 read_vlan,
  output logic [3:0][31:0]     read_entry,
  output logic [3:0]           read_entry_whole,
  output logic                 read_ip_whole,
  output logic [3:0]           read_ip_version,
  output logic [7:0]           read_ip_ttl,
  output logic [7:0]           read_ip_proto,
  output logic [15:0]          read_ip_checksum,
  input  logic                 result_write,
  input  logic [CW-1:0]        result_index,
  input  logic [1:0]           result_action,
  input  logic [2:0]           result_outcome,
  input  logic [3:0]           result_port,
  input  logic [2:0]           result_tc,
  input  logic [2:0]           result_skip,
  input  logic [1:0]           result_new_count,
  input  logic [1:0][31:0]     result_new_entry,
  input  logic                 result_ethertype_ipv4,
  input  logic                 result_patch_exposed_ttl,
  input  logic [7:0]           result_exposed_ttl,
  input  logic                 result_patch_ip,
  input  logic [7:0]           result_ip_ttl,
  input  logic [15:0]          result_ip_checksum,

  // realigner side
  input  logic [CW-1:0]        fetch_index,
  output logic                 fetch_end_valid,
  output logic [7:0]           fetch_end_position,
  output logic                 head_ready,
  output logic                 head_vlan,
  output logic [3:0]           head_end_count,
  output logic [1:0]           head_action,
  output logic [2:0]           head_outcome,
  output logic [3:0]           head_port,
  output logic [2:0]           head_tc,
  output logic [2:0]           head_skip,
  output logic [1:0]           head_new_count,
  output logic [1:0][31:0]     head_new_entry,
  output logic                 head_ethertype_ipv4,
  output logic                 head_patch_exposed_ttl,
  output logic [7:0]           head_exposed_ttl,
  output logic                 head_patch_ip,
  output logic [7:0]           head_ip_ttl,
  output logic [15:0]          head_ip_checksum,
  input  logic                 free_head,

  output logic                 empty
);

  localparam logic [CW-1:0] LAST_INDEX = CW'(HEADER_CONTEXTS - 1);

  logic                 unit_clk;

  logic [CW-1:0]        allocate_pointer;
  logic [CW-1:0]        lookup_pointer;
  logic [CW-1:0]        output_pointer;

  logic [HEADER_CONTEXTS-1:0] allocated;
  logic [HEADER_CONTEXTS-1:0] header_valid;
  logic [HEADER_CONTEXTS-1:0] taken;
  logic [HEADER_CONTEXTS-1:0] result_valid;
  logic [HEADER_CONTEXTS-1:0] end_valid;

  typedef struct packed {
    logic [1:0]       kind;
    logic             vlan;
    logic [3:0][31:0] entry;
    logic [3:0]       entry_whole;
    logic             ip_whole;
    logic [3:0]       ip_version;
    logic [7:0]       ip_ttl;
    logic [7:0]       ip_proto;
    logic [15:0]      ip_checksum;
  } header_t;

  typedef struct packed {
    logic [7:0]       position;
    logic [3:0]       count;
  } frame_end_t;

  typedef struct packed {
    logic [1:0]       action;
    logic [2:0]       outcome;
    logic [3:0]       port;
    logic [2:0]       tc;
    logic [2:0]       skip;
    logic [1:0]       new_count;
    logic [1:0][31:0] new_entry;
    logic             ethertype_ipv4;
    logic             patch_exposed_ttl;
    logic [7:0]       exposed_ttl;
    logic             patch_ip;
    logic [7:0]       ip_ttl;
    logic [15:0]      ip_checksum;
  } result_t;

  header_t    header_in;
  frame_end_t frame_end_in;
  result_t    result_in;

  header_t    header    [HEADER_CONTEXTS];
  frame_end_t frame_end [HEADER_CONTEXTS];
  result_t    result    [HEADER_CONTEXTS];

  header_t    lookup_header;
  header_t    read_header;
  result_t    head_result;

  function automatic logic [CW-1:0] next_index(input logic [CW-1:0] index);
    if (index == LAST_INDEX) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // unit gate
  lse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (allocate | !empty),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ring pointers
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      allocate_pointer <= '0;
      lookup_pointer <= '0;
      output_pointer <= '0;
      used_count <= '0;
    end else begin
      if (allocate) begin
        allocate_pointer <= next_index(allocate_pointer);
      end
      if (lookup_take) begin
        lookup_pointer <= next_index(lookup_pointer);
      end
      if (free_head) begin
        output_pointer <= next_index(output_pointer);
      end
      if (allocate && !free_head) begin
        used_count <= used_count + 1'b1;
      end else if (free_head && !allocate) begin
        used_count <= used_count - 1'b1;
      end
    end
  end

  // context flags
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      allocated <= '0;
      header_valid <= '0;
      taken <= '0;
      result_valid <= '0;
      end_valid <= '0;
    end else begin
      for (int i = 0; i < HEADER_CONTEXTS; i++) begin
        if (free_head && output_pointer == CW'(i)) begin
          allocated[i] <= 1'b0;
          header_valid[i] <= 1'b0;
          taken[i] <= 1'b0;
          result_valid[i] <= 1'b0;
          end_valid[i] <= 1'b0;
        end else begin
          if (allocate && allocate_pointer == CW'(i)) begin
            allocated[i] <= 1'b1;
          end
          if (record_write && record_index == CW'(i)) begin
            header_valid[i] <= 1'b1;
          end
          if (lookup_take && lookup_pointer == CW'(i)) begin
            taken[i] <= 1'b1;
          end
          if (result_write && result_index == CW'(i)) begin
            result_valid[i] <= 1'b1;
          end
          if (end_write && end_index == CW'(i)) begin
            end_valid[i] <= 1'b1;
          end
        end
      end
    end
  end

  // per-context storage, each group clocked only when written
  for (genvar i = 0; i < HEADER_CONTEXTS; i++) begin : g_context
    logic header_clk;
    logic end_clk;
    logic result_clk;

    lse_clock_gate u_header_gate (
      .clk         (unit_clk),
      .enable      (record_write && record_index == CW'(i)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    lse_clock_gate u_end_gate (
      .clk         (unit_clk),
      .enable      (end_write && end_index == CW'(i)),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    lse_clock_gate u_result_gate (
      .clk         (unit_clk),
      .enable      (result_write && result_index == CW'(i)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    header_t    header_stored;
    frame_end_t frame_end_stored;
    result_t    result_stored;

    always_ff @(posedge header_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        header_stored <= '0;
      end else begin
        header_stored <= header_in;
      end
    end

    always_ff @(posedge end_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        frame_end_stored <= '0;
      end else begin
        frame_end_stored <= frame_end_in;
      end
    end

    always_ff @(posedge result_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        result_stored <= '0;
      end else begin
        result_stored <= result_in;
      end
    end

    assign header[i] = header_stored;
    assign frame_end[i] = frame_end_stored;
    assign result[i] = result_stored;
  end

  assign header_in = '{
    kind:        record_kind,
    vlan:        record_vlan,
    entry:       record_entry,
    entry_whole: record_entry_whole,
    ip_whole:    record_ip_whole,
    ip_version:  record_ip_version,
    ip_ttl:      record_ip_ttl,
    ip_proto:    record_ip_proto,
    ip_checksum: record_ip_checksum
  };

  assign frame_end_in = '{position: end_position, count: end_count};

  assign result_in = '{
    action:            result_action,
    outcome:           result_outcome,
    port:              result_port,
    tc:                result_tc,
    skip:              result_skip,
    new_count:         result_new_count,
    new_entry:         result_new_entry,
    ethertype_ipv4:    result_ethertype_ipv4,
    patch_exposed_ttl: result_patch_exposed_ttl,
    exposed_ttl:       result_exposed_ttl,
    patch_ip:          result_patch_ip,
    ip_ttl:            result_ip_ttl,
    ip_checksum:       result_ip_checksum
  };

  // ingress view
  assign allocate_index = allocate_pointer;
  assign empty = (used_count == '0);

  // lookup view
  assign lookup_header = header[lookup_pointer];
  assign lookup_valid = header_valid[lookup_pointer] & !taken[lookup_pointer];
  assign lookup_index = lookup_pointer;
  assign lookup_kind = lookup_header.kind;
  assign lookup_vlan = lookup_header.vlan;
  assign lookup_entry = lookup_header.entry;
  assign lookup_entry_whole = lookup_header.entry_whole;
  assign lookup_ip_whole = lookup_header.ip_whole;
  assign lookup_ip_version = lookup_header.ip_version;
  assign lookup_ip_ttl = lookup_header.ip_ttl;
  assign lookup_ip_proto = lookup_header.ip_proto;
  assign lookup_ip_checksum = lookup_header.ip_checksum;

  assign read_header = header[read_index];
  assign read_kind = read_header.kind;
  assign read_vlan = read_header.vlan;
  assign read_entry = read_header.entry;
  assign read_entry_whole = read_header.entry_whole;
  assign read_ip_whole = read_header.ip_whole;
  assign read_ip_version = read_header.ip_version;
  assign read_ip_ttl = read_header.ip_ttl;
  assign read_ip_proto = read_header.ip_proto;
  assign read_ip_checksum = read_header.ip_checksum;

  // realigner view
  assign fetch_end_valid = end_valid[fetch_index];
  assign fetch_end_position = frame_end[fetch_index].position;

  assign head_result = result[output_pointer];
  assign head_ready = allocated[output_pointer] & result_valid[output_pointer];
  assign head_vlan = header[output_pointer].vlan;
  assign head_end_count = frame_end[output_pointer].count;
  assign head_action = head_result.action;
  assign head_outcome = head_result.outcome;
  assign head_port = head_result.port;
  assign head_tc = head_result.tc;
  assign head_skip = head_result.skip;
  assign head_new_count = head_result.new_count;
  assign head_new_entry = head_result.new_entry;
  assign head_ethertype_ipv4 = head_result.ethertype_ipv4;
  assign head_patch_exposed_ttl = head_result.patch_exposed_ttl;
  assign head_exposed_ttl = head_result.exposed_ttl;
  assign head_patch_ip = head_result.patch_ip;
  assign head_ip_ttl = head_result.ip_ttl;
  assign head_ip_checksum = head_result.ip_checksum;

  // The rings wrap at LAST_INDEX, so no read of a context array passes its end.
  index_in_range: assert property (@(posedge clk) disable iff (!core_rst_n)
    (lookup_pointer <= LAST_INDEX) && (output_pointer <= LAST_INDEX) && (fetch_index <= LAST_INDEX))
    else $error("context index past the last context");

endmodule
