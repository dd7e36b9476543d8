import sys

from netlist import is_flop, read_cells

LEAST_SHARE = 0.90

cells = read_cells(sys.argv[1])
drivers = {}
for master, name, pins in cells:
    for pin in ("GCLK", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = (master, pins)


def gated(net):
    while net in drivers:
        master, pins = drivers[net]
        if master == "sg13g2_slgcp_1":
            return True
        if not master.startswith(("sg13g2_buf", "sg13g2_inv")):
            return False
        net = pins["A"]
    return False


flops = [(name, pins["CLK"]) for master, name, pins in cells if is_flop(master)]
spares = [name for name, net in flops if name.startswith("spare_")]
behind = sum(gated(net) for name, net in flops if not name.startswith("spare_"))
share = behind / len(flops) if flops else 0.0
print(f"{behind} of {len(flops)} flops behind clock gates ({100 * share:.1f}%, {len(spares)} spare flops ungated, "
      f"at least {100 * LEAST_SHARE:.0f}% required)")
sys.exit(0 if share >= LEAST_SHARE else 1)
