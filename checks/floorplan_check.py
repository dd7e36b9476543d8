import argparse
import collections
import glob
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
# the outline frozen with the RTL (specification, Outline)
FROZEN_DIE = (3141.12, 1570.56)
CHAINS = 8
STREAM = re.compile(r"^[sm]_axis_")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TURNED = {"E", "W", "FE", "FW"}

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--flow", required=True)
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sizes = {}
blocks = set()
for lef in [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")):
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(master)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [item.strip() for item in match.group(1).split(";")] if match else []

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orientation)
        elif item.startswith("-"):
            name, master = item.split()[1:3]
            components[name] = (master, None, None, None)
    pins = {}
    for item in section("PINS"):
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item, re.S)
        if match and "USE POWER" not in item and "USE GROUND" not in item:
            name, layer, x, y = match.groups()
            pins[name] = (layer, float(x) / units, float(y) / units)
    nets = {}
    wire_layers = set()
    for item in section("NETS"):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    return die, rows, components, pins, nets, wire_layers


failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def size_of(master):
    width, height = sizes[master]
    return width * height


# floorplan
die, rows, components, pins, nets, wire_layers = read_def(args.floorplan)
core_x0 = min(x for x, y, width in rows)
core_x1 = max(x + width for x, y, width in rows)
core_y0 = min(y for x, y, width in rows)
core_y1 = max(y for x, y, width in rows) + sizes["sg13g2_inv_1"][1]
cell_area = sum(size_of(master) for master, *place in components.values() if not re.match(r"sg13g2_(fill|decap)", master))
utilization = cell_area / ((core_x1 - core_x0) * (core_y1 - core_y0))
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization at the floorplan {100 * utilization:.1f}% (target {100 * UTILIZATION:.0f}%)")
check(abs((die[2] - die[0]) / (die[3] - die[1]) - 2.0) < 0.02, f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is 2:1")
check(abs(die[2] - die[0] - FROZEN_DIE[0]) < 0.005 and abs(die[3] - die[1] - FROZEN_DIE[1]) < 0.005,
      f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is the frozen {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")

# placement
die, rows, components, pins, nets, wire_layers = read_def(args.placed)
halo = float(re.search(r"^set halo (\S+)", open(os.path.join(args.flow, "floorplan.tcl")).read(), re.M).group(1))
macros = {name: place for name, place in components.items() if place[0] in blocks}
turned = [name for name, place in macros.items() if place[3] in TURNED]
check(not turned, f"no macro turned by 90 degrees ({len(macros)} macros) {' '.join(turned[:3])}")


def box(name, grow=0.0):
    master, x, y, orientation = components[name]
    width, height = sizes[master]
    if orientation in TURNED:
        width, height = height, width
    return (x - grow, y - grow, x + width + grow, y + height + grow)


def overlap(a, b, margin=0.001):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


keep_outs = [box(name, halo) for name in macros]
intruders = [name for name, place in components.items()
             if place[0] not in blocks and place[1] is not None and any(overlap(box(name), keep_out) for keep_out in keep_outs)]
check(not intruders, f"no cell within the {halo} um halo of a macro ({len(intruders)} found) {' '.join(intruders[:3])}")
macro_overlaps = [(a, b) for a in macros for b in macros if a < b and overlap(box(a), box(b))]
check(not macro_overlaps, "no macros overlap")
outside = [name for name in macros if not (die[0] <= box(name)[0] and box(name)[2] <= die[2] and die[1] <= box(name)[1] and box(name)[3] <= die[3])]
check(not outside, "every macro inside the die")

middle = (die[0] + die[2]) / 2
wrong_side = []
for name, (layer, x, y) in pins.items():
    port = name.replace("\\", "")
    if STREAM.match(port):
        half_ok = (x < middle) if port.startswith("s_axis_") else (x >= middle)
        if abs(y - die[1]) > 1.0 or not half_ok:
            wrong_side.append(port)
    elif abs(x - die[0]) > 1.0:
        wrong_side.append(port)
check(not wrong_side, f"stream pins south (ingress west, egress east), others west ({len(wrong_side)} misplaced) {' '.join(wrong_side[:3])}")

flow_layers = re.search(r"^set signal_layers (\S+)", open(os.path.join(args.flow, "setup.tcl")).read(), re.M).group(1)
check(flow_layers == "Metal1-Metal5", f"signal layers of the flow {flow_layers}")
high = {layer for layer, x, y in pins.values() if layer not in SIGNAL_LAYERS} | (wire_layers - set(SIGNAL_LAYERS))
check(not high, f"signal pins and wires on Metal1 to Metal5 {' '.join(sorted(high))}")

# scan chains
pins_of = collections.defaultdict(dict)
for net, connections in nets.items():
    for instance, pin in connections:
        pins_of[instance][pin] = net
scan_flops = {name for name, place in components.items() if place[0] == "sg13g2_sdfrbpq_1"}
port_net = {pin.replace("\\", ""): net for net, connections in nets.items() for instance, pin in connections if instance == "PIN"}


def next_stage(net):
    """The next flop of a chain, or the scan output, through buffers, inverters and lockup latches."""
    queue, seen, found = [net], set(), []
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            master = components.get(instance, ("",))[0]
            if instance == "PIN" and pin.replace("\\", "").startswith("scan_out"):
                found.append(("port", pin.replace("\\", "")))
            elif pin == "SCD" and instance in scan_flops:
                found.append(("flop", instance))
            elif pin == "D" and master == "sg13g2_dllrq_1":
                queue.append(pins_of[instance]["Q"])
            elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                queue.append(pins_of[instance].get("X", pins_of[instance].get("Y")))
    return found


lengths = []
broken = []
for chain in range(CHAINS):
    start = port_net.get(f"scan_in[{chain}]")
    count, net, end = 0, start, None
    while net is not None and count <= len(scan_flops):
        found = next_stage(net)
        if len(found) != 1:
            break
        kind, name = found[0]
        if kind == "port":
            end = name
            break
        count += 1
        net = pins_of[name]["Q"]
    if end != f"scan_out[{chain}]":
        broken.append(chain)
    lengths.append(count)
if any(lengths):
    check(not broken, f"{CHAINS} chains from scan_in to scan_out (broken: {broken})")
    check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")
    check(sum(lengths) == len(scan_flops), f"every scan flop on a chain ({sum(lengths)} of {len(scan_flops)})")
else:
    print("note  no chain stitched yet")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
