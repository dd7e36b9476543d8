diff -ruN a/rtl/lse_action.sv b/rtl/lse_action.sv
--- a/rtl/lse_action.sv
+++ b/rtl/lse_action.sv
@@ -8,6 +8,7 @@
 
   input  logic                  cfg_ttl_pipe,
   input  logic [3:0]            cfg_exc_port,
+  input  logic [2:0]            cfg_exc_tc,
 
   input  logic                  finish_stage_valid,
   input  logic                  finish_valid,
@@ -332,7 +333,7 @@
   always_comb begin
     if (!forward) begin
       result_port = cfg_exc_port;
-      result_tc = 3'd0;
+      result_tc = cfg_exc_tc;
     end else if (push) begin
       result_port = tunnel_entry[51:48];
       result_tc = tunnel_entry[42:40];
diff -ruN a/rtl/lse_context_store.sv b/rtl/lse_context_store.sv
--- a/rtl/lse_context_store.sv
+++ b/rtl/lse_context_store.sv
@@ -367,4 +367,9 @@
   assign head_ip_ttl = head_result.ip_ttl;
   assign head_ip_checksum = head_result.ip_checksum;
 
+  // The rings wrap at LAST_INDEX, so no read of a context array passes its end.
+  index_in_range: assert property (@(posedge clk) disable iff (!core_rst_n)
+    (lookup_pointer <= LAST_INDEX) && (output_pointer <= LAST_INDEX) && (fetch_index <= LAST_INDEX))
+    else $error("context index past the last context");
+
 endmodule
diff -ruN a/rtl/lse_regs.sv b/rtl/lse_regs.sv
--- a/rtl/lse_regs.sv
+++ b/rtl/lse_regs.sv
@@ -29,6 +29,7 @@
   output logic        cfg_fwd_en,
   output logic        cfg_ttl_pipe,
   output logic [3:0]  cfg_exc_port,
+  output logic [2:0]  cfg_exc_tc,
 
   output logic        table_request,
   output logic        table_select,
@@ -184,12 +185,14 @@
       cfg_fwd_en <= 1'b0;
       cfg_ttl_pipe <= 1'b0;
       cfg_exc_port <= 4'd0;
+      cfg_exc_tc <= 3'd0;
     end else if (start_write) begin
       cfg_fwd_en <= 1'b0;
     end else if (control_write && !(request_wdata[0] && bist_active)) begin
       cfg_fwd_en <= request_wdata[0];
       cfg_ttl_pipe <= request_wdata[1];
       cfg_exc_port <= request_wdata[7:4];
+      cfg_exc_tc <= request_wdata[10:8];
     end
   end
 
@@ -263,7 +266,7 @@
     read_value = 32'd0;
     case (request_address)
       ADDRESS_ID: read_value = ID_VALUE;
-      ADDRESS_CONTROL: read_value = {24'd0, cfg_exc_port, 2'd0, cfg_ttl_pipe, cfg_fwd_en};
+      ADDRESS_CONTROL: read_value = {21'd0, cfg_exc_tc, cfg_exc_port, 2'd0, cfg_ttl_pipe, cfg_fwd_en};
       ADDRESS_STATUS: read_value = {26'd0, bist_fail, bist_done, bist_running, bist_pending, table_request, core_busy};
       ADDRESS_BIST_RESULT: read_value = {18'd0, bist_result};
       ADDRESS_TABLE_CMD: read_value = {table_request, 13'd0, table_write, table_select, 4'd0, table_index};
diff -ruN a/rtl/marabou_lse.sv b/rtl/marabou_lse.sv
--- a/rtl/marabou_lse.sv
+++ b/rtl/marabou_lse.sv
@@ -108,6 +108,7 @@
   logic        cfg_fwd_en;
   logic        cfg_ttl_pipe;
   logic [3:0]  cfg_exc_port;
+  logic [2:0]  cfg_exc_tc;
   logic        event_frame_in;
   logic        event_frame_out;
   logic        event_aborted;
@@ -301,6 +302,7 @@
     .cfg_fwd_en          (cfg_fwd_en),
     .cfg_ttl_pipe        (cfg_ttl_pipe),
     .cfg_exc_port        (cfg_exc_port),
+    .cfg_exc_tc          (cfg_exc_tc),
     .table_request       (table_request),
     .table_select        (table_select),
     .table_write         (table_write),
@@ -563,6 +565,7 @@
     .scan_en                  (scan_en),
     .cfg_ttl_pipe             (cfg_ttl_pipe),
     .cfg_exc_port             (cfg_exc_port),
+    .cfg_exc_tc               (cfg_exc_tc),
     .finish_stage_valid       (finish_stage_valid),
     .finish_valid             (finish_valid),
     .finish_command           (finish_command),
