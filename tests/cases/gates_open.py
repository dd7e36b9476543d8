import re
import sys

sys.path.insert(0, "checks")
from netlist import read_cells

# every clock gate of the idle run held open, its gated clock nets toggling down to the flops
netlist, source, damaged = sys.argv[1:4]
cells = read_cells(netlist)
readers = {}
for master, name, pins in cells:
    if re.match(r"sg13g2_(buf|inv)_", master):
        readers.setdefault(pins["A"], []).append((master, pins.get("X", pins.get("Y"))))

enables = set()
follows = {}
gates = 0
for master, name, pins in cells:
    if master != "sg13g2_slgcp_1":
        continue
    gates += 1
    enables.add(pins["GATE"])
    queue = [(pins["GCLK"], False)]
    while queue:
        net, inverted = queue.pop()
        follows[net] = (pins["CLK"], inverted)
        for reader, output in readers.get(net, []):
            queue.append((output, inverted != reader.startswith("sg13g2_inv")))
if not enables:
    sys.exit(f"{netlist}: no clock gates")

with open(source) as vcd, open(damaged, "w") as out:
    codes = {}
    depth = 0
    for line in vcd:
        out.write(line)
        words = line.split()
        if words[:1] == ["$scope"]:
            depth += 1
        elif words[:1] == ["$upscope"]:
            depth -= 1
        elif words[:1] == ["$var"] and depth == 2 and words[2] == "1":
            codes[words[4].lstrip("\\")] = words[3]
        if line.startswith("$enddefinitions"):
            break
    missing = [net for net in list(enables) + list(follows) if net.lstrip("\\") not in codes]
    if missing:
        sys.exit(f"{source}: {len(missing)} gate nets not in the activity, first {missing[0]}")
    code = lambda net: codes[net.lstrip("\\")]
    held = {code(net) for net in enables}
    copies = {}
    for net, (clock, inverted) in follows.items():
        copies.setdefault(code(clock), []).append((code(net), inverted))
    replaced = held | {target for targets in copies.values() for target, inverted in targets}

    flip = {"0": "1", "1": "0"}
    for line in vcd:
        if line[0] in "01xz" and line[1:].strip() in replaced:
            continue
        out.write(line)
        if line.startswith("$dumpvars"):
            out.writelines(f"1{target}\n" for target in held)
        if line[0] in "01xz" and line[1:].strip() in copies:
            for target, inverted in copies[line[1:].strip()]:
                out.write(f"{flip.get(line[0], line[0]) if inverted else line[0]}{target}\n")
print(f"{damaged}: {gates} clock gates held open on {len(enables)} enables, {len(follows)} gated clock nets follow their clock")
