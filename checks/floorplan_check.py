import argparse
import collections
import glob
import os
import re
import sys

from netlist import read_spares_used

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
# the outline frozen with the RTL (specification, Outline)
FROZEN_DIE = (3141.12, 1570.56)
CHAINS = 8
STREAM = re.compile(r"^[sm]_axis_")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TURNED = {"E", "W", "FE", "FW"}
SPARE = re.compile(r"^spare_(\d\d)_(.+)$")
SPARE_CELLS = {f"{function}_{k}": master for function, master, count in [
    ("nand2", "sg13g2_nand2_1", 2), ("nor2", "sg13g2_nor2_1", 2), ("inv", "sg13g2_inv_1", 2), ("and2", "sg13g2_and2_1", 1),
    ("or2", "sg13g2_or2_1", 1), ("xor2", "sg13g2_xor2_1", 1), ("mux2", "sg13g2_mux2_1", 1), ("aoi21", "sg13g2_a21oi_1", 1),
    ("buf", "sg13g2_buf_2", 1), ("flop", "sg13g2_sdfrbpq_1", 2), ("tielo", "sg13g2_tielo", 4), ("tiehi", "sg13g2_tiehi", 1),
] for k in range(count)}
SPARE_REACH = 250.0
TIE_FANOUT = 8
RESET_SYNCHRONIZER = re.compile(r"^u_reset_core_delay\.stage2\$")
RESET_DEPTH = 12
RESET_FANOUT = 8

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--flow", required=True)
parser.add_argument("--spares-used", help="spare cells that an ECO put to use, with their output nets")
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sizes = {}
blocks = set()
standard = set()
directions = collections.defaultdict(dict)
for lef in [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")):
    master, pin = None, None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master, pin = words[1], None
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(master)
        elif master and words == ["CLASS", "CORE", ";"]:
            standard.add(master)
        elif master and words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:1] == ["DIRECTION"]:
            directions[master][pin] = words[1]
        elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            directions[master].pop(pin, None)
        elif words == ["END", pin]:
            pin = None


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

# pins at release 1.1's places
frozen = {}
for line in open(os.path.join(args.flow, "pin_places.txt")):
    if line.startswith("#") or not line.strip():
        continue
    pin, layer, x0, y0, x1, y1 = line.split()
    frozen[pin] = (layer, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
placed_pins = {name.replace("\\", ""): place for name, place in pins.items()}
moved = sorted(pin for pin in set(frozen) | set(placed_pins)
               if pin not in frozen or pin not in placed_pins or frozen[pin][0] != placed_pins[pin][0]
               or abs(frozen[pin][1] - placed_pins[pin][1]) > 0.001 or abs(frozen[pin][2] - placed_pins[pin][2]) > 0.001)
check(frozen and not moved, f"every pin at release 1.1's place ({len(frozen)} frozen, {len(moved)} moved or missing) {' '.join(moved[:3])}")

flow_layers = re.search(r"^set signal_layers (\S+)", open(os.path.join(args.flow, "setup.tcl")).read(), re.M).group(1)
check(flow_layers == "Metal1-Metal5", f"signal layers of the flow {flow_layers}")
high = {layer for layer, x, y in pins.values() if layer not in SIGNAL_LAYERS} | (wire_layers - set(SIGNAL_LAYERS))
check(not high, f"signal pins and wires on Metal1 to Metal5 {' '.join(sorted(high))}")

# connectivity
pins_of = collections.defaultdict(dict)
for net, connections in nets.items():
    for instance, pin in connections:
        pins_of[instance][pin] = net


def master_of(instance):
    return components.get(instance, ("",))[0]


def is_output(instance, pin):
    return directions[master_of(instance)].get(pin) == "OUTPUT"


def outputs(instance):
    return [net for pin, net in pins_of[instance].items() if is_output(instance, pin)]


def loads(net):
    return [(instance, pin) for instance, pin in nets.get(net, []) if not is_output(instance, pin)]


def driver(net):
    return next((instance for instance, pin in nets.get(net, []) if is_output(instance, pin)), None)


# spare groups
groups = collections.defaultdict(dict)
strays = []
for name, (master, x, y, orientation) in components.items():
    match = SPARE.match(name)
    if match and SPARE_CELLS.get(match.group(2)) == master and x is not None:
        groups[match.group(1)][match.group(2)] = name
    elif name.startswith("spare_"):
        strays.append(name)
spares = [name for cells in groups.values() for name in cells.values()]
incomplete = sorted(number for number, cells in groups.items() if len(cells) < len(SPARE_CELLS))
if groups:
    check(not incomplete and not strays,
          f"spare groups of {len(SPARE_CELLS)} cells ({len(groups)} groups, {len(spares)} spare cells, "
          f"{len(incomplete)} incomplete, {len(strays)} misnamed, wrong or unplaced) {' '.join(incomplete[:3] + strays[:3])}")
else:
    check(False, f"spare groups of {len(SPARE_CELLS)} cells (none found, {len(strays)} misnamed, wrong or unplaced)")

centres = []
for cells in groups.values():
    origins = [components[name][1:3] for name in cells.values()]
    centres.append((sum(x for x, y in origins) / len(origins), sum(y for x, y in origins) / len(origins)))
farthest, farthest_cell = 0.0, ""
unplaced = 0
for name, (master, x, y, orientation) in components.items():
    if master not in standard or name.startswith("spare_"):
        continue
    if x is None:
        unplaced += 1
        continue
    distance = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres), default=float("inf"))
    if distance > farthest:
        farthest, farthest_cell = distance, name
summary = f"farthest {farthest:.1f} um, {farthest_cell}, {unplaced} unplaced" if centres else "no group"
check(bool(centres) and farthest <= SPARE_REACH and not unplaced,
      f"every standard cell within {SPARE_REACH:.0f} um of a spare group ({summary})")

# used spares leave the tie rule, and the list must name spare cells by the nets of their outputs
used = read_spares_used(args.spares_used) if args.spares_used else {}
if args.spares_used:
    misused = sorted(name for name, net in used.items()
                     if name not in spares or [net.replace("\\", "") for net in outputs(name)] != [net])
    check(not misused, f"used spares listed are spare cells driving the nets listed ({len(used)} listed, {len(misused)} wrong) "
          f"{' '.join(misused[:3])}")

untied = []
for name in spares:
    if name in used:
        continue
    for pin, direction in directions[master_of(name)].items():
        if direction != "INPUT":
            continue
        tie = driver(pins_of[name].get(pin))
        if master_of(tie) != ("sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"):
            untied.append(f"{name}/{pin}")
check(not untied, f"spare inputs tied, RESET_B high and the rest low ({len(untied)} open or wrong) {' '.join(untied[:3])}")

ties = {name: sum(len(loads(net)) for net in outputs(name)) for name, place in components.items()
        if place[0] in ("sg13g2_tielo", "sg13g2_tiehi")}
largest_tie = max(ties, key=ties.get, default="")
check(ties.get(largest_tie, 0) <= TIE_FANOUT,
      f"no tie cell drives more than {TIE_FANOUT} pins ({len(ties)} tie cells, largest {ties.get(largest_tie, 0)} on {largest_tie})")


# core reset tree
# Repair may put an inverter pair on a reset net, so inverters are passed through like buffers.
def is_buffer(instance):
    return re.match(r"sg13g2_(buf|inv)_", master_of(instance)) is not None


def reset_tree(root, depth):
    """Loads of a cell's outputs through buffers as (depth, instance, pin), and the pin count of every net passed."""
    found, fanouts = [], {}
    queue = [(net, depth) for net in outputs(root)]
    while queue:
        net, depth = queue.pop()
        if net in fanouts:
            continue
        fanouts[net] = len(loads(net))
        for instance, pin in loads(net):
            if is_buffer(instance) and pin == "A":
                queue.extend((output, depth + 1) for output in outputs(instance))
            else:
                found.append((depth, instance, pin))
    return found, fanouts


synchronizers = [name for name in components if RESET_SYNCHRONIZER.match(name)]
# The synchronizer's Q also feeds the next flop's scan input, so flops are passed over in the search for the root,
# and where several cells remain, the root is the one with the most loads.
candidates = []
queue, seen = [(pins_of[name].get("Q"), 1) for name in synchronizers], set()
while queue:
    net, depth = queue.pop()
    if net in seen:
        continue
    seen.add(net)
    for instance, pin in loads(net):
        if instance == "PIN" or re.match(r"sg13g2_(s?df|dl)", master_of(instance)):
            continue
        if is_buffer(instance):
            queue.extend((output, depth + 1) for output in outputs(instance))
        else:
            candidates.append((len(reset_tree(instance, depth)[0]), instance, depth))
count, root, root_depth = max(candidates, default=(0, None, 0))
summary = f"{root} {master_of(root)}, {count} loads" if count else "none found"
check(len(synchronizers) == 1 and count > 0 and master_of(root).startswith("sg13g2_mux2"),
      f"core reset root is the test-mode mux behind {' '.join(synchronizers) or 'u_reset_core_delay.stage2'} ({summary})")
if count:
    tree_loads, fanouts = reset_tree(root, root_depth)
    depth, instance, pin = max(tree_loads)
    check(depth <= RESET_DEPTH, f"every core reset load within {RESET_DEPTH} cells of the synchronizer "
          f"({len(tree_loads)} loads, deepest {depth} at {instance}/{pin})")
    widest = max(fanouts, key=fanouts.get)
    check(fanouts[widest] <= RESET_FANOUT, f"no core reset net drives more than {RESET_FANOUT} pins "
          f"({len(fanouts)} nets, largest {fanouts[widest]} on {widest})")

# scan chains
scan_flops = {name for name, place in components.items() if place[0] == "sg13g2_sdfrbpq_1"}
spare_flops = {name for name in scan_flops if name.startswith("spare_") and name not in used}
port_net = {pin.replace("\\", ""): net for net, connections in nets.items() for instance, pin in connections if instance == "PIN"}


def next_stage(net):
    """The next flop of a chain, or the scan output, through buffers, inverters, hold delay cells and lockup latches."""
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
            elif pin == "A" and re.match(r"sg13g2_(buf_|inv_|dlygate)", master):
                queue.append(pins_of[instance].get("X", pins_of[instance].get("Y")))
    return found


lengths = []
broken = []
chained = []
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
        chained.append(name)
        net = pins_of[name]["Q"]
    if end != f"scan_out[{chain}]":
        broken.append(chain)
    lengths.append(count)
if any(lengths):
    check(not broken, f"{CHAINS} chains from scan_in to scan_out (broken: {broken})")
    check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")
    design_flops = scan_flops - spare_flops
    on_chain = design_flops.intersection(chained)
    check(on_chain == design_flops and len(set(chained)) == len(chained),
          f"every scan flop on a chain ({len(on_chain)} of {len(design_flops)}, {len(spare_flops)} spare flops left out)")
    stitched_spares = sorted(spare_flops.intersection(chained))
    check(not stitched_spares, f"no spare flop on a chain ({len(stitched_spares)} of {len(spare_flops)}) {' '.join(stitched_spares[:3])}")
else:
    print("note  no chain stitched yet")

in_use = f", spares used: {' '.join(used)}" if args.spares_used else ""
print(f"{len(failures)} failed{in_use}")
sys.exit(1 if failures else 0)
