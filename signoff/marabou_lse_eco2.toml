include = ["signoff/marabou_lse_eco2.limits.toml", "signoff/marabou_lse.common.toml"]
name = "marabou_lse_eco2"
# release 2.1: the patched copy of the RTL and testbench, which make builds from eco/
design = "eco/design.json"

[files]
synth = "build/eco2/synth/marabou_lse.v"
def = "build/eco2/final/marabou_lse.def"
gds = "build/eco2/final/marabou_lse.gds"

[decks]
extra_rules = false

# A metal-only change: every cell of revision 2.0, spares and fill among them, keeps its master and place, and only
# the metal and via layers differ.
[frozen]
start = "build/final/marabou_lse.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]

[[rebuilt]]
committed = "views/marabou_lse_eco2.lef"
built = "build/eco2/handoff/marabou_lse.lef"

[[rebuilt]]
committed = "views/marabou_lse_eco2_slow.lib"
built = "build/eco2/handoff/marabou_lse_slow.lib"

[[rebuilt]]
committed = "views/marabou_lse_eco2_fast.lib"
built = "build/eco2/handoff/marabou_lse_fast.lib"

# targets of the ECO on the frozen figures, derived in runs/eco2_stack_exc.rst
# spare cells only: nothing is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 27 nets whose pins change, and the neighbours that the detailed router moves for them, at release 1.1's
# ratio of 54 nets rerouted for 35 changed.
[[goal]]
figure = "nets_rerouted"
max = 42
