import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

spares = re.findall(r"^\s*sg13g2_sdfrbpq_1\s+(spare_\S+)", open(args.netlist).read(), re.M)
if not spares:
    sys.exit(f"{args.netlist}: no spare flop")

# the first spare flop is added at the end of chain 0
lines = open(args.chains).read().splitlines()
chain = next(index for index, line in enumerate(lines) if line.split()[:2] == ["chain", "0"])
lines[chain] += f" {spares[0]}"
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"{args.out}: {spares[0]} listed at the end of chain 0")
