`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam real PERIOD_NS = 40.0;

  logic         clk = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axil_aresetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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
  logic         m_axis_tready = 1'b1;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;

  marabou_lse dut (.*);

  // both clocks at the shift period, in phase
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    s_axil_aclk = ~s_axil_aclk;
  end

  int length[CHAINS];
  bit sent[CHAINS][$];
  int errors[CHAINS];
  int longest = 0;

  // a walking one, a walking zero, then random bits
  function automatic bit pattern(int chain, int shift);
    if (shift < 24) return shift == 8 + chain;
    if (shift < 48) return shift != 32 + chain;
    return 1'($urandom());
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) $fatal(1, "no length for chain %0d", chain);
      if (length[chain] > longest) longest = length[chain];
    end

    // bits go in at the falling edge and come out after exactly a chain's length of rising edges
    for (int shift = 0; shift < 2 * longest + MARGIN; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain] && shift - length[chain] < sent[chain].size()) begin
          if (scan_out[chain] !== sent[chain][shift - length[chain]]) begin
            if (errors[chain] < 3) $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], sent[chain][shift - length[chain]]);
            errors[chain]++;
          end
        end
        if (shift < longest + MARGIN) sent[chain].push_back(pattern(chain, shift));
        scan_in[chain] = shift < longest + MARGIN ? sent[chain][shift] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d shifted %0d bits %s", chain, length[chain], sent[chain].size(), errors[chain] == 0 ? "pass" : $sformatf("FAIL (%0d mismatches)", errors[chain]));
    end
    if (errors.sum() != 0) $error("scan shift failed");
    else $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
