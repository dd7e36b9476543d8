`timescale 1ns/10ps
module xreset_tb;
  localparam real PERIOD_NS = 7.14;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;

  logic         clk = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         rst_n;
  logic         s_axil_aresetn;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire  [3:0]   m_axis_tdest;
  wire  [3:0]   m_axis_tuser;
  logic         m_axis_tready = 1'b0;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  marabou_lse dut (.*);

  // s_axil_aclk rises on every other rising edge of clk
  initial begin
    forever begin
      #(PERIOD_NS / 2);
      s_axil_aclk = ~s_axil_aclk;
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // ready inputs stay low, so that a register that missed its reset keeps its unknown value
  wire [31:0] controls [11] = '{
    32'(s_axis_tready), 32'(m_axis_tvalid), 32'(m_axis_tlast), 32'(m_axis_tdest), 32'(m_axis_tuser),
    32'(s_axil_awready), 32'(s_axil_wready), 32'(s_axil_bvalid), 32'(s_axil_arready), 32'(s_axil_rvalid), 32'(scan_out)};
  string names [11] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdest", "m_axis_tuser",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "scan_out"};
  int unknown [11];
  int first [11];

  initial begin
    int at_start = 0;
    #1ps;
    foreach (controls[i]) at_start += $isunknown(controls[i]);
    $display("%0d of %0d control outputs unknown before reset", at_start, $size(controls));
    if (at_start == 0) $error("the netlist does not start from X");
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      foreach (controls[i]) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) first[i] = cycle;
          unknown[i]++;
        end
      end
    end

    foreach (names[i]) begin
      if (unknown[i] == 0) $display("%s known in all %0d cycles after reset", names[i], IDLE_CYCLES);
      else $display("%s UNKNOWN in %0d cycles from cycle %0d after reset", names[i], unknown[i], first[i]);
    end
    if (unknown.sum() != 0) $error("control outputs unknown after reset");
    else $display("XRESET PASS");
    $finish;
  end
endmodule
