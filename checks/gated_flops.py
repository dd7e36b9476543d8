import argparse
import sys

from netlist import is_flop, misused_spares, read_cells, read_spares_used

LEAST_SHARE = 0.90

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--spares-used", help="spare cells that an ECO put to use, with their output nets")
args = parser.parse_args()

cells = read_cells(args.netlist)
drivers = {}
ties = set()
for master, name, pins in cells:
    for pin in ("GCLK", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = (master, pins)
    for pin in ("L_LO", "L_HI"):
        if pin in pins:
            ties.add(pins[pin])


def gated(net):
    while net in drivers:
        master, pins = drivers[net]
        if master == "sg13g2_slgcp_1":
            return True
        if not master.startswith(("sg13g2_buf", "sg13g2_inv")):
            return False
        net = pins["A"]
    return False


# a used spare flop is judged as any other flop
used = read_spares_used(args.spares_used) if args.spares_used else {}
flops = [(name, pins["CLK"]) for master, name, pins in cells if is_flop(master)]
spares = [(name, net) for name, net in flops if name.startswith("spare_") and name not in used]
clocked = sorted(name for name, net in spares if net not in ties)
behind = sum(gated(net) for name, net in flops if not name.startswith("spare_") or name in used)
share = behind / len(flops) if flops else 0.0
in_use = f", spares used: {' '.join(used)}" if args.spares_used else ""
print(f"{behind} of {len(flops)} flops behind clock gates ({100 * share:.1f}%, {len(spares)} spare flops ungated, "
      f"at least {100 * LEAST_SHARE:.0f}% required{in_use})")

misused = misused_spares(used, cells)
if misused:
    print(f"FAIL {len(misused)} listed cells not spare cells of {args.netlist} driving the listed net, first {misused[0]}")
if clocked:
    print(f"FAIL {len(clocked)} spare flops clocked but not listed as used, first {clocked[0]}")
sys.exit(0 if share >= LEAST_SHARE and not misused and not clocked else 1)
