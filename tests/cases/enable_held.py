import sys

sys.path.insert(0, "checks")
from vcd import read_vcd, sample

# incoming-label bank 3 is enabled for 200 cycles in the middle of the longest stretch without port activity
ENABLE = "lookup_bank3_A_MEN"
CYCLES = 200
PORTS = ["s_axis_tvalid", "m_axis_tvalid", "s_axil_awvalid", "s_axil_wvalid", "s_axil_arvalid", "s_axil_bvalid", "s_axil_rvalid"]

source, damaged = sys.argv[1:3]
changes = read_vcd(source)
edges = [time for time, value in changes["clk"] if value == "1"]
busy = [any(value == "1" for value in values) for values in zip(*(sample(changes[port], edges) for port in PORTS))]
longest, begin, run = 0, 0, 0
for cycle, active in enumerate(busy):
    run = 0 if active else run + 1
    if run > longest:
        longest, begin = run, cycle - run + 1
if longest < CYCLES + 200:
    sys.exit(f"{source}: no idle stretch of {CYCLES + 200} cycles")
middle = begin + longest // 2
start, end = int(edges[middle - CYCLES // 2]), int(edges[middle + CYCLES // 2])

lines = open(source).read().split("\n")
code = next(line.split()[3] for line in lines if line.startswith("$var") and line.split()[4] == ENABLE)
out = []
value = "x"
time = 0
for line in lines:
    if line.startswith("#"):
        time = int(line[1:])
        if start is not None and time >= start:
            out += [f"#{start}", f"1{code}"]
            start = None
        if end is not None and time >= end:
            out += [f"#{end}", f"{value}{code}"]
            end = None
    if line[1:] == code and line[:1] in "01xz":
        value = line[0]
        if start is None and end is not None:
            continue
    out.append(line)
open(damaged, "w").write("\n".join(out))
print(f"{damaged}: {ENABLE} held high for {CYCLES} cycles from cycle {middle - CYCLES // 2}, inside {longest} quiet cycles")
