include = ["signoff/marabou_lse_eco1.limits.toml", "signoff/marabou_lse.common.toml"]
name = "marabou_lse_eco1"
# release 1.1: the patched copy of the RTL and testbench, which make builds from eco/
design = "eco/design.json"

[files]
synth = "build/eco1/synth/marabou_lse.v"
def = "build/eco1/final/marabou_lse.def"
gds = "build/eco1/final/marabou_lse.gds"

[decks]
extra_rules = false

# The ECO starts from release 1.0's routed layout. Its netlist is not kept, because the ECO adds the EXC_TC flops
# and their logic, and its clock tree is not kept, because the new flops are sinks of a leaf of the register
# group's gated clock. The fill cells that give way to new cells (build/eco1/layout/removed_fill.txt) need no
# exception, since placement does not count fill.
[frozen]
start = "build/final/marabou_lse.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[rebuilt]]
committed = "views/marabou_lse_eco1.lef"
built = "build/eco1/handoff/marabou_lse.lef"

[[rebuilt]]
committed = "views/marabou_lse_eco1_slow.lib"
built = "build/eco1/handoff/marabou_lse_slow.lib"

[[rebuilt]]
committed = "views/marabou_lse_eco1_fast.lib"
built = "build/eco1/handoff/marabou_lse_fast.lib"

# targets of the ECO on the frozen figures, derived in runs/eco1_exc_tc.rst
# twelve cells of the change and a repair buffer on each of the three select nets
[[goal]]
figure = "cells_added"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 35 nets whose pins change, and the neighbours that the detailed router moves to make room for them
[[goal]]
figure = "nets_rerouted"
max = 60
