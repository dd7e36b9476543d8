import argparse
import re
import sys

from def_edit import Def

LIMIT = 12

parser = argparse.ArgumentParser()
parser.add_argument("--damage", choices=["depth", "fanout", "root"], required=True)
parser.add_argument("--out", required=True)
parser.add_argument("placed")
args = parser.parse_args()

design = Def(args.placed)
stage2 = next((name for name in design.components if re.match(r"u_reset_core\.stage2\$", name)), None)
if stage2 is None:
    sys.exit(f"{args.placed}: no u_reset_core.stage2 flop")
synchronized = design.pins_of[stage2]["Q"]
root, root_pin = next(((instance, pin) for instance, pin in design.loads(synchronized)
                       if instance != "PIN" and not design.master(instance).startswith("sg13g2_sdf")), (None, None))
if root is None:
    sys.exit(f"{args.placed}: nothing behind {stage2} but the scan path")


def is_buffer(instance):
    return design.master(instance).startswith("sg13g2_buf_")


# loads and buffer nets of the tree, with the depth of each in cells
loads, branches = [], []
queue = [(design.pins_of[root]["X"], 1)]
while queue:
    net, depth = queue.pop()
    for instance, pin in design.loads(net):
        if is_buffer(instance) and pin == "A":
            queue.append((design.pins_of[instance]["X"], depth + 1))
            branches.append((depth + 1, design.pins_of[instance]["X"]))
        else:
            loads.append((depth, net, instance, pin))

if args.damage == "depth":
    depth, net, instance, pin = max(loads)
    extra = max(1, LIMIT + 1 - depth)
    x, y = design.origin(instance)
    for step in range(extra):
        buffer = f"reset_damage_buffer_{step}"
        design.add_component(buffer, "sg13g2_buf_1", x, y)
        design.connect(net, buffer, "A")
        net = f"reset_damage_net_{step}"
        design.connect(net, buffer, "X")
    design.connect(net, instance, pin)
    print(f"{args.out}: {extra} buffers chained in front of {instance}/{pin}, now {depth + extra} cells deep")

# loads of the deepest buffer nets are gathered on one of them
elif args.damage == "fanout":
    leaves = sorted((branch for branch in branches if not any(is_buffer(instance) for instance, pin in design.loads(branch[1]))),
                    reverse=True)
    if len(leaves) < 2:
        sys.exit(f"{args.placed}: fewer than two leaf nets in the core reset tree")
    target = leaves[0][1]
    for depth, net in leaves[1:]:
        if len(design.loads(target)) > 8:
            break
        for instance, pin in design.loads(net):
            design.connect(target, instance, pin)
    print(f"{args.out}: {target} drives {len(design.loads(target))} pins")

else:
    design.disconnect(root, root_pin)
    print(f"{args.out}: {root}/{root_pin} cut from {stage2}")

design.save(args.out)
