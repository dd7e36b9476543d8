import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--leave-out", choices=["flop", "gate"], required=True)
parser.add_argument("--out", required=True)
parser.add_argument("spares_used")
args = parser.parse_args()

# the first used spare of the kind asked for is dropped from a copy of the list
lines = open(args.spares_used).read().splitlines()
entries = [index for index, line in enumerate(lines) if line.split() and not line.startswith("#")]
chosen = next((index for index in entries
               if bool(re.match(r"spare_\d\d_flop_", lines[index])) == (args.leave_out == "flop")), None)
if chosen is None:
    sys.exit(f"{args.spares_used}: no used spare {args.leave_out} to leave out")
cell = lines.pop(chosen).split()[0]
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"{args.out}: {cell} left out of {len(entries)} used spares")
