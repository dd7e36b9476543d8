"""Power breakdown of a routed layout by class of cell, at each load of the power check.

Reads the flat netlist of the layout and, for each load, the two json reports of power_breakdown.tcl: every cell,
and the flops with only their clock pins moving. Classes:

- clock network, traced from the clock ports through buffers, inverters and clock gates: tree cells above and below
  the gates, the gates, the macro branch buffers (clock_macro_buffer_*), the register interface tree
  (s_axil_aclk), and the flops' clock pins;
- flops by data (internal power less that of the clock pin, and switching of their outputs);
- repair and other added cells by the name that the step that made them gives them;
- cells of synthesis by unit, from the unit of the nearest register or macro that their output reaches;
- leakage of everything apart.

Every cell of the report must fall into one class, and every load needs both reports, or it exits 1.
"""
import argparse
import collections
import json
import re
import sys

from netlist import is_flop, read_cells

OUTPUTS = ("X", "Y", "Q", "GCLK", "Q_N")
CLOCK_PORTS = {"clk": "clk", "s_axil_aclk": "s_axil_aclk"}
# names given by the steps that add cells (flow/place.tcl, flow/clock.tcl, flow/route.tcl, flow/eco.tcl, the
# reset tree and spare scripts) and by the placer's and the repairs' own naming
REPAIR_NAMES = [
    ("rebuffer", "repair: timing buffers and sizing (rebuffer*)"),
    ("remap", "repair: rebuilt logic (remap*)"),
    ("clone", "repair: cloned gates (clone*)"),
    ("hold", "repair: hold cells (hold*)"),
    ("load_slew", "repair: slew and load buffers (load_slew*)"),
    ("fanout", "repair: fanout buffers (fanout*)"),
    ("max_cap", "repair: capacitance buffers (max_cap*)"),
    ("split", "repair: split buffers (split*)"),
    ("wire", "repair: wire-length buffers (wire*)"),
    ("input", "port buffers (input*)"),
    ("output", "port buffers (output*)"),
    ("reset_tree", "reset tree (reset_tree*)"),
    ("spare_", "spare cells (spare_*)"),
    ("ANTENNA", "antenna diodes"),
    ("scan_lockup", "scan lockup latches"),
]
UNITS = ["u_ingress", "u_lookup", "u_action", "u_contexts", "u_realigner", "u_frame_fifo", "u_egress", "u_regs",
         "u_axil", "u_mbist"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--load", nargs=3, action="append", metavar=("NAME", "CELLS_JSON", "FLOP_CLOCK_JSON"),
                    required=True)
parser.add_argument("--csv", help="writes every class and load as rows here")
args = parser.parse_args()


def clean(name):
    return name.replace("\\", "")


cells = read_cells(args.netlist)
master_of = {}
pins_of = {}
driver = {}
loads = collections.defaultdict(list)
for master, name, pins in cells:
    master_of[name] = master
    pins_of[name] = pins
    for pin, net in pins.items():
        net = clean(net)
        if pin in OUTPUTS:
            driver[net] = name
        else:
            loads[net].append((name, pin))


def unit_of_name(name):
    head = name.split(".")[0]
    if head.startswith("u_reset"):
        return "resets"
    for unit in UNITS:
        if head == unit or head.startswith(unit + "_"):
            return unit
    return None


# clock network: breadth first from each clock port, through buffers, inverters and gates
clock_class = {}
for port, tree in CLOCK_PORTS.items():
    frontier = [(port, False)]
    seen = set()
    while frontier:
        net, gated = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master = master_of[name]
            if master == "sg13g2_slgcp_1" and pin == "CLK":
                clock_class[name] = f"clock {tree}: gates"
                frontier.append((clean(pins_of[name]["GCLK"]), True))
            elif master.startswith(("sg13g2_buf", "sg13g2_inv")) and pin == "A":
                if name.startswith("clock_macro_buffer"):
                    kind = "macro branch buffers"
                elif tree == "s_axil_aclk":
                    kind = "tree buffers"
                else:
                    kind = "tree buffers below gates" if gated else "tree buffers above gates"
                clock_class[name] = f"clock {tree}: {kind}"
                frontier.append((clean(pins_of[name][next(p for p in pins_of[name] if p in OUTPUTS)]), gated))
if not clock_class:
    sys.exit(f"{args.netlist}: no clock network found from {', '.join(CLOCK_PORTS)}")

# unit of a cell of synthesis: the first registers or macros reached forward, else backward
hier_unit = {name: unit_of_name(name) for name in master_of if "." in name}


def reach_unit(name):
    for direction in ("forward", "backward"):
        frontier = [name]
        seen = {name}
        steps = 0
        while frontier and steps < 6:
            found = collections.Counter()
            following = []
            for cell in frontier:
                if direction == "forward":
                    outs = [clean(net) for pin, net in pins_of[cell].items() if pin in OUTPUTS]
                    nexts = [load for net in outs for load, pin in loads[net]]
                else:
                    nexts = [driver[clean(net)] for pin, net in pins_of[cell].items()
                             if pin not in OUTPUTS and clean(net) in driver]
                for other in nexts:
                    if other in seen:
                        continue
                    seen.add(other)
                    if hier_unit.get(other):
                        found[hier_unit[other]] += 1
                    else:
                        following.append(other)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
            steps += 1
    return "top level"


def classify(name):
    master = master_of[name]
    if name in clock_class:
        return clock_class[name]
    if master.startswith("RM_"):
        return "SRAM macros (apart)"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    for prefix, label in REPAIR_NAMES:
        if name.startswith(prefix):
            return label
    if name.startswith(("clock_balance", "clock_root_buffer")):
        return "clock clk: tree buffers above gates" if name.startswith("clock_root") else "clock s_axil_aclk: tree buffers"
    if is_flop(master) or master.startswith("sg13g2_dllrq"):
        return "flops"
    if re.match(r"^_\d+_$", name) or "." in name:
        return f"logic: {unit_of_name(name) or reach_unit(name)}"
    return None


def read_json(path):
    try:
        entries = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")
    if not entries:
        sys.exit(f"{path}: no cells")
    return {clean(entry["name"]): entry for entry in entries}


classes = {}
rows = collections.defaultdict(dict)
order = []
for load, cells_json, clock_json in args.load:
    power = read_json(cells_json)
    flop_clock = read_json(clock_json)
    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, entry in power.items():
        if name not in master_of:
            sys.exit(f"{cells_json}: {name} is not in {args.netlist}")
        if name not in classes:
            classes[name] = classify(name)
            if classes[name] is None:
                sys.exit(f"{name} ({master_of[name]}): no class")
        label = classes[name]
        if label == "flops":
            clock = flop_clock.get(name)
            if clock is None:
                sys.exit(f"{clock_json}: no flop {name}")
            pin = clock["internal"]
            for key, values in (("flops: clock pins", (pin, 0.0)),
                                ("flops: data", (entry["internal"] - pin, entry["switching"]))):
                row = table[key]
                row[0] += 1
                row[1] += values[0]
                row[2] += values[1]
            table["flops: data"][3] += entry["leakage"]
            continue
        row = table[label]
        row[0] += 1
        row[1] += entry["internal"]
        row[2] += entry["switching"]
        row[3] += entry["leakage"]
    rows[load] = table
    order.append(load)

labels = sorted({label for table in rows.values() for label in table},
                key=lambda label: -rows[order[-1]].get(label, [0, 0, 0, 0])[1] - rows[order[-1]].get(label, [0, 0, 0, 0])[2])
width = max(len(label) for label in labels)
print(f"{'class':{width}} {'cells':>6} " + " ".join(f"{load + ' mW':>12}" for load in order)
      + f" {'leakage uW':>11} {'internal mW':>12} {'switching mW':>13}  (internal and switching at {order[-1]})")
totals = collections.defaultdict(float)
for label in labels:
    figures = []
    for load in order:
        count, internal, switching, leakage = rows[load].get(label, [0, 0.0, 0.0, 0.0])
        figures.append(internal + switching + leakage)
        if label != "SRAM macros (apart)":
            totals[load] += internal + switching + leakage
    count, internal, switching, leakage = rows[order[-1]].get(label, [0, 0.0, 0.0, 0.0])
    print(f"{label:{width}} {count:6} " + " ".join(f"{1e3 * value:12.4f}" for value in figures)
          + f" {1e6 * leakage:11.2f} {1e3 * internal:12.4f} {1e3 * switching:13.4f}")
print(f"{'standard cells':{width}} {'':6} " + " ".join(f"{1e3 * totals[load]:12.4f}" for load in order))
leak = sum(rows[order[-1]][label][3] for label in labels if label != "SRAM macros (apart)")
print(f"leakage of the standard cells {1e6 * leak:.2f} uW")

if args.csv:
    with open(args.csv, "w") as out:
        out.write("load,class,cells,internal_mw,switching_mw,leakage_uw\n")
        for load in order:
            for label in labels:
                count, internal, switching, leakage = rows[load].get(label, [0, 0.0, 0.0, 0.0])
                out.write(f"{load},{label},{count},{1e3 * internal:.5f},{1e3 * switching:.5f},{1e6 * leakage:.3f}\n")
