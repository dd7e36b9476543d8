import re
import sys

# fill, decap and antenna cells carry no logic and are most of the instances
PHYSICAL = re.compile(r"^\s*sg13g2_(fill|decap|antenna)\w*\s+[^;]*;\n", re.M)

text = open(sys.argv[1]).read()
kept, dropped = PHYSICAL.subn("", text)
if "module marabou_lse" not in kept or dropped == 0:
    sys.exit(f"{sys.argv[1]}: not a placed netlist of marabou_lse")
open(sys.argv[2], "w").write(kept)
print(f"{sys.argv[2]}: {dropped} physical cells left out of {sys.argv[1]}")
