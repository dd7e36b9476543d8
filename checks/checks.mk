include tools/checks.mk

# layout judged
CHECKS_DIR ?= $(BUILD)/checks
POWER_DIR := $(CHECKS_DIR)/power
ROUTED_DB ?= $(LAYOUT_DIR)/8_eco.odb
# the same layout as DEF, which the extraction reads
ROUTED_DEF ?= $(FINAL_DIR)/$(DESIGN).def
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
SCAN_ORDER ?= $(LAYOUT_DIR)/scan_chains.txt
# spare cells that an ECO put to use, empty for a layout without one
SPARES_USED ?=
spares_used_option = $(if $(SPARES_USED),--spares-used $(SPARES_USED))
DESIGN_JSON ?= design.json
# the core clock's period, which every own run of the bench is given
PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
SIM_NETLIST := $(CHECKS_DIR)/$(DESIGN)_sim.v
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
LOADS := idle load25 workload
OWN_CHECKS := scan-shift scan-shift-bad scan-chains-bad xreset xreset-bad sram-enables sram-enables-bad power-shares power-shares-bad power-period-bad \
	clock-tree clock-tree-bad clock-leaf-bad clock-transition-bad utilization utilization-bad gating-final ir-full-load ir-full-load-bad

.PHONY: own-checks $(OWN_CHECKS) power-breakdown
.SECONDARY: $(foreach load,$(LOADS) idle_gates_open,$(POWER_DIR)/$(load)_window.vcd $(POWER_DIR)/$(load).rpt) \
	$(foreach load,$(LOADS),$(POWER_DIR)/$(load)_cells.json $(POWER_DIR)/$(load)_flop_clock.json) \
	$(foreach run,idle workload,$(POWER_DIR)/$(run)_sram.vcd $(POWER_DIR)/$(run)_sram.log)

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then \
			echo "== $$check: PASS"; passed=$$((passed + 1)); \
		else \
			echo "== $$check: FAIL"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(SIM_NETLIST): $(FINAL_NETLIST) checks/sim_netlist.py
	@mkdir -p $(POWER_DIR)
	python3 checks/sim_netlist.py $< $@

# scan shift
$(CHECKS_DIR)/scan_lengths.f: $(SIM_NETLIST) $(SCAN_ORDER) $(SPARES_USED) checks/scan_chains.py
	python3 checks/scan_chains.py --chains $(SCAN_ORDER) --netlist $(SIM_NETLIST) --plusargs $@ $(spares_used_option)

scan_shift_run = $(call netlist_simulation,scan_shift_tb,$(1) checks/scan_shift_tb.sv -f $(CHECKS_DIR)/scan_lengths.f,$(2)); \
	status=$$?; grep -E '^(CHAIN|SCAN|ERROR)' $(2); echo "from $(2)"

scan-shift: $(CHECKS_DIR)/scan_lengths.f
	@$(call scan_shift_run,$(SIM_NETLIST),$(CHECKS_DIR)/scan_shift.log); exit $$status

# a copy of the netlist with two scan inputs swapped, and one with a scan input cut
scan-shift-bad: $(CHECKS_DIR)/scan_lengths.f
	@rejected=0; \
	for damage in swap cut; do \
		python3 tests/cases/scan_damage.py --chains $(SCAN_ORDER) --netlist $(SIM_NETLIST) --damage $$damage \
			--out $(CHECKS_DIR)/scan_$$damage.v || exit 1; \
		$(call scan_shift_run,$(CHECKS_DIR)/scan_$$damage.v,$(CHECKS_DIR)/scan_$$damage.log); \
		if [ $$status -ne 0 ] && grep -q FAIL $(CHECKS_DIR)/scan_$$damage.log; then rejected=$$((rejected + 1)); fi; \
	done; \
	echo "scan shift rejected $$rejected of 2 damaged netlists"; test $$rejected -eq 2

# a copy of the stitching order with a spare flop listed in chain 0
scan-chains-bad: $(SIM_NETLIST) $(SCAN_ORDER) $(SPARES_USED)
	python3 tests/cases/spare_listed.py --chains $(SCAN_ORDER) --netlist $(SIM_NETLIST) --out $(CHECKS_DIR)/scan_chains_spare.txt
	@python3 checks/scan_chains.py --chains $(CHECKS_DIR)/scan_chains_spare.txt --netlist $(SIM_NETLIST) $(spares_used_option) \
		--plusargs $(CHECKS_DIR)/scan_lengths_spare.f > $(CHECKS_DIR)/scan_chains_bad.txt 2>&1; status=$$?; \
		tail -1 $(CHECKS_DIR)/scan_chains_bad.txt; \
		if [ $$status -ne 0 ] && grep -q 'spare flops listed in a chain' $(CHECKS_DIR)/scan_chains_bad.txt; then \
			echo "the check rejected the stitching order"; else exit 1; fi

# four-state reset
xreset_run = $(call netlist_simulation,xreset_tb,$(1) checks/xreset_tb.sv,$(2)); \
	status=$$?; grep -vE 'warning|^\s*$$' $(2); echo "from $(2)"

xreset: $(SIM_NETLIST)
	@$(call xreset_run,$(SIM_NETLIST),$(CHECKS_DIR)/xreset.log); exit $$status

# a copy of the netlist in which the forwarding enable has its reset tied off, which s_axis_tready reads after the
# release; the valids of the register stage are also cleared at the stage stop, so their flops no longer serve
xreset-bad: $(SIM_NETLIST)
	@python3 tests/cases/xreset_reset_tied.py $(SIM_NETLIST) $(CHECKS_DIR)/xreset_bad.v 'u_regs\.cfg_fwd_en'
	@$(call xreset_run,$(CHECKS_DIR)/xreset_bad.v,$(CHECKS_DIR)/xreset_bad.log); \
		if [ $$status -ne 0 ] && grep -q UNKNOWN $(CHECKS_DIR)/xreset_bad.log; then echo "the check rejected the netlist"; else exit 1; fi

# a bad case passes when the check exits non-zero on a target it names, not on a fault of its own
rejected_on_fail = status=$$?; cat $(CHECKS_DIR)/$(subst -,_,$@).txt; \
	if [ $$status -ne 0 ] && grep -q '^FAIL ' $(CHECKS_DIR)/$(subst -,_,$@).txt; then echo "the check rejected the activity"; else exit 1; fi

# SRAM enables, from the bench's runs on the netlist
$(CHECKS_DIR)/sram_monitor.sv: $(SIM_NETLIST) checks/sram_monitor.py
	python3 checks/sram_monitor.py $< $@

$(POWER_DIR)/%_sram.vcd $(POWER_DIR)/%_sram.log &: $(CHECKS_DIR)/sram_monitor.sv $(BENCH_FILES)
	$(call netlist_simulation,marabou_lse_tb sram_monitor,$(SIM_NETLIST) $(BENCH_FILES) $< +test=$* +period_ns=$(PERIOD_NS) \
		+sram_vcd=$(POWER_DIR)/$*_sram.vcd,$(POWER_DIR)/$*_sram.log) || { tail -5 $(POWER_DIR)/$*_sram.log; exit 1; }

sram-enables: $(POWER_DIR)/idle_sram.vcd $(POWER_DIR)/workload_sram.vcd
	python3 checks/sram_enables.py $(foreach run,idle workload,--run $(run) $(POWER_DIR)/$(run)_sram.vcd $(POWER_DIR)/$(run)_sram.log)

# the idle run's activity with one incoming-label bank enabled through an idle stretch
sram-enables-bad: $(POWER_DIR)/idle_sram.vcd
	python3 tests/cases/enable_held.py $< $(POWER_DIR)/idle_enable_held.vcd
	@python3 checks/sram_enables.py --run idle $(POWER_DIR)/idle_enable_held.vcd $(POWER_DIR)/idle_sram.log \
		> $(CHECKS_DIR)/sram_enables_bad.txt; $(rejected_on_fail)

# Parasitics are extracted from the final DEF of the layout that the checks judge, as sign-off extracts them
# (flow/extraction.tcl), once for the three corners.
$(CHECKS_DIR)/parasitics_slow.spef $(CHECKS_DIR)/parasitics_typ.spef $(CHECKS_DIR)/parasitics_fast.spef &: $(ROUTED_DB) flow/extraction.tcl
	@mkdir -p $(CHECKS_DIR)
	$(call def_of_database,$(ROUTED_DEF),$(ROUTED_DB))
	$(call extraction_run,$(ROUTED_DEF),slow typ fast,$(CHECKS_DIR)/parasitics_,$(CHECKS_DIR)/parasitics.log)
	@echo "$(CHECKS_DIR)/parasitics_*.spef: extracted from $(ROUTED_DEF)"

# power shares

$(POWER_DIR)/%_window.vcd: $(SIM_NETLIST) $(BENCH_FILES) checks/vcd_window.py
	$(call netlist_activity,marabou_lse_tb,$(SIM_NETLIST) $(BENCH_FILES) +test=$* +period_ns=$(PERIOD_NS),$(POWER_DIR)/$*.log,$(POWER_DIR)/$*.vcd) \
		|| { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	grep -q "BENCH PASS" $(POWER_DIR)/$*.log
	python3 checks/vcd_window.py $(POWER_DIR)/$*.vcd $@ --period-ns $(PERIOD_NS)
	rm $(POWER_DIR)/$*.vcd

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%_window.vcd $(CHECKS_DIR)/parasitics_typ.spef checks/power.tcl
	$(call analysis_run,checks/power.tcl,power_$*,ROUTED_DB=$(ROUTED_DB) SPEF=$(CHECKS_DIR)/parasitics_typ.spef SDC_FILE=$(SDC_FILE) ACTIVITY=$<) \
		|| { tail -5 $(CHECKS_DIR)/power_$*.log; exit 1; }
	cp $(CHECKS_DIR)/power_$*.log $@

power-shares: $(foreach load,$(LOADS),$(POWER_DIR)/$(load).rpt)
	@echo "$(ROUTED_DB), parasitics $(CHECKS_DIR)/parasitics_typ.spef, typical corner"
	@python3 checks/power_shares.py $(foreach load,$(LOADS),--report $(load) $(POWER_DIR)/$(load).rpt) > $(POWER_DIR)/shares.txt; \
		status=$$?; cat $(POWER_DIR)/shares.txt; exit $$status

# Power by class of cell at each load (checks/power_breakdown.py), on the same activity and parasitics as the power
# shares. A record-making run, not one of the own checks.
$(POWER_DIR)/%_cells.json $(POWER_DIR)/%_flop_clock.json &: $(POWER_DIR)/%_window.vcd $(CHECKS_DIR)/parasitics_typ.spef checks/power_breakdown.tcl
	$(call analysis_run,checks/power_breakdown.tcl,power_breakdown_$*,ROUTED_DB=$(ROUTED_DB) SPEF=$(CHECKS_DIR)/parasitics_typ.spef SDC_FILE=$(SDC_FILE) ACTIVITY=$< OUT_PREFIX=$(POWER_DIR)/$*) \
		|| { tail -5 $(CHECKS_DIR)/power_breakdown_$*.log; exit 1; }

power-breakdown: $(SIM_NETLIST) $(foreach load,$(LOADS),$(POWER_DIR)/$(load)_cells.json $(POWER_DIR)/$(load)_flop_clock.json) checks/power_breakdown.py
	@echo "$(ROUTED_DB), parasitics $(CHECKS_DIR)/parasitics_typ.spef, typical corner"
	@cd checks && python3 power_breakdown.py --netlist $(abspath $(FINAL_NETLIST)) --csv $(abspath $(POWER_DIR))/breakdown.csv \
		$(foreach load,$(LOADS),--load $(load) $(abspath $(POWER_DIR))/$(load)_cells.json $(abspath $(POWER_DIR))/$(load)_flop_clock.json) \
		> $(abspath $(POWER_DIR))/breakdown.txt; status=$$?; cat $(abspath $(POWER_DIR))/breakdown.txt; exit $$status

# the idle run's activity with every clock gate held open
$(POWER_DIR)/idle_gates_open_window.vcd: $(POWER_DIR)/idle_window.vcd
	python3 tests/cases/gates_open.py $(SIM_NETLIST) $< $@

# the idle run left at the bench's default period, whose activity the window must refuse
power-period-bad: $(SIM_NETLIST) $(BENCH_FILES) checks/vcd_window.py
	$(call netlist_activity,marabou_lse_tb,$(SIM_NETLIST) $(BENCH_FILES) +test=idle,$(POWER_DIR)/idle_default_period.log,$(POWER_DIR)/idle_default_period.vcd) \
		|| { tail -5 $(POWER_DIR)/idle_default_period.log; exit 1; }
	@python3 checks/vcd_window.py $(POWER_DIR)/idle_default_period.vcd $(POWER_DIR)/idle_default_period_window.vcd --period-ns $(PERIOD_NS) \
		> $(CHECKS_DIR)/power_period_bad.txt; $(rejected_on_fail)
	rm -f $(POWER_DIR)/idle_default_period.vcd $(POWER_DIR)/idle_default_period_window.vcd

power-shares-bad: $(POWER_DIR)/idle_gates_open.rpt $(POWER_DIR)/workload.rpt
	@python3 checks/power_shares.py --report idle $< --report workload $(POWER_DIR)/workload.rpt \
		> $(CHECKS_DIR)/power_shares_bad.txt; $(rejected_on_fail)

# Static IR drop on the full-load window's activity and at 1.25 times its power. Both corners are run, because the
# targets are set at the slow one and the limit's 24 mV are 2% of the typical 1.2 V.
IR_SOURCES ?= $(LAYOUT_DIR)/power_sources.toml

ir_full_load_run = $(call analysis_run,checks/ir_full_load.tcl,$(3),CORNER=$(1) ROUTED_DB=$(2) SOURCES=$(4) \
	IR_DIR=$(CHECKS_DIR)/$(3) SPEF=$(CHECKS_DIR)/parasitics_$(1).spef SDC_FILE=$(SDC_FILE) ACTIVITY=$(POWER_DIR)/workload_window.vcd); \
	analysis=$$?; python3 checks/ir_full_load.py $(CHECKS_DIR)/$(3).log > $(CHECKS_DIR)/$(3).txt; status=$$?; \
	cat $(CHECKS_DIR)/$(3).txt; if [ $$analysis -ne 0 ]; then tail -5 $(CHECKS_DIR)/$(3).log; status=1; fi

ir-full-load: $(POWER_DIR)/workload_window.vcd $(CHECKS_DIR)/parasitics_slow.spef $(CHECKS_DIR)/parasitics_typ.spef
	@failed=0; \
	for corner in slow typ; do \
		$(call ir_full_load_run,$$corner,$(ROUTED_DB),ir_full_load_$$corner,$(IR_SOURCES)); \
		[ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

# a copy of the database whose VDD straps on TopMetal2 reach TopMetal1 only in the west twentieth of the die, and a
# copy of the tap list with VSS emptied
ir-full-load-bad: $(POWER_DIR)/workload_window.vcd $(CHECKS_DIR)/parasitics_slow.spef
	$(call analysis_run,tests/cases/ir_straps_cut.tcl,ir_straps_cut,ROUTED_DB=$(ROUTED_DB) DAMAGED_DB=$(CHECKS_DIR)/ir_straps_cut.odb) \
		|| { tail -5 $(CHECKS_DIR)/ir_straps_cut.log; exit 1; }
	sed 's/^sources\.VSS = .*/sources.VSS = []/' $(IR_SOURCES) > $(CHECKS_DIR)/power_sources_no_vss.toml
	@rejected=0; \
	$(call ir_full_load_run,slow,$(CHECKS_DIR)/ir_straps_cut.odb,ir_full_load_cut,$(IR_SOURCES)); \
	if [ $$status -ne 0 ] && grep -q '^FAIL VDD: .* more than' $(CHECKS_DIR)/ir_full_load_cut.txt; then rejected=$$((rejected + 1)); fi; \
	$(call ir_full_load_run,slow,$(ROUTED_DB),ir_full_load_no_vss,$(CHECKS_DIR)/power_sources_no_vss.toml); \
	if [ $$status -ne 0 ] && grep -q '^FAIL VSS: no taps' $(CHECKS_DIR)/ir_full_load_no_vss.txt; then rejected=$$((rejected + 1)); fi; \
	echo "the IR check rejected $$rejected of 2 bad inputs"; test $$rejected -eq 2

# clock trees, one corner a session
# The whole check in the functional mode at the slow and fast corners, and its clock transition part at the typical
# corner and in the scan shift mode at all three.
clock-tree: $(CHECKS_DIR)/parasitics_slow.spef $(CHECKS_DIR)/parasitics_typ.spef $(CHECKS_DIR)/parasitics_fast.spef
	@status=0; \
	for run in func:slow func:typ func:fast shift:slow shift:typ shift:fast; do \
		mode=$${run%%:*}; corner=$${run##*:}; \
		label=$$(test $$mode = func && echo $$corner || echo "$$mode $$corner"); \
		$(call analysis_run,checks/clock_tree.tcl,clock_tree_$${mode}_$$corner,MODE=$$mode CORNER=$$corner ROUTED_DB=$(ROUTED_DB) SPEF=$(CHECKS_DIR)/parasitics_$$corner.spef SDC_FILE=$(CURDIR)/constraints/$$mode.sdc) \
			|| status=1; \
		grep -vE '^\[INFO|^read |^$$|generated-by' $(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log; \
		grep -q "^PASS $$label:" $(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log || status=1; \
	done; exit $$status

# a copy of the database with a delay cell at the root of s_axil_aclk
clock-tree-bad: $(CHECKS_DIR)/parasitics_slow.spef
	$(call analysis_run,tests/cases/clock_root_delay.tcl,clock_root_delay,ROUTED_DB=$(ROUTED_DB) DAMAGED_DB=$(CHECKS_DIR)/clock_root_delay.odb) \
		|| { tail -5 $(CHECKS_DIR)/clock_root_delay.log; exit 1; }
	@$(call analysis_run,checks/clock_tree.tcl,clock_tree_bad,CORNER=slow ROUTED_DB=$(CHECKS_DIR)/clock_root_delay.odb SPEF=$(CHECKS_DIR)/parasitics_slow.spef SDC_FILE=$(SDC_FILE)); \
		grep -E '^(FAIL|PASS|s_axil_aclk|clk) ' $(CHECKS_DIR)/clock_tree_bad.log; \
		if grep -q "^FAIL slow: mean insertion" $(CHECKS_DIR)/clock_tree_bad.log \
			&& grep -q "^FAIL slow: s_axil_aclk hand-off insertion" $(CHECKS_DIR)/clock_tree_bad.log; then \
			echo "the check rejected the database"; else exit 1; fi

# a copy of the layout with one more flop on a clock leaf of seven
clock-leaf-bad: $(CHECKS_DIR)/parasitics_slow.spef
	$(call analysis_run,tests/cases/clock_leaf_full.tcl,clock_leaf_full,ROUTED_DB=$(ROUTED_DB) DAMAGED_DB=$(CHECKS_DIR)/clock_leaf_full.odb) \
		|| { tail -5 $(CHECKS_DIR)/clock_leaf_full.log; exit 1; }
	@grep '^clock_leaf_full:' $(CHECKS_DIR)/clock_leaf_full.log
	@$(call analysis_run,checks/clock_tree.tcl,clock_leaf_bad,CORNER=slow ROUTED_DB=$(CHECKS_DIR)/clock_leaf_full.odb SPEF=$(CHECKS_DIR)/parasitics_slow.spef SDC_FILE=$(SDC_FILE)); \
		grep -E '^(FAIL|PASS|[0-9]+ clock leaves)' $(CHECKS_DIR)/clock_leaf_bad.log; \
		if grep -q "^FAIL slow: 1 clock leaves drive more than 7 sinks" $(CHECKS_DIR)/clock_leaf_bad.log; then echo "the check rejected the database"; else exit 1; fi

# the widest clock net's buffer made the smallest, and the check must find clock pins over the transition limit
clock-transition-bad: $(CHECKS_DIR)/parasitics_slow.spef
	$(call analysis_run,tests/cases/clock_buffer_weak.tcl,clock_buffer_weak,ROUTED_DB=$(ROUTED_DB) DAMAGED_DB=$(CHECKS_DIR)/clock_buffer_weak.odb) \
		|| { tail -5 $(CHECKS_DIR)/clock_buffer_weak.log; exit 1; }
	@grep '^clock_buffer_weak:' $(CHECKS_DIR)/clock_buffer_weak.log
	@$(call analysis_run,checks/clock_tree.tcl,clock_transition_bad,CORNER=slow ROUTED_DB=$(CHECKS_DIR)/clock_buffer_weak.odb SPEF=$(CHECKS_DIR)/parasitics_slow.spef SDC_FILE=$(SDC_FILE)); \
		grep -E '^(FAIL|PASS|over|worst clock)' $(CHECKS_DIR)/clock_transition_bad.log; \
		if grep -q "^FAIL slow: [0-9]* clock network pins over the clock transition limit" $(CHECKS_DIR)/clock_transition_bad.log; then \
			echo "the check rejected the database"; else exit 1; fi

# utilization at the floorplan, by the floorplan check, and of the placed design
UTILIZATION_DEF ?= $(PLACED_DEF)

utilization: $(LAYOUT_DIR)/3_pdn.def $(PLACED_DEF) $(UTILIZATION_DEF) $(SPARES_USED)
	@mkdir -p $(CHECKS_DIR)
	@python3 checks/floorplan_check.py --floorplan $(LAYOUT_DIR)/3_pdn.def --placed $(PLACED_DEF) --flow flow $(spares_used_option) \
		> $(CHECKS_DIR)/floorplan_check.txt; status=$$?; grep -E 'utilization|^FAIL' $(CHECKS_DIR)/floorplan_check.txt; \
		echo "from $(LAYOUT_DIR)/3_pdn.def"; exit $$status
	python3 checks/utilization.py $(UTILIZATION_DEF)

# a copy of the placed DEF cut off inside its components
utilization-bad: $(PLACED_DEF)
	python3 tests/cases/def_cut.py $< $(CHECKS_DIR)/placed_cut.def
	! python3 checks/utilization.py $(CHECKS_DIR)/placed_cut.def
	@echo "the check rejected the DEF"

gating-final: $(FINAL_NETLIST) $(SPARES_USED)
	python3 checks/gated_flops.py $< $(spares_used_option)

# With a list of used spares, the scan and gating checks must reject a copy of it with the used flop left out.
ifneq ($(SPARES_USED),)
OWN_CHECKS += scan-chains-unlisted gating-unlisted
endif

.PHONY: scan-chains-unlisted gating-unlisted

$(CHECKS_DIR)/spares_used_no_flop.txt: $(SPARES_USED) tests/cases/spare_unlisted.py
	@mkdir -p $(@D)
	python3 tests/cases/spare_unlisted.py --leave-out flop --out $@ $<

scan-chains-unlisted: $(SIM_NETLIST) $(SCAN_ORDER) $(CHECKS_DIR)/spares_used_no_flop.txt
	@python3 checks/scan_chains.py --chains $(SCAN_ORDER) --netlist $(SIM_NETLIST) --spares-used $(CHECKS_DIR)/spares_used_no_flop.txt \
		--plusargs $(CHECKS_DIR)/scan_lengths_unlisted.f > $(CHECKS_DIR)/scan_chains_unlisted.txt 2>&1; status=$$?; \
		tail -1 $(CHECKS_DIR)/scan_chains_unlisted.txt; \
		if [ $$status -ne 0 ] && grep -q 'spare flops listed in a chain' $(CHECKS_DIR)/scan_chains_unlisted.txt; then \
			echo "the check rejected the list"; else exit 1; fi

gating-unlisted: $(FINAL_NETLIST) $(CHECKS_DIR)/spares_used_no_flop.txt
	@python3 checks/gated_flops.py $< --spares-used $(CHECKS_DIR)/spares_used_no_flop.txt > $(CHECKS_DIR)/gating_unlisted.txt; \
		status=$$?; cat $(CHECKS_DIR)/gating_unlisted.txt; \
		if [ $$status -ne 0 ] && grep -q '^FAIL .*spare flops clocked' $(CHECKS_DIR)/gating_unlisted.txt; then \
			echo "the check rejected the list"; else exit 1; fi

# read capture (setup from the SRAM outputs) and input hold at the SRAM pins, for the record
sram-paths: $(CHECKS_DIR)/parasitics_slow.spef $(CHECKS_DIR)/parasitics_fast.spef
	@for corner in slow fast; do \
		$(call analysis_run,checks/sram_paths.tcl,sram_paths_$$corner,CORNER=$$corner ROUTED_DB=$(ROUTED_DB) SPEF=$(CHECKS_DIR)/parasitics_$$corner.spef SDC_FILE=$(SDC_FILE)) \
			|| { tail -5 $(CHECKS_DIR)/sram_paths_$$corner.log; exit 1; }; \
		grep -E '^(corner|read capture|input hold|hold cells|FAIL)' $(CHECKS_DIR)/sram_paths_$$corner.log; \
	done

# The memory-enable rules at the pins of every SRAM macro (checks/sram_pin_rules.sv), beside each of the bench's runs,
# on the RTL, the synthesized netlist and the final netlist of the layout judged.
PIN_RULES_DIR := $(CHECKS_DIR)/pin_rules
PIN_RULES_JOBS ?= 4
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
DESIGN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH_RUNS := $(shell python3 -c "import json, sys; runs = json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']; \
	names = [run[len('+test='):] for run in runs if run.startswith('+test=') and ' ' not in run]; \
	print(' '.join(names) if len(names) == len(runs) else 'UNREAD_PLUSARGS')")
PIN_RULES_FORMS := rtl synth final
PIN_RULES_LOGS := $(foreach form,$(PIN_RULES_FORMS),$(foreach run,$(BENCH_RUNS),$(PIN_RULES_DIR)/$(form)/$(run).log))
PIN_RULES_TOPS := marabou_lse_tb sram_pin_rules

.PHONY: sram-pin-rules sram-pin-rules-bad pin-rules-logs

# Each run leaves its log with the simulator's exit status as its last line, and the summary judges them all.
$(PIN_RULES_DIR)/rtl/%.log: $(DESIGN_RTL) $(BENCH_FILES) checks/sram_pin_rules.sv
	@mkdir -p $(@D)
	-$(call rtl_simulation,$(PIN_RULES_TOPS),$(DESIGN_RTL) $(BENCH_FILES) checks/sram_pin_rules.sv +test=$* +period_ns=$(PERIOD_NS),$@); \
		echo "EXIT $$?" >> $@

$(PIN_RULES_DIR)/synth/%.log: $(SYNTH_NETLIST) $(BENCH_FILES) checks/sram_pin_rules.sv
	@mkdir -p $(@D)
	-$(call netlist_simulation,$(PIN_RULES_TOPS),$(SYNTH_NETLIST) $(BENCH_FILES) checks/sram_pin_rules.sv +test=$* +period_ns=$(PERIOD_NS),$@); \
		echo "EXIT $$?" >> $@

$(PIN_RULES_DIR)/final/%.log: $(SIM_NETLIST) $(BENCH_FILES) checks/sram_pin_rules.sv
	@mkdir -p $(@D)
	-$(call netlist_simulation,$(PIN_RULES_TOPS),$(SIM_NETLIST) $(BENCH_FILES) checks/sram_pin_rules.sv +test=$* +period_ns=$(PERIOD_NS),$@); \
		echo "EXIT $$?" >> $@

pin-rules-logs: $(PIN_RULES_LOGS)

sram-pin-rules: $(if $(filter final,$(PIN_RULES_FORMS)),$(SIM_NETLIST))
	@test "$(BENCH_RUNS)" != UNREAD_PLUSARGS || { echo "$(DESIGN_JSON): a bench run is not a plain +test=NAME"; exit 1; }
	@mkdir -p $(PIN_RULES_DIR)
	@$(MAKE) --no-print-directory -j $(PIN_RULES_JOBS) pin-rules-logs THREADS=2 > $(PIN_RULES_DIR).make.log 2>&1 \
		|| { tail -5 $(PIN_RULES_DIR).make.log; exit 1; }
	python3 checks/sram_pin_rules.py --runs $(BENCH_RUNS) --forms $(foreach form,$(PIN_RULES_FORMS),$(form)=$(PIN_RULES_DIR)/$(form))

# A copy of the RTL whose frame FIFO read enable has lost its reset, run from a random two-state start, as the
# sign-off command's mutant runs start: the judge must fail the resets run on that enable in the core reset.
PIN_RULES_BAD_DIR := $(CHECKS_DIR)/pin_rules_bad

sram-pin-rules-bad: $(DESIGN_RTL) $(BENCH_FILES) checks/sram_pin_rules.sv tests/cases/fifo_read_enable_no_reset.py
	@mkdir -p $(PIN_RULES_BAD_DIR)
	python3 tests/cases/fifo_read_enable_no_reset.py --rtl $(DESIGN_RTL) --out $(PIN_RULES_BAD_DIR)/rtl
	@$(call rtl_simulation,$(PIN_RULES_TOPS),$(two_state_start) \
		$(foreach file,$(DESIGN_RTL),$(PIN_RULES_BAD_DIR)/rtl/$(notdir $(file))) $(BENCH_FILES) checks/sram_pin_rules.sv \
		+test=resets +period_ns=$(PERIOD_NS),$(PIN_RULES_BAD_DIR)/resets.log); echo "EXIT $$?" >> $(PIN_RULES_BAD_DIR)/resets.log
	@grep -E '^(PIN RULES|BENCH|EXIT)' $(PIN_RULES_BAD_DIR)/resets.log
	@if grep -q '^PIN RULES FAIL B_MEN of .*u_frame_fifo.* in the core reset' $(PIN_RULES_BAD_DIR)/resets.log \
		&& ! grep -q '^PIN RULES PASS' $(PIN_RULES_BAD_DIR)/resets.log; then echo "the check rejected the RTL"; else exit 1; fi

OWN_CHECKS += sram-pin-rules sram-pin-rules-bad

# the RTL alone, with the bad input, for CI
.PHONY: ci-pin-rules
ci-pin-rules:
	$(MAKE) --no-print-directory sram-pin-rules sram-pin-rules-bad PIN_RULES_FORMS=rtl CHECKS_DIR=$(BUILD)/ci-pin-rules

# Registers that survive a core reset alone read registers that it clears one clock edge after the core reset flop
# changes, so the paths through the clear pins are timed at both corners (checks/reset_assertion.tcl). The bad case
# makes that flop 8 ns late.
.PHONY: reset-assertion reset-assertion-bad
reset-assertion: $(CHECKS_DIR)/parasitics_slow.spef $(CHECKS_DIR)/parasitics_fast.spef
	@status=0; \
	for corner in slow fast; do \
		$(call analysis_run,checks/reset_assertion.tcl,reset_assertion_$$corner,CORNER=$$corner ROUTED_DB=$(ROUTED_DB) SPEF=$(CHECKS_DIR)/parasitics_$$corner.spef SDC_FILE=$(SDC_FILE)) \
			|| status=1; \
		grep -E '^(corner|core reset|PASS|FAIL|note)' $(CHECKS_DIR)/reset_assertion_$$corner.log || status=1; \
	done; exit $$status

reset-assertion-bad: $(CHECKS_DIR)/parasitics_slow.spef tests/cases/reset_assertion_late.tcl
	@if $(call analysis_run,checks/reset_assertion.tcl,reset_assertion_bad,CORNER=slow ROUTED_DB=$(ROUTED_DB) SPEF=$(CHECKS_DIR)/parasitics_slow.spef SDC_FILE=$(SDC_FILE) EXTRA_TCL=tests/cases/reset_assertion_late.tcl); then \
		echo "the check passed a late core reset flop"; exit 1; fi; \
	grep -E '^FAIL max' $(CHECKS_DIR)/reset_assertion_bad.log && echo "the check rejected the late core reset flop"

OWN_CHECKS += reset-assertion reset-assertion-bad

# the same for the register interface reset, judged at every register outside it
.PHONY: register-reset-assertion register-reset-assertion-bad
register-reset-assertion: $(CHECKS_DIR)/parasitics_slow.spef $(CHECKS_DIR)/parasitics_fast.spef
	@status=0; \
	for corner in slow fast; do \
		$(call analysis_run,checks/reset_assertion.tcl,register_reset_assertion_$$corner,RESET_SOURCE=register CORNER=$$corner ROUTED_DB=$(ROUTED_DB) SPEF=$(CHECKS_DIR)/parasitics_$$corner.spef SDC_FILE=$(SDC_FILE)) \
			|| status=1; \
		grep -E '^(corner|register reset|PASS|FAIL)' $(CHECKS_DIR)/register_reset_assertion_$$corner.log || status=1; \
	done; exit $$status

register-reset-assertion-bad: $(CHECKS_DIR)/parasitics_slow.spef tests/cases/reset_assertion_register_late.tcl
	@if $(call analysis_run,checks/reset_assertion.tcl,register_reset_assertion_bad,RESET_SOURCE=register CORNER=slow ROUTED_DB=$(ROUTED_DB) SPEF=$(CHECKS_DIR)/parasitics_slow.spef SDC_FILE=$(SDC_FILE) EXTRA_TCL=tests/cases/reset_assertion_register_late.tcl); then \
		echo "the check passed a late register stage reset flop"; exit 1; fi; \
	grep -E '^FAIL max' $(CHECKS_DIR)/register_reset_assertion_bad.log && echo "the check rejected the late register stage reset flop"

OWN_CHECKS += register-reset-assertion register-reset-assertion-bad

# Registers that one reset alone clears at no clock edge, and any other register that reads one of them or that
# reset, on the synthesized netlist in the functional mode with the other reset released.
.PHONY: check-reset-reach check-reset-reach-bad check-register-reset-reach check-register-reset-reach-bad
reset_reach_run = python3 checks/reset_reach.py $(1) --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	--sram-lib $(KIT)/sg13g2_sram/lib --reset $(3) > $(2); status=$$?

# a bad netlist must fail, and each named register must be among its failures
define reset_reach_rejects
	@$(call reset_reach_run,$(1),$(2),$(3)); \
		grep -E '^(cleared|failures by block|reset reach)' $(2); \
		rejected=0; \
		for stage in $(4); do \
			grep -E "^FAIL $$stage" $(2) | head -1; \
			grep -qE "^FAIL $$stage" $(2) && rejected=$$((rejected + 1)); \
		done; \
		if [ $$status -ne 0 ] && [ $$rejected -eq $(words $(4)) ]; then echo "the check rejected the netlist"; else exit 1; fi
endef

check-reset-reach: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@$(call reset_reach_run,$<,$(CHECKS_DIR)/reset_reach.txt,rst_n); cat $(CHECKS_DIR)/reset_reach.txt; exit $$status

# a copy of the netlist whose core reset synchronizer is cleared by rst_n, so that the core is cleared at no clock
# edge and the stream port stages and the register stage read it
check-reset-reach-bad: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/reset_reach_cleared.py $< $(CHECKS_DIR)/reset_reach_bad.v
	$(call reset_reach_rejects,$(CHECKS_DIR)/reset_reach_bad.v,$(CHECKS_DIR)/reset_reach_bad.txt,rst_n,\
		'u_ingress\.s_axis_tready' 'u_egress\.m_axis_tvalid' 'u_regs\.u_axil_stage\.s_axil_rdata')

check-register-reset-reach: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@$(call reset_reach_run,$<,$(CHECKS_DIR)/register_reset_reach.txt,s_axil_aresetn); \
		cat $(CHECKS_DIR)/register_reset_reach.txt; exit $$status

# a copy whose register stage reset is cleared by s_axil_aresetn, so that the stage is cleared at no clock edge
# and the core's configuration, table command and handshake registers read it
check-register-reset-reach-bad: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/reset_reach_cleared.py $< $(CHECKS_DIR)/register_reset_reach_bad.v \
		--flop 'u_reset_axil_delay\.stage2\$$' --port s_axil_aresetn
	$(call reset_reach_rejects,$(CHECKS_DIR)/register_reset_reach_bad.v,$(CHECKS_DIR)/register_reset_reach_bad.txt,\
		s_axil_aresetn,'u_regs\.cfg_fwd_en' 'u_regs\.request_seen' 'u_regs\.table_index')

OWN_CHECKS += check-reset-reach check-reset-reach-bad check-register-reset-reach check-register-reset-reach-bad

# core reset figures for the run record: loads, depth, recovery at slow, removal at fast, arrival spread
.PHONY: reset-tree-figures
reset-tree-figures: $(CHECKS_DIR)/parasitics_slow.spef $(CHECKS_DIR)/parasitics_fast.spef
	@status=0; \
	for corner in slow fast; do \
		$(call analysis_run,checks/reset_tree.tcl,reset_tree_$$corner,CORNER=$$corner ROUTED_DB=$(ROUTED_DB) SPEF=$(CHECKS_DIR)/parasitics_$$corner.spef SDC_FILE=$(SDC_FILE)) \
			|| status=1; \
		grep -E '^(corner|core reset|FAIL)' $(CHECKS_DIR)/reset_tree_$$corner.log; \
		! grep -q '^FAIL' $(CHECKS_DIR)/reset_tree_$$corner.log || status=1; \
	done; exit $$status

# worst setup and hold slack by path class at the slow and fast corners, for the run records: CLASSES_DB names a
# stage's database, judged with estimated wires, and without it the final layout is judged on its extracted parasitics
.PHONY: timing-classes
CLASSES_DB ?=
timing-classes: $(if $(CLASSES_DB),,$(CHECKS_DIR)/parasitics_slow.spef $(CHECKS_DIR)/parasitics_fast.spef)
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow fast; do \
		$(call analysis_run,checks/timing_classes.tcl,timing_classes_$$corner,CORNER=$$corner SDC_FILE=$(SDC_FILE) \
			ROUTED_DB=$(if $(CLASSES_DB),$(CLASSES_DB),$(ROUTED_DB)) SPEF=$(if $(CLASSES_DB),,$(CHECKS_DIR)/parasitics_$$corner.spef)) \
			|| { tail -5 $(CHECKS_DIR)/timing_classes_$$corner.log; exit 1; }; \
		echo "corner $$corner"; grep -E '^(clocks|parasitics|max|min|lead) ' $(CHECKS_DIR)/timing_classes_$$corner.log; \
	done
