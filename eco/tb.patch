--- a/tb/lse_bench_pkg.sv
+++ b/tb/lse_bench_pkg.sv
@@ -21,6 +21,7 @@
     bit        ttl_pipe;
     bit [3:0]  exc_port;
     bit [2:0]  exc_tc;
+    bit        stack_exc;
     longint    accept_cycle;
     int        number;
     string     name;
--- a/tb/lse_model_pkg.sv
+++ b/tb/lse_model_pkg.sv
@@ -88,6 +88,7 @@
     bit          ttl_pipe;
     bit [3:0]    exc_port;
     bit [2:0]    exc_tc;
+    bit          stack_exc;
     int unsigned count [COUNTERS];
 
     function new();
@@ -104,6 +105,7 @@
       ttl_pipe = 1'b0;
       exc_port = 4'd0;
       exc_tc = 3'd0;
+      stack_exc = 1'b0;
       foreach (count[i]) count[i] = 0;
     endfunction
 
@@ -123,21 +125,23 @@
     endfunction
 
     function bit [31:0] control_word();
-      return {21'd0, exc_tc, exc_port, 2'd0, ttl_pipe, fwd_en};
+      return {21'd0, exc_tc, exc_port, 1'b0, stack_exc, ttl_pipe, fwd_en};
     endfunction
 
     function void set_control(bit [31:0] value);
       fwd_en = value[0];
       ttl_pipe = value[1];
+      stack_exc = value[2];
       exc_port = value[7:4];
       exc_tc = value[10:8];
     endfunction
 
     function lse_result process(octet_t frame[$]);
-      return process_with(frame, ttl_pipe, exc_port, exc_tc);
+      return process_with(frame, ttl_pipe, exc_port, exc_tc, stack_exc);
     endfunction
 
-    function lse_result process_with(octet_t frame[$], bit pipe, bit [3:0] exception_port, bit [2:0] exception_class);
+    function lse_result process_with(octet_t frame[$], bit pipe, bit [3:0] exception_port, bit [2:0] exception_class,
+                                     bit stack_exception);
       lse_result result = new();
       int        length = frame.size();
       int        header = 14;
@@ -184,7 +188,10 @@
         swapped = {ilm[19:0], entry[11:9], entry[8], new_ttl};
         case (ilm[62:61])
           OP_POP: begin
-            if (entry[8] || k == 4) return drop(result, OUTCOME_STACK_ERROR);
+            if (entry[8] || k == 4) begin
+              if (stack_exception) return exception(result, frame, OUTCOME_STACK_ERROR, exception_port, exception_class);
+              return drop(result, OUTCOME_STACK_ERROR);
+            end
             k++;
           end
 
--- a/tb/marabou_lse_tb.sv
+++ b/tb/marabou_lse_tb.sv
@@ -232,52 +232,67 @@
     s_axis_tvalid <= 1'b1;
   endtask
 
-  function automatic lse_result window_alternative(octet_t data[$], bit pipe, bit [3:0] exc_port, bit [2:0] exc_tc);
+  function automatic lse_result window_alternative(octet_t data[$], bit pipe, bit [3:0] exc_port, bit [2:0] exc_tc,
+                                                   bit stack_exc);
     lse_result result;
     bit [63:0] kept;
     if (window_control) begin
-      result = model.process_with(data, window_value[1], window_value[7:4], window_value[10:8]);
+      result = model.process_with(data, window_value[1], window_value[7:4], window_value[10:8], window_value[2]);
     end else if (window_tunnel) begin
       kept = model.tunnel_table[window_index];
       model.tunnel_table[window_index] = window_value;
-      result = model.process_with(data, pipe, exc_port, exc_tc);
+      result = model.process_with(data, pipe, exc_port, exc_tc, stack_exc);
       model.tunnel_table[window_index] = kept;
     end else begin
       kept = model.ilm_table[window_index];
       model.ilm_table[window_index] = window_value;
-      result = model.process_with(data, pipe, exc_port, exc_tc);
+      result = model.process_with(data, pipe, exc_port, exc_tc, stack_exc);
       model.ilm_table[window_index] = kept;
     end
     return result;
   endfunction
 
+  function automatic void expect_frame(tx_frame frame, lse_result result, lse_result other);
+    expected_frame record = new();
+    record.result = result;
+    record.other = other;
+    record.input_data = frame.data;
+    record.ttl_pipe = model.ttl_pipe;
+    record.exc_port = model.exc_port;
+    record.exc_tc = model.exc_tc;
+    record.stack_exc = model.stack_exc;
+    record.accept_cycle = cycle;
+    record.number = frames_accepted;
+    record.name = frame.name;
+    expected.push_back(record);
+  endfunction
+
+  // In a CONTROL window a stack error may leave under one configuration and be dropped under the other.
   function automatic void frame_accepted(tx_frame frame);
-    lse_result     result = model.process(frame.data);
-    expected_frame record;
+    lse_result result = model.process(frame.data);
+    lse_result other = null;
     if (input_hold) fail($sformatf("first beat of %s accepted while FWD_EN is 0", frame.name));
     if (result.unloaded_read) fail($sformatf("bench: %s reads a table entry that was not loaded", frame.name));
     if (result.unspecified) fail($sformatf("bench: %s has no specified outcome", frame.name));
     model.account(result);
     frames_accepted++;
     frames_since_reset++;
-    if (result.leaves) begin
-      record = new();
-      record.result = result;
-      record.input_data = frame.data;
-      record.ttl_pipe = model.ttl_pipe;
-      record.exc_port = model.exc_port;
-      record.exc_tc = model.exc_tc;
-      record.accept_cycle = cycle;
-      record.number = frames_accepted;
-      record.name = frame.name;
-      if (window_open) begin
-        record.other = window_alternative(frame.data, model.ttl_pipe, model.exc_port, model.exc_tc);
-        if (record.other.outcome != result.outcome || record.other.lookups != result.lookups) fail("bench: window changes the outcome");
-      end
-      expected.push_back(record);
+    if (window_open) begin
+      other = window_alternative(frame.data, model.ttl_pipe, model.exc_port, model.exc_tc, model.stack_exc);
+      if (other.outcome != result.outcome || other.lookups != result.lookups) fail("bench: window changes the outcome");
+      if (result.leaves || other.leaves) expect_frame(frame, result, other);
+    end else if (result.leaves) begin
+      expect_frame(frame, result, null);
     end
   endfunction
 
+  // a frame still undecided when CONTROL changes takes the new configuration
+  function automatic void decide_again(tx_frame frame);
+    lse_result result = model.process(frame.data);
+    if (expected.size() > 0 && expected[$].input_data == frame.data) void'(expected.pop_back());
+    if (result.leaves) expect_frame(frame, result, null);
+  endfunction
+
   always @(posedge clk) begin
     if (checks_on && !rst_n && s_axis_tvalid && s_axis_tready) fail("s_axis took a beat while the core is in reset");
 
@@ -327,6 +342,7 @@
   // output sink
   function automatic bit same_frame(lse_result result, octet_t data[$], bit [3:0] dest, bit [2:0] traffic_class);
     if (result == null) return 1'b0;
+    if (!result.leaves) return 1'b0;
     return result.data == data && result.port == dest && result.traffic_class == traffic_class;
   endfunction
 
@@ -470,7 +486,8 @@
     foreach (expected[i]) begin
       // a frame already leaving keeps the CONTROL fields it was decided with
       if (!(window_control && i == 0 && rx_active))
-        expected[i].other = window_alternative(expected[i].input_data, expected[i].ttl_pipe, expected[i].exc_port, expected[i].exc_tc);
+        expected[i].other = window_alternative(expected[i].input_data, expected[i].ttl_pipe, expected[i].exc_port, expected[i].exc_tc,
+                                               expected[i].stack_exc);
     end
     window_open = 1'b1;
   endtask
@@ -954,9 +971,44 @@
     return frame;
   endfunction
 
+  localparam int COUNT_STACK_ERROR = COUNT_OUTCOME + int'(OUTCOME_STACK_ERROR);
+  localparam bit [15:0] REG_STACK_ERROR = REG_COUNTERS + 16'(4 * COUNT_STACK_ERROR);
+
+  // A stack error offered on a fixed phase of s_axil_aclk, with a CONTROL write presented 'offset' cycles after it.
+  // The register clock allows a write only on every other cycle, so an odd offset delays the frame by one cycle instead.
+  task automatic decision_write(input int offset, input bit [31:0] value, output bit took_new);
+    tx_frame frame = pop_chain_frame(20'd2002, 64);
+    int      received = frames_received;
+    longint  start;
+    frame.gaps = '{offset % 2, 0, 0, 0};
+    window_control = 1'b1;
+    window_value = {32'd0, value};
+    window_open = 1'b1;
+    do @(negedge clk); while (!s_axil_aclk);
+    start = cycle + offset + offset % 2;
+    send(frame);
+    reg_write(REG_CONTROL, value, start);
+    model.set_control(value);
+    window_open = 1'b0;
+    window_control = 1'b0;
+    wait_block_idle();
+    if (frames_received != received) begin
+      took_new = rx_dest == value[7:4];
+    end else begin
+      took_new = !value[2];
+      if (expected.size() > 1) fail("bench: frames left over before the decision sweep");
+      expected.delete();
+    end
+  endtask
+
   task automatic test_errors();
-    tx_frame frame;
-    int      header;
+    tx_frame   frame;
+    int        header;
+    bit [31:0] counted;
+    bit [31:0] settings[2];
+    bit        took_new;
+    int        late[2];
+    int        last_new[2];
     table_write(1'b0, 2000, ilm_entry(1'b0, OP_SWAP, 4'd1, 10'd0, 20'd7));
     table_write(1'b0, 2001, ilm_entry(1'b1, OP_PUSH, 4'd0, 10'd900, 20'd8));
     table_write(1'b1, 900, tunnel_entry(1'b0, 4'd2, 3'd3, 8'd4, 20'd9));
@@ -971,8 +1023,10 @@
     ready_mode = READY_RANDOM;
     ready_percent = 90;
 
+    // the second pass also sets STACK_EXC and an exception class, so its stack errors leave and its short frames do not
     for (int pipe = 0; pipe < 2; pipe++) begin
-      set_control({24'd0, 4'hB - 4'(pipe), 2'd0, 1'(pipe), 1'b1});
+      set_control(control_value(3'(5 * pipe), 4'hB - 4'(pipe), 1'(pipe), 1'b1, 1'(pipe)));
+      reg_expect(REG_CONTROL, model.control_word());
       for (int vlan = 0; vlan < 2; vlan++) begin
         header = vlan ? 18 : 14;
 
@@ -1111,6 +1165,7 @@
         send(chain_frame(OP_SWAP, 1, 0, 1'(vlan), 64));
       end
       wait_drain();
+      check_counters();
     end
     for (int length = 14; length < 18; length++) begin
       frame = new($sformatf("tag cut, %0d bytes", length));
@@ -1127,7 +1182,7 @@
     beat_gap_max = 0;
     frame_gap_max = 0;
     for (int round = 0; round < 6; round++) begin
-      set_control({24'd0, 4'hB, 2'd0, 1'(round % 2), 1'b1});
+      set_control(control_value(3'(round), 4'hB, 1'(round % 2), 1'b1, round % 3 == 2));
       ready_mode = round < 2 ? READY_STALL : READY_RANDOM;
       ready_percent = 10 * round;
       for (int i = 0; i < 9; i++) begin
@@ -1142,6 +1197,64 @@
       ready_mode = READY_ALWAYS;
       wait_drain();
     end
+
+    // STACK_EXC written while a stack error waits for its second beat: the frame takes the new value, and
+    // STACK_ERROR, read after the write, shows that it was still undecided
+    for (int turn = 0; turn < 2; turn++) begin
+      set_control(control_value(3'd3, 4'd5, 1'b0, 1'b1, 1'(turn)));
+      frame = pop_chain_frame(20'd2002, 96);
+      frame.gaps = '{0, 120};
+      send(frame);
+      for (int i = 0; i < 100 && !(tx_current == frame && tx_beat == 1); i++) @(posedge clk);
+      if (!(tx_current == frame && tx_beat == 1)) fail("bench: held frame not taken");
+      set_control(control_value(3'd6, 4'd12, 1'b0, 1'b1, 1'(!turn)));
+      reg_read(REG_STACK_ERROR, counted);
+      if (counted != model.count[COUNT_STACK_ERROR] - 1) fail("stack error counted before its second beat arrived");
+      if (!(tx_current == frame && tx_beat == 1)) fail("bench: held frame went on before the CONTROL write was answered");
+      decide_again(frame);
+      wait_drain();
+      wait_block_idle();
+    end
+
+    // A stack error counted before the write was decided with the old value. With STACK_EXC set the stalled
+    // output still holds it at the write.
+    for (int turn = 0; turn < 2; turn++) begin
+      set_control(control_value(3'd1, 4'd9, 1'b0, 1'b1, 1'(!turn)));
+      ready_mode = READY_STALL;
+      wait_cycles(2);
+      send(pop_chain_frame(20'd2002, 200));
+      wait_first_beat();
+      counted = '0;
+      for (int i = 0; i < 50 && counted != model.count[COUNT_STACK_ERROR]; i++) reg_read(REG_STACK_ERROR, counted);
+      if (counted != model.count[COUNT_STACK_ERROR]) fail("stack error never counted");
+      if (expected.size() != int'(model.stack_exc) || rx_active) fail("bench: counted frame left before the CONTROL write");
+      set_control(control_value(3'd4, 4'd14, 1'b0, 1'b1, 1'(turn)));
+      ready_mode = READY_ALWAYS;
+      wait_drain();
+    end
+
+    // A write decides a frame whole when it lands by the decision cycle, and not at all after it. Along a sweep of
+    // write times the outcome therefore changes once, and a frame never leaves with the other setting's port.
+    // Each write swaps the two settings, so the sweep takes both directions in turn.
+    settings[0] = control_value(3'd2, 4'd6, 1'b0, 1'b1, 1'b0);
+    settings[1] = control_value(3'd7, 4'd13, 1'b0, 1'b1, 1'b1);
+    set_control(settings[0]);
+    late = '{0, 0};
+    last_new = '{0, 0};
+    for (int offset = 1; offset < 60 && (late[0] < 4 || late[1] < 4); offset++) begin
+      for (int turn = 0; turn < 2; turn++) begin
+        decision_write(offset, settings[1 - turn], took_new);
+        if (took_new && late[turn] > 0)
+          fail($sformatf("CONTROL write %0d cycles after a stack error decides it, an earlier one did not", offset));
+        if (took_new) last_new[turn] = offset;
+        else late[turn]++;
+      end
+    end
+    for (int turn = 0; turn < 2; turn++) begin
+      if (last_new[turn] == 0) fail("bench: the first CONTROL write of the sweep lands after the decision");
+      if (late[turn] < 4) fail("bench: no CONTROL write of the sweep lands after the decision");
+      $display("STACK_EXC %0d to %0d: writes presented up to %0d cycles after the stack error decide it", turn, 1 - turn, last_new[turn]);
+    end
   endtask
 
   task automatic test_backpressure();
@@ -1266,7 +1379,7 @@
 
     // FWD_EN 0 holds the input
     wait_cycles(100);
-    set_control(32'h0000_0051);
+    set_control(32'h0000_0055);
   endtask
 
   // label 1 popped, then label 2 swapped or popped at the penultimate hop
@@ -1311,7 +1424,7 @@
     bit        dropped;
     bit [63:0] entry;
     load_workload_tables();
-    set_control(32'h0000_0051);
+    set_control(32'h0000_0055);
     feed_length = 300;
     beat_gap_max = 1;
     feed_workload = 1'b1;
@@ -1402,7 +1515,7 @@
     if (entry != tunnel_entry(1'b1, 4'd1, 3'd1, 8'd1, 20'h11111) && entry != tunnel_entry(1'b1, 4'd14, 3'd6, 8'd200, 20'hEEEEE))
       fail($sformatf("tunnel entry written across a register reset reads 0x%016x", entry));
     model.write_tunnel(1000, entry);
-    reg_expect(REG_CONTROL, 32'h0000_0051);
+    reg_expect(REG_CONTROL, 32'h0000_0055);
     wait_cycles(200);
 
     // register reset alone after an odd and after an even number of accesses, with an access in the first cycle
@@ -1412,7 +1525,7 @@
       wait_cycles(6 + parity);
       fork
         register_reset_end();
-        reg_expect(REG_CONTROL, 32'h0000_0051);
+        reg_expect(REG_CONTROL, 32'h0000_0055);
       join
       reg_write(REG_TABLE_DATA_LO, 32'hA5A5_0000 + 32'(parity));
       reg_expect(REG_TABLE_DATA_LO, 32'hA5A5_0000 + 32'(parity));
@@ -1429,7 +1542,7 @@
     reg_expect(REG_CONTROL, 32'd0);
     check_counters();
     table_check(1'b0, workload_label(2, 1));
-    set_control(32'h0000_0051);
+    set_control(32'h0000_0055);
     wait_cycles(300);
 
     feed_workload = 1'b0;
@@ -1485,6 +1598,48 @@
     send(frame);
     send_after_reset(4);
     wait_drain();
+
+    // a core reset in mid-traffic clears STACK_EXC, so stack errors after FWD_EN is set again are dropped
+    set_control(control_value(3'd3, 4'd9, 1'b0, 1'b1, 1'b1));
+    for (int i = 0; i < 3; i++) begin
+      send(pop_chain_frame(20'd2002, 64 + 40 * i));
+      send(pop_chain_frame(20'd2005, 400));
+    end
+    wait_mid_frames();
+    core_reset_begin();
+    wait_cycles(9);
+    core_reset_end();
+    reg_read(REG_CONTROL, data, cycle);
+    if (data != 32'd0) fail($sformatf("CONTROL reads 0x%08x in the first cycle after a core reset", data));
+    for (int i = 0; i < 200 && abort_expected; i++) @(posedge clk);
+    if (abort_expected) fail("output frame cut by the core reset was not closed");
+    check_counters();
+    wait_cycles(50);
+    set_control(control_value(3'd3, 4'd9, 1'b0, 1'b1));
+    for (int i = 0; i < 3; i++) begin
+      send(pop_chain_frame(20'd2002, 64 + 40 * i));
+      send(pop_chain_frame(20'd2006, 100));
+    end
+    wait_drain();
+    check_counters();
+
+    // a register reset alone in mid-traffic keeps STACK_EXC, read back in the first cycle after it
+    set_control(control_value(3'd4, 4'd10, 1'b1, 1'b1, 1'b1));
+    for (int i = 0; i < 4; i++) begin
+      send(pop_chain_frame(20'd2002, 48 + 32 * i));
+      send(pop_chain_frame(20'd2005, 300));
+    end
+    wait_mid_frames();
+    register_reset_begin();
+    wait_cycles(7);
+    fork
+      register_reset_end();
+      reg_expect(REG_CONTROL, model.control_word());
+    join
+    for (int i = 0; i < 3; i++) send(pop_chain_frame(20'd2002, 64 + 16 * i));
+    wait_drain();
+    reg_expect(REG_CONTROL, model.control_word());
+    check_counters();
   endtask
 
   // TABLE_CMD and the data registers keep their values while a BIST run is pending or running
@@ -1534,7 +1689,7 @@
       if (status[3] && !poked) begin
         poked = 1'b1;
         reg_write(REG_CONTROL, 32'h0000_0021);
-        reg_expect(REG_CONTROL, 32'd0, 32'h0000_0001);
+        reg_expect(REG_CONTROL, model.control_word());
         reg_write(REG_BIST_CTRL, 32'd1);
         table_writes_ignored(command, data);
       end
@@ -1571,7 +1726,7 @@
     longint    start_cycle;
     tx_frame   frame;
     load_workload_tables();
-    set_control(32'h0000_0021);
+    set_control(32'h0000_0025);
     for (int i = 0; i < 40; i++) send(workload_frame(i % 8));
     frame = workload_frame(2, 4000);
     frame.gaps.push_back(0);
@@ -1583,16 +1738,16 @@
     reg_read(REG_TABLE_DATA_HI, data[63:32]);
     for (int i = 0; i < 5000 && !(driver_mid_frame && tx_beats > 100 && tx_beat > 10); i++) @(posedge clk);
 
-    // the request clears FWD_EN and waits for the frame in progress
+    // the request clears FWD_EN alone and waits for the frame in progress
     bist_start(start_cycle);
     reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_001C);
-    reg_expect(REG_CONTROL, 32'd0, 32'h0000_0001);
+    reg_expect(REG_CONTROL, 32'h0000_0024);
     reg_write(REG_CONTROL, 32'h0000_0021);
-    reg_expect(REG_CONTROL, 32'd0, 32'h0000_0001);
+    reg_expect(REG_CONTROL, 32'h0000_0024);
     table_writes_ignored(command, data);
     reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_001C);
     bist_wait_done(start_cycle, command, data, status);
-    reg_expect(REG_CONTROL, 32'd0, 32'h0000_0001);
+    reg_expect(REG_CONTROL, 32'h0000_0024);
 
     // no table command was left to run after BIST
     reg_expect(REG_TABLE_CMD, command, 32'h8003_0FFF);
@@ -1604,7 +1759,7 @@
     model.forget_tables();
     load_workload_tables();
     output_quiet = 1'b0;
-    set_control(32'h0000_0021);
+    set_control(32'h0000_0025);
     for (int i = 0; i < 40; i++) send(workload_frame(i % 8));
     wait_drain();
 
@@ -1624,9 +1779,9 @@
     check_counters();
 
     // a second cut with CONTROL fields set and a frame waiting at the input, read from the first cycle
-    set_control(32'h0000_06A3);
+    set_control(32'h0000_06A7);
     bist_start(start_cycle);
-    reg_expect(REG_CONTROL, 32'h0000_06A2);
+    reg_expect(REG_CONTROL, 32'h0000_06A6);
     // march element 4 runs from about 3,600 to 4,600 cycles after the start write, so the reset falls in a descending element
     while (cycle < start_cycle + 4000) @(negedge clk);
     send(workload_frame(6, 100));
@@ -1647,7 +1802,7 @@
     reg_read(REG_TABLE_DATA_HI, data[63:32]);
     bist_start(start_cycle);
     bist_wait_done(start_cycle, command, data, status);
-    reg_expect(REG_CONTROL, 32'd0, 32'h0000_0001);
+    reg_expect(REG_CONTROL, model.control_word());
     reg_expect(REG_TABLE_CMD, command, 32'h8003_0FFF);
     reg_expect(REG_TABLE_DATA_LO, data[31:0]);
     reg_expect(REG_TABLE_DATA_HI, data[63:32]);
@@ -1748,8 +1903,8 @@
     return chain_frame(operation, k, operation == OP_PHP ? $urandom_range(0, 1) : $urandom_range(0, 2), 1'($urandom()), length);
   endfunction
 
-  function automatic bit [31:0] control_value(bit [2:0] exc_tc, bit [3:0] exc_port, bit pipe, bit enable);
-    return {21'd0, exc_tc, exc_port, 2'd0, pipe, enable};
+  function automatic bit [31:0] control_value(bit [2:0] exc_tc, bit [3:0] exc_port, bit pipe, bit enable, bit stack_exc = 1'b0);
+    return {21'd0, exc_tc, exc_port, 1'b0, stack_exc, pipe, enable};
   endfunction
 
   task automatic send_mixed(int frames, int shortest, int longest);
@@ -1777,11 +1932,11 @@
     // reset value, and read-back with the other fields
     reg_expect(REG_CONTROL, 32'd0);
     for (int value = 0; value < 8; value++) begin
-      set_control(control_value(3'(value), 4'(15 - 2 * value), value[0], value[1]));
+      set_control(control_value(3'(value), 4'(15 - 2 * value), value[0], value[1], value[2]));
       reg_expect(REG_CONTROL, model.control_word());
     end
-    set_control(control_value(3'd7, 4'd15, 1'b1, 1'b1));
-    reg_expect(REG_CONTROL, 32'h0000_07F3);
+    set_control(control_value(3'd7, 4'd15, 1'b1, 1'b1, 1'b1));
+    reg_expect(REG_CONTROL, 32'h0000_07F7);
     set_control(32'd0);
 
     load_functional_tables();
@@ -1822,9 +1977,10 @@
       if (counted != model.count[outcome_index(kind)] - 1) fail($sformatf("%s frame counted before its Ethertype arrived", frame.name));
       if (!(tx_current == frame && tx_beat == 1)) fail("bench: held frame went on before the CONTROL write was answered");
       record = expected[$];
-      record.result = model.process_with(record.input_data, record.ttl_pipe, model.exc_port, model.exc_tc);
+      record.result = model.process_with(record.input_data, record.ttl_pipe, model.exc_port, model.exc_tc, model.stack_exc);
       record.exc_port = model.exc_port;
       record.exc_tc = model.exc_tc;
+      record.stack_exc = model.stack_exc;
       wait_drain();
       $display("%s frame held before its Ethertype, EXC_TC %0d to %0d: not yet counted after the write, left with class %0d",
                frame.name, previous_class, model.exc_tc, record.result.traffic_class);
@@ -1866,7 +2022,7 @@
     if (window_old + window_new == 0) fail("bench: no exception frame in flight across an EXC_TC write");
 
     // core reset alone in mid-traffic, with a read in the first cycle after it
-    set_control(control_value(3'd5, 4'd12, 1'b0, 1'b1));
+    set_control(control_value(3'd5, 4'd12, 1'b0, 1'b1, 1'b1));
     send_mixed(40, 200, 300);
     wait_mid_frames();
     core_reset_begin();
@@ -1883,21 +2039,21 @@
     wait_drain();
 
     // register reset alone in mid-traffic, with a read in the first cycle after it
-    set_control(control_value(3'd6, 4'd3, 1'b1, 1'b1));
+    set_control(control_value(3'd6, 4'd3, 1'b1, 1'b1, 1'b1));
     send_mixed(40, 200, 300);
     wait_mid_frames();
     register_reset_begin();
     wait_cycles(7);
     fork
       register_reset_end();
-      reg_expect(REG_CONTROL, control_value(3'd6, 4'd3, 1'b1, 1'b1));
+      reg_expect(REG_CONTROL, control_value(3'd6, 4'd3, 1'b1, 1'b1, 1'b1));
     join
     for (int kind = 0; kind < EXCEPTION_KINDS; kind++) send(exception_frame(kind, 1'($urandom()), 80));
     wait_drain();
-    reg_expect(REG_CONTROL, control_value(3'd6, 4'd3, 1'b1, 1'b1));
+    reg_expect(REG_CONTROL, control_value(3'd6, 4'd3, 1'b1, 1'b1, 1'b1));
 
     // a BIST request clears FWD_EN alone, and a write that sets FWD_EN meanwhile is ignored whole
-    set_control(control_value(3'd5, 4'd10, 1'b1, 1'b1));
+    set_control(control_value(3'd5, 4'd10, 1'b1, 1'b1, 1'b1));
     bist_start(start_cycle);
     reg_expect(REG_CONTROL, model.control_word());
     reg_write(REG_CONTROL, control_value(3'd2, 4'd4, 1'b0, 1'b1));
