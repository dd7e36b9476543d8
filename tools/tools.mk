SYNTHESIS := gatesyn
LAYOUT := laypnr

synthesis_run = env DESIGN=$(DESIGN) SYNTH_DIR=$(abspath $(SYNTH_DIR)) THREADS=$(THREADS) \
	HEADER_CONTEXTS=$(HEADER_CONTEXTS) RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(FUNC_SDC)) \
	$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

layout_run = env $(3) $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $(LAYOUT_DIR)/$(2).log $(1) > /dev/null \
	|| { grep -E 'ERROR|Error' $(LAYOUT_DIR)/$(2).log | tail -5; exit 1; }

layout_version = $(LAYOUT) --version
synthesis_version = $(SYNTHESIS) --version

# laypnr's own settings for every layout step (flow/setup.tcl sources them)
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)
