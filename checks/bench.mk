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
	$(BENCH_DIR)/obj/bench +test=workload +period_ns=8.51 | tee $(BENCH_DIR)/workload.log | grep -E 'FIGURE frame_cycles|BENCH'
	grep -qx 'BENCH PASS' $(BENCH_DIR)/workload.log
