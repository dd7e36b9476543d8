import re
import sys

LIMIT = 0.02
SCALE = 1.25
LEAST_ANNOTATED = 0.95
RAILS = ("VDD", "VSS")

log = sys.argv[1]
text = open(log).read()

failures = []
source = re.search(r"^corner (\S+), (\S+), parasitics (\S+)$", text, re.M)
activity = re.search(r"^activity (\S+)$", text, re.M)
counts = dict((name, int(count)) for name, count in re.findall(r"^(vcd|saif|user|unannotated)\s+(\d+)$", text, re.M))
total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
taps = dict((rail, int(count)) for rail, count in re.findall(r"^taps (\w+) (\d+)$", text, re.M))
if not (source and activity and total and "unannotated" in counts):
    sys.exit(f"{log}: corner, activity, annotation or power report not found")
for line in re.findall(r"^FAIL .*", text, re.M):
    failures.append(line[5:])

# IR reports, grouped by the power scale that precedes them
drops = {}
scale = None
report = {}
for line in text.splitlines():
    found = re.match(r"^power scale (\S+)$", line)
    if found:
        scale = float(found.group(1))
        continue
    found = re.match(r"^(Net|Total power|Supply voltage|Worstcase IR drop)\s*: (\S+)", line)
    if found and scale is not None:
        report[found.group(1)] = found.group(2)
    if line.startswith("######################################") and "Net" in report:
        try:
            drops[(scale, report["Net"])] = (float(report["Total power"].split()[0]), float(report["Supply voltage"]),
                                             float(report["Worstcase IR drop"]))
        except (KeyError, ValueError):
            sys.exit(f"{log}: IR report of {report.get('Net')} not read: {report}")
        report = {}

missing = [f"{rail} at {scale:.2f}" for scale in (1.0, SCALE) for rail in RAILS if (scale, rail) not in drops]
if missing:
    failures.append(f"no IR report for {', '.join(missing)}")
    drops = {}

annotated = sum(count for name, count in counts.items() if name != "unannotated")
annotated /= annotated + counts["unannotated"]
print(f"{source.group(2)}, corner {source.group(1)}, parasitics {source.group(3)}")
print(f"activity {activity.group(1)} on {100 * annotated:.1f}% of pins, {1e3 * float(total.group(1)):.2f} mW at this corner")
if annotated < LEAST_ANNOTATED:
    failures.append(f"activity on {100 * annotated:.1f}% of pins, less than {100 * LEAST_ANNOTATED:.0f}%")

if drops:
    supply = drops[(1.0, "VDD")][1]
    print(f"sources {', '.join(f'{taps.get(rail, 0)} TopMetal2 taps on {rail}' for rail in RAILS)}, supply {supply:.2f} V")
    print(f"{'rail':5} {'power mW':>9} {'drop mV':>8} {'drop':>6} {f'x{SCALE} mW':>9} {'drop mV':>8} {'drop':>6} {'limit':>6}")
    for rail in RAILS:
        power, _, drop = drops[(1.0, rail)]
        scaled_power, _, scaled_drop = drops[(SCALE, rail)]
        share = scaled_drop / supply
        print(f"{rail:5} {1e3 * power:9.2f} {1e3 * drop:8.2f} {100 * drop / supply:5.2f}% {1e3 * scaled_power:9.2f} "
              f"{1e3 * scaled_drop:8.2f} {100 * share:5.2f}% {100 * LIMIT:5.1f}%")
        # every instance is given 1.25 times its power in the second analysis, so both figures must follow
        if abs(scaled_power / power - SCALE) > 0.01:
            failures.append(f"{rail}: the scaled analysis took {scaled_power / power:.3f} times the power, not {SCALE}")
        if share > LIMIT:
            failures.append(f"{rail}: {1e3 * scaled_drop:.2f} mV, {100 * share:.2f}% of {supply:.2f} V at {SCALE} times "
                            f"full-load power, more than {100 * LIMIT:.0f}%")

for failure in failures:
    print("FAIL " + failure)
print(f"ir full load: {len(failures)} failed")
sys.exit(1 if failures else 0)
