# the workload at the smallest accepted number of header contexts
BENCH_DIR := $(BUILD)/bench-contexts6
BENCH_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_CELLS := tb/models/sg13g2_slgcp_1.sv
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: bench-contexts6

bench-contexts6:
	@mkdir -p $(BENCH_DIR)
	sed 's/parameter  int HEADER_CONTEXTS = [0-9]*,/parameter  int HEADER_CONTEXTS = 6,/' rtl/marabou_lse.sv > $(BENCH_DIR)/marabou_lse.sv
	grep -q 'HEADER_CONTEXTS = 6,' $(BENCH_DIR)/marabou_lse.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module marabou_lse_tb -Mdir $(BENCH_DIR)/obj -o bench \
		$(BENCH_SRAM_MODELS) $(BENCH_CELLS) $(filter-out rtl/marabou_lse.sv,$(BENCH_RTL)) \
		$(BENCH_DIR)/marabou_lse.sv $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	$(BENCH_DIR)/obj/bench +test=workload +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/workload.log | grep -E 'FIGURE frame_cycles|BENCH'
	grep -qx 'BENCH PASS' $(BENCH_DIR)/workload.log

# The bench on wrong forms of the STACK_EXC logic, each a patch of the RTL in its own copy: every one must fail a run.
# The runs of a case stop at its first failure, and a run that ends without a bench verdict stops the target.
BAD_DIR := $(BUILD)/bench-bad
BAD_CASES := $(basename $(notdir $(wildcard tests/cases/stack_exc_*.patch)))
BENCH_RUNS_ALL := $(shell python3 -c "import json; print(' '.join(run[len('+test='):] for run in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench-bad

bench-bad: $(foreach case,$(BAD_CASES),$(BAD_DIR)/$(case)/result.txt)
	@test -n "$(BAD_CASES)" || { echo "no wrong RTL patch in tests/cases"; exit 1; }
	@for case in $(BAD_CASES); do echo "$$case: $$(head -1 $(BAD_DIR)/$$case/result.txt)"; done
	@for case in $(BAD_CASES); do grep -qx caught $(BAD_DIR)/$$case/result.txt || { echo "$$case is not caught"; exit 1; }; done
	@echo "the bench failed every wrong RTL patch"

$(BAD_DIR)/%/result.txt: tests/cases/%.patch $(BENCH_RTL) $(BENCH_TB) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < $<
	@for run in $(BENCH_RUNS_ALL); do \
		$(call rtl_simulation,marabou_lse_tb,$(addprefix $(@D)/,$(BENCH_RTL)) $(BENCH_TB) +test=$$run +period_ns=$(PERIOD_NS),$(@D)/$$run.log); \
		status=$$?; \
		if grep -q '^BENCH FAIL' $(@D)/$$run.log; then echo "$$run fail: $$(grep -m 1 '^BENCH FAIL' $(@D)/$$run.log)"; break; \
		elif [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(@D)/$$run.log | tail -1)" = "BENCH PASS" ]; then echo "$$run pass"; \
		else echo "$$run error: no verdict, exit $$status"; fi; \
	done > $(@D)/runs.txt
	@if grep -q ' error: ' $(@D)/runs.txt; then echo error; elif grep -q ' fail: ' $(@D)/runs.txt; then echo caught; else echo passed; fi \
		| cat - $(@D)/runs.txt > $@
	@cat $@
	@! grep -q ' error: ' $@
