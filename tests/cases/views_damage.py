import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view", choices=["lef", "lib"])
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
args = parser.parse_args()

lines = open(args.source).read().splitlines()

# a LEF without the pin
if args.view == "lef":
    start = lines.index(f"  PIN {args.pin}")
    end = lines.index(f"  END {args.pin}", start)
    del lines[start : end + 1]

# a Liberty whose setup arc at the pin asks 0.1 ns more
else:
    start = next(i for i, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{')
    arc = next(i for i in range(start, len(lines)) if "timing_type : setup_rising" in lines[i])
    depth, changed = 0, 0
    for index in range(arc, len(lines)):
        if lines[index].lstrip().startswith("values("):
            lines[index] = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda match: f"{float(match.group()) + 0.1:.5f}", lines[index])
            changed += 1
        elif lines[index].lstrip().startswith('"'):
            lines[index] = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda match: f"{float(match.group()) + 0.1:.5f}", lines[index])
        depth += lines[index].count("{") - lines[index].count("}")
        if depth < 0:
            break
    if not changed:
        sys.exit(f"no setup table at {args.pin}")

open(args.out, "w").write("\n".join(lines) + "\n")
