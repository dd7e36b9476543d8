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
