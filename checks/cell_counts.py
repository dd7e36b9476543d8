import collections
import sys

from netlist import is_flop, read_cells

cells = read_cells(sys.argv[1])
by_unit = collections.Counter()
for master, name, pins in cells:
    by_unit[name.split(".")[0] if "." in name else "(top)"] += 1
flops = sum(is_flop(master) for master, name, pins in cells)
buffers = sum(master.startswith(("sg13g2_buf", "sg13g2_inv")) for master, name, pins in cells)
macros = sum(master.startswith("RM_") for master, name, pins in cells)
gates = sum(master == "sg13g2_slgcp_1" for master, name, pins in cells)

print(f"{'cells':<24}{len(cells):>8}")
print(f"{'flops':<24}{flops:>8}")
print(f"{'buffers and inverters':<24}{buffers:>8}")
print(f"{'clock gates':<24}{gates:>8}")
print(f"{'macros':<24}{macros:>8}")
for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
    print(f"  {unit:<22}{count:>8}")
