import re
import sys

from netlist import read_cells

PINS = ["A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN", "A_BIST_EN"]
PORTS = ["clk", "s_axis_tvalid", "m_axis_tvalid", "s_axil_awvalid", "s_axil_wvalid", "s_axil_arvalid",
         "s_axil_bvalid", "s_axil_rvalid"]


def short_name(path):
    """u_lookup.g_bank[3].u_bank.u_sram.u_macro becomes lookup_bank3."""
    path = path.split(".u_sram")[0].replace(".u_bank", "")
    path = re.sub(r"\[(\d+)\]", r"\1", path)
    return re.sub(r"(^|\.)[ug]_", r"\1", path).replace(".", "_")


netlist, monitor = sys.argv[1:3]
macros = [(name, pins) for master, name, pins in read_cells(netlist) if master.startswith("RM_IHPSG13")]
if not macros:
    sys.exit(f"{netlist}: no SRAM macros")

lines = ["module sram_monitor;"]
for port in PORTS:
    lines.append(f"  wire {port} = marabou_lse_tb.{port};")
for name, pins in sorted(macros, key=lambda macro: short_name(macro[0])):
    for pin in PINS:
        if pin in pins:
            lines.append(f"  wire {short_name(name)}_{pin} = marabou_lse_tb.dut.\\{name} .{pin};")

# the LOOKUPS counter as the bench reads it back, and the lookups of the bench's model
lines += """
  localparam bit [15:0] LOOKUPS_ADDRESS = lse_model_pkg::REG_COUNTERS + 16'(4 * lse_model_pkg::COUNT_LOOKUPS);
  logic [15:0] read_address;
  longint lookups_read = -1;

  always @(posedge marabou_lse_tb.s_axil_aclk) begin
    if (marabou_lse_tb.s_axil_arvalid && marabou_lse_tb.s_axil_arready) read_address <= marabou_lse_tb.s_axil_araddr;
    if (marabou_lse_tb.s_axil_rvalid && marabou_lse_tb.s_axil_rready && read_address == LOOKUPS_ADDRESS) lookups_read = marabou_lse_tb.s_axil_rdata;
  end

  initial begin
    string path;
    if ($value$plusargs("sram_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, sram_monitor);
    end
  end

  final begin
    $display("FIGURE lookups_counter %0d", lookups_read);
    $display("FIGURE lookups_model %0d", marabou_lse_tb.model.count[lse_model_pkg::COUNT_LOOKUPS]);
  end
endmodule""".splitlines()
open(monitor, "w").write("\n".join(lines) + "\n")
print(f"{monitor}: {len(macros)} SRAMs")
