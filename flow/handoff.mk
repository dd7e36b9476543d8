HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_DB := $(LAYOUT_DIR)/8_eco.odb
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
VIEWS := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN)_pg.v $(VIEWS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc))

.PHONY: handoff update-views

# The views depend on the final database alone, so that building them never starts the flow again.
handoff: $(HANDOFF_VIEWS)

update-views: $(addprefix $(HANDOFF_DIR)/,$(VIEWS))
	@mkdir -p views
	cp $^ views/

# the merged layout, copied whenever it differs
$(HANDOFF_DIR)/$(DESIGN).gds: FORCE
	@mkdir -p $(@D)
	@test $(FINAL_DIR)/$(DESIGN).gds -nt $(FINAL_DIR)/$(DESIGN).def \
		|| { echo "$(FINAL_DIR)/$(DESIGN).gds is missing or older than the final DEF: run make final"; exit 1; }
	@cmp -s $(FINAL_DIR)/$(DESIGN).gds $@ || cp $(FINAL_DIR)/$(DESIGN).gds $@

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v $(HANDOFF_WORK)/abstract.lef &: $(HANDOFF_DB) flow/handoff_block.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call layout_run,flow/handoff_block.tcl,handoff_block,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
		HANDOFF_WORK=$(abspath $(HANDOFF_WORK)))

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_WORK)/abstract.lef $(LAYOUT_DIR)/power_sources.toml flow/abstract_lef.py
	python3 flow/abstract_lef.py --abstract $< --sources $(LAYOUT_DIR)/power_sources.toml --out $@

# The timing models are written from func without the driving cell on the inputs, which would otherwise be
# counted into every arc and name the library of one corner.
$(HANDOFF_WORK)/model_sdc/func.sdc: constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	cp constraints/func.sdc $@
	sed '/^set_driving_cell /d' constraints/common.sdc > $(@D)/common.sdc
	! grep -q set_driving_cell $(@D)/*.sdc

# Each corner has a session of its own, because with both loaded the fast model takes the slow corner's delays.
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DB) $(HANDOFF_WORK)/model_sdc/func.sdc \
		flow/handoff_timing.tcl flow/setup.tcl
	$(call layout_run,flow/handoff_timing.tcl,handoff_$*,FROM=8_eco CORNERS=$* \
		SDC_FILE=$(abspath $(HANDOFF_WORK))/model_sdc/func.sdc HANDOFF_DIR=$(abspath $(HANDOFF_DIR)))

# each mode's constraints resolved on the routed database at the slow corner
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_slow.spef constraints/%.sdc constraints/common.sdc \
		flow/handoff_sdc.tcl flow/setup.tcl
	$(call layout_run,flow/handoff_sdc.tcl,handoff_sdc_$*,FROM=8_eco CORNERS=slow MODE=$* \
		SDC_FILE=$(abspath constraints/$*.sdc) SPEF=$(abspath $<) SDC_OUT=$(abspath $@))
