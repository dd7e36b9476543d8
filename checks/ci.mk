include tools/equivalence.mk

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := function bench-bad ci-pin-rules ci-flow flow-gate flow-gate-bad equivalence signoff-early check-floorplan check-floorplan-bad check-gating check-gating-bad \
	check-reset-reach check-reset-reach-bad check-register-reset-reach check-register-reset-reach-bad
GLOBAL_DB := $(LAYOUT_DIR)/4_global.odb
GLOBAL_DEF := $(LAYOUT_DIR)/4_global.def
# after the reset tree, repair and the spares
CI_PLACED_DB := $(LAYOUT_DIR)/5_spares.odb
CI_PLACED_DEF := $(LAYOUT_DIR)/5_spares.def

.PHONY: ci function flow-gate flow-gate-bad signoff-early drc-extra-rules

# Every step runs even after a failure, so that the summary is complete.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			echo "== $$step: PASS"; passed=$$((passed + 1)); \
		else \
			echo "== $$step: FAIL"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function

# last netlist of the flow in CI, with the reset trees and spares
$(LAYOUT_DIR)/5_spares.v $(EQUIVALENCE_INPUTS)/netlist.v &: $(CI_PLACED_DEF)
	@mkdir -p $(EQUIVALENCE_INPUTS)
	$(call layout_run,checks/placed_netlist.tcl,placed_netlist,PLACED_DB=$(CI_PLACED_DB) \
		PLACED_NETLIST=$(LAYOUT_DIR)/5_spares.v SCANLESS_NETLIST=$(abspath $(EQUIVALENCE_INPUTS))/netlist.v)

# flow gate
gate_run = ( $(call layout_run,checks/flow_gate.tcl,$(2),GATE_DB=$(1) GATE_REPORT=$(LAYOUT_DIR)/$(2).rpt) ) > /dev/null; status=$$?

flow-gate: $(GLOBAL_DEF)
	@rm -f $(LAYOUT_DIR)/flow_gate.rpt
	@$(call gate_run,$(GLOBAL_DB),flow_gate); \
		cat $(LAYOUT_DIR)/flow_gate.rpt 2>/dev/null || tail -5 $(LAYOUT_DIR)/flow_gate.log; exit $$status

# Each case damages a copy of the placed database, and the gate must fail on the check named after the colon.
GATE_CASES := unconstrained_output:endpoint lost_stream_port:constraints \
	macro_outside_core:inside_the_core macro_overlap:overlap macro_off_grid:track_grid macro_turned:turned \
	supply_straps_cut:supply_grid supply_pin_open:supply_pin

flow-gate-bad: $(GLOBAL_DEF)
	@rejected=0; \
	for entry in $(GATE_CASES); do \
		case=$${entry%%:*}; check=$$(echo $${entry#*:} | tr _ ' '); \
		rm -f $(LAYOUT_DIR)/gate_$$case.rpt; \
		( $(call layout_run,tests/cases/gate_$$case.tcl,gate_$${case}_damage,) ) || { echo "$$case: damage failed"; continue; }; \
		$(call gate_run,$(LAYOUT_DIR)/gate_$$case.odb,gate_$$case); \
		if [ $$status -ne 0 ] && grep -q "^FAIL .*$$check" $(LAYOUT_DIR)/gate_$$case.rpt; then \
			echo "$$case: rejected"; \
			awk -v check="$$check" '/^(ok|FAIL)/ { shown = ($$0 ~ "^FAIL .*" check) } shown' \
				$(LAYOUT_DIR)/gate_$$case.rpt | head -3 | sed 's/^/    /'; \
			rejected=$$((rejected + 1)); \
		else \
			echo "$$case: not rejected on '$$check'"; \
		fi; \
	done; \
	echo "the gate rejected $$rejected of $(words $(GATE_CASES)) damaged databases"; \
	test $$rejected -eq $(words $(GATE_CASES))

signoff-early: $(CI_PLACED_DEF)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(CI_PLACED_DEF)

# The kit's extra rules take over an hour on one core, so they stay out of CI and the whole run. This reads the
# layout already in $(FINAL_DIR) and builds nothing.
drc-extra-rules:
	signoff run signoff/$(DESIGN)_extra_rules.toml -j $(THREADS) -D build=$(BUILD) --only drc --out $(BUILD)/signoff/drc-extra-rules

include checks/bench.mk
include checks/checks.mk

# the gating check must reject a netlist whose clock gates are renamed to a cell that gates nothing
check-gating-bad: $(SYNTH_DIR)/$(DESIGN).v
	sed 's/^\( *\)sg13g2_slgcp_1 /\1sg13g2_lgcp_1 /' $< > $(SYNTH_DIR)/gating_bad.v
	! python3 checks/gated_flops.py $(SYNTH_DIR)/gating_bad.v
	@echo "the check rejected the netlist without clock gates"

# The extra rules in overlapping windows, side by side, on the GDS that the drc-extra-rules run prepared. The bad
# input is a copy with a Metal1 island under the minimum area, checked in its own window.
EXTRA_RULES_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
EXTRA_RULES_GDS ?= $(BUILD)/signoff/drc-extra-rules/drc/checked.gds
WINDOWS_DEF ?= $(FINAL_DIR)/$(DESIGN).def
drc_windows_run = $(PYTHON_EXE) checks/drc_windows.py --gds $(1) --def $(WINDOWS_DEF) --top $(DESIGN) \
	--deck $(EXTRA_RULES_DECK) --out $(2) --jobs $(THREADS) $(3)

.PHONY: drc-extra-windows drc-extra-windows-2 drc-extra-windows-bad

drc-extra-windows:
	$(call drc_windows_run,$(EXTRA_RULES_GDS),$(BUILD)/drc-windows)

# Revision 2.0 adds windows over the spare groups, the reset trunks and what changed against PREVIOUS_DEF, an
# earlier release's final DEF.
drc-extra-windows-2:
	@test -f "$(PREVIOUS_DEF)" || { echo "FAIL PREVIOUS_DEF names no DEF: '$(PREVIOUS_DEF)'"; exit 1; }
	$(call drc_windows_run,$(EXTRA_RULES_GDS),$(BUILD)/drc-windows-2,--previous-def $(PREVIOUS_DEF))

drc-extra-windows-bad:
	@mkdir -p $(BUILD)/drc-windows-bad
	$(PYTHON_EXE) tests/cases/drc_window_damage.py $(EXTRA_RULES_GDS) $(BUILD)/drc-windows-bad/damaged.gds $(DESIGN)
	$(call drc_windows_run,$(BUILD)/drc-windows-bad/damaged.gds,$(BUILD)/drc-windows-bad,--only w0_1) \
		> $(BUILD)/drc-windows-bad/result.txt; status=$$?; cat $(BUILD)/drc-windows-bad/result.txt | grep -v Warning; \
		test $$status -ne 0 && grep -q "^M1.d " $(BUILD)/drc-windows-bad/result.txt && echo "the check found the island"
