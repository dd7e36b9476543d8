import argparse
import re
import sys

from vcd import read_vcd, sample

QUIET_CYCLES = 64
PORTS = ["s_axis_tvalid", "m_axis_tvalid", "s_axil_awvalid", "s_axil_wvalid", "s_axil_arvalid", "s_axil_bvalid", "s_axil_rvalid"]

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "VCD", "LOG"), required=True)
args = parser.parse_args()

failures = []
for name, vcd_path, log_path in args.run:
    log = open(log_path).read()
    figures = dict(re.findall(r"^FIGURE (lookups_\w+) (-?\d+)", log, re.M))
    if "BENCH PASS" not in log or len(figures) != 2:
        sys.exit(f"{log_path}: no passing bench run with both lookup figures")
    lookups = int(figures["lookups_model"])

    changes = read_vcd(vcd_path)
    edges = [time for time, value in changes["clk"] if value == "1"]
    busy = [any(value == "1" for value in values) for values in zip(*(sample(changes[port], edges) for port in PORTS))]

    # a cycle is idle once every port has been quiet for QUIET_CYCLES, and traffic starts at the first input beat
    idle = []
    quiet = 0
    for active in busy:
        quiet = 0 if active else quiet + 1
        idle.append(quiet > QUIET_CYCLES)
    inputs = sample(changes["s_axis_tvalid"], edges)
    first_beat = inputs.index("1") if "1" in inputs else len(edges)

    if name == "idle" and not any(idle):
        failures.append(f"{name}: no idle stretch of {QUIET_CYCLES} quiet cycles in the run")
    enables = sorted(signal for signal in changes if re.search(r"_(A|B)(_BIST)?_MEN$", signal))
    if not enables or not edges:
        sys.exit(f"{vcd_path}: no clock or no SRAM enables")
    print(f"{name}: {len(edges)} cycles, {sum(idle)} idle, first input beat at cycle {first_beat} ({vcd_path})")
    print(f"  {'enable':32} {'cycles high':>12} {'while idle':>11} {'from first beat':>16}")
    label_bank_cycles = 0
    for signal in enables:
        values = sample(changes[signal], edges)
        if any(value not in "01" for value in values[first_beat:]):
            failures.append(f"{name}: {signal} unknown after the first beat")
        high = sum(value == "1" for value in values)
        while_idle = sum(value == "1" and quiet for value, quiet in zip(values, idle))
        traffic = sum(value == "1" for value in values[first_beat:])
        print(f"  {signal:32} {high:12} {while_idle:11} {traffic:16}")
        if while_idle:
            failures.append(f"{name}: {signal} high in {while_idle} idle cycles")
        if re.match(r"lookup_bank\d+_A_MEN$", signal):
            label_bank_cycles += traffic
    print(f"  incoming-label bank enables from the first beat {label_bank_cycles}, lookups {lookups} "
          f"(model), {figures['lookups_counter']} (LOOKUPS read back)")
    if figures["lookups_counter"] != figures["lookups_model"]:
        failures.append(f"{name}: LOOKUPS reads {figures['lookups_counter']}, the model counts {lookups}")
    if label_bank_cycles > lookups:
        failures.append(f"{name}: {label_bank_cycles} incoming-label bank enables for {lookups} lookups")

for failure in failures:
    print("FAIL " + failure)
print(f"sram enables: {len(failures)} failed")
sys.exit(1 if failures else 0)
