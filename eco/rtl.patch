--- a/rtl/lse_action.sv
+++ b/rtl/lse_action.sv
@@ -9,6 +9,7 @@
   input  logic                  cfg_ttl_pipe,
   input  logic [3:0]            cfg_exc_port,
   input  logic [2:0]            cfg_exc_tc,
+  input  logic                  cfg_stack_exc,
 
   input  logic                  finish_stage_valid,
   input  logic                  finish_valid,
@@ -323,7 +324,7 @@
   always_comb begin
     if (forward) begin
       result_action = ACTION_FORWARD;
-    end else if ((outcome == OUTCOME_SHORT) || (outcome == OUTCOME_STACK_ERROR)) begin
+    end else if ((outcome == OUTCOME_SHORT) || ((outcome == OUTCOME_STACK_ERROR) && !cfg_stack_exc)) begin
       result_action = ACTION_DROP;
     end else begin
       result_action = ACTION_EXCEPTION;
--- a/rtl/lse_regs.sv
+++ b/rtl/lse_regs.sv
@@ -30,6 +30,7 @@
   output logic        cfg_ttl_pipe,
   output logic [3:0]  cfg_exc_port,
   output logic [2:0]  cfg_exc_tc,
+  output logic        cfg_stack_exc,
 
   output logic        table_request,
   output logic        table_select,
@@ -186,6 +187,7 @@
       cfg_ttl_pipe <= 1'b0;
       cfg_exc_port <= 4'd0;
       cfg_exc_tc <= 3'd0;
+      cfg_stack_exc <= 1'b0;
     end else if (start_write) begin
       cfg_fwd_en <= 1'b0;
     end else if (control_write && !(request_wdata[0] && bist_active)) begin
@@ -193,6 +195,7 @@
       cfg_ttl_pipe <= request_wdata[1];
       cfg_exc_port <= request_wdata[7:4];
       cfg_exc_tc <= request_wdata[10:8];
+      cfg_stack_exc <= request_wdata[2];
     end
   end
 
@@ -266,7 +269,7 @@
     read_value = 32'd0;
     case (request_address)
       ADDRESS_ID: read_value = ID_VALUE;
-      ADDRESS_CONTROL: read_value = {21'd0, cfg_exc_tc, cfg_exc_port, 2'd0, cfg_ttl_pipe, cfg_fwd_en};
+      ADDRESS_CONTROL: read_value = {21'd0, cfg_exc_tc, cfg_exc_port, 1'b0, cfg_stack_exc, cfg_ttl_pipe, cfg_fwd_en};
       ADDRESS_STATUS: read_value = {26'd0, bist_fail, bist_done, bist_running, bist_pending, table_request, core_busy};
       ADDRESS_BIST_RESULT: read_value = {18'd0, bist_result};
       ADDRESS_TABLE_CMD: read_value = {table_request, 13'd0, table_write, table_select, 4'd0, table_index};
--- a/rtl/marabou_lse.sv
+++ b/rtl/marabou_lse.sv
@@ -109,6 +109,7 @@
   logic        cfg_ttl_pipe;
   logic [3:0]  cfg_exc_port;
   logic [2:0]  cfg_exc_tc;
+  logic        cfg_stack_exc;
   logic        event_frame_in;
   logic        event_frame_out;
   logic        event_aborted;
@@ -303,6 +304,7 @@
     .cfg_ttl_pipe        (cfg_ttl_pipe),
     .cfg_exc_port        (cfg_exc_port),
     .cfg_exc_tc          (cfg_exc_tc),
+    .cfg_stack_exc       (cfg_stack_exc),
     .table_request       (table_request),
     .table_select        (table_select),
     .table_write         (table_write),
@@ -566,6 +568,7 @@
     .cfg_ttl_pipe             (cfg_ttl_pipe),
     .cfg_exc_port             (cfg_exc_port),
     .cfg_exc_tc               (cfg_exc_tc),
+    .cfg_stack_exc            (cfg_stack_exc),
     .finish_stage_valid       (finish_stage_valid),
     .finish_valid             (finish_valid),
     .finish_command           (finish_command),
