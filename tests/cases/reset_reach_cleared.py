import argparse
import re
import sys

sys.path.insert(0, "checks")
from netlist import read_cells

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("damaged")
parser.add_argument("--flop", default=r"u_reset_core_delay\.stage2\$",
                    help="pattern of the synchronizer flop to clear from a reset port")
parser.add_argument("--port", default="rst_n", help="the reset port that clears it")
args = parser.parse_args()

flops = [(master, name) for master, name, pins in read_cells(args.netlist)
         if re.match(args.flop, name) and "RESET_B" in pins]
if len(flops) != 1:
    sys.exit(f"{args.netlist}: {len(flops)} flops with a reset pin match {args.flop}, one is needed")
master, flop = flops[0]

# clear moved to the port
text = open(args.netlist).read()
instance = re.compile(r"(" + re.escape(master) + r"\s+\\?" + re.escape(flop) + r"\s*\([^;]*?)\.RESET_B\(([^)]*)\)")
match = instance.search(text)
if match is None:
    sys.exit(f"{flop}: reset pin not found")
text = text[:match.start()] + match.group(1) + f".RESET_B({args.port})" + text[match.end():]
open(args.damaged, "w").write(text)
print(f"{args.damaged}: reset of {flop} moved from {match.group(2).strip()} to {args.port}")
