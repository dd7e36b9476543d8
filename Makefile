DESIGN := marabou_lse
HEADER_CONTEXTS ?= 12
THREADS ?= 4
BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
FLOW_SDC := constraints/flow.sdc
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
STAMPS := $(BUILD)/stamps
PLACED_DEF ?= $(LAYOUT_DIR)/5_spares.def
FINAL_DIR := $(BUILD)/final
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3
# sign-off reads the platform's LEF where it has one, and the kit's otherwise
LEF_FILES := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM)/lef/$(macro).lef) $(KIT)/sg13g2_sram/lef/$(macro).lef))

include tools/tools.mk

# Parasitics as sign-off extracts them, by OpenROAD from a final DEF (flow/extraction.tcl): $(1) DEF, $(2) corners,
# $(3) prefix of the SPEF files, $(4) log
extraction_run = env EXTRACT_DEF=$(abspath $(1)) EXTRACT_LEFS="$(LEF_FILES)" SPEF_CORNERS="$(2)" SPEF_PREFIX=$(abspath $(3)) \
	openroad -exit -no_init -no_splash -threads 1 flow/extraction.tcl > $(4) 2>&1 || { tail -5 $(4); exit 1; }

# fails unless the DEF $(1) exists and is not older than the database $(2), with which the flow writes it
def_of_database = @test -f $(1) -a ! $(2) -nt $(1) || { echo "$(1) is missing or older than $(2)"; exit 1; }

export PYTHONDONTWRITEBYTECODE := 1

export DESIGN
export LAYOUT_DIR := $(abspath $(LAYOUT_DIR))
export NETLIST := $(abspath $(SYNTH_DIR))/$(DESIGN).v
export SDC_FILE := $(abspath $(FUNC_SDC))

.PHONY: synth floorplan reset-tree spares place cts route eco gds final signoff picture ci-flow check-floorplan check-floorplan-bad \
	check-floorplan-final check-floorplan-final-bad check-gating clean FORCE

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(LAYOUT_DIR)/3_pdn.def
ci-flow: $(LAYOUT_DIR)/5_spares.def
reset-tree: $(LAYOUT_DIR)/4_reset.def
spares: $(LAYOUT_DIR)/5_spares.def
place: $(LAYOUT_DIR)/5_place.def
cts: $(LAYOUT_DIR)/6_cts.def
route: $(LAYOUT_DIR)/7_route.def
eco: $(FINAL_DIR)/$(DESIGN).def
gds: $(FINAL_DIR)/$(DESIGN).gds
final: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds

# A stage runs again only when the content of its inputs or settings changes: each stamp is rewritten only then.
# Every stage reads the constraints through flow/setup.tcl, so every stamp holds them.
# A stage hashes the database of the one before as well as its DEF, since some settings, such as a cell kept from
# repair, live in the database alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/common.sdc $(FUNC_SDC),$(HEADER_CONTEXTS) $(RTL_FILES))

$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(synthesis_run)
	python3 checks/cell_counts.py $@ | tee $(SYNTH_DIR)/cell_counts.txt

# The bench's full-load run on the RTL. Every layout step prices the power of its port activity (flow/setup.tcl and
# the hooks that the tools' make include names), so that placement and repair keep the nets that switch most short
# and their drivers small.
ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_VCD := $(ACTIVITY_DIR)/workload.vcd
export POWER_TEST_VCD := $(abspath $(ACTIVITY_VCD))

$(STAMPS)/activity.sha: FORCE
	$(call stamp,$(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) tools/checks.mk design.json,workload $(PERIOD_NS))

$(ACTIVITY_VCD): $(STAMPS)/activity.sha
	@mkdir -p $(@D)
	$(call rtl_simulation,marabou_lse_tb,-vcd $@ $(BENCH_RTL) $(BENCH_TB) +test=workload +period_ns=$(PERIOD_NS),$(ACTIVITY_DIR)/workload.log) \
		|| { tail -5 $(ACTIVITY_DIR)/workload.log; exit 1; }
	grep -qx 'BENCH PASS' $(ACTIVITY_DIR)/workload.log

$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/$(DESIGN).v $(ACTIVITY_VCD) FORCE
	$(call stamp,$< $(ACTIVITY_VCD) $(LAYOUT_HOOKS) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pin_places.txt constraints/common.sdc $(FUNC_SDC))

$(LAYOUT_DIR)/2_scan.def: $(STAMPS)/floorplan.sha
	@mkdir -p $(@D)
	$(call layout_run,flow/floorplan.tcl,1_floorplan,FROM=)

$(STAMPS)/pdn.sha: $(LAYOUT_DIR)/2_scan.def $(ACTIVITY_VCD) FORCE
	$(call stamp,$< $(ACTIVITY_VCD) $(LAYOUT_HOOKS) $(<:.def=.odb) flow/setup.tcl flow/pdn.tcl constraints/common.sdc $(FUNC_SDC))

$(LAYOUT_DIR)/3_pdn.def: $(STAMPS)/pdn.sha
	$(call layout_run,flow/pdn.tcl,3_pdn,FROM=2_scan)

$(STAMPS)/global.sha: $(LAYOUT_DIR)/3_pdn.def $(ACTIVITY_VCD) FORCE
	$(call stamp,$< $(ACTIVITY_VCD) $(LAYOUT_HOOKS) $(<:.def=.odb) flow/setup.tcl flow/place.tcl flow/scan.tcl constraints/common.sdc $(FUNC_SDC))

$(LAYOUT_DIR)/4_global.def: $(STAMPS)/global.sha
	$(call layout_run,flow/place.tcl,4_global,FROM=3_pdn STEP=global)

# the core reset tree between global placement and repair, and the spare groups after repair
$(STAMPS)/reset.sha: $(LAYOUT_DIR)/4_global.def $(ACTIVITY_VCD) FORCE
	$(call stamp,$< $(ACTIVITY_VCD) $(LAYOUT_HOOKS) $(<:.def=.odb) flow/setup.tcl flow/reset_tree.tcl constraints/common.sdc $(FUNC_SDC))

$(LAYOUT_DIR)/4_reset.def: $(STAMPS)/reset.sha
	$(call layout_run,flow/reset_tree.tcl,4_reset,FROM=4_global)
	grep '^reset tree: ' $(LAYOUT_DIR)/4_reset.log

$(STAMPS)/place.sha: $(LAYOUT_DIR)/4_reset.def $(ACTIVITY_VCD) FORCE
	$(call stamp,$< $(ACTIVITY_VCD) $(LAYOUT_HOOKS) $(<:.def=.odb) flow/setup.tcl flow/place.tcl constraints/common.sdc $(FUNC_SDC))

$(LAYOUT_DIR)/5_place.def: $(STAMPS)/place.sha
	$(call layout_run,flow/place.tcl,5_place,FROM=4_reset STEP=detail)

$(STAMPS)/spares.sha: $(LAYOUT_DIR)/5_place.def $(ACTIVITY_VCD) FORCE
	$(call stamp,$< $(ACTIVITY_VCD) $(LAYOUT_HOOKS) $(<:.def=.odb) flow/setup.tcl flow/spares.tcl constraints/common.sdc $(FUNC_SDC))

$(LAYOUT_DIR)/5_spares.def: $(STAMPS)/spares.sha
	$(call layout_run,flow/spares.tcl,5_spares,FROM=5_place)
	grep '^spares: ' $(LAYOUT_DIR)/5_spares.log

# from the clock tree on, repair sees the slow and the fast corner
$(STAMPS)/cts.sha: $(LAYOUT_DIR)/5_spares.def $(ACTIVITY_VCD) FORCE
	$(call stamp,$< $(ACTIVITY_VCD) $(LAYOUT_HOOKS) $(<:.def=.odb) flow/setup.tcl flow/clock.tcl constraints/common.sdc $(FUNC_SDC) $(FLOW_SDC))

$(LAYOUT_DIR)/6_cts.def: $(STAMPS)/cts.sha
	$(call layout_run,flow/clock.tcl,6_cts,FROM=5_spares CORNERS="slow fast" SDC_FILE=$(abspath $(FLOW_SDC)))

$(STAMPS)/route.sha: $(LAYOUT_DIR)/6_cts.def $(ACTIVITY_VCD) FORCE
	$(call stamp,$< $(ACTIVITY_VCD) $(LAYOUT_HOOKS) $(<:.def=.odb) flow/setup.tcl flow/route.tcl constraints/common.sdc $(FUNC_SDC) $(FLOW_SDC))

$(LAYOUT_DIR)/7_route.def: $(STAMPS)/route.sha
	$(call layout_run,flow/route.tcl,7_route,FROM=6_cts CORNERS="slow fast" SDC_FILE=$(abspath $(FLOW_SDC)))

$(STAMPS)/eco.sha: $(LAYOUT_DIR)/7_route.def $(ACTIVITY_VCD) FORCE
	$(call stamp,$< $(ACTIVITY_VCD) $(LAYOUT_HOOKS) $(<:.def=.odb) flow/setup.tcl flow/eco.tcl constraints/common.sdc $(FUNC_SDC) $(FLOW_SDC))

$(FINAL_DIR)/$(DESIGN).def: $(STAMPS)/eco.sha
	@mkdir -p $(@D)
	$(call layout_run,flow/eco.tcl,8_eco,FROM=7_route CORNERS="slow fast" SDC_FILE=$(abspath $(FLOW_SDC)) FINAL_DIR=$(abspath $(FINAL_DIR)))

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN) --out $@ \
		--tech $(PLATFORM)/sg13g2.lyt --lef $(LEF_FILES) \
		--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

# One whole sign-off: the flow from an empty build folder, the hand-off views, the sign-off command, the project's own
# checks and the views against models on sign-off's parasitics. The sign-off run takes about 45 minutes: start it in
# the background. SIGNOFF_FLAGS=--record renews the rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) clean
	$(MAKE) final
	$(MAKE) handoff
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-floorplan-final check-floorplan-final-bad || status=1; \
	$(MAKE) compare-views-signoff || status=1; \
	exit $$status

picture: doc/layout_placed.png doc/layout_routed.png doc/layout_reset_spares.png

doc/layout_placed.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEF_FILES)" PICTURE_DEF=$< PICTURE_PNG=$@ openroad -exit -no_init -no_splash flow/picture.tcl > /dev/null

doc/layout_reset_spares.png: $(FINAL_DIR)/$(DESIGN).def flow/picture_reset_spares.py
	$(PYTHON_EXE) flow/picture_reset_spares.py --def $< --lef $(filter-out %_tech.lef,$(LEF_FILES)) --out $@

doc/layout_routed.png: $(FINAL_DIR)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEF_FILES)" PICTURE_DEF=$< PICTURE_PNG=$@ openroad -exit -no_init -no_splash flow/picture.tcl > /dev/null

check-floorplan: $(LAYOUT_DIR)/3_pdn.def $(PLACED_DEF)
	python3 checks/floorplan_check.py --floorplan $(LAYOUT_DIR)/3_pdn.def --placed $(PLACED_DEF) --flow flow

# Each case damages a copy of the placed DEF, and the check must fail on the line named after the last colon.
PLACED_CASES := spare:group:within_250_um spare:cell:spare_groups_of spare:ties:no_tie_cell spare:input:spare_inputs_tied \
	spare:chain:no_spare_flop_on_a_chain reset:depth:cells_of_the_synchronizer reset:fanout:no_core_reset_net \
	reset:root:core_reset_root

# the check must reject a floorplan with a turned bank and a stream pin moved off its place on the south edge, and placed designs with
# a spare group or the core reset tree damaged
check-floorplan-bad: $(LAYOUT_DIR)/3_pdn.def $(PLACED_DEF)
	$(call layout_run,tests/cases/floorplan_bad.tcl,floorplan_bad,FROM=3_pdn)
	@python3 checks/floorplan_check.py --floorplan $(LAYOUT_DIR)/floorplan_bad.def --placed $(LAYOUT_DIR)/floorplan_bad.def --flow flow \
		> $(LAYOUT_DIR)/floorplan_bad.txt; status=$$?; grep -E '^FAIL .*(turned|stream pins|release 1.1)' $(LAYOUT_DIR)/floorplan_bad.txt; \
		if [ $$status -ne 0 ] && [ $$(grep -cE '^FAIL .*(turned|stream pins|release 1.1)' $(LAYOUT_DIR)/floorplan_bad.txt) -eq 3 ]; then \
			echo "the check rejected the bad floorplan"; else exit 1; fi
	@rejected=0; \
	for entry in $(PLACED_CASES); do \
		script=$${entry%%:*}; damage=$$(echo $$entry | cut -d: -f2); line=$$(echo $${entry##*:} | tr _ ' '); \
		case=$(LAYOUT_DIR)/placed_$${script}_$$damage; \
		python3 tests/cases/$${script}_damage.py --damage $$damage --out $$case.def $(PLACED_DEF) || { echo "$$script $$damage: damage failed"; continue; }; \
		python3 checks/floorplan_check.py --floorplan $(LAYOUT_DIR)/3_pdn.def --placed $$case.def --flow flow > $$case.txt; \
		if [ $$? -ne 0 ] && grep -q "^FAIL .*$$line" $$case.txt; then \
			grep "^FAIL .*$$line" $$case.txt | sed 's/^/    /'; rejected=$$((rejected + 1)); \
		else \
			echo "$$script $$damage: not rejected on '$$line'"; \
		fi; \
	done; \
	echo "the check rejected $$rejected of $(words $(PLACED_CASES)) damaged placements"; \
	test $$rejected -eq $(words $(PLACED_CASES))

# The final layout is judged too, since the clock tree and the repairs after it add cells that the spare groups
# must reach. The bad case is the final DEF without the group whose cells then lie farthest from another.
check-floorplan-final: $(LAYOUT_DIR)/3_pdn.def $(FINAL_DIR)/$(DESIGN).def
	python3 checks/floorplan_check.py --floorplan $(LAYOUT_DIR)/3_pdn.def --placed $(FINAL_DIR)/$(DESIGN).def --flow flow

check-floorplan-final-bad: $(LAYOUT_DIR)/3_pdn.def $(FINAL_DIR)/$(DESIGN).def
	python3 tests/cases/spare_damage.py --damage group --out $(LAYOUT_DIR)/final_spare_group.def $(FINAL_DIR)/$(DESIGN).def
	@python3 checks/floorplan_check.py --floorplan $(LAYOUT_DIR)/3_pdn.def --placed $(LAYOUT_DIR)/final_spare_group.def --flow flow \
		> $(LAYOUT_DIR)/final_spare_group.txt; status=$$?; grep '^FAIL .*within 250 um' $(LAYOUT_DIR)/final_spare_group.txt; \
		if [ $$status -ne 0 ] && grep -q '^FAIL .*within 250 um' $(LAYOUT_DIR)/final_spare_group.txt; then \
			echo "the check rejected the final layout"; else exit 1; fi

check-gating: $(SYNTH_DIR)/$(DESIGN).v
	python3 checks/gated_flops.py $<

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(FINAL_DIR) $(STAMPS)

include checks/ci.mk
include flow/handoff.mk
include releases.mk
