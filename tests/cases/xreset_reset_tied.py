import re
import sys

sys.path.insert(0, "checks")
from netlist import read_cells

OUTPUT = "s_axil_bvalid"

source, damaged = sys.argv[1:3]
named = sys.argv[3] if len(sys.argv) > 3 else None
text = open(source).read()
cells = read_cells(source)
drivers = {}
for master, name, pins in cells:
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = (master, name, pins)

# a flop named by pattern, or the flop behind the output through its buffers
if named:
    flops = [(master, name, pins) for master, name, pins in cells
             if re.match(named, name) and master.startswith("sg13g2_sdfrbpq")]
    if len(flops) != 1:
        sys.exit(f"{len(flops)} flops with a reset match {named}, one is needed")
    OUTPUT = "the outputs that it reaches"
    net = flops[0][2]["Q"]
else:
    net = OUTPUT
while net in drivers and not drivers[net][0].startswith("sg13g2_sdfrbpq"):
    master, name, pins = drivers[net]
    if not re.match(r"sg13g2_(buf|dlygate)", master):
        sys.exit(f"{OUTPUT}: driven by {master} {name}, not a buffered flop")
    net = pins["A"]
if net not in drivers:
    sys.exit(f"{OUTPUT}: no driving flop found")
master, flop, pins = drivers[net]

instance = re.compile(r"(" + re.escape(master) + r"\s+\\?" + re.escape(flop) + r"\s*\(.*?)\.RESET_B\([^)]*\)", re.S)
text, count = instance.subn(r"\1.RESET_B(1'b1)", text, count=1)
if count != 1:
    sys.exit(f"{flop}: reset pin not found")
open(damaged, "w").write(text)
print(f"{damaged}: reset of {flop} (drives {OUTPUT}) tied high")
