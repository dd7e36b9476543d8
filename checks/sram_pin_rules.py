import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^PIN RULES (\d+) macros \((\d+) incoming-label banks\), (\d+) edges judged, (\d+) in the core reset, "
                     r"(\d+) idle, (\d+) enables, (\d+) edges with a label bank enabled$", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--runs", nargs="+", required=True)
parser.add_argument("--forms", nargs="+", required=True, metavar="NAME=FOLDER")
args = parser.parse_args()

failures = []
print(f"  {'form':6} {'run':13} {'edges':>7} {'in reset':>9} {'idle':>6} {'enables':>9} {'label edges':>12}  verdict")
for form in args.forms:
    name, _, folder = form.partition("=")
    for run in args.runs:
        path = os.path.join(folder, f"{run}.log")
        if not os.path.exists(path):
            failures.append(f"{name} {run}: no log {path}")
            continue
        text = open(path, errors="replace").read()
        exits = re.findall(r"^EXIT (\d+)$", text, re.M)
        benches = re.findall(r"^BENCH (PASS|FAIL)\b.*$", text, re.M)
        summary = SUMMARY.search(text)
        rule_failures = re.findall(r"^PIN RULES FAIL (.*)$", text, re.M)
        reasons = []
        if len(exits) != 1 or exits[0] != "0":
            reasons.append(f"simulator exit {exits[-1] if exits else 'not recorded'}")
        if not benches or benches[-1] != "PASS" or "FAIL" in benches:
            reasons.append("no BENCH PASS" if not benches else "BENCH FAIL")
        if rule_failures:
            reasons.append(rule_failures[0])
        if not summary or not re.search(r"^PIN RULES PASS$", text, re.M):
            reasons.append("no PIN RULES PASS" if summary else "no summary of the judge")
        figures = summary.groups() if summary else ("-",) * 7
        verdict = "pass" if not reasons else "FAIL"
        print(f"  {name:6} {run:13} {figures[2]:>7} {figures[3]:>9} {figures[4]:>6} {figures[5]:>9} {figures[6]:>12}  {verdict}")
        if reasons:
            failures.append(f"{name} {run}: {'; '.join(reasons)} ({path})")

for failure in failures:
    print("FAIL " + failure)
print(f"sram pin rules: {len(args.forms) * len(args.runs) - len(failures)} runs passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
