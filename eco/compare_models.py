import argparse
import re
import sys

TABLE = re.compile(r"^\s*(\w+)\((\w+)\)\s*\{")


def read_arcs(path):
    """Every timing table of a block's Liberty view, keyed by pin, arc and table, as a list of numbers."""
    arcs = {}
    pin = related = kind = None
    group = 0
    table = None
    values = ""
    for line in open(path):
        match = re.match(r'^\s*(?:pin|bus)\("([^"]+)"\)', line)
        if match:
            pin, group = match.group(1), 0
            continue
        if re.match(r"^\s*timing\(\)\s*\{", line):
            related, kind = "", ""
            group += 1
            continue
        match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
        match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        match = TABLE.match(line)
        if match and pin is not None and kind is not None:
            table, values = match.group(1), ""
            continue
        if table is not None:
            values += line
            if ");" in line:
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.split("values", 1)[-1])]
                arcs[(pin, group, related, kind, table)] = numbers
                table = None
    if not arcs:
        sys.exit(f"{path}: no timing table read")
    return arcs


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--threshold_ps", type=float, default=1.0)
args = parser.parse_args()

before = read_arcs(args.before)
after = read_arcs(args.after)
if before.keys() != after.keys():
    missing = sorted(set(before) ^ set(after))
    sys.exit(f"{args.corner}: the views differ in their arcs, first {missing[0]}")

moved = []
for key, old in before.items():
    new = after[key]
    if len(old) != len(new):
        sys.exit(f"{args.corner}: table {key} changed its size")
    change = max(abs(a - b) for a, b in zip(old, new)) * 1000
    if change > args.threshold_ps:
        moved.append((change, key))

moved.sort(reverse=True)
print(f"{args.corner}: {len(before)} tables, {len(moved)} moved by more than {args.threshold_ps:g} ps")
for change, (pin, group, related, kind, table) in moved[:10]:
    print(f"  {change:8.1f} ps  {pin} from {related or '-'} {kind or 'combinational'} {table}")
