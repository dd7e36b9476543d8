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
stage2 = next((name for name in design.components if re.match(r"u_reset_core_delay\.stage2\$", name)), None)
if stage2 is None:
    sys.exit(f"{args.placed}: no u_reset_core_delay.stage2 flop")
def is_buffer(instance):
    return re.match(r"sg13g2_(buf|inv)_", design.master(instance)) is not None


# the test-mode mux, behind any buffers or inverters that repair put after the synchronizer
root, root_pin = None, None
queue = [design.pins_of[stage2]["Q"]]
while queue and root is None:
    net = queue.pop(0)
    for instance, pin in design.loads(net):
        if instance == "PIN" or design.master(instance).startswith("sg13g2_sdf"):
            continue
        if is_buffer(instance):
            queue.extend(net for pin, net in design.pins_of[instance].items() if pin in ("X", "Y"))
        elif design.master(instance).startswith("sg13g2_mux2"):
            root, root_pin = instance, pin
            break
if root is None:
    sys.exit(f"{args.placed}: no test-mode mux behind {stage2}")


# loads and buffer nets of the tree, with the depth of each in cells
loads, branches = [], []
queue = [(design.pins_of[root]["X"], 1)]
while queue:
    net, depth = queue.pop()
    for instance, pin in design.loads(net):
        if is_buffer(instance) and pin == "A":
            output = design.pins_of[instance].get("X", design.pins_of[instance].get("Y"))
            queue.append((output, depth + 1))
            branches.append((depth + 1, output))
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
    print(f"{args.out}: {root}/{root_pin} cut from the synchronizer {stage2}")

design.save(args.out)
