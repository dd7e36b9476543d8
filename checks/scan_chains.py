import argparse
import sys

from netlist import misused_spares, read_cells, read_spares_used

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="stitching order written by the layout")
parser.add_argument("--netlist", required=True)
parser.add_argument("--plusargs", required=True)
parser.add_argument("--spares-used", help="spare cells that an ECO put to use, with their output nets")
args = parser.parse_args()

cells = read_cells(args.netlist)
masters = {name: master for master, name, pins in cells}
used = read_spares_used(args.spares_used) if args.spares_used else {}
misused = misused_spares(used, cells)
if misused:
    sys.exit(f"{args.spares_used}: {len(misused)} listed cells not spare cells of {args.netlist} driving the listed net, first {misused[0]}")

# a used spare flop is a design flop
scan_flops = {name for name, master in masters.items() if master == "sg13g2_sdfrbpq_1"}
spare_flops = {name for name in scan_flops if name.startswith("spare_") and name not in used}
scan_flops -= spare_flops

lengths = {}
listed = set()
for line in open(args.chains):
    words = line.split()
    if words[:1] != ["chain"]:
        continue
    chain = int(words[1])
    members = [word.replace("\\", "") for word in words[2:]]
    flops = [name for name in members if masters.get(name) == "sg13g2_sdfrbpq_1"]
    latches = [name for name in members if masters.get(name) == "sg13g2_dllrq_1"]
    missing = [name for name in members if name not in flops and name not in latches]
    if missing:
        sys.exit(f"chain {chain}: {len(missing)} stitched cells not in {args.netlist}, first {missing[0]}")
    # a lockup latch passes its bit on the falling edge, so it adds no shift cycle
    lengths[chain] = len(flops)
    listed.update(flops)
    print(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches")

stitched_spares = sorted(listed & spare_flops)
if stitched_spares:
    sys.exit(f"{len(stitched_spares)} spare flops listed in a chain, first {stitched_spares[0]}")
if sorted(lengths) != list(range(CHAINS)):
    sys.exit(f"{args.chains}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
if listed != scan_flops:
    sys.exit(f"{len(scan_flops - listed)} scan flops of the netlist on no chain, {len(listed - scan_flops)} listed twice or unknown")
if max(lengths.values()) - min(lengths.values()) > 1:
    sys.exit(f"chains unbalanced: {min(lengths.values())} to {max(lengths.values())} flops")

with open(args.plusargs, "w") as out:
    for chain, length in sorted(lengths.items()):
        out.write(f"+length{chain}={length}\n")
in_use = f", spares used: {' '.join(used)}" if args.spares_used else ""
print(f"{len(listed)} scan flops in {CHAINS} chains, and {len(spare_flops)} spare flops (spare_*) in none{in_use}")
