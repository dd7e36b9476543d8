import argparse
import re
import sys

LIMITS = {"idle": 0.15, "load25": 0.40}
LEAST_ANNOTATED = 0.95
FULL_LOAD = "workload"

parser = argparse.ArgumentParser()
parser.add_argument("--report", nargs=2, action="append", metavar=("LOAD", "REPORT"), required=True)
args = parser.parse_args()


def read_report(path):
    text = open(path).read()
    groups = {}
    for name, internal, switching, leakage, total in re.findall(
            r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M):
        groups[name] = float(total)
    sources = dict((source, int(count)) for source, count in re.findall(r"^(vcd|saif|user|unannotated)\s+(\d+)$", text, re.M))
    activity = re.search(r"^activity (\S+)", text, re.M)
    if "Total" not in groups or "Macro" not in groups or "unannotated" not in sources or not activity:
        sys.exit(f"{path}: power or annotation report not found")
    annotated = sum(count for source, count in sources.items() if source != "unannotated")
    return groups, annotated / (annotated + sources["unannotated"]), activity.group(1)


results = {}
for load, path in args.report:
    results[load] = read_report(path)
if FULL_LOAD not in results:
    sys.exit(f"no {FULL_LOAD} report")

# macros are the fourteen SRAMs, counted apart and left out of the standard-cell figure
full = results[FULL_LOAD][0]["Total"] - results[FULL_LOAD][0]["Macro"]
failures = []
print(f"{'load':10} {'total mW':>9} {'cells mW':>9} {'macros mW':>10} {'share':>7} {'limit':>6} {'annotated':>10}  activity")
for load, (groups, annotated, activity) in results.items():
    cells = groups["Total"] - groups["Macro"]
    share = cells / full
    limit = LIMITS.get(load)
    print(f"{load:10} {1e3 * groups['Total']:9.3f} {1e3 * cells:9.3f} {1e3 * groups['Macro']:10.3f} {100 * share:6.1f}% "
          f"{f'{100 * limit:.0f}%' if limit else '':>6} {100 * annotated:9.1f}%  {activity}")
    if limit is not None and share > limit:
        failures.append(f"{load}: standard-cell power {100 * share:.1f}% of full load, more than {100 * limit:.0f}%")
    if annotated < LEAST_ANNOTATED:
        failures.append(f"{load}: activity on {100 * annotated:.1f}% of pins, less than {100 * LEAST_ANNOTATED:.0f}%")

for failure in failures:
    print("FAIL " + failure)
print(f"power shares: {len(failures)} failed")
sys.exit(1 if failures else 0)
