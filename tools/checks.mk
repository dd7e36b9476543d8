SIMULATOR := poppy
SIMULATION_TIMEOUT ?= 1200
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

# gate-level run of a netlist from X: $(1) tops, $(2) files and plusargs, $(3) log
netlist_simulation = timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -DFUNCTIONAL -nospecify --threads $(THREADS) \
	$(addprefix --top ,$(1)) $(addprefix -v ,$(CELL_MODELS) $(SRAM_MODELS)) --seed 1 $(2) > $(3) 2>&1

# run of the RTL, with the bench's model of the clock-gate cell: $(1) tops, $(2) files and plusargs, $(3) log
rtl_simulation = timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -nospecify --threads $(THREADS) \
	$(addprefix --top ,$(1)) $(addprefix -v ,$(SRAM_MODELS)) tb/models/sg13g2_slgcp_1.sv --seed 1 $(2) > $(3) 2>&1

# a start from random two-state values, as the sign-off command's mutant runs start, in place of X
two_state_start = --two-state=random:1

# the same, dumping every net to $(4)
netlist_activity = $(call netlist_simulation,$(1),-vcd $(4) $(2),$(3))

# timing and power of a layout database: $(1) script, $(2) log name, $(3) environment
analysis_run = env $(3) timeout $(SIMULATION_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) \
	-log $(CHECKS_DIR)/$(2).log $(1) > /dev/null
