import argparse
import re
import statistics
import sys

TABLE = re.compile(r"^\s*(\w+)\((\w+)\)\s*\{")
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def numbers_of(text):
    return [float(number) for number in NUMBER.findall(text)]


# Tables are keyed by (pin, arc, related pin, timing type, table) and held by index point, from their own index or
# their template's, because the two models choose their own index values.
def read_tables(path):
    templates = {}
    template = None
    tables = {}
    pin = related = kind = None
    group = 0
    table = None
    text = ""
    for line in open(path):
        match = re.match(r"^\s*lu_table_template\((\w+)\)", line)
        if match:
            template = templates.setdefault(match.group(1), {})
            continue
        if template is not None:
            match = re.match(r'^\s*(index_[12])\s*\("([^"]*)"\)', line)
            if match:
                template[match.group(1)] = numbers_of(match.group(2))
            if "}" in line:
                template = None
            continue
        match = re.match(r'^\s*(?:pin|bus)\("([^"]+)"\)', line)
        if match:
            pin, group = match.group(1), 0
            continue
        if re.match(r"^\s*timing\(\)\s*\{", line):
            related, kind = "", "combinational"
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
            table, table_template, text = match.group(1), match.group(2), ""
            continue
        if table is not None:
            text += line
            if ");" in text.split("values", 1)[-1]:
                own = dict(re.findall(r'(index_[12])\s*\("([^"]*)"\)', text))
                axes = []
                for axis in ("index_1", "index_2"):
                    if axis in own:
                        axes.append(numbers_of(own[axis]))
                    elif axis in templates.get(table_template, {}):
                        axes.append(templates[table_template][axis])
                values = numbers_of(text.split("values", 1)[-1])
                points = [()]
                for axis in axes:
                    points = [point + (value,) for point in points for value in axis]
                if table_template == "scalar":
                    points = [()]
                if len(points) != len(values):
                    sys.exit(f"{path}: table {table} of {pin} has {len(values)} values for {len(points)} index points")
                tables[(pin, group, related, kind, table)] = dict(zip(points, values))
                table = None
    if not tables:
        sys.exit(f"{path}: no timing table read")
    return tables


def arc_class(kind, table):
    if kind.startswith("setup"):
        return "input setup"
    if kind.startswith("hold"):
        return "input hold"
    if kind.startswith("recovery"):
        return "recovery"
    if kind.startswith("removal"):
        return "removal"
    if kind in ("rising_edge", "falling_edge"):
        return "output transition" if "transition" in table else "clock to output"
    return f"other ({kind} {table})"


parser = argparse.ArgumentParser()
parser.add_argument("--first", required=True, help="the model compared against")
parser.add_argument("--second", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--limit_ps", type=float, default=20.0)
parser.add_argument("--report_only", action="store_true")
args = parser.parse_args()

first = read_tables(args.first)
second = read_tables(args.second)
if first.keys() != second.keys():
    differing = sorted(set(first) ^ set(second))
    sys.exit(f"FAIL {args.corner}: the models differ in their tables, {len(differing)} of them, first {differing[0]}")

classes = {}
points = skipped = 0
for key, old in first.items():
    new = second[key]
    common = sorted(set(old) & set(new))
    if not common:
        sys.exit(f"FAIL {args.corner}: table {key} has no index point in both models")
    points += len(common)
    skipped += len(set(old) ^ set(new))
    difference = max((new[point] - old[point] for point in common), key=abs)
    pin, _, related, kind, table = key
    classes.setdefault(arc_class(kind, table), []).append((difference * 1000, pin, related, table))

failed = []
print(f"{args.corner}: second model minus first, ps ({args.second} against {args.first})")
print(f"  {len(first)} tables compared at {points} index points that both models hold; {skipped} points only one holds")
print(f"  {'class':20} {'tables':>6} {'least':>8} {'median':>8} {'largest':>8}  largest size at")
for name in sorted(classes):
    entries = classes[name]
    values = [entry[0] for entry in entries]
    worst = max(entries, key=lambda entry: abs(entry[0]))
    print(f"  {name:20} {len(entries):6} {min(values):8.1f} {statistics.median(values):8.1f} {max(values):8.1f}"
          f"  {worst[1]} from {worst[2] or '-'} {worst[3]} ({worst[0]:+.1f})")
    if abs(worst[0]) > args.limit_ps:
        failed.append(f"{name}: {worst[1]} {worst[3]} differs by {worst[0]:+.1f} ps, more than {args.limit_ps:g}")
for failure in failed:
    print(f"{'NOTE' if args.report_only else 'FAIL'} {args.corner}: {failure}")
print(f"{args.corner}: {len(failed)} classes beyond {args.limit_ps:g} ps")
sys.exit(1 if failed and not args.report_only else 0)
