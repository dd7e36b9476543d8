# Another layout's views are built by setting these folders and its database.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LAYOUT_DIR ?= $(LAYOUT_DIR)
HANDOFF_FINAL_DIR ?= $(FINAL_DIR)
HANDOFF_DB ?= $(HANDOFF_LAYOUT_DIR)/8_eco.odb
HANDOFF_LOG ?=
handoff_database = LAYOUT_DIR=$(abspath $(dir $(HANDOFF_DB))) FROM=$(basename $(notdir $(HANDOFF_DB)))
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
VIEWS := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN)_pg.v $(VIEWS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc) \
	$(DESIGN)_scan_chains.txt)

.PHONY: handoff update-views check-views check-views-bad

# The views depend on the final database alone, so that building them never starts the flow again.
handoff: $(HANDOFF_VIEWS)

update-views: $(addprefix $(HANDOFF_DIR)/,$(VIEWS))
	@mkdir -p views
	cp $^ views/

# stitching order of the scan chains, for the tester's patterns
$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt: $(HANDOFF_LAYOUT_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# the merged layout, copied whenever it differs
$(HANDOFF_DIR)/$(DESIGN).gds: FORCE
	@mkdir -p $(@D)
	@test $(HANDOFF_FINAL_DIR)/$(DESIGN).gds -nt $(HANDOFF_FINAL_DIR)/$(DESIGN).def \
		|| { echo "$(HANDOFF_FINAL_DIR)/$(DESIGN).gds is missing or older than the final DEF: build the layout first"; exit 1; }
	@cmp -s $(HANDOFF_FINAL_DIR)/$(DESIGN).gds $@ || cp $(HANDOFF_FINAL_DIR)/$(DESIGN).gds $@

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v $(HANDOFF_WORK)/abstract.lef &: $(HANDOFF_DB) flow/handoff_block.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call layout_run,flow/handoff_block.tcl,$(HANDOFF_LOG)handoff_block,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
		HANDOFF_WORK=$(abspath $(HANDOFF_WORK)))

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_LAYOUT_DIR)/power_sources.toml flow/abstract_lef.py
	python3 flow/abstract_lef.py --abstract $< --sources $(HANDOFF_LAYOUT_DIR)/power_sources.toml --out $@

# The timing models are written from func without the driving cell on the inputs, which would otherwise be
# counted into every arc and name the library of one corner.
$(HANDOFF_WORK)/model_sdc/func.sdc: constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	cp constraints/func.sdc $@
	sed '/^set_driving_cell /d' constraints/common.sdc > $(@D)/common.sdc
	! grep -q set_driving_cell $(@D)/*.sdc

# parasitics of both corners from the final DEF
# The DEF is written with the final database and is not a prerequisite, so that building the views never starts
# the flow again.
$(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef &: $(HANDOFF_DB) flow/extraction.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call def_of_database,$(HANDOFF_FINAL_DIR)/$(DESIGN).def,$(HANDOFF_DB))
	$(call extraction_run,$(HANDOFF_FINAL_DIR)/$(DESIGN).def,slow fast,$(HANDOFF_DIR)/$(DESIGN)_,$(HANDOFF_WORK)/extraction.log)

# Each corner has a session of its own, because with both loaded the fast model takes the slow corner's delays.
# PARASITICS_SPEF names the SPEF that the model is timed with: the hand-off SPEF of its corner by default.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_WORK)/model_sdc/func.sdc \
		flow/handoff_timing.tcl flow/setup.tcl
	$(call layout_run,flow/handoff_timing.tcl,$(HANDOFF_LOG)handoff_$*,$(handoff_database) CORNERS=$* \
		SDC_FILE=$(abspath $(HANDOFF_WORK))/model_sdc/func.sdc HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
		PARASITICS_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN)_$*.spef)

# each mode's constraints resolved on the routed database at the slow corner
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_slow.spef constraints/%.sdc constraints/common.sdc \
		flow/handoff_sdc.tcl flow/setup.tcl
	$(call layout_run,flow/handoff_sdc.tcl,$(HANDOFF_LOG)handoff_sdc_$*,$(handoff_database) CORNERS=slow MODE=$* \
		SDC_FILE=$(abspath constraints/$*.sdc) SPEF=$(abspath $<) SDC_OUT=$(abspath $@))

# hand-off models against models from a sign-off run's parasitics of the same layout
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics
SIGNOFF_SPEF_slow := slow_1p08V_125C.spef
SIGNOFF_SPEF_fast := fast_1p32V_m40C.spef
VIEWS_SIGNOFF_DIR := $(HANDOFF_WORK)/signoff_parasitics

.PHONY: compare-views-signoff
compare-views-signoff: $(HANDOFF_DB) $(HANDOFF_WORK)/model_sdc/func.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
	@mkdir -p $(VIEWS_SIGNOFF_DIR)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
		case $$corner in slow) spef=$(SIGNOFF_SPEF_slow);; fast) spef=$(SIGNOFF_SPEF_fast);; esac; \
		test -f $(SIGNOFF_PARASITICS)/$$spef || { echo "no sign-off parasitics $(SIGNOFF_PARASITICS)/$$spef"; exit 1; }; \
		$(call layout_run,flow/handoff_timing.tcl,$(HANDOFF_LOG)views_signoff_$$corner,$(handoff_database) CORNERS=$$corner \
			SDC_FILE=$(abspath $(HANDOFF_WORK))/model_sdc/func.sdc HANDOFF_DIR=$(abspath $(VIEWS_SIGNOFF_DIR)) \
			PARASITICS_SPEF=$(abspath $(SIGNOFF_PARASITICS))/$$spef); \
		python3 checks/views_compare.py --first $(VIEWS_SIGNOFF_DIR)/$(DESIGN)_$$corner.lib \
			--second $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib --corner $$corner || status=1; \
	done; exit $$status

# own check of the views
VIEWS_CHECK_DIR := $(HANDOFF_WORK)/check
VIEWS_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
VIEWS_LIB_DIR ?= $(HANDOFF_DIR)
# Model slacks may be 10 ps pessimistic but only 5 ps optimistic, because a model holds the clk net's via
# resistance only as a lumped pin load.
PORT_SLACK_TOLERANCE := 0.005
PORT_SLACK_PESSIMISM := 0.010

# the LEF: $(1) file, $(2) report name
lef_view_check = { LEF_REPORT=$(VIEWS_CHECK_DIR)/$(2).txt VIEW_LEF=$(1) TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef \
	openroad -exit -no_init -no_splash checks/views_lef.tcl > $(VIEWS_CHECK_DIR)/$(2).log 2>&1 \
	|| { tail -3 $(VIEWS_CHECK_DIR)/$(2).log; false; }; } \
	&& python3 checks/views.py lef --report $(VIEWS_CHECK_DIR)/$(2).txt --netlist $(HANDOFF_DIR)/$(DESIGN).v \
		--def $(HANDOFF_FINAL_DIR)/$(DESIGN).def --sources $(HANDOFF_LAYOUT_DIR)/power_sources.toml --macro-lef $(LEF_FILES)

# port slacks through a timing model against the block's own: $(1) corner, $(2) Liberty, $(3) output name
model_check = { CORNER=$(1) MODEL_LIB=$(2) WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v SDC_FILE=$(abspath $(FUNC_SDC)) \
	PORT_SLACKS=$(VIEWS_CHECK_DIR)/$(3).txt sta -no_splash -exit checks/views_model.tcl > $(VIEWS_CHECK_DIR)/$(3).log 2>&1 \
	|| { tail -3 $(VIEWS_CHECK_DIR)/$(3).log; false; }; } \
	&& python3 checks/views.py timing --corner $(1) --block $(VIEWS_CHECK_DIR)/block_$(1).txt \
		--model $(VIEWS_CHECK_DIR)/$(3).txt --tolerance $(PORT_SLACK_TOLERANCE) --pessimism $(PORT_SLACK_PESSIMISM)

$(VIEWS_CHECK_DIR)/wrapper.v: $(HANDOFF_DIR)/$(DESIGN).v checks/views.py
	@mkdir -p $(@D)
	python3 checks/views.py wrapper --netlist $< --out $@

# the block's own port slacks on the routed database, with the parasitics handed off
$(VIEWS_CHECK_DIR)/block_%.txt: $(HANDOFF_DB) $(HANDOFF_DIR)/$(DESIGN)_%.spef checks/views_block.tcl checks/views_ports.tcl
	@mkdir -p $(@D)
	$(call layout_run,checks/views_block.tcl,$(HANDOFF_LOG)views_block_$*,$(handoff_database) CORNERS=$* SDC_FILE=$(abspath $(FUNC_SDC)) \
		SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN)_$*.spef PORT_SLACKS=$(abspath $@))

check-views: $(VIEWS_LEF) $(HANDOFF_DIR)/$(DESIGN).v $(VIEWS_CHECK_DIR)/wrapper.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_LIB_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_CHECK_DIR)/block_$(corner).txt)
	@status=0; \
	$(call lef_view_check,$(abspath $(VIEWS_LEF)),lef) || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
		$(call model_check,$$corner,$(abspath $(VIEWS_LIB_DIR))/$(DESIGN)_$$corner.lib,model_$$corner) || status=1; \
	done; exit $$status

# a LEF without one stream pin, and a slow model whose setup arc at another asks 0.1 ns more
DAMAGED_LEF_PIN := s_axis_tdata[0]
DAMAGED_ARC_PIN := s_axis_tdata[5]

check-views-bad: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN).v \
		$(VIEWS_CHECK_DIR)/wrapper.v $(VIEWS_CHECK_DIR)/block_slow.txt tests/cases/views_damage.py
	python3 tests/cases/views_damage.py lef $(HANDOFF_DIR)/$(DESIGN).lef $(VIEWS_CHECK_DIR)/damaged.lef --pin '$(DAMAGED_LEF_PIN)'
	python3 tests/cases/views_damage.py lib $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(VIEWS_CHECK_DIR)/damaged_slow.lib --pin '$(DAMAGED_ARC_PIN)'
	@rejected=0; \
	$(call lef_view_check,$(abspath $(VIEWS_CHECK_DIR))/damaged.lef,lef_damaged) > $(VIEWS_CHECK_DIR)/lef_damaged.out; \
	if [ $$? -ne 0 ] && grep -F 'FAIL lef: port $(DAMAGED_LEF_PIN) of the netlist is missing' $(VIEWS_CHECK_DIR)/lef_damaged.out; then \
		rejected=$$((rejected + 1)); fi; \
	$(call model_check,slow,$(abspath $(VIEWS_CHECK_DIR))/damaged_slow.lib,model_damaged_slow) > $(VIEWS_CHECK_DIR)/model_damaged.out; \
	if [ $$? -ne 0 ] && grep -F 'FAIL slow: $(DAMAGED_ARC_PIN) setup through the model differs' $(VIEWS_CHECK_DIR)/model_damaged.out; then \
		rejected=$$((rejected + 1)); fi; \
	echo "the check rejected $$rejected of 2 damaged views"; test $$rejected -eq 2

OWN_CHECKS += check-views check-views-bad
