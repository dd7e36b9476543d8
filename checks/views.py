import argparse
import re
import sys
import tomllib

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ALL_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]


def netlist_ports(path):
    text = open(path).read()
    header = text[: text.index(";", text.index("module "))]
    body = text[len(header) : text.find("\n wire ")]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            bits = [name]
        ports.append((direction, name, msb, lsb, bits))
    if not ports:
        sys.exit(f"FAIL no ports read from {path}")
    return ports


def read_report(path):
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"FAIL {path} is incomplete")
    return [line.split() for line in lines[:-1]]


def wrapper(args):
    ports = netlist_ports(args.netlist)
    lines = [f"module marabou_lse_wrapper ({', '.join(name for _, name, _, _, _ in ports)});"]
    for direction, name, msb, lsb, _ in ports:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
    lines.append(f"  marabou_lse u_block ({', '.join(f'.{name}({name})' for _, name, _, _, _ in ports)});")
    lines.append("endmodule")
    open(args.out, "w").write("\n".join(lines) + "\n")


# share of the target rectangle that the rectangles cover
def covered_share(target, rectangles):
    x1, y1, x2, y2 = target
    clipped = [(max(left, x1), max(bottom, y1), min(right, x2), min(top, y2)) for left, bottom, right, top in rectangles]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        length, reach = 0.0, None
        for low, high in spans:
            if reach is None or low > reach:
                length += high - low
                reach = high
            elif high > reach:
                length += high - reach
                reach = high
        area += (right - left) * length
    return area / ((x2 - x1) * (y2 - y1))


def lef(args):
    failures = []
    report = read_report(args.report)
    size = next((tuple(map(float, words[1:3])) for words in report if words[0] == "size"), None)
    pins = {}
    for words in report:
        if words[0] == "pin":
            pins[words[1]] = {"direction": words[2], "use": words[3], "shapes": []}
        elif words[0] == "shape":
            pins[words[1]]["shapes"].append((words[2], tuple(map(float, words[3:7]))))
    obstructions = {}
    for words in report:
        if words[0] == "obstruction":
            obstructions.setdefault(words[1], []).append(tuple(map(float, words[2:6])))

    # die and macros from the final DEF
    units, die, macros = None, None, []
    sizes = {}
    for path in args.macro_lef:
        name, block = None, False
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, block = words[1], False
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[:1] == ["SIZE"] and block:
                sizes[name] = (float(words[1]), float(words[3]))
    in_components = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = list(map(float, re.findall(r"-?\d+", line)))
            die = tuple(value / units for value in numbers)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append((match.group(1).replace("\\", ""), (x, y, x + width, y + height)))
    if die is None or not macros:
        sys.exit(f"FAIL lef: no die area or no macros read from {args.def_file}")
    width, height = die[2] - die[0], die[3] - die[1]

    # size
    if size is None or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        failures.append(f"size {size} against the die's {width:.3f} x {height:.3f} um")
    else:
        print(f"ok   size {size[0]:.2f} x {size[1]:.2f} um, as the die")

    # signal pins
    before = len(failures)
    sides = {}
    expected = {}
    for direction, _, _, _, bits in netlist_ports(args.netlist):
        for bit in bits:
            expected[bit] = direction.upper()
    for bit, direction in expected.items():
        pin = pins.get(bit)
        if pin is None:
            failures.append(f"port {bit} of the netlist is missing from the LEF")
            continue
        if pin["direction"] != direction:
            failures.append(f"port {bit} is {pin['direction']} in the LEF and {direction} in the netlist")
        on_edge = []
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                failures.append(f"port {bit} has a shape on {layer}, outside the signal layers")
            for side, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)):
                if touches:
                    on_edge.append((side, layer))
        if not on_edge:
            failures.append(f"port {bit} has no shape on the die's edge")
        for side, layer in set(on_edge):
            sides[(side, layer)] = sides.get((side, layer), 0) + 1
    extra = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and name not in expected]
    if extra:
        failures.append(f"LEF pins that the netlist lacks: {' '.join(sorted(extra))}")
    if len(failures) == before:
        print(f"ok   {len(expected)} netlist ports, each a pin on the die's edge")
    for (side, layer), count in sorted(sides.items()):
        print(f"     {side:5} {layer:7} {count} pins")

    # supply taps
    with open(args.sources, "rb") as file:
        sources = tomllib.load(file)["power"]["sources"]
    for net, taps in sources.items():
        pin = pins.get(net)
        if pin is None:
            failures.append(f"supply pin {net} is missing from the LEF")
            continue
        shapes = pin["shapes"]
        hits = [any(layer == tap_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for layer, box in shapes)
                for tap_layer, x, y in taps]
        if len(shapes) != len(taps) or not all(hits):
            failures.append(f"supply pin {net} has {len(shapes)} shapes, not one on each of its {len(taps)} taps")
        else:
            print(f"ok   {net} on its {len(taps)} taps: " + ", ".join(f"({x:.2f}, {y:.2f})" for _, x, y in taps))

    # obstructions
    before = len(failures)
    for layer in ALL_LAYERS:
        share = covered_share(die, obstructions.get(layer, []))
        if share < 1.0 - 1e-9:
            failures.append(f"obstructions cover {100 * share:.1f}% of the die on {layer}")
    for name, box in macros:
        for layer in SIGNAL_LAYERS:
            if covered_share(box, obstructions.get(layer, [])) < 1.0 - 1e-9:
                failures.append(f"macro {name} is not covered by obstructions on {layer}")
    if len(failures) == before:
        print(f"ok   obstructions over the die on Metal1 to TopMetal2, and over all {len(macros)} macros")

    for failure in failures:
        print(f"FAIL lef: {failure}")
    return 1 if failures else 0


def read_slacks(path, kind):
    ports, clocks = {}, {}
    for words in read_report(path):
        if words[0] == "clock":
            clocks[words[1]] = {"early": float(words[2]), "late": float(words[3]), "mean": float(words[4]), "pin": words[5]}
        elif words[0] == kind:
            setup = (words[3], None if words[4] == "-" else float(words[4]))
            hold = (words[5], None if words[6] == "-" else float(words[6]))
            ports[words[1]] = {"direction": words[2], "setup": setup, "hold": hold}
    if not ports:
        sys.exit(f"FAIL no port slacks in {path}")
    return ports, clocks


def timing(args):
    corner = args.corner
    block, clocks = read_slacks(args.block, "port")
    credited, _ = read_slacks(args.block, "credited")
    model, _ = read_slacks(args.model, "port")
    failures = []
    for clock, reference in sorted(clocks.items()):
        print(f"     {corner}: {clock} mean insertion {reference['mean']:.3f} ns, reference register "
              f"{reference['early']:.3f} ns early and {reference['late']:.3f} ns late")
    for name in sorted(set(block) ^ set(model)):
        failures.append(f"port {name} is timed in {'the block' if name in block else 'the model'} only")

    # A model's arcs count from the clock pin and the block's budgets from the reference register, so each model
    # slack is moved by that register's early or late arrival before the two are compared.
    shifts = {("input", "setup"): "late", ("input", "hold"): "early", ("output", "setup"): "early", ("output", "hold"): "late"}
    signs = {("input", "setup"): 1, ("input", "hold"): -1, ("output", "setup"): -1, ("output", "hold"): 1}
    compared, within, unclocked, worst, credit = 0, 0, set(), (0.0, ""), (0.0, "")
    for name in sorted(set(block) & set(model)):
        direction = block[name]["direction"]
        for side in ("setup", "hold"):
            (block_clock, block_slack), (model_clock, model_slack) = block[name][side], model[name][side]
            if block_slack is None and model_slack is None:
                continue
            if (block_slack is None) != (model_slack is None):
                failures.append(f"{name} {side} is timed in {'the block' if model_slack is None else 'the model'} only")
                continue
            if block_clock == "-" and model_clock == "-":
                unclocked.add(name)
                continue
            if block_clock != model_clock or block_clock not in clocks:
                failures.append(f"{name} {side} is timed against {block_clock} in the block and {model_clock} in the model")
                continue
            key = (direction, side)
            expected = model_slack - signs[key] * clocks[block_clock][shifts[key]]
            difference = expected - block_slack
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name} {side}")
            # a model slack above the block's is optimistic, one below it pessimistic
            if -args.pessimism <= difference <= args.tolerance:
                within += 1
            else:
                failures.append(f"{name} {side} through the model differs by {1000 * difference:+.1f} ps from the block's own "
                                f"timing ({block_slack:.3f} ns)")
            credited_slack = credited[name][side][1]
            if credited_slack is not None and credited_slack - block_slack > credit[0]:
                credit = (credited_slack - block_slack, f"{name} {side}")

    if not compared:
        failures.append("no port path compared")
    print(f"{'ok  ' if not failures else '    '} {corner}: {within} of {compared} port paths within "
          f"{1000 * args.tolerance:.1f} ps optimistic and {1000 * args.pessimism:.1f} ps pessimistic, largest difference "
          f"{1000 * worst[0]:+.1f} ps ({worst[1]})")
    if unclocked:
        print(f"     {corner}: not compared, bounded without clock latency: {' '.join(sorted(unclocked))}")
    for side in ("setup", "hold"):
        slacks = [(values[side][1], name) for name, values in credited.items() if values[side][1] is not None and name not in unclocked]
        if not slacks:
            failures.append(f"no {side} slack at any port")
            continue
        slack, name = min(slacks)
        print(f"     {corner}: worst {side} slack at the ports {slack:.3f} ns ({name}), block's own timing")
    print(f"     {corner}: common-path credit that the model leaves out, up to {1000 * credit[0]:.1f} ps ({credit[1]})")
    for failure in failures:
        print(f"FAIL {corner}: {failure}")
    return 1 if failures else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("wrapper")
command.add_argument("--netlist", required=True)
command.add_argument("--out", required=True)
command = commands.add_parser("lef")
command.add_argument("--report", required=True)
command.add_argument("--netlist", required=True)
command.add_argument("--def", dest="def_file", required=True)
command.add_argument("--sources", required=True)
command.add_argument("--macro-lef", nargs="+", required=True)
command = commands.add_parser("timing")
command.add_argument("--corner", required=True)
command.add_argument("--block", required=True)
command.add_argument("--model", required=True)
command.add_argument("--tolerance", type=float, required=True, help="largest optimistic difference, ns")
command.add_argument("--pessimism", type=float, required=True, help="largest pessimistic difference, ns")
args = parser.parse_args()

if args.command == "wrapper":
    wrapper(args)
elif args.command == "lef":
    sys.exit(lef(args))
else:
    sys.exit(timing(args))
