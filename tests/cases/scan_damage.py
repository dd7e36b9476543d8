import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--damage", choices=["swap", "cut"], required=True)
args = parser.parse_args()

chains = {}
for line in open(args.chains):
    words = line.split()
    if words[:1] == ["chain"]:
        chains[int(words[1])] = [word.replace("\\", "") for word in words[2:] if not word.startswith("scan_lockup")]

text = open(args.netlist).read()


def scan_input(flop):
    pattern = re.compile(r"(sg13g2_sdfrbpq_1\s+\\?" + re.escape(flop) + r"\s*\([^;]*?\.SCD\()([^)]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{flop}: scan input not found")
    return match


def connect(flop, net):
    global text
    match = scan_input(flop)
    text = text[:match.start(2)] + net + text[match.end(2):]


# two flops in the middle of chain 2 take each other's scan input, or one flop of chain 5 loses its own
if args.damage == "swap":
    first, second = chains[2][500], chains[2][700]
    first_net, second_net = scan_input(first).group(2), scan_input(second).group(2)
    connect(first, second_net)
    connect(second, first_net)
    print(f"{args.out}: scan inputs of {first} and {second} swapped")
else:
    flop = chains[5][300]
    connect(flop, "1'b0")
    print(f"{args.out}: scan input of {flop} cut and tied low")
open(args.out, "w").write(text)
