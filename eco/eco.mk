ECO := eco2
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
# the ECO's design description names the patched copy in this folder
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_DB := $(ECO_LAYOUT_DIR)/9_stack_exc.odb

.PHONY: eco-clean eco-source eco-synth eco-final eco-handoff eco-update-views eco-own-checks eco-function \
	eco-compare-views-signoff eco-check-views eco-drc-extra-windows

eco-source: $(ECO_SOURCE)/patched
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v
eco-final: $(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_FINAL_DIR)/$(DESIGN).gds

eco-clean:
	rm -rf $(ECO_BUILD) $(STAMPS)/eco_*.sha

# patched copy of the RTL and testbench
$(STAMPS)/eco_source.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) eco/rtl.patch eco/tb.patch)

$(ECO_SOURCE)/patched: $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SOURCE) < eco/tb.patch
	touch $@

# The patched RTL is synthesized on its own, as the reference for equivalence with the ECO netlist.
$(STAMPS)/eco_synth.sha: $(ECO_SOURCE)/patched FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/common.sdc $(FUNC_SDC),$(HEADER_CONTEXTS))

$(ECO_SYNTH_DIR)/$(DESIGN).v: SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/$(DESIGN).v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/eco_synth.sha
	@mkdir -p $(@D)
	$(synthesis_run)
	python3 checks/cell_counts.py $@ | tee $(ECO_SYNTH_DIR)/cell_counts.txt

# the ECO on revision 2.0's routed database
$(STAMPS)/eco_layout.sha: $(FINAL_DIR)/$(DESIGN).def FORCE
	$(call stamp,$(LAYOUT_DIR)/8_eco.def $(LAYOUT_DIR)/8_eco.odb $(LAYOUT_DIR)/scan_chains.txt eco/stack_exc.tcl \
		flow/setup.tcl constraints/common.sdc $(FUNC_SDC) $(FLOW_SDC))

$(ECO_DB) $(ECO_LAYOUT_DIR)/9_stack_exc.def $(ECO_LAYOUT_DIR)/9_stack_exc.v $(ECO_LAYOUT_DIR)/scan_chains.txt \
	$(ECO_LAYOUT_DIR)/spares_used.txt &: $(STAMPS)/eco_layout.sha
	@mkdir -p $(ECO_LAYOUT_DIR)
	$(call layout_run,eco/stack_exc.tcl,9_stack_exc,FROM=8_eco CORNERS="slow fast" SDC_FILE=$(abspath $(FLOW_SDC)) \
		ECO_DIR=$(abspath $(ECO_LAYOUT_DIR)) SCAN_ORDER=$(abspath $(LAYOUT_DIR))/scan_chains.txt)
	cp $(LAYOUT_DIR)/power_sources.toml $(ECO_LAYOUT_DIR)/power_sources.toml
	grep '^eco: ' $(LAYOUT_DIR)/9_stack_exc.log

$(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_FINAL_DIR)/$(DESIGN).v &: $(ECO_LAYOUT_DIR)/9_stack_exc.def $(ECO_LAYOUT_DIR)/9_stack_exc.v
	@mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_LAYOUT_DIR)/9_stack_exc.def $(ECO_FINAL_DIR)/$(DESIGN).def
	cp $(ECO_LAYOUT_DIR)/9_stack_exc.v $(ECO_FINAL_DIR)/$(DESIGN).v

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_FINAL_DIR)/$(DESIGN).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN) --out $@ \
		--tech $(PLATFORM)/sg13g2.lyt --lef $(LEF_FILES) \
		--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

# hand-off views and own checks of the ECO's layout
eco_views = HANDOFF_DIR=$(ECO_BUILD)/handoff HANDOFF_LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_FINAL_DIR=$(ECO_FINAL_DIR) \
	HANDOFF_DB=$(ECO_DB) HANDOFF_LOG=$(ECO)_

eco-handoff: eco-final $(ECO_DB)
	$(MAKE) --no-print-directory handoff $(eco_views)

eco-compare-views-signoff: eco-final $(ECO_DB)
	$(MAKE) --no-print-directory compare-views-signoff SIGNOFF_PARASITICS=$(BUILD)/signoff/$(DESIGN)_$(ECO)/parasitics $(eco_views)

eco-check-views: eco-final $(ECO_DB)
	$(MAKE) --no-print-directory check-views check-views-bad $(eco_views)

eco-update-views: eco-handoff
	cp $(ECO_BUILD)/handoff/$(DESIGN).lef views/$(DESIGN)_$(ECO).lef
	cp $(ECO_BUILD)/handoff/$(DESIGN)_slow.lib views/$(DESIGN)_$(ECO)_slow.lib
	cp $(ECO_BUILD)/handoff/$(DESIGN)_fast.lib views/$(DESIGN)_$(ECO)_fast.lib

eco-own-checks: eco-final $(ECO_DB) eco-source eco-synth
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(ECO_BUILD)/checks ROUTED_DB=$(ECO_DB) ROUTED_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def \
		SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN).v FINAL_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
		SCAN_ORDER=$(ECO_LAYOUT_DIR)/scan_chains.txt SPARES_USED=$(ECO_LAYOUT_DIR)/spares_used.txt \
		PLACED_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def UTILIZATION_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def \
		IR_SOURCES=$(ECO_LAYOUT_DIR)/power_sources.toml DESIGN_JSON=eco/design.json $(eco_views)

eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function-$(ECO)
