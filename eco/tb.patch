diff -ruN a/tb/lse_bench_pkg.sv b/tb/lse_bench_pkg.sv
--- a/tb/lse_bench_pkg.sv
+++ b/tb/lse_bench_pkg.sv
@@ -13,13 +13,14 @@
     endfunction
   endclass
 
-  // one frame that must leave, with a second accepted form for the table-write window
+  // one frame that must leave, with a second accepted form for a table or CONTROL write window
   class expected_frame;
     lse_result result;
     lse_result other;
     octet_t    input_data[$];
     bit        ttl_pipe;
     bit [3:0]  exc_port;
+    bit [2:0]  exc_tc;
     longint    accept_cycle;
     int        number;
     string     name;
diff -ruN a/tb/lse_model_pkg.sv b/tb/lse_model_pkg.sv
--- a/tb/lse_model_pkg.sv
+++ b/tb/lse_model_pkg.sv
@@ -87,6 +87,7 @@
     bit          fwd_en;
     bit          ttl_pipe;
     bit [3:0]    exc_port;
+    bit [2:0]    exc_tc;
     int unsigned count [COUNTERS];
 
     function new();
@@ -102,6 +103,7 @@
       fwd_en = 1'b0;
       ttl_pipe = 1'b0;
       exc_port = 4'd0;
+      exc_tc = 3'd0;
       foreach (count[i]) count[i] = 0;
     endfunction
 
@@ -121,20 +123,21 @@
     endfunction
 
     function bit [31:0] control_word();
-      return {24'd0, exc_port, 2'd0, ttl_pipe, fwd_en};
+      return {21'd0, exc_tc, exc_port, 2'd0, ttl_pipe, fwd_en};
     endfunction
 
     function void set_control(bit [31:0] value);
       fwd_en = value[0];
       ttl_pipe = value[1];
       exc_port = value[7:4];
+      exc_tc = value[10:8];
     endfunction
 
     function lse_result process(octet_t frame[$]);
-      return process_with(frame, ttl_pipe, exc_port);
+      return process_with(frame, ttl_pipe, exc_port, exc_tc);
     endfunction
 
-    function lse_result process_with(octet_t frame[$], bit pipe, bit [3:0] exception_port);
+    function lse_result process_with(octet_t frame[$], bit pipe, bit [3:0] exception_port, bit [2:0] exception_class);
       lse_result result = new();
       int        length = frame.size();
       int        header = 14;
@@ -162,20 +165,20 @@
         if (length < 18) return drop(result, OUTCOME_SHORT);
         ethertype = {frame[16], frame[17]};
       end
-      if (ethertype != 16'h8847) return exception(result, frame, OUTCOME_NON_MPLS, exception_port);
+      if (ethertype != 16'h8847) return exception(result, frame, OUTCOME_NON_MPLS, exception_port, exception_class);
 
       // lookup chain
       forever begin
         if (length < header + 4 * k) return drop(result, OUTCOME_SHORT);
         entry = stack_entry(frame, header, k);
         if (k == 1 || pipe) working_ttl = entry[7:0];
-        if (entry[31:12] >= 4096) return exception(result, frame, OUTCOME_LABEL_RANGE, exception_port);
-        if (working_ttl <= 1) return exception(result, frame, OUTCOME_TTL_EXPIRED, exception_port);
+        if (entry[31:12] >= 4096) return exception(result, frame, OUTCOME_LABEL_RANGE, exception_port, exception_class);
+        if (working_ttl <= 1) return exception(result, frame, OUTCOME_TTL_EXPIRED, exception_port, exception_class);
 
         if (!ilm_loaded[entry[23:12]]) result.unloaded_read = 1'b1;
         ilm = ilm_table[entry[23:12]];
         result.lookups++;
-        if (!ilm[63]) return exception(result, frame, OUTCOME_MISS, exception_port);
+        if (!ilm[63]) return exception(result, frame, OUTCOME_MISS, exception_port, exception_class);
 
         new_ttl = working_ttl - 8'd1;
         swapped = {ilm[19:0], entry[11:9], entry[8], new_ttl};
@@ -195,7 +198,7 @@
           OP_PUSH: begin
             if (!tunnel_loaded[ilm[41:32]]) result.unloaded_read = 1'b1;
             tunnel = tunnel_table[ilm[41:32]];
-            if (!tunnel[63]) return exception(result, frame, OUTCOME_MISS, exception_port);
+            if (!tunnel[63]) return exception(result, frame, OUTCOME_MISS, exception_port, exception_class);
             pushed = {tunnel[19:0], tunnel[42:40], 1'b0, pipe ? tunnel[39:32] : new_ttl};
             copy_bytes(result.data, frame, 0, header);
             put_word(result.data, pushed);
@@ -214,7 +217,7 @@
               if (!pipe && result.data.size() > header + 3) result.data[header + 3] = new_ttl;
             end else begin
               if (length < payload + 12) return drop(result, OUTCOME_SHORT);
-              if (frame[payload][7:4] != 4'd4) return exception(result, frame, OUTCOME_NOT_IPV4, exception_port);
+              if (frame[payload][7:4] != 4'd4) return exception(result, frame, OUTCOME_NOT_IPV4, exception_port, exception_class);
               copy_bytes(result.data, frame, 0, header);
               copy_bytes(result.data, frame, payload, length);
               result.data[header - 2] = 8'h08;
@@ -261,11 +264,12 @@
       return result;
     endfunction
 
-    static function lse_result exception(lse_result result, octet_t frame[$], outcome_t outcome, bit [3:0] port);
+    static function lse_result exception(lse_result result, octet_t frame[$], outcome_t outcome, bit [3:0] port,
+                                         bit [2:0] traffic_class);
       result.outcome = outcome;
       result.leaves = 1'b1;
       result.port = port;
-      result.traffic_class = 3'd0;
+      result.traffic_class = traffic_class;
       result.data = frame;
       return result;
     endfunction
diff -ruN a/tb/marabou_lse_tb.sv b/tb/marabou_lse_tb.sv
--- a/tb/marabou_lse_tb.sv
+++ b/tb/marabou_lse_tb.sv
@@ -149,6 +149,11 @@
   int            window_index = 0;
   bit [63:0]     window_value = '0;
 
+  // CONTROL write window: frames in flight may take either configuration
+  bit            window_control = 1'b0;
+  int            window_old = 0;
+  int            window_new = 0;
+
   // register master
   bit            axil_lock = 1'b0;
   bit            request_valid = 1'b0;
@@ -227,18 +232,20 @@
     s_axis_tvalid <= 1'b1;
   endtask
 
-  function automatic lse_result window_alternative(octet_t data[$], bit pipe, bit [3:0] exc_port);
+  function automatic lse_result window_alternative(octet_t data[$], bit pipe, bit [3:0] exc_port, bit [2:0] exc_tc);
     lse_result result;
     bit [63:0] kept;
-    if (window_tunnel) begin
+    if (window_control) begin
+      result = model.process_with(data, window_value[1], window_value[7:4], window_value[10:8]);
+    end else if (window_tunnel) begin
       kept = model.tunnel_table[window_index];
       model.tunnel_table[window_index] = window_value;
-      result = model.process_with(data, pipe, exc_port);
+      result = model.process_with(data, pipe, exc_port, exc_tc);
       model.tunnel_table[window_index] = kept;
     end else begin
       kept = model.ilm_table[window_index];
       model.ilm_table[window_index] = window_value;
-      result = model.process_with(data, pipe, exc_port);
+      result = model.process_with(data, pipe, exc_port, exc_tc);
       model.ilm_table[window_index] = kept;
     end
     return result;
@@ -259,11 +266,12 @@
       record.input_data = frame.data;
       record.ttl_pipe = model.ttl_pipe;
       record.exc_port = model.exc_port;
+      record.exc_tc = model.exc_tc;
       record.accept_cycle = cycle;
       record.number = frames_accepted;
       record.name = frame.name;
       if (window_open) begin
-        record.other = window_alternative(frame.data, model.ttl_pipe, model.exc_port);
+        record.other = window_alternative(frame.data, model.ttl_pipe, model.exc_port, model.exc_tc);
         if (record.other.outcome != result.outcome || record.other.lookups != result.lookups) fail("bench: window changes the outcome");
       end
       expected.push_back(record);
@@ -333,6 +341,10 @@
       $display("received port %0d class %0d: %s", dest, traffic_class, frame_text(rx_data));
       fail($sformatf("output frame %0d differs from the model", record.number));
     end
+    if (record.other != null && record.other.traffic_class != record.result.traffic_class) begin
+      if (same_frame(record.result, rx_data, dest, traffic_class)) window_old++;
+      else window_new++;
+    end
     if (rst_n) model.count[COUNT_FRAMES_OUT]++;
     frames_received++;
     frame_end_cycles.push_back(cycle);
@@ -456,7 +468,9 @@
   // register master
   task automatic open_window();
     foreach (expected[i]) begin
-      expected[i].other = window_alternative(expected[i].input_data, expected[i].ttl_pipe, expected[i].exc_port);
+      // a frame already leaving keeps the CONTROL fields it was decided with
+      if (!(window_control && i == 0 && rx_active))
+        expected[i].other = window_alternative(expected[i].input_data, expected[i].ttl_pipe, expected[i].exc_port, expected[i].exc_tc);
     end
     window_open = 1'b1;
   endtask
@@ -925,6 +939,21 @@
     wait_drain(40000);
   endtask
 
+  // a stack error over several beats, a frame cut before its first label, or one cut inside its second
+  function automatic tx_frame dropped_frame(int kind, bit vlan);
+    tx_frame frame = new("dropped");
+    int      header = vlan ? 18 : 14;
+    put_ethernet(frame.data, vlan, 16'h8847);
+    put_word(frame.data, label_entry(20'd2002, 3'd1, kind % 3 == 0, 8'd40));
+    put_word(frame.data, label_entry(20'd2005, 3'd1, 1'b1, 8'd40));
+    case (kind % 3)
+      0:       pad_to(frame.data, $urandom_range(40, 120));
+      1:       cut_to(frame.data, $urandom_range(1, header + 3));
+      default: cut_to(frame.data, header + $urandom_range(4, 7));
+    endcase
+    return frame;
+  endfunction
+
   task automatic test_errors();
     tx_frame frame;
     int      header;
@@ -1090,6 +1119,29 @@
       send(frame);
     end
     wait_drain();
+
+    // dropped frames with no gap before frames that shift their data, behind a stalled or a slow output
+    table_write(1'b0, 2003, ilm_entry(1'b1, OP_PUSH, 4'd0, 10'd901, 20'h2468A));
+    table_write(1'b1, 901, tunnel_entry(1'b1, 4'd9, 3'd5, 8'd77, 20'h13579));
+    push_labels.push_back(20'd2003);
+    beat_gap_max = 0;
+    frame_gap_max = 0;
+    for (int round = 0; round < 6; round++) begin
+      set_control({24'd0, 4'hB, 2'd0, 1'(round % 2), 1'b1});
+      ready_mode = round < 2 ? READY_STALL : READY_RANDOM;
+      ready_percent = 10 * round;
+      for (int i = 0; i < 9; i++) begin
+        case ((i + round) % 3)
+          0:       send(chain_frame(OP_PUSH, 1, $urandom_range(0, 2), 1'($urandom()), $urandom_range(20, 90)));
+          1:       send(chain_frame(OP_PHP, $urandom_range(1, 3), 1, 1'($urandom()), $urandom_range(40, 90)));
+          default: send(chain_frame(OP_PUSH, 2, 1, 1'($urandom()), $urandom_range(30, 90)));
+        endcase
+        send(dropped_frame(i + round, 1'($urandom())));
+      end
+      wait_cycles(150);
+      ready_mode = READY_ALWAYS;
+      wait_drain();
+    end
   endtask
 
   task automatic test_backpressure();
@@ -1139,6 +1191,17 @@
     wait_table_idle();
   endtask
 
+  // frames in flight may take the old or the new configuration, later ones the new
+  task automatic change_control(bit [31:0] value);
+    bit [31:0] data;
+    window_control = 1'b1;
+    window_value = {32'd0, value};
+    checked_access(1'b1, REG_CONTROL, value, data, -1, 1'b1);
+    model.set_control(value);
+    window_open = 1'b0;
+    window_control = 1'b0;
+  endtask
+
   task automatic test_tables();
     bit [63:0] entry;
     load_workload_tables();
@@ -1206,7 +1269,43 @@
     set_control(32'h0000_0051);
   endtask
 
+  // label 1 popped, then label 2 swapped or popped at the penultimate hop
+  function automatic tx_frame pop_chain_frame(bit [19:0] second_label, int length);
+    tx_frame frame = new($sformatf("pop, then label %0d", second_label));
+    put_ethernet(frame.data, 1'b0, 16'h8847);
+    put_word(frame.data, label_entry(20'd2002, 3'($urandom()), 1'b0, 8'($urandom_range(2, 255))));
+    put_word(frame.data, label_entry(second_label, 3'($urandom()), 1'b1, 8'($urandom_range(2, 255))));
+    put_ipv4(frame.data, 8'($urandom()), 8'($urandom()), 16'($urandom()));
+    pad_to(frame.data, length);
+    return frame;
+  endfunction
+
+  // returns at the falling edge after the first beat of the next frame transfers
+  task automatic wait_first_beat();
+    int taken = frames_accepted;
+    for (int i = 0; i < 5000 && frames_accepted == taken; i++) @(negedge clk);
+    if (frames_accepted == taken) fail("bench: no frame taken");
+  endtask
+
+  task automatic wait_first_output_beat();
+    for (int i = 0; i < 5000 && !rx_active; i++) @(negedge clk);
+    if (!rx_active) fail("bench: no frame leaves");
+  endtask
+
+  // frames that shift their data by whole labels, checked after a core reset
+  task automatic send_after_reset(int frames);
+    for (int i = 0; i < frames; i++) begin
+      case (i % 4)
+        0:       send(workload_frame(i % 8, 64 + 37 * i));
+        1:       send(pop_chain_frame(20'd2006, 48 + 16 * i));
+        2:       send(pop_chain_frame(20'd2005, 40 + 9 * i));
+        default: send(workload_frame(i % 8));
+      endcase
+    end
+  endtask
+
   task automatic test_resets();
+    tx_frame   frame;
     bit [31:0] data;
     bit [1:0]  response;
     bit        dropped;
@@ -1335,6 +1434,57 @@
 
     feed_workload = 1'b0;
     wait_drain();
+
+    // core reset after the decode of a pop and before the lookup of the next label
+    table_write(1'b0, 2002, ilm_entry(1'b1, OP_POP, 4'd0, 10'd0, 20'd0));
+    table_write(1'b0, 2005, ilm_entry(1'b1, OP_SWAP, 4'd6, 10'd0, 20'hABCDE));
+    table_write(1'b0, 2006, ilm_entry(1'b1, OP_PHP, 4'd7, 10'd0, 20'd0));
+    beat_gap_max = 0;
+    for (int variant = 0; variant < 2; variant++) begin
+      send(pop_chain_frame(variant == 0 ? 20'd2005 : 20'd2006, 48));
+      wait_first_beat();
+      // the first lookup is decoded seven cycles after beat 0, so the reset falls before its reissue loads the address register
+      repeat (6) @(negedge clk);
+      core_reset_begin(1'b1);
+      wait_cycles(6);
+      core_reset_end();
+      send(pop_chain_frame(variant == 0 ? 20'd2006 : 20'd2005, 48));
+      send_after_reset(6);
+      after_core_reset();
+      wait_drain();
+    end
+
+    // core reset while the frame FIFO is read, with both streams in mid-frame
+    send(pop_chain_frame(20'd2005, 600));
+    wait_first_output_beat();
+    // the realigner reads the FIFO in every cycle that the output takes a beat, so the read enable is 1 at the reset
+    repeat (3) @(negedge clk);
+    core_reset_begin(1'b1);
+    wait_cycles(8);
+    core_reset_end();
+    send_after_reset(8);
+    after_core_reset();
+    wait_drain();
+
+    // core reset while context 9 holds the end of its frame, then frames until context 9 is used again
+    ready_mode = READY_STALL;
+    send_after_reset((22 - frames_since_reset % 12) % 12);
+    for (int i = 0; i < 5000 && !(frames_since_reset % 12 == 10 && tx_current == null); i++) @(negedge clk);
+    if (frames_since_reset % 12 != 10) fail("bench: the frame in context 9 was not taken");
+    // the end record is written in the cycle after the TLAST transfer, and the stalled output keeps the frame
+    while (cycle < driver_last_cycle + 6) @(negedge clk);
+    core_reset_begin(1'b1);
+    wait_cycles(4);
+    ready_mode = READY_ALWAYS;
+    wait_cycles(8);
+    core_reset_end();
+    after_core_reset();
+    send_after_reset(9);
+    frame = pop_chain_frame(20'd2005, 333);
+    frame.gaps = '{0, 0, 0, 0, 6, 6, 6, 6, 6, 6, 6};
+    send(frame);
+    send_after_reset(4);
+    wait_drain();
   endtask
 
   // TABLE_CMD and the data registers keep their values while a BIST run is pending or running
@@ -1415,6 +1565,9 @@
     bit [31:0] status;
     bit [31:0] command;
     bit [63:0] data;
+    bit [31:0] value;
+    bit [31:0] result;
+    bit [31:0] control;
     longint    start_cycle;
     tx_frame   frame;
     load_workload_tables();
@@ -1469,6 +1622,26 @@
     reg_expect(REG_CONTROL, 32'd0);
     reg_expect(REG_TABLE_CMD, 32'd0, 32'h8000_0000);
     check_counters();
+
+    // a second cut with CONTROL fields set and a frame waiting at the input, read from the first cycle
+    set_control(32'h0000_06A3);
+    bist_start(start_cycle);
+    reg_expect(REG_CONTROL, 32'h0000_06A2);
+    // march element 4 runs from about 3,600 to 4,600 cycles after the start write, so the reset falls in a descending element
+    while (cycle < start_cycle + 4000) @(negedge clk);
+    send(workload_frame(6, 100));
+    core_reset_begin(1'b1);
+    wait_cycles(10);
+    core_reset_end();
+    reg_read(REG_STATUS, value, cycle);
+    reg_read(REG_BIST_RESULT, result);
+    reg_read(REG_CONTROL, control);
+    $display("core reset during BIST: STATUS 0x%02x, BIST_RESULT 0x%04x, CONTROL 0x%08x, s_axis_tready %0d",
+             value[5:0], result[13:0], control, s_axis_tready);
+    if (value[5:0] != 6'd0 || result[13:0] != 14'd0 || control != 32'd0) fail("registers after a core reset during BIST are not at their reset values");
+    reg_expect(REG_TABLE_CMD, 32'd0, 32'h8000_0000);
+    check_counters();
+    wait_cycles(100);
     reg_read(REG_TABLE_CMD, command);
     reg_read(REG_TABLE_DATA_LO, data[31:0]);
     reg_read(REG_TABLE_DATA_HI, data[63:32]);
@@ -1514,6 +1687,230 @@
     end
   endtask
 
+  localparam int EXCEPTION_KINDS = 6;
+
+  function automatic string exception_name(int kind);
+    case (kind)
+      0:       return "non-MPLS";
+      1:       return "label range";
+      2:       return "TTL expired";
+      3:       return "miss";
+      4:       return "not IPv4";
+      default: return "tunnel miss";
+    endcase
+  endfunction
+
+  function automatic outcome_t exception_outcome(int kind);
+    case (kind)
+      0:       return OUTCOME_NON_MPLS;
+      1:       return OUTCOME_LABEL_RANGE;
+      2:       return OUTCOME_TTL_EXPIRED;
+      4:       return OUTCOME_NOT_IPV4;
+      default: return OUTCOME_MISS;
+    endcase
+  endfunction
+
+  function automatic int outcome_index(int kind);
+    return COUNT_OUTCOME + int'(exception_outcome(kind));
+  endfunction
+
+  // one frame sent unchanged to the exception port, optionally after a pop
+  function automatic tx_frame exception_frame(int kind, bit vlan, int length);
+    tx_frame   frame = new();
+    lse_result result;
+    bit        pop = (kind >= 3) && ($urandom_range(0, 1) == 1);
+    frame.name = exception_name(kind);
+    put_ethernet(frame.data, vlan, kind == 0 ? 16'h0800 : 16'h8847);
+    if (pop) put_word(frame.data, label_entry(pick(pop_labels), 3'($urandom()), 1'b0, 8'($urandom_range(2, 255))));
+    case (kind)
+      0: ;
+      1: put_word(frame.data, label_entry(20'($urandom_range(4096, 20'hFFFFF)), 3'($urandom()), 1'b1, 8'd40));
+      2: put_word(frame.data, label_entry(pick(swap_labels), 3'($urandom()), 1'b1, 8'($urandom_range(0, 1))));
+      3: put_word(frame.data, label_entry(20'd2000, 3'($urandom()), 1'b1, 8'($urandom_range(2, 255))));
+      4: begin
+        put_word(frame.data, label_entry(pick(php_labels), 3'($urandom()), 1'b1, 8'($urandom_range(2, 255))));
+        put_ipv6_start(frame.data);
+      end
+      default: put_word(frame.data, label_entry(20'd2001, 3'($urandom()), 1'b1, 8'($urandom_range(2, 255))));
+    endcase
+    if (kind != 4) put_ipv4(frame.data, 8'($urandom()), 8'($urandom()), 16'($urandom()));
+    pad_to(frame.data, length);
+
+    // a tunnel miss reads a valid incoming-label entry, a plain miss an invalid one
+    result = model.process(frame.data);
+    if (result.outcome != exception_outcome(kind) || result.lookups != (kind < 3 ? 0 : 1 + int'(pop)))
+      fail($sformatf("bench: %s frame has outcome %s after %0d lookups", frame.name, result.outcome.name(), result.lookups));
+    return frame;
+  endfunction
+
+  function automatic tx_frame forwarded_frame(bit [1:0] operation, int length);
+    int k = $urandom_range(1, 3);
+    return chain_frame(operation, k, operation == OP_PHP ? $urandom_range(0, 1) : $urandom_range(0, 2), 1'($urandom()), length);
+  endfunction
+
+  function automatic bit [31:0] control_value(bit [2:0] exc_tc, bit [3:0] exc_port, bit pipe, bit enable);
+    return {21'd0, exc_tc, exc_port, 2'd0, pipe, enable};
+  endfunction
+
+  task automatic send_mixed(int frames, int shortest, int longest);
+    for (int i = 0; i < frames; i++) begin
+      if (i % 2 == 0) send(exception_frame($urandom_range(0, EXCEPTION_KINDS - 1), 1'($urandom()), $urandom_range(shortest, longest)));
+      else send(forwarded_frame(i % 6 == 1 ? OP_SWAP : i % 6 == 3 ? OP_PUSH : OP_PHP, $urandom_range(shortest, longest)));
+    end
+  endtask
+
+  task automatic read_outcome_count(input int kind, output bit [31:0] data);
+    reg_read(REG_COUNTERS + 16'(4 * outcome_index(kind)), data);
+  endtask
+
+  task automatic test_exc_tc();
+    bit [2:0]  classes[6] = '{3'd3, 3'd6, 3'd1, 3'd7, 3'd5, 3'd4};
+    bit [31:0] data;
+    bit [31:0] counted;
+    bit [2:0]  previous_class;
+    bit [31:0] status;
+    longint    start_cycle;
+    int        last_number;
+    tx_frame   frame;
+    expected_frame record;
+
+    // reset value, and read-back with the other fields
+    reg_expect(REG_CONTROL, 32'd0);
+    for (int value = 0; value < 8; value++) begin
+      set_control(control_value(3'(value), 4'(15 - 2 * value), value[0], value[1]));
+      reg_expect(REG_CONTROL, model.control_word());
+    end
+    set_control(control_value(3'd7, 4'd15, 1'b1, 1'b1));
+    reg_expect(REG_CONTROL, 32'h0000_07F3);
+    set_control(32'd0);
+
+    load_functional_tables();
+    table_write(1'b0, 2000, ilm_entry(1'b0, OP_SWAP, 4'd1, 10'd0, 20'd7));
+    table_write(1'b0, 2001, ilm_entry(1'b1, OP_PUSH, 4'd0, 10'd900, 20'd8));
+    table_write(1'b1, 900, tunnel_entry(1'b0, 4'd2, 3'd2, 8'd4, 20'd9));
+    frame_gap_max = 2;
+    beat_gap_max = 1;
+    ready_mode = READY_RANDOM;
+    ready_percent = 85;
+
+    // every exception outcome and every forwarding operation, EXC_TC changed between batches
+    foreach (classes[batch]) begin
+      set_control(control_value(classes[batch], 4'(9 + batch), 1'(batch % 2), 1'b1));
+      reg_expect(REG_CONTROL, model.control_word());
+      for (int kind = 0; kind < EXCEPTION_KINDS; kind++) begin
+        for (int vlan = 0; vlan < 2; vlan++) begin
+          send(exception_frame(kind, 1'(vlan), $urandom_range(48, 160)));
+          send(forwarded_frame(2'(kind % 3 == 0 ? OP_SWAP : kind % 3 == 1 ? OP_PUSH : OP_PHP), $urandom_range(48, 160)));
+        end
+      end
+      wait_drain();
+    end
+    check_counters();
+
+    // A frame held before its Ethertype cannot be decided, so it takes the value written meanwhile. Its
+    // outcome counter, read after the write, shows that it was still undecided.
+    ready_mode = READY_ALWAYS;
+    for (int kind = 0; kind < EXCEPTION_KINDS; kind++) begin
+      previous_class = model.exc_tc;
+      frame = exception_frame(kind, 1'b1, 96);
+      frame.gaps = '{0, 300};
+      send(frame);
+      for (int i = 0; i < 100 && !(tx_current == frame && tx_beat == 1); i++) @(posedge clk);
+      if (!(tx_current == frame && tx_beat == 1)) fail("bench: held frame not taken");
+      set_control(control_value(classes[(kind + 2) % 6], 4'(kind + 1), 1'b0, 1'b1));
+      read_outcome_count(kind, counted);
+      if (counted != model.count[outcome_index(kind)] - 1) fail($sformatf("%s frame counted before its Ethertype arrived", frame.name));
+      if (!(tx_current == frame && tx_beat == 1)) fail("bench: held frame went on before the CONTROL write was answered");
+      record = expected[$];
+      record.result = model.process_with(record.input_data, record.ttl_pipe, model.exc_port, model.exc_tc);
+      record.exc_port = model.exc_port;
+      record.exc_tc = model.exc_tc;
+      wait_drain();
+      $display("%s frame held before its Ethertype, EXC_TC %0d to %0d: not yet counted after the write, left with class %0d",
+               frame.name, previous_class, model.exc_tc, record.result.traffic_class);
+    end
+
+    // A frame counted in its outcome counter was decided before the write, so it keeps the old class,
+    // although the stalled output still holds it.
+    for (int kind = 0; kind < EXCEPTION_KINDS; kind++) begin
+      ready_mode = READY_STALL;
+      wait_cycles(2);
+      previous_class = model.exc_tc;
+      frame = exception_frame(kind, 1'($urandom()), 200);
+      send(frame);
+      counted = '0;
+      for (int i = 0; i < 50 && counted != model.count[outcome_index(kind)]; i++) begin
+        read_outcome_count(kind, counted);
+      end
+      if (counted != model.count[outcome_index(kind)]) fail($sformatf("%s frame never counted in its outcome counter", frame.name));
+      if (expected.size() != 1 || rx_active) fail("bench: counted frame left before the CONTROL write");
+      set_control(control_value(classes[(kind + 4) % 6], 4'(kind + 7), 1'b0, 1'b1));
+      ready_mode = READY_ALWAYS;
+      wait_drain();
+      $display("%s frame on the stalled output, EXC_TC %0d to %0d: counted before the write, left with class %0d",
+               frame.name, previous_class, model.exc_tc, previous_class);
+    end
+
+    // CONTROL rewritten under traffic: a frame in flight may take either class, and the bench counts which
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    send_mixed(160, 48, 120);
+    for (int step = 0; step < 12; step++) begin
+      wait_cycles($urandom_range(10, 40));
+      change_control(control_value(classes[step % 6], 4'(step + 2), 1'b0, 1'b1));
+      last_number = frames_accepted;
+      while (expected.size() > 0 && expected[0].number <= last_number) @(posedge clk);
+    end
+    wait_drain();
+    $display("frames in flight across an EXC_TC write: %0d took the old class, %0d the new", window_old, window_new);
+    if (window_old + window_new == 0) fail("bench: no exception frame in flight across an EXC_TC write");
+
+    // core reset alone in mid-traffic, with a read in the first cycle after it
+    set_control(control_value(3'd5, 4'd12, 1'b0, 1'b1));
+    send_mixed(40, 200, 300);
+    wait_mid_frames();
+    core_reset_begin();
+    wait_cycles(10);
+    core_reset_end();
+    reg_read(REG_CONTROL, data, cycle);
+    if (data != 32'd0) fail($sformatf("CONTROL reads 0x%08x after a core reset", data));
+    for (int i = 0; i < 200 && abort_expected; i++) @(posedge clk);
+    if (abort_expected) fail("output frame cut by the core reset was not closed");
+    check_counters();
+    wait_cycles(100);
+    set_control(control_value(3'd0, 4'd13, 1'b0, 1'b1));
+    for (int kind = 0; kind < EXCEPTION_KINDS; kind++) send(exception_frame(kind, 1'($urandom()), 80));
+    wait_drain();
+
+    // register reset alone in mid-traffic, with a read in the first cycle after it
+    set_control(control_value(3'd6, 4'd3, 1'b1, 1'b1));
+    send_mixed(40, 200, 300);
+    wait_mid_frames();
+    register_reset_begin();
+    wait_cycles(7);
+    fork
+      register_reset_end();
+      reg_expect(REG_CONTROL, control_value(3'd6, 4'd3, 1'b1, 1'b1));
+    join
+    for (int kind = 0; kind < EXCEPTION_KINDS; kind++) send(exception_frame(kind, 1'($urandom()), 80));
+    wait_drain();
+    reg_expect(REG_CONTROL, control_value(3'd6, 4'd3, 1'b1, 1'b1));
+
+    // a BIST request clears FWD_EN alone, and a write that sets FWD_EN meanwhile is ignored whole
+    set_control(control_value(3'd5, 4'd10, 1'b1, 1'b1));
+    bist_start(start_cycle);
+    reg_expect(REG_CONTROL, model.control_word());
+    reg_write(REG_CONTROL, control_value(3'd2, 4'd4, 1'b0, 1'b1));
+    reg_expect(REG_CONTROL, model.control_word());
+    set_control(control_value(3'd4, 4'd10, 1'b1, 1'b0));
+    reg_expect(REG_CONTROL, model.control_word());
+    status = '0;
+    for (int i = 0; i < 1000 && !status[4]; i++) reg_read(REG_STATUS, status);
+    if (!status[4]) fail("BIST_DONE never set");
+    reg_expect(REG_CONTROL, model.control_word());
+    model.forget_tables();
+  endtask
+
   event tests_start;
   event tests_done;
   initial begin
@@ -1603,6 +2000,14 @@
       -> tests_done;
     end
   end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "exc_tc") begin
+      test_exc_tc();
+      -> tests_done;
+    end
+  end
 
   // main sequence
   initial begin
