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
	eco-compare-views-signoff eco-check-views eco-drc-extra-windows eco-check-floorplan eco-check-floorplan-bad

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

ECO_SPARES_USED := $(ECO_LAYOUT_DIR)/spares_used.txt

eco-own-checks: eco-final $(ECO_DB) eco-source eco-synth
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(ECO_BUILD)/checks ROUTED_DB=$(ECO_DB) ROUTED_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def \
		SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN).v FINAL_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
		SCAN_ORDER=$(ECO_LAYOUT_DIR)/scan_chains.txt SPARES_USED=$(ECO_SPARES_USED) \
		PLACED_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def FLOORPLAN_CHECK_OPTIONS=--routed UTILIZATION_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def \
		IR_SOURCES=$(ECO_LAYOUT_DIR)/power_sources.toml DESIGN_JSON=eco/design.json $(eco_views)

# the floorplan check on the ECO's final DEF, whose used spares are listed
eco-check-floorplan: $(LAYOUT_DIR)/3_pdn.def $(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_SPARES_USED)
	python3 checks/floorplan_check.py --floorplan $(LAYOUT_DIR)/3_pdn.def --placed $(ECO_FINAL_DIR)/$(DESIGN).def --flow flow --routed \
		--spares-used $(ECO_SPARES_USED)

# Copies of the list with the used flop or the first used gate left out, which the check must fail on the rule
# named after the colon.
UNLISTED_CASES := flop:no_spare_flop_on_a_chain gate:spare_inputs_tied

eco-check-floorplan-bad: $(LAYOUT_DIR)/3_pdn.def $(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_SPARES_USED)
	@mkdir -p $(ECO_BUILD)/checks
	@rejected=0; \
	for entry in $(UNLISTED_CASES); do \
		kind=$${entry%%:*}; line=$$(echo $${entry#*:} | tr _ ' '); case=$(ECO_BUILD)/checks/floorplan_no_$$kind; \
		python3 tests/cases/spare_unlisted.py --leave-out $$kind --out $$case.list $(ECO_SPARES_USED) || exit 1; \
		python3 checks/floorplan_check.py --floorplan $(LAYOUT_DIR)/3_pdn.def --placed $(ECO_FINAL_DIR)/$(DESIGN).def --flow flow --routed \
			--spares-used $$case.list > $$case.txt; \
		if [ $$? -ne 0 ] && grep -q "^FAIL .*$$line" $$case.txt; then \
			grep "^FAIL .*$$line" $$case.txt | sed 's/^/    /'; rejected=$$((rejected + 1)); \
		else \
			echo "$$kind left out: not rejected on '$$line'"; \
		fi; \
	done; \
	echo "the check rejected $$rejected of $(words $(UNLISTED_CASES)) lists"; \
	test $$rejected -eq $(words $(UNLISTED_CASES))

eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function-$(ECO)

# The bench on wrong forms of the RTL patch, each in its own copy: every one must fail a run, and eco/rtl.patch, run
# the same way, must pass them all. A run that ends without a bench verdict stops the target.
ECO_BAD_DIR := $(ECO_BUILD)/bench-bad
ECO_BAD_CASES := $(basename $(notdir $(wildcard tests/cases/stack_exc_*.patch)))
ECO_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(run[len('+test='):] for run in json.load(open('eco/design.json'))['bench']['plusargs']))")
ECO_BENCH_SOURCES := $(shell python3 -c "import json; design = json.load(open('eco/design.json')); \
	print(' '.join(name.split('/source/', 1)[1] for name in design['files'] + design['bench']['files']))")

.PHONY: eco-bench-bad

eco-bench-bad: $(foreach case,rtl_patch $(ECO_BAD_CASES),$(ECO_BAD_DIR)/$(case)/result.txt)
	@test -n "$(ECO_BAD_CASES)" || { echo "no wrong patch in tests/cases"; exit 1; }
	@for case in rtl_patch $(ECO_BAD_CASES); do echo "$$case: $$(head -1 $(ECO_BAD_DIR)/$$case/result.txt)"; done
	@grep -qx passed $(ECO_BAD_DIR)/rtl_patch/result.txt || { echo "eco/rtl.patch does not pass the bench"; exit 1; }
	@for case in $(ECO_BAD_CASES); do grep -qx caught $(ECO_BAD_DIR)/$$case/result.txt || { echo "$$case is not caught"; exit 1; }; done
	@echo "every wrong patch fails the bench"

$(ECO_BAD_DIR)/%/result.txt: eco/rtl.patch eco/tb.patch FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -s -p1 -d $(@D) < $(if $(filter rtl_patch,$*),eco/rtl.patch,tests/cases/$*.patch)
	patch -s -p1 -d $(@D) < eco/tb.patch
	@for run in $(ECO_BENCH_RUNS); do \
		$(call rtl_simulation,marabou_lse_tb,$(addprefix $(@D)/,$(ECO_BENCH_SOURCES)) +test=$$run +period_ns=$(PERIOD_NS),$(@D)/$$run.log); \
		status=$$?; \
		if grep -q '^BENCH FAIL' $(@D)/$$run.log; then echo "$$run fail: $$(grep -m 1 '^BENCH FAIL' $(@D)/$$run.log)"; \
		elif [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(@D)/$$run.log | tail -1)" = "BENCH PASS" ]; then echo "$$run pass"; \
		else echo "$$run error: no verdict, exit $$status"; fi; \
	done > $(@D)/runs.txt
	@if grep -q ' error: ' $(@D)/runs.txt; then echo error; elif grep -q ' fail: ' $(@D)/runs.txt; then echo caught; else echo passed; fi \
		| cat - $(@D)/runs.txt > $@
	@cat $@
	@! grep -q ' error: ' $@

# the used spares (green) and their nets (yellow) over the other spares (dark red) and the macros
doc/layout_eco2.png: $(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_SPARES_USED) eco/picture.py
	$(PYTHON_EXE) eco/picture.py --def $< --lef $(filter-out %_tech.lef,$(LEF_FILES)) --spares-used $(ECO_SPARES_USED) --out $@
