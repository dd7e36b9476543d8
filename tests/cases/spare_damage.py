import argparse
import collections
import re
import sys

from def_edit import Def

parser = argparse.ArgumentParser()
parser.add_argument("--damage", choices=["group", "cell", "ties", "input", "chain"], required=True)
parser.add_argument("--out", required=True)
parser.add_argument("placed")
args = parser.parse_args()

design = Def(args.placed)
groups = collections.defaultdict(list)
for name in design.components:
    match = re.match(r"spare_(\d\d)_", name)
    if match:
        groups[match.group(1)].append(name)
if len(groups) < 2:
    sys.exit(f"{args.placed}: {len(groups)} spare groups, too few to damage")
first = min(groups)

# The group removed is the one whose cells then lie farthest from the next group, so that some of them end up
# beyond the limit whatever the spacing of the groups.
if args.damage == "group":
    centres = {}
    for number, names in groups.items():
        origins = [design.origin(name) for name in names]
        centres[number] = (sum(x for x, y in origins) / len(origins), sum(y for x, y in origins) / len(origins))
    exposed = collections.defaultdict(float)
    for name in design.components:
        master = design.master(name)
        if name.startswith("spare_") or not master.startswith("sg13g2_") or re.match(r"sg13g2_(fill|decap|antenna)", master):
            continue
        x, y = design.origin(name)
        (_, owner), (second, _) = sorted((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5, number)
                                         for number, (cx, cy) in centres.items())[:2]
        exposed[owner] = max(exposed[owner], second)
    victim = max(exposed, key=exposed.get)
    for name in groups[victim]:
        design.remove_component(name)
    print(f"{args.out}: spare group {victim} removed, its cells now up to {exposed[victim]:.1f} um from the next group")

elif args.damage == "cell":
    name = f"spare_{first}_xor2_0"
    design.remove_component(name)
    print(f"{args.out}: {name} removed")

# the second tie cell's loads are moved onto the first
elif args.damage == "ties":
    tie, other = f"spare_{first}_tielo_0", f"spare_{first}_tielo_1"
    net = design.pins_of[tie]["L_LO"]
    for instance, pin in design.loads(design.pins_of[other]["L_LO"]):
        design.connect(net, instance, pin)
    print(f"{args.out}: {tie} drives {len(design.loads(net))} pins")

elif args.damage == "input":
    name = f"spare_{first}_nand2_0"
    design.disconnect(name, "A")
    print(f"{args.out}: {name}/A left open")

# A spare flop is spliced into a chain in front of a flop whose scan input comes straight from another flop.
else:
    spare = f"spare_{first}_flop_0"
    follower = next((name for name, pins in design.pins_of.items()
                     if design.master(name) == "sg13g2_sdfrbpq_1" and not name.startswith("spare_") and "SCD" in pins
                     and any(design.master(instance) == "sg13g2_sdfrbpq_1" and pin == "Q" for instance, pin in design.nets[pins["SCD"]][0])), None)
    if follower is None:
        sys.exit(f"{args.placed}: no stitched chain to splice into")
    design.connect(design.pins_of[follower]["SCD"], spare, "SCD")
    design.connect(f"{spare}_chain", spare, "Q")
    design.connect(f"{spare}_chain", follower, "SCD")
    print(f"{args.out}: {spare} stitched in front of {follower}")

design.save(args.out)
