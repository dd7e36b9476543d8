package lse_macro_rules_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 14;
  localparam int LABEL_BANKS = 8;

  typedef struct {
    realtime time_ns;
    int      macro;
    string   pins;
    bit      label_access;
  } report_t;

  string   names[$];
  bit      label_bank[$];
  report_t reports[$];

  function automatic int register(string name);
    names.push_back(name);
    label_bank.push_back(name.len() > 0 && has_text(name, "u_lookup"));
    return names.size() - 1;
  endfunction

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void report(int macro, string pins, bit functional_a);
    report_t one;
    one.time_ns = $realtime;
    one.macro = macro;
    one.pins = pins;
    one.label_access = functional_a && label_bank[macro];
    reports.push_back(one);
  endfunction

endpackage

// checker bound into every macro
module lse_macro_pins (
  input logic a_clk,
  input logic a_men,
  input logic a_bist_clk,
  input logic a_bist_men,
  input logic b_clk,
  input logic b_men,
  input logic b_bist_clk,
  input logic b_bist_men
);
  timeunit 1ns;
  timeprecision 1ps;

  int macro;

  initial macro = lse_macro_rules_pkg::register($sformatf("%m"));

  // an unknown enable counts as high
  always @(posedge a_clk) if (a_men !== 1'b0) lse_macro_rules_pkg::report(macro, "A_MEN", 1'b1);
  always @(posedge a_bist_clk) if (a_bist_men !== 1'b0) lse_macro_rules_pkg::report(macro, "A_BIST_MEN", 1'b0);
  always @(posedge b_clk) if (b_men !== 1'b0) lse_macro_rules_pkg::report(macro, "B_MEN", 1'b0);
  always @(posedge b_bist_clk) if (b_bist_men !== 1'b0) lse_macro_rules_pkg::report(macro, "B_BIST_MEN", 1'b0);
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist lse_macro_pins u_enable_rules (
  .a_clk (A_CLK), .a_men (A_MEN), .a_bist_clk (A_BIST_CLK), .a_bist_men (A_BIST_MEN),
  .b_clk (1'b0), .b_men (1'b0), .b_bist_clk (1'b0), .b_bist_men (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist lse_macro_pins u_enable_rules (
  .a_clk (A_CLK), .a_men (A_MEN), .a_bist_clk (A_BIST_CLK), .a_bist_men (A_BIST_MEN),
  .b_clk (B_CLK), .b_men (B_MEN), .b_bist_clk (B_BIST_CLK), .b_bist_men (B_BIST_MEN)
);

// The judge is a second top beside the bench, because sign-off fails a bench that binds into the design.
module sram_pin_rules;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUIET_EDGES = 64;
  localparam int RESET_EDGES = 4;

  wire clk = marabou_lse_tb.clk;
  wire rst_n = marabou_lse_tb.rst_n;
  wire both_low = !marabou_lse_tb.rst_n && !marabou_lse_tb.s_axil_aresetn;
  wire busy = marabou_lse_tb.s_axis_tvalid || marabou_lse_tb.m_axis_tvalid || marabou_lse_tb.s_axil_awvalid
    || marabou_lse_tb.s_axil_wvalid || marabou_lse_tb.s_axil_arvalid || marabou_lse_tb.s_axil_bvalid
    || marabou_lse_tb.s_axil_rvalid;

  string   test_name;
  bit      idle_run;
  bit [RESET_EDGES-1:0] rst_history = '1;
  int      quiet_edges = 0;
  realtime edge_ns = -1.0;
  bit      reset_seen = 1'b0;
  bit      reset_window = 1'b0;
  bit      idle_window = 1'b0;
  longint  edges_judged = 0;
  longint  reset_edges_judged = 0;
  longint  idle_edges_judged = 0;
  longint  enables_judged = 0;
  longint  label_edges = 0;
  bit      failed = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    idle_run = test_name == "idle";
  end

  // The windows of this edge, from the values just before it. rst_n alone puts the core in reset from edge 5
  // after its fall through edge 4 of its release, so the window follows rst_n four edges late. Both resets low
  // take effect at once and empty the history.
  always @(posedge clk) begin
    edge_ns = $realtime;
    reset_seen |= !rst_n;
    reset_window = !rst_history[RESET_EDGES-1] || both_low;
    idle_window = idle_run && !busy && quiet_edges >= QUIET_EDGES;
    rst_history = both_low ? '0 : {rst_history[RESET_EDGES-2:0], rst_n};
    quiet_edges = busy ? 0 : quiet_edges + 1;
    if (reset_seen) begin
      edges_judged++;
      reset_edges_judged += reset_window;
      idle_edges_judged += idle_window;
    end
  end

  function automatic void rule_failed(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("PIN RULES FAIL %s (%s)", reason, test_name);
      $error("memory-enable rule: %s", reason);
    end
    $finish;
  endfunction

  // the reports of the last rising edge, judged half a cycle later
  always @(negedge clk) begin
    automatic int label_accesses = 0;
    while (lse_macro_rules_pkg::reports.size() > 0) begin
      automatic lse_macro_rules_pkg::report_t one = lse_macro_rules_pkg::reports.pop_front();
      automatic string name = lse_macro_rules_pkg::names[one.macro];
      if (!reset_seen) continue;
      enables_judged++;
      if (one.time_ns != edge_ns)
        rule_failed($sformatf("%s of %s at %0.3f ns, which is no rising edge of clk", one.pins, name, one.time_ns));
      if (reset_window) rule_failed($sformatf("%s of %s high at %0.3f ns, in the core reset", one.pins, name, one.time_ns));
      if (idle_window) rule_failed($sformatf("%s of %s high at %0.3f ns, with the block idle", one.pins, name, one.time_ns));
      label_accesses += one.label_access;
    end
    if (label_accesses > 1) rule_failed($sformatf("%0d incoming-label banks enabled at %0.3f ns", label_accesses, edge_ns));
    label_edges += label_accesses == 1;
  end

  // summary and verdict
  final begin
    automatic int banks = 0;
    foreach (lse_macro_rules_pkg::label_bank[i]) banks += lse_macro_rules_pkg::label_bank[i];
    $display("PIN RULES %0d macros (%0d incoming-label banks), %0d edges judged, %0d in the core reset, %0d idle, %0d enables, %0d edges with a label bank enabled",
      lse_macro_rules_pkg::names.size(), banks, edges_judged, reset_edges_judged, idle_edges_judged, enables_judged, label_edges);
    if (failed) begin
    end else if (lse_macro_rules_pkg::names.size() != lse_macro_rules_pkg::MACROS || banks != lse_macro_rules_pkg::LABEL_BANKS)
      $display("PIN RULES FAIL bound to %0d macros, %0d of them incoming-label banks, not %0d and %0d",
        lse_macro_rules_pkg::names.size(), banks, lse_macro_rules_pkg::MACROS, lse_macro_rules_pkg::LABEL_BANKS);
    else if (reset_edges_judged == 0) $display("PIN RULES FAIL no edge judged in a core reset");
    else if (idle_run && idle_edges_judged == 0) $display("PIN RULES FAIL no idle edge judged in the idle run");
    else if (enables_judged == 0 || label_edges == 0) $display("PIN RULES FAIL no enable judged, or no incoming-label bank enabled");
    else $display("PIN RULES PASS");
  end

endmodule
