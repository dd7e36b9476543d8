include = ["signoff/marabou_lse.limits.toml", "signoff/marabou_lse.common.toml"]
name = "marabou_lse-extra_rules"
design = "design.json"
# The extra deck runs on one core and had not finished after the standard three hours on this die.
patience = 4

# -D build=FOLDER runs the decks on a copy of the layout while the flow rewrites build/final
[vars]
build = "build"

[files]
synth = "$build/synth/marabou_lse.v"
def = "$build/final/marabou_lse.def"
gds = "$build/final/marabou_lse.gds"

# The release run leaves out the extra rules above 10,000 cells, so they are run here with drc alone.
[decks]
extra_rules = true
