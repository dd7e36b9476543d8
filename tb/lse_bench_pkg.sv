package lse_bench_pkg;

  import lse_model_pkg::*;

  // one frame for the stream driver
  class tx_frame;
    octet_t data[$];
    int     gaps[$];
    string  name;

    function new(string name = "");
      this.name = name;
    endfunction
  endclass

  // one frame that must leave, with a second accepted form for a table or CONTROL write window
  class expected_frame;
    lse_result result;
    lse_result other;
    octet_t    input_data[$];
    bit        ttl_pipe;
    bit [3:0]  exc_port;
    bit [2:0]  exc_tc;
    bit        stack_exc;
    longint    accept_cycle;
    int        number;
    string     name;
  endclass

  function automatic bit [63:0] ilm_entry(bit valid, bit [1:0] operation, bit [3:0] port, bit [9:0] tunnel, bit [19:0] label);
    bit [63:0] entry = '0;
    entry[63] = valid;
    entry[62:61] = operation;
    entry[60:57] = port;
    entry[41:32] = tunnel;
    entry[19:0] = label;
    return entry;
  endfunction

  function automatic bit [63:0] tunnel_entry(bit valid, bit [3:0] port, bit [2:0] traffic_class, bit [7:0] ttl, bit [19:0] label);
    bit [63:0] entry = '0;
    entry[63] = valid;
    entry[51:48] = port;
    entry[42:40] = traffic_class;
    entry[39:32] = ttl;
    entry[19:0] = label;
    return entry;
  endfunction

  function automatic bit [31:0] label_entry(bit [19:0] label, bit [2:0] traffic_class, bit bottom, bit [7:0] ttl);
    return {label, traffic_class, bottom, ttl};
  endfunction

  function automatic void put_byte(ref octet_t frame[$], input bit [7:0] value);
    frame.push_back(value);
  endfunction

  function automatic void put_half(ref octet_t frame[$], input bit [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put_word(ref octet_t frame[$], input bit [31:0] value);
    put_half(frame, value[31:16]);
    put_half(frame, value[15:0]);
  endfunction

  // addresses, optional tag and Ethertype
  function automatic void put_ethernet(ref octet_t frame[$], input bit vlan, input bit [15:0] ethertype);
    put_half(frame, 16'h0200);
    put_word(frame, $urandom());
    put_half(frame, 16'h0200);
    put_word(frame, $urandom());
    if (vlan) begin
      put_half(frame, 16'h8100);
      put_half(frame, 16'($urandom_range(1, 4094)));
    end
    put_half(frame, ethertype);
  endfunction

  // a 20-byte IPv4 header whose checksum field is given, not computed
  function automatic void put_ipv4(ref octet_t frame[$], input bit [7:0] ttl, input bit [7:0] protocol, input bit [15:0] checksum);
    put_half(frame, 16'h4500);
    put_half(frame, 16'($urandom_range(20, 1500)));
    put_word(frame, $urandom());
    put_byte(frame, ttl);
    put_byte(frame, protocol);
    put_half(frame, checksum);
    put_word(frame, $urandom());
    put_word(frame, $urandom());
  endfunction

  function automatic void put_ipv6_start(ref octet_t frame[$]);
    put_word(frame, 32'h6000_0000 | ($urandom() & 32'h000F_FFFF));
    put_word(frame, $urandom());
  endfunction

  function automatic void pad_to(ref octet_t frame[$], input int length);
    while (frame.size() < length) frame.push_back(8'($urandom()));
  endfunction

  function automatic void cut_to(ref octet_t frame[$], input int length);
    while (frame.size() > length) void'(frame.pop_back());
  endfunction

  function automatic string frame_text(octet_t frame[$]);
    string text = "";
    for (int i = 0; i < frame.size(); i++) begin
      text = {text, $sformatf("%02x", frame[i])};
      if (i % 16 == 15 && i != frame.size() - 1) text = {text, " | "};
      else if (i % 4 == 3) text = {text, " "};
    end
    return text;
  endfunction

  // full-load traffic: eight flows, each pop, pop, swap and push, with their banks cycling
  function automatic bit [19:0] workload_label(int flow, int position);
    int step = 3 * flow + position;
    return 20'(8 * (16 + step) + step % 8);
  endfunction

  function automatic int workload_tunnel(int flow);
    return 16 + flow;
  endfunction

  function automatic bit [63:0] workload_ilm(int flow, int position);
    if (position < 2) return ilm_entry(1'b1, OP_POP, 4'd0, 10'd0, 20'd0);
    return ilm_entry(1'b1, OP_PUSH, 4'd0, 10'(workload_tunnel(flow)), 20'(32'h0_1000 + 32'h111 * flow));
  endfunction

  function automatic bit [63:0] workload_tunnel_entry(int flow);
    return tunnel_entry(1'b1, 4'(flow + 1), 3'(7 - flow), 8'(32 + flow), 20'(32'h5_0000 + 32'h1011 * flow));
  endfunction

  function automatic tx_frame workload_frame(int flow, int length = 64);
    tx_frame frame = new($sformatf("workload flow %0d", flow));
    put_ethernet(frame.data, 1'b0, 16'h8847);
    put_word(frame.data, label_entry(workload_label(flow, 0), 3'(flow), 1'b0, 8'd64));
    put_word(frame.data, label_entry(workload_label(flow, 1), 3'(flow + 1), 1'b0, 8'd63));
    put_word(frame.data, label_entry(workload_label(flow, 2), 3'(flow + 2), 1'b1, 8'd62));
    put_ipv4(frame.data, 8'd61, 8'd17, 16'($urandom()));
    pad_to(frame.data, length);
    return frame;
  endfunction

endpackage
