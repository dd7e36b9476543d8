ECO := eco1
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
# the ECO's design description names the patched copy in this folder
ECO_BUILD := build/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_DB := $(ECO_LAYOUT_DIR)/9_exc_tc.odb

.PHONY: eco-clean eco-source eco-synth eco-final eco-handoff eco-update-views eco-check-views eco-own-checks eco-function \
	eco-compare-views-signoff \
	eco-compare-views eco-drc-extra-windows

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

# the ECO on release 1.0's routed database
$(STAMPS)/eco_layout.sha: $(FINAL_DIR)/$(DESIGN).def FORCE
	$(call stamp,$(LAYOUT_DIR)/8_eco.def $(LAYOUT_DIR)/8_eco.odb $(LAYOUT_DIR)/scan_chains.txt eco/exc_tc.tcl \
		flow/setup.tcl constraints/common.sdc $(FUNC_SDC) $(FLOW_SDC))

$(ECO_DB) $(ECO_LAYOUT_DIR)/9_exc_tc.def $(ECO_LAYOUT_DIR)/9_exc_tc.v $(ECO_LAYOUT_DIR)/scan_chains.txt &: $(STAMPS)/eco_layout.sha
	@mkdir -p $(ECO_LAYOUT_DIR)
	$(call layout_run,eco/exc_tc.tcl,9_exc_tc,FROM=8_eco CORNERS="slow fast" SDC_FILE=$(abspath $(FLOW_SDC)) \
		ECO_DIR=$(abspath $(ECO_LAYOUT_DIR)) SCAN_ORDER=$(abspath $(LAYOUT_DIR))/scan_chains.txt)
	cp $(LAYOUT_DIR)/power_sources.toml $(ECO_LAYOUT_DIR)/power_sources.toml
	grep '^eco: ' $(LAYOUT_DIR)/9_exc_tc.log

$(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_FINAL_DIR)/$(DESIGN).v &: $(ECO_LAYOUT_DIR)/9_exc_tc.def $(ECO_LAYOUT_DIR)/9_exc_tc.v
	@mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_LAYOUT_DIR)/9_exc_tc.def $(ECO_FINAL_DIR)/$(DESIGN).def
	cp $(ECO_LAYOUT_DIR)/9_exc_tc.v $(ECO_FINAL_DIR)/$(DESIGN).v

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
		SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN).v \
		FINAL_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v SCAN_ORDER=$(ECO_LAYOUT_DIR)/scan_chains.txt \
		UTILIZATION_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def IR_SOURCES=$(ECO_LAYOUT_DIR)/power_sources.toml \
		DESIGN_JSON=eco/design.json $(eco_views)

eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function-$(ECO)

# the arcs of the ECO's timing models that moved against release 1.0's
eco-compare-views: eco-handoff handoff
	@for corner in slow fast; do \
		python3 eco/compare_models.py --before $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
			--after $(ECO_BUILD)/handoff/$(DESIGN)_$$corner.lib --corner $$corner || exit 1; \
	done

# the ECO's cells (green) and their nets (yellow) between the register block and the action unit
ECO_PICTURE_AREA := 840 760 1960 960

doc/layout_eco1.png: $(ECO_FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).def eco/picture.tcl eco/added_cells.py
	@mkdir -p $(ECO_BUILD)
	python3 eco/added_cells.py $(FINAL_DIR)/$(DESIGN).def $(ECO_FINAL_DIR)/$(DESIGN).def > $(ECO_BUILD)/added_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEF_FILES)" PICTURE_DEF=$< PICTURE_CELLS=$(ECO_BUILD)/added_cells.txt \
		PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_PNG=$@ openroad -gui -exit -no_init -no_splash eco/picture.tcl > /dev/null

# The kit's extra DRC rules in the same 32 windows as release 1.0's, on the GDS that the ECO's sign-off drc check
# prepared (make signoff, or signoff run $(ECO_CONFIG) --only drc). This builds nothing.
ECO_CHECKED_GDS ?= $(BUILD)/signoff/$(DESIGN)_$(ECO)/drc/checked.gds

eco-drc-extra-windows: FINAL_DIR := $(ECO_FINAL_DIR)
eco-drc-extra-windows:
	@test -f $(ECO_CHECKED_GDS) || { echo "no GDS from the ECO's sign-off drc check: $(ECO_CHECKED_GDS)"; exit 1; }
	$(call drc_windows_run,$(ECO_CHECKED_GDS),$(ECO_BUILD)/drc-windows)

# The memory-enable rules at the SRAM pins, beside the bench, on the sign-off command's own mutated model of
# release 1.1 from a mutants run (MUTANTS_RUN, the run's output folder), for each mutant in PIN_RULES_MUTANTS and
# with no mutant on (number 150 of the draw), from a random two-state start as in the command's runs. This builds
# nothing and judges nothing: it prints, for each mutant and run, whether the bench and the judge passed.
MUTANTS_RUN ?= $(BUILD)/signoff/$(DESIGN)_$(ECO)/mutants
PIN_RULES_MUTANTS ?= 2 6 9 17 21
PIN_RULES_MUTANTS_DIR := $(ECO_BUILD)/pin_rules_mutants
ECO_BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")
ECO_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(run[len('+test='):] for run in json.load(open('eco/design.json'))['bench']['plusargs']))")

.PHONY: eco-pin-rules-mutants
eco-pin-rules-mutants: eco-source
	@for file in mutated.v nets.v rtl16.sv; do test -f $(MUTANTS_RUN)/$$file || { echo "no $$file in $(MUTANTS_RUN)"; exit 1; }; done
	@mkdir -p $(PIN_RULES_MUTANTS_DIR)
	@for mutant in 150 $(PIN_RULES_MUTANTS); do for run in $(ECO_BENCH_RUNS); do \
		log=$(PIN_RULES_MUTANTS_DIR)/$$mutant.$$run.log; \
		$(call netlist_simulation,marabou_lse_tb sram_pin_rules,$(two_state_start) \
			$(filter-out %/marabou_lse.sv,$(ECO_RTL_FILES)) $(MUTANTS_RUN)/rtl16.sv $(MUTANTS_RUN)/nets.v $(MUTANTS_RUN)/mutated.v \
			$(ECO_BENCH_FILES) checks/sram_pin_rules.sv +test=$$run +period_ns=$(PERIOD_NS) +signoff_mutant=$$mutant,$$log); \
		echo "EXIT $$?" >> $$log; \
		echo "mutant $$mutant $$run: $$(grep -E '^(BENCH PASS|BENCH FAIL|PIN RULES PASS|PIN RULES FAIL|EXIT)' $$log | cut -c1-150 | tr '\n' ' ')"; \
	done; done
