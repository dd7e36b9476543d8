include = ["signoff/marabou_lse.limits.toml", "signoff/marabou_lse.common.toml"]
design = "design.json"

[files]
synth = "build/synth/marabou_lse.v"
def = "build/final/marabou_lse.def"
gds = "build/final/marabou_lse.gds"

# The die holds about 31,000 cells, and the extra rules run on one core for over an hour at this core size.
[decks]
extra_rules = false

# The hand-off LEF and timing models are committed for review, and must equal those that make handoff builds from the
# final database.
[[rebuilt]]
committed = "views/marabou_lse.lef"
built = "build/handoff/marabou_lse.lef"

[[rebuilt]]
committed = "views/marabou_lse_slow.lib"
built = "build/handoff/marabou_lse_slow.lib"

[[rebuilt]]
committed = "views/marabou_lse_fast.lib"
built = "build/handoff/marabou_lse_fast.lib"

# Standard-cell power, sign-off's power less that of the 14 SRAMs, held to the figure of the layout that was signed
# off last, so that a later change that raises it fails and a cut in SRAM power cannot hide a rise in the cells
# (specification, Power). Revision 3.3's layout gives 19.349 mW on sign-off's own activity.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.349
