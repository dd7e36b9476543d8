related_clocks = [["clk", "s_axil_aclk"]]

# The scan ports stay wired in functional mode, scan_in to the first flop of each chain and scan_out from the
# last, so they get the stream ports' budget, the tighter of the two.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.1, 3.4]
output_ns = [0.0, 3.4]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# the scan ports carry the stream budget in func, so the first and last flop of each chain stay timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.1, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan bit where a chain passes from one clock tree to the other"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb"]
reason = "registers are whole 32-bit words, so address bits 1:0 and the write strobes are ignored, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register interface answers only OKAY or SLVERR, whose low response bit is 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "each reset is asynchronous and reaches only two-stage synchronizers: rst_n alone is sampled by u_reset_core on clk and s_axil_aresetn alone by u_reset_axil on s_axil_aclk, in both directions, and only both together clear the synchronizers, all at once, through their shared clear; the register stage reads the core stop and the core reads the register stage's stop, on clk and s_axil_aclk, which are related"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset ports straight through, under tester control"

[power]
mode = "func"
workload = "test=workload"
# Five TopMetal2 taps a rail at a tenth, three tenths, half, seven tenths and nine tenths of the width, as
# flow/pdn.tcl writes them to build/layout/power_sources.toml from the grid that it built.
sources.VDD = [["TopMetal2", 314.11, 802.76], ["TopMetal2", 942.34, 802.76], ["TopMetal2", 1570.56, 802.76], ["TopMetal2", 2198.78, 802.76], ["TopMetal2", 2827.01, 802.76]]
sources.VSS = [["TopMetal2", 314.11, 788.76], ["TopMetal2", 942.34, 788.76], ["TopMetal2", 1570.56, 788.76], ["TopMetal2", 2198.78, 788.76], ["TopMetal2", 2827.01, 788.76]]
